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

  // descriptors a cycle after the composer sends them, halfway along the spine
  logic                  open_valid;
  logic [TAG_BITS-1:0]   open_tag;
  logic [3:0]            open_mask;
  logic [7:0]            open_type;
  logic [63:0]           open_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= key_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_tag <= key_beat_tag;
    open_mask <= key_beat_mask;
    open_type <= key_beat_type;
    open_seq <= key_beat_seq;
  end

  // responses as they arrive, and landed a cycle later
  logic [RESPONSES-1:0]         response_valid;
  logic [RESPONSES-1:0][6:0]    response_tag;
  logic [RESPONSES-1:0][14:0]   response_result;
  logic [RESPONSES-1:0]         landed_valid;
  logic [RESPONSES-1:0][6:0]    landed_tag;
  logic [RESPONSES-1:0][14:0]   landed_result;

  always_comb begin
    for (int j = 0; j < RESPONSES; j++) begin
      response_valid[j] = rsp_valid[j / PORTS][j % PORTS];
      response_tag[j] = rsp_tag[j / PORTS][j % PORTS];
      response_result[j] = {rsp_hit[j / PORTS][j % PORTS], rsp_id[j / PORTS][j % PORTS]};
    end
  end

  // the entries take results from the landed copy, so the wide write
  // decode starts from registers; the head merges both copies
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      landed_valid <= '0;
    end else begin
      landed_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_tag <= response_tag;
    landed_result <= response_result;
  end

  // each landed response is matched against the head and the entries behind
  // it as it arrives, and the retire of that cycle picks the match
  logic [RESPONSES-1:0]         landed_head;
  logic [RESPONSES-1:0]         landed_next;
  logic [RESPONSES-1:0]         landed_after;

  // entry writes
  logic [ROB_DEPTH-1:0]            opening;
  logic [ROB_DEPTH-1:0][3:0]       arriving;
  logic [ROB_DEPTH-1:0][3:0][14:0] arriving_result;

  always_comb begin
    opening = {ROB_DEPTH{open_valid}} & decode_tag(open_tag);
    for (int e = 0; e < ROB_DEPTH; e++) begin
      for (int s = 0; s < 4; s++) begin
        arriving[e][s] = 1'b0;
        arriving_result[e][s] = '0;
        for (int j = 0; j < RESPONSES; j++) begin
          logic hit;
          hit = landed_valid[j] & (landed_tag[j] == {TAG_BITS'(e), 2'(s)});
          arriving[e][s] = arriving[e][s] | hit;
          arriving_result[e][s] = arriving_result[e][s] | ({15{hit}} & landed_result[j]);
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
      stored_mask <= open_mask;
      stored_type <= open_type;
      stored_seq <= open_seq;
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

  // the head entry stands in a stage with every result landed before this
  // cycle, and the entry behind it is read every cycle into a second stage
  // that stands in for the head after a completion, so the late completion
  // loads no wide field and moves the head through a clock gate
  logic [ROB_DEPTH-1:0]  head;
  logic [TAG_BITS-1:0]   head_tag;
  logic [TAG_BITS-1:0]   next_tag;
  logic [TAG_BITS-1:0]   after_tag;
  logic                  retired;
  logic                  stage_open;
  logic [3:0]            stage_mask;
  logic [3:0]            stage_done;
  logic [7:0]            stage_type;
  logic [63:0]           stage_seq;
  logic [3:0][14:0]      stage_result;
  logic                  ahead_open;
  logic [3:0]            ahead_mask;
  logic [3:0]            ahead_done;
  logic [7:0]            ahead_type;
  logic [63:0]           ahead_seq;
  logic [3:0][14:0]      ahead_result;

  // head as it stands
  logic                  view_open;
  logic [3:0]            view_mask;
  logic [3:0]            view_done;
  logic [7:0]            view_type;
  logic [63:0]           view_seq;
  logic [3:0][14:0]      view_result;

  always_comb begin
    view_open = retired ? ahead_open : stage_open;
    view_mask = retired ? ahead_mask : stage_mask;
    view_done = retired ? ahead_done : stage_done;
    view_type = retired ? ahead_type : stage_type;
    view_seq = retired ? ahead_seq : stage_seq;
    view_result = retired ? ahead_result : stage_result;
  end

  // entry behind the head, as stored
  logic [ROB_DEPTH-1:0]  next;
  logic                  next_open;
  logic [3:0]            next_mask;
  logic [3:0]            next_done;
  logic [7:0]            next_type;
  logic [63:0]           next_seq;
  logic [3:0][14:0]      next_result;

  assign next = {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};

  always_comb begin
    next_open = |(next & entry_open);
    next_mask = '0;
    next_done = '0;
    next_type = '0;
    next_seq = '0;
    next_result = '0;
    for (int e = 0; e < ROB_DEPTH; e++) begin
      next_mask = next_mask | ({4{next[e]}} & entry_mask[e]);
      next_done = next_done | ({4{next[e]}} & entry_done[e]);
      next_type = next_type | ({8{next[e]}} & entry_type[e]);
      next_seq = next_seq | ({64{next[e]}} & entry_seq[e]);
      for (int s = 0; s < 4; s++) begin
        next_result[s] = next_result[s] | ({15{next[e]}} & entry_result[e][s]);
      end
    end
  end

  // completion with the results that landed or arrive this cycle
  logic [3:0]       slot_ready;
  logic [3:0][14:0] slot_result;
  logic [3:0]       head_landed;
  logic [3:0][14:0] head_landed_result;
  logic [3:0]       next_landed;
  logic [3:0][14:0] next_landed_result;
  logic             head_opening;
  logic             next_opening;
  logic             complete;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic arriving_here;
      arriving_here = 1'b0;
      head_landed[s] = 1'b0;
      next_landed[s] = 1'b0;
      head_landed_result[s] = '0;
      next_landed_result[s] = '0;
      slot_result[s] = {15{view_done[s]}} & view_result[s];
      for (int j = 0; j < RESPONSES; j++) begin
        logic here;
        logic behind;
        logic now;
        here = landed_valid[j] & (landed_tag[j][1:0] == 2'(s)) & (retired ? landed_next[j] : landed_head[j]);
        behind = landed_valid[j] & (landed_tag[j][1:0] == 2'(s)) & (retired ? landed_after[j] : landed_next[j]);
        now = response_valid[j] & (response_tag[j] == {head_tag, 2'(s)});
        head_landed[s] = head_landed[s] | here;
        next_landed[s] = next_landed[s] | behind;
        arriving_here = arriving_here | now;
        head_landed_result[s] = head_landed_result[s] | ({15{here}} & landed_result[j]);
        next_landed_result[s] = next_landed_result[s] | ({15{behind}} & landed_result[j]);
        slot_result[s] = slot_result[s] | ({15{now}} & response_result[j]);
      end
      slot_result[s] = slot_result[s] | head_landed_result[s];
      slot_ready[s] = ~view_mask[s] | view_done[s] | head_landed[s] | arriving_here;
    end
    complete = view_open & (&slot_ready);
    head_opening = open_valid & (open_tag == head_tag);
    next_opening = open_valid & (open_tag == next_tag);
  end

  // entry state; an entry closes in the cycle after its completion, and the
  // retire pulse takes a second flop on its way along the spine, which the
  // composer's count of free entries allows
  logic [ROB_DEPTH-1:0] last_head;

  assign last_head = {head[0], head[ROB_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_open <= '0;
      entry_done <= '0;
      retired <= 1'b0;
      stage_open <= 1'b0;
      stage_done <= '0;
      ahead_open <= 1'b0;
      ahead_done <= '0;
      beat_retire <= 1'b0;
      empty <= 1'b1;
    end else begin
      entry_open <= (entry_open & ~({ROB_DEPTH{retired}} & last_head)) | opening;
      for (int e = 0; e < ROB_DEPTH; e++) begin
        entry_done[e] <= opening[e] ? 4'b0 : (entry_done[e] | arriving[e]);
      end
      retired <= complete;
      stage_open <= view_open | head_opening;
      stage_done <= head_opening ? 4'b0 : (view_done | head_landed);
      ahead_open <= next_open | next_opening;
      ahead_done <= next_opening ? 4'b0 : (next_done | next_landed);
      beat_retire <= retired;
      empty <= ~|entry_open & ~open_valid & ~key_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_mask <= head_opening ? open_mask : view_mask;
    stage_type <= head_opening ? open_type : view_type;
    stage_seq <= head_opening ? open_seq : view_seq;
    ahead_mask <= next_opening ? open_mask : next_mask;
    ahead_type <= next_opening ? open_type : next_type;
    ahead_seq <= next_opening ? open_seq : next_seq;
    for (int s = 0; s < 4; s++) begin
      stage_result[s] <= head_landed[s] ? head_landed_result[s] : view_result[s];
      ahead_result[s] <= next_landed[s] ? next_landed_result[s] : next_result[s];
    end
  end

  // the head moves on a completion
  logic head_clock;

  sidx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (complete | !rst_n | clear),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n || clear) begin
      head <= ROB_DEPTH'(1);
      head_tag <= '0;
      next_tag <= TAG_BITS'(1);
      after_tag <= TAG_BITS'(2);
    end else begin
      head <= next;
      head_tag <= next_tag;
      next_tag <= after_tag;
      after_tag <= after_tag + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < RESPONSES; j++) begin
      landed_head[j] <= response_tag[j][6:2] == head_tag;
      landed_next[j] <= response_tag[j][6:2] == next_tag;
      landed_after[j] <= response_tag[j][6:2] == after_tag;
    end
  end

  // output register
  logic [7:0] res_type;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      res_valid <= '0;
    end else begin
      res_valid <= {4{complete}} & view_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (view_open) begin
      for (int s = 0; s < 4; s++) begin
        res_hit[s] <= slot_result[s][14];
        res_id[14*s +: 14] <= slot_result[s][13:0];
      end
      res_seq <= view_seq;
      res_type <= view_type;
    end
  end

  // counter events, series results included, counted as they leave
  logic [3:0] series_number;
  logic [2:0] lookup_number;
  logic [2:0] hit_number;
  logic [2:0] refused_number;

  always_comb begin
    series_number = '0;
    lookup_number = '0;
    hit_number = '0;
    refused_number = '0;
    for (int s = 0; s < 4; s++) begin
      logic series_slot;
      logic lookup_slot;
      logic hit_slot;
      logic refused_slot;
      series_slot = res_valid[s] & (res_type[2*s +: 2] == TYPE_SERIES);
      lookup_slot = res_valid[s] & (res_type[2*s +: 2] == TYPE_LOOKUP);
      hit_slot = lookup_slot & res_hit[s];
      refused_slot = res_valid[s] & ~lookup_slot & ~res_hit[s];
      series_number = series_number + 4'(series_slot);
      lookup_number = lookup_number + 3'(lookup_slot);
      hit_number = hit_number + 3'(hit_slot);
      refused_number = refused_number + 3'(refused_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      series_resolved <= '0;
      lookup_count <= '0;
      hit_count <= '0;
      refused_count <= '0;
    end else begin
      series_resolved <= series_number;
      lookup_count <= lookup_number;
      hit_count <= hit_number;
      refused_count <= refused_number;
    end
  end

endmodule
