module sidx_composer_beat_fifo
  import sidx_composer_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,

  input  logic                  push,
  input  head_t                 push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output head_t                 head,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] issue_select;
  logic             empty;
  head_t            entry [DEPTH];
  head_t            stored_head;

  // Every beat from stage 2 is written, also one that issues from the
  // bypass at once, so the entry clock enables wait for no issue decision.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clock;
    head_t stored;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      issue_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      empty <= count + COUNT_BITS'(push) == COUNT_BITS'(pop);
    end
  end

  // The fields that issue decides on are read by a copy of the pointer,
  // which keeps the wide message fields off their select.
  always_comb begin
    stored_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        stored_head.tag = stored_head.tag | entry[e].tag;
        for (int s = 0; s < 4; s++) begin
          stored_head.slot[s].kind = stored_head.slot[s].kind | entry[e].slot[s].kind;
          stored_head.slot[s].root = stored_head.slot[s].root | entry[e].slot[s].root;
          stored_head.slot[s].expiry = stored_head.slot[s].expiry | entry[e].slot[s].expiry;
          stored_head.slot[s].strike = stored_head.slot[s].strike | entry[e].slot[s].strike;
          stored_head.slot[s].put = stored_head.slot[s].put | entry[e].slot[s].put;
        end
      end
      if (issue_select[e]) begin
        for (int s = 0; s < 4; s++) begin
          stored_head.slot[s].valid = stored_head.slot[s].valid | entry[e].slot[s].valid;
          stored_head.slot[s].lookup = stored_head.slot[s].lookup | entry[e].slot[s].lookup;
          stored_head.slot[s].define = stored_head.slot[s].define | entry[e].slot[s].define;
          stored_head.slot[s].bank = stored_head.slot[s].bank | entry[e].slot[s].bank;
        end
        stored_head.row0 = stored_head.row0 | entry[e].row0;
        stored_head.row1 = stored_head.row1 | entry[e].row1;
        stored_head.same_bank = stored_head.same_bank | entry[e].same_bank;
        stored_head.banks = stored_head.banks | entry[e].banks;
      end
    end
  end

  assign head_valid = push || !empty;
  assign head = empty ? push_data : stored_head;

endmodule
