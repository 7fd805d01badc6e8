module sidx_composer_insert
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
#(
  parameter int TAKE_BITS = $clog2(LANES + 1)
) (
  input  logic [LANES-1:0]                valid,
  input  message_t [LANES-1:0]            message,
  input  logic [LANES-1:0]                found,
  input  logic [LANES-1:0][9:0]           found_uid,
  input  logic [LANES-1:0][1:0]           taken,
  input  logic [LANES-1:0]                stash_ready,
  input  logic [LANES-1:0]                queue_ready,
  input  logic [LANES-1:0][9:0]           queue_id,

  output logic [LANES-1:0]                table_write,
  output logic [LANES-1:0]                stash_write,
  output logic [LANES-1:0][RANK_BITS-1:0] stash_rank,
  output logic [LANES-1:0][RANK_BITS-1:0] id_rank,
  output logic [LANES-1:0][9:0]           new_uid,
  output logic [TAKE_BITS-1:0]            take,
  output logic                            dry,

  output logic [LANES-1:0]                pass,
  output logic [LANES-1:0]                hit,
  output logic [LANES-1:0][13:0]          id,
  output logic [LANES-1:0][9:0]           uid
);

  logic [LANES-1:0] new_root;
  logic [LANES-1:0] full;
  logic [LANES-1:0] stash_need;
  logic [LANES-1:0] want;
  logic [LANES-1:0] commit;

  // Lanes hold one beat in slot order, so ids and stash entries go by lane.
  // A lane refused for want of an id leaves no id to any later lane either,
  // so counting the lanes that want one gives each lane its queue position.
  always_comb begin
    logic [RANK_BITS-1:0] stash_count;
    logic [RANK_BITS-1:0] id_count;
    stash_count = '0;
    id_count = '0;
    for (int k = 0; k < LANES; k++) begin
      new_root[k] = valid[k] && message[k].define && !found[k];
      full[k] = taken[k][0] && taken[k][1];
      stash_need[k] = new_root[k] && full[k];
      stash_rank[k] = stash_count;
      want[k] = new_root[k] && (!full[k] || stash_ready[stash_count]);
      id_rank[k] = id_count;
      commit[k] = want[k] && queue_ready[id_count];
      if (stash_need[k]) begin
        stash_count = stash_count + 1'b1;
      end
      if (want[k]) begin
        id_count = id_count + 1'b1;
      end
      table_write[k] = commit[k] && !full[k];
      stash_write[k] = commit[k] && full[k];
      new_uid[k] = queue_id[id_rank[k]];
    end
  end

  assign take = TAKE_BITS'($countones(commit));
  assign dry = |(want & ~commit);

  // results
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pass[k] = 1'b1;
      hit[k] = 1'b0;
      id[k] = '0;
      uid[k] = {8'b0, message[k].slot};
      if (message[k].define) begin
        if (found[k]) begin
          hit[k] = 1'b1;
          id[k] = {4'b0, found_uid[k]};
          uid[k] = found_uid[k];
        end else if (commit[k]) begin
          hit[k] = 1'b1;
          id[k] = {4'b0, new_uid[k]};
          uid[k] = new_uid[k];
        end
      end else if (message[k].lookup && found[k]) begin
        pass[k] = 1'b0;
        uid[k] = found_uid[k];
      end
    end
  end

endmodule
