module sidx_top_rob
  import sidx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic                         key_beat_valid,
  input  logic [4:0]                   key_beat_tag,
  input  logic [3:0]                   key_beat_mask,
  input  logic [7:0]                   key_beat_type,
  input  logic [63:0]                  key_beat_seq,

  input  logic [3:0][PORTS-1:0]        rsp_valid,
  input  logic [3:0][PORTS-1:0][6:0]   rsp_tag,
  input  logic [3:0][PORTS-1:0]        rsp_hit,
  input  logic [3:0][PORTS-1:0][13:0]  rsp_id,

  output logic [3:0]                   res_valid,
  output logic [3:0]                   res_hit,
  output logic [55:0]                  res_id,
  output logic [63:0]                  res_seq,
  output logic                         beat_retire,

  output logic                         empty,
  output logic [3:0]                   series_resolved,
  output logic [2:0]                   lookup_count,
  output logic [2:0]                   hit_count,
  output logic [2:0]                   refused_count
);

  localparam int TAG_BITS = 5;
  localparam int RESPONSES = 4 * PORTS;

  function automatic logic [ROB_DEPTH-1:0] decode_tag(input logic [TAG_BITS-1:0] tag);
    return ROB_DEPTH'(1) << tag;
  endfunction

  // responses
  logic [RESPONSES-1:0]                         response_valid;
  logic [RESPONSES-1:0][6:0]                    response_tag;
  logic [RESPONSES-1:0][14:0]                   response_result;
  logic [RESPONSES-1:0][ROB_DEPTH-1:0][3:0]     target;

  always_comb begin
    for (int j = 0; j < RESPONSES; j++) begin
      logic [ROB_DEPTH-1:0] entry_select;
      logic [3:0]           slot_select;
      response_valid[j] = rsp_valid[j / PORTS][j % PORTS];
      response_tag[j] = rsp_tag[j / PORTS][j % PORTS];
      response_result[j] = {rsp_hit[j / PORTS][j % PORTS], rsp_id[j / PORTS][j % PORTS]};
      entry_select = decode_tag(response_tag[j][6:2]);
      slot_select = 4'b0001 << response_tag[j][1:0];
      for (int e = 0; e < ROB_DEPTH; e++) begin
        for (int s = 0; s < 4; s++) begin
          target[j][e][s] = response_valid[j] & entry_select[e] & slot_select[s];
        end
      end
    end
  end

  // entries
  logic [ROB_DEPTH-1:0]          entry_open;
  logic [ROB_DEPTH-1:0][3:0]     entry_done;
  logic [3:0]                    entry_mask [ROB_DEPTH];
  logic [7:0]                    entry_type [ROB_DEPTH];
  logic [63:0]                   entry_seq [ROB_DEPTH];
  logic [14:0]                   entry_result [ROB_DEPTH][4];
  logic [ROB_DEPTH-1:0]          opening;
  logic [ROB_DEPTH-1:0][3:0]     arriving;
  logic [ROB_DEPTH-1:0][3:0][14:0] arriving_result;

  always_comb begin
    opening = {ROB_DEPTH{key_beat_valid}} & decode_tag(key_beat_tag);
    for (int e = 0; e < ROB_DEPTH; e++) begin
      for (int s = 0; s < 4; s++) begin
        arriving[e][s] = 1'b0;
        arriving_result[e][s] = '0;
        for (int j = 0; j < RESPONSES; j++) begin
          arriving[e][s] = arriving[e][s] | target[j][e][s];
          arriving_result[e][s] = arriving_result[e][s] | ({15{target[j][e][s]}} & response_result[j]);
        end
      end
    end
  end

  for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_entry
    logic        descriptor_clock;
    logic [3:0]  stored_mask;
    logic [7:0]  stored_type;
    logic [63:0] stored_seq;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (opening[e]),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      stored_mask <= key_beat_mask;
      stored_type <= key_beat_type;
      stored_seq <= key_beat_seq;
    end

    assign entry_mask[e] = stored_mask;
    assign entry_type[e] = stored_type;
    assign entry_seq[e] = stored_seq;

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        result_clock;
      logic [14:0] stored_result;

      sidx_clock_gate u_gate (
        .clk       (clk),
        .enable    (arriving[e][s]),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
      );

      always_ff @(posedge result_clock) begin
        stored_result <= arriving_result[e][s];
      end

      assign entry_result[e][s] = stored_result;
    end
  end

  // head stage
  logic [ROB_DEPTH-1:0]  head;
  logic [ROB_DEPTH-1:0]  head_plus;
  logic [TAG_BITS-1:0]   head_tag;
  logic [TAG_BITS-1:0]   head_tag_plus;
  logic                  stage_open;
  logic [3:0]            stage_mask;
  logic [7:0]            stage_type;
  logic [63:0]           stage_seq;
  logic [3:0]            stage_done;
  logic [3:0][14:0]      stage_result;

  // next entry as stored
  logic                  next_open;
  logic [3:0]            next_mask;
  logic [7:0]            next_type;
  logic [63:0]           next_seq;
  logic [3:0]            next_done;
  logic [3:0][14:0]      next_result;

  assign head_plus = {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};

  always_comb begin
    next_open = |(head_plus & entry_open);
    next_mask = '0;
    next_type = '0;
    next_seq = '0;
    next_done = '0;
    next_result = '0;
    for (int e = 0; e < ROB_DEPTH; e++) begin
      next_mask = next_mask | ({4{head_plus[e]}} & entry_mask[e]);
      next_type = next_type | ({8{head_plus[e]}} & entry_type[e]);
      next_seq = next_seq | ({64{head_plus[e]}} & entry_seq[e]);
      next_done = next_done | ({4{head_plus[e]}} & entry_done[e]);
      for (int s = 0; s < 4; s++) begin
        next_result[s] = next_result[s] | ({15{head_plus[e]}} & entry_result[e][s]);
      end
    end
  end

  // completion with arriving results
  logic [3:0][RESPONSES-1:0] head_arriving;
  logic [3:0][RESPONSES-1:0] plus_arriving;
  logic [3:0]                slot_ready;
  logic [3:0][14:0]          slot_result;
  logic [3:0][14:0]          plus_result;
  logic                      complete;
  logic                      head_opening;
  logic                      plus_opening;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_result[s] = {15{stage_done[s]}} & stage_result[s];
      plus_result[s] = {15{next_done[s]}} & next_result[s];
      for (int j = 0; j < RESPONSES; j++) begin
        head_arriving[s][j] = response_valid[j] & (response_tag[j] == {head_tag, 2'(s)});
        plus_arriving[s][j] = response_valid[j] & (response_tag[j] == {head_tag_plus, 2'(s)});
        slot_result[s] = slot_result[s] | ({15{head_arriving[s][j]}} & response_result[j]);
        plus_result[s] = plus_result[s] | ({15{plus_arriving[s][j]}} & response_result[j]);
      end
      slot_ready[s] = ~stage_mask[s] | stage_done[s] | (|head_arriving[s]);
    end
    complete = stage_open & (&slot_ready);
    head_opening = key_beat_valid & (key_beat_tag == head_tag);
    plus_opening = key_beat_valid & (key_beat_tag == head_tag_plus);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_open <= '0;
      entry_done <= '0;
      head <= ROB_DEPTH'(1);
      head_tag <= '0;
      head_tag_plus <= TAG_BITS'(1);
      stage_open <= 1'b0;
      stage_done <= '0;
      beat_retire <= 1'b0;
      empty <= 1'b1;
    end else begin
      entry_open <= (entry_open & ~({ROB_DEPTH{complete}} & head)) | opening;
      for (int e = 0; e < ROB_DEPTH; e++) begin
        entry_done[e] <= opening[e] ? 4'b0 : (entry_done[e] | arriving[e]);
      end
      if (complete) begin
        head <= head_plus;
        head_tag <= head_tag_plus;
        head_tag_plus <= head_tag_plus + 1'b1;
        stage_open <= next_open | plus_opening;
        for (int s = 0; s < 4; s++) begin
          stage_done[s] <= ~plus_opening & (next_done[s] | (|plus_arriving[s]));
        end
      end else begin
        stage_open <= stage_open | head_opening;
        for (int s = 0; s < 4; s++) begin
          stage_done[s] <= ~head_opening & (stage_done[s] | (|head_arriving[s]));
        end
      end
      beat_retire <= complete;
      empty <= ~|entry_open & ~key_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      stage_mask <= plus_opening ? key_beat_mask : next_mask;
      stage_type <= plus_opening ? key_beat_type : next_type;
      stage_seq <= plus_opening ? key_beat_seq : next_seq;
      stage_result <= plus_result;
    end else begin
      if (head_opening) begin
        stage_mask <= key_beat_mask;
        stage_type <= key_beat_type;
        stage_seq <= key_beat_seq;
      end
      stage_result <= slot_result;
    end
  end

  // output register
  logic [7:0] res_type;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      res_valid <= '0;
    end else begin
      res_valid <= {4{complete}} & stage_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_open) begin
      for (int s = 0; s < 4; s++) begin
        res_hit[s] <= slot_result[s][14];
        res_id[14*s +: 14] <= slot_result[s][13:0];
      end
      res_seq <= stage_seq;
      res_type <= stage_type;
    end
  end

  // counter events
  logic [RESPONSES-1:0] resolving;
  logic [3:0]           resolved_number;
  logic [2:0]           lookup_number;
  logic [2:0]           hit_number;
  logic [2:0]           refused_number;
  logic [3:0]           lookup_slot;
  logic [3:0]           hit_slot;
  logic [3:0]           refused_slot;

  logic [RESPONSES-1:0] resolved;
  logic [RESPONSES-1:0] seen_valid;
  logic [RESPONSES-1:0][6:0] seen_tag;

  // the type is looked up a cycle late, before the entry can be opened again
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_tag <= response_tag;
  end

  always_comb begin
    for (int j = 0; j < RESPONSES; j++) begin
      logic [7:0] types;
      types = '0;
      for (int e = 0; e < ROB_DEPTH; e++) begin
        types = types | ({8{seen_tag[j][6:2] == TAG_BITS'(e)}} & entry_type[e]);
      end
      resolving[j] = seen_valid[j] & (types[2*seen_tag[j][1:0] +: 2] == TYPE_SERIES);
    end
    resolved_number = '0;
    for (int j = 0; j < RESPONSES; j++) begin
      resolved_number = resolved_number + 4'(resolved[j]);
    end
    lookup_number = '0;
    hit_number = '0;
    refused_number = '0;
    for (int s = 0; s < 4; s++) begin
      lookup_slot[s] = res_valid[s] & (res_type[2*s +: 2] == TYPE_LOOKUP);
      hit_slot[s] = lookup_slot[s] & res_hit[s];
      refused_slot[s] = res_valid[s] & ~lookup_slot[s] & ~res_hit[s];
      lookup_number = lookup_number + 3'(lookup_slot[s]);
      hit_number = hit_number + 3'(hit_slot[s]);
      refused_number = refused_number + 3'(refused_slot[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      resolved <= '0;
      series_resolved <= '0;
      lookup_count <= '0;
      hit_count <= '0;
      refused_count <= '0;
    end else begin
      resolved <= resolving;
      series_resolved <= resolved_number;
      lookup_count <= lookup_number;
      hit_count <= hit_number;
      refused_count <= refused_number;
    end
  end

endmodule
