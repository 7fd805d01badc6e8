module sidx_composer
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       beat_valid,
  input  logic [511:0]               beat_data,
  input  logic [3:0]                 beat_msg_valid,
  input  logic [23:0]                beat_msg_offset,
  input  logic [7:0]                 beat_msg_type,
  output logic                       beat_ready,
  input  logic                       beat_hold,
  input  logic                       beat_retire,

  output logic                       key_beat_valid,
  output logic [4:0]                 key_beat_tag,
  output logic [3:0]                 key_beat_mask,
  output logic [7:0]                 key_beat_type,
  output logic [63:0]                key_beat_seq,

  output logic [LANES-1:0]           key_valid,
  output logic [7*LANES-1:0]         key_tag,
  output logic [2*LANES-1:0]         key_type,
  output logic [LANES-1:0]           key_pass,
  output logic [LANES-1:0]           key_hit,
  output logic [14*LANES-1:0]        key_id,
  output logic [10*LANES-1:0]        key_uid,
  output logic [15*LANES-1:0]        key_expiry,
  output logic [27*LANES-1:0]        key_strike,
  output logic [LANES-1:0]           key_put,
  output logic [2*LANES-1:0]         key_sbank,
  output logic [32*LANES-1:0]        key_srow,
  input  logic [2:0]                 key_credit,

  input  logic [3:0]                 alloc_root_valid,
  input  logic [39:0]                alloc_root_id,
  input  logic                       alloc_root_last,
  output logic [2:0]                 alloc_root_taken,

  input  logic                       bist_mode,
  input  logic                       bist_start,
  input  logic                       bist_clear,
  output logic                       bist_done,
  output logic                       bist_fail,
  output logic                       bist_ready,
  output logic                       bist_idle,

  output logic                       stat_conflict,
  output logic [2:0]                 stat_corrected,
  output logic [2:0]                 stat_uncorrected,
  output logic [2:0]                 stat_nonascii,
  output logic [4:0]                 stat_stash,

  input  logic                       scan_en,
  input  logic [COMPOSER_CHAINS-1:0] scan_in,
  output logic [COMPOSER_CHAINS-1:0] scan_out
);

  localparam int FIFO_COUNT_BITS = $clog2(BEAT_FIFO_DEPTH + 1);
  localparam int ROB_BITS = $clog2(ROB_DEPTH + 1);
  localparam int CLAIM_BITS = $clog2(STASH_DEPTH + 4 * LANES + 5);
  localparam int STASH_COUNT_BITS = $clog2(STASH_DEPTH + 1);
  localparam int TAKE_BITS = $clog2(LANES + 1);

  logic                             rst_n_sync;
  logic                             reset;
  logic                             clearing;
  logic [7:0]                       clear_row;
  logic                             flush;
  logic                             enable;

  logic                             accept;
  logic                             beat_clock;
  logic                             valid_1;
  logic [511:0]                     data_1;
  logic [3:0]                       msg_valid_1;
  logic [23:0]                      offset_1;
  logic [7:0]                       type_1;

  logic [63:0][1:0]                 bank_table;
  logic [63:0]                      nonascii_table;
  logic [63:0]                      expiry_zero_table;
  slot_t [3:0]                      slot;
  logic [3:0]                       slot_nonascii;
  logic [3:0][15:0]                 slot_seq;
  logic                             beat_push;
  logic [4:0]                       beat_tag;
  logic                             ready;
  logic                             retire;
  logic [ROB_BITS-1:0]              rob_credit;
  logic                             fifo_room;
  logic                             rob_room;

  logic                             stage_clock;
  logic                             valid_2;
  beat_t                            beat_2;
  head_t                            head_next;
  logic                             head_valid;
  head_t                            head;
  logic                             head_done;
  logic [FIFO_COUNT_BITS-1:0]       fifo_count;

  logic [2:0]                       credit_return;
  logic [CLAIM_BITS-1:0]            claim;
  logic [CLAIM_BITS-1:0]            claim_next;
  logic [4:0]                       claim_above;
  logic [LANES-1:0]                 settled;
  logic                             freed;
  logic [3:0]                       nonascii_2;
  logic                             start;
  logic                             clear;
  logic [3:0]                       bank_message;
  logic [3:0]                       bank_read;
  logic [3:0][7:0]                  bank_row0;
  logic [3:0][7:0]                  bank_row1;
  logic [3:0]                       bank_step;
  logic [3:0]                       bank_scrub;
  logic [3:0]                       bank_reserved;
  logic                             step_take;
  logic [ENTRY_BITS-1:0]            step_take_entry;

  logic [3:0]                       slot_valid_3;
  message_t [3:0]                   slot_message_3;
  logic [LANES-1:0]                 valid_4;
  message_t [LANES-1:0]             lane_4;
  logic [LANES-1:0]                 valid_5;
  message_t [LANES-1:0]             lane_5;
  logic [LANES-1:0]                 valid_6;
  message_t [LANES-1:0]             lane_6;
  logic [LANES-1:0]                 valid_7;
  message_t [LANES-1:0]             lane_7;
  logic [LANES-1:0]                 found_7;
  logic [LANES-1:0][2:0][9:0]       found_uid_7;
  logic [LANES-1:0][9:0]            found_id_7;
  logic [LANES-1:0][1:0]            taken_7;

  logic                             step_valid_3;
  step_t                            step_3;
  logic                             step_valid_4;
  step_t                            step_4;
  logic                             step_valid_5;
  step_t                            step_5;
  logic                             step_valid_6;
  logic [ENTRY_BITS-1:0]            step_entry_6;
  logic                             step_way_6;
  logic [7:0]                       step_row_6;
  logic                             step_valid_7;
  logic [ENTRY_BITS-1:0]            step_entry_7;
  logic                             step_way_7;
  logic [7:0]                       step_row_7;
  logic [41:0]                      step_root_6;
  logic [9:0]                       step_uid_6;
  logic [7:0]                       step_other_row_6;
  logic [41:0]                      step_root_7;
  logic [9:0]                       step_uid_7;
  logic [7:0]                       step_other_row_7;

  logic [3:0][1:0]                  func_ce;
  logic [3:0][1:0]                  func_we;
  logic [3:0][1:0][7:0]             func_addr;
  logic [3:0][63:0]                 func_wdata;
  logic [3:0][1:0][63:0]            rd_data;
  logic                             bist_ce;
  logic                             bist_we;
  logic [7:0]                       bist_addr;
  logic [63:0]                      bist_wdata;

  logic [3:0][1:0]                  word_message;
  logic [3:0][1:0]                  word_corrected;
  logic [3:0][1:0]                  word_uncorrectable;
  logic [3:0][1:0][7:0]             word_row;
  logic [3:0][1:0][56:0]            word_data;
  word_t [3:0][1:0]                 word;

  logic [3:0][LANES-1:0]            op_lane_6;
  logic [3:0]                       op_step_6;
  logic [3:0][1:0]                  step_select_6;
  logic [LANES-1:0][63:0]           root_code_6;
  logic [63:0]                      step_code_6;
  logic [63:0]                      step_code;
  logic [3:0][63:0]                 op_code_next;
  logic [3:0][LANES-1:0]            op_lane;
  logic [3:0]                       op_step;
  logic [3:0][63:0]                 op_code;

  logic [STASH_DEPTH-1:0]           stash_used;
  logic [STASH_DEPTH-1:0][41:0]     stash_root;
  logic [STASH_DEPTH-1:0][9:0]      stash_uid;
  logic                             walk_any;
  logic [STASH_COUNT_BITS-1:0]      stash_count;
  logic [LANES-1:0]                 stash_ready;
  logic [LANES-1:0]                 stash_need;
  logic [3:0]                       next_valid;
  logic [3:0][ENTRY_BITS-1:0]       next_entry;
  logic [3:0]                       next_way;
  logic [3:0][7:0]                  next_row;
  logic [41:0]                      read_root;
  logic [9:0]                       read_uid;
  logic [7:0]                       read_other_row;

  bypass_t [3:0][BYPASS_AGES-1:0]   bypass;
  bypass_t [3:0]                    commit;

  logic [LANES-1:0]                 queue_ready;
  logic [LANES-1:0][9:0]            queue_id;
  logic [LANES-1:0][63:0]           uid_code;

  logic [LANES-1:0]                 found;
  logic [LANES-1:0][2:0][9:0]       found_uid;
  logic [LANES-1:0][1:0]            taken;
  logic                             evicted;
  logic [41:0]                      evicted_root;
  logic [9:0]                       evicted_uid;
  logic [7:0]                       evicted_row;
  logic [LANES-1:0][1:0]            strike_bank_7;
  logic [LANES-1:0][31:0]           strike_rows_7;

  logic [LANES-1:0]                 table_write;
  logic [LANES-1:0]                 table_way;
  logic [LANES-1:0]                 stash_write;
  logic [LANES-1:0][RANK_BITS-1:0]  stash_rank;
  logic [LANES-1:0][RANK_BITS-1:0]  id_rank;
  logic [LANES-1:0][9:0]            new_uid;
  logic [TAKE_BITS-1:0]             take;
  logic [TAKE_BITS-1:0]             taken_last;
  logic                             dry;
  logic [LANES-1:0]                 result_pass;
  logic [LANES-1:0]                 result_hit;
  logic [LANES-1:0][13:0]           result_id;
  logic [LANES-1:0][9:0]            result_uid;
  logic [LANES-1:0][1:0]            strike_bank_6;
  logic [LANES-1:0][31:0]           strike_rows_6;

  logic [LANES-1:0]                 alloc;
  logic [LANES-1:0][RANK_BITS-1:0]  alloc_rank;
  message_t [LANES-1:0]             alloc_message;
  logic [LANES-1:0][9:0]            alloc_uid;

  logic [3:0][1:0]                  bank_write;
  logic [3:0][7:0]                  bank_write_row0;
  logic [3:0][7:0]                  bank_write_row1;
  logic [3:0][63:0]                 bank_write_code;

  logic                             scrub_ready;
  logic [1:0]                       scrub_bank;
  logic                             scrub_way;
  logic [7:0]                       scrub_row;
  logic [63:0]                      scrub_code;

  // reset and clear
  sidx_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (rst_n_sync)
  );

  assign reset = !rst_n_sync;

  // bist requests act from the cycle after they arrive
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      start <= bist_start;
      clear <= bist_clear;
    end
  end

  sidx_composer_clear u_clear (
    .clk        (clk),
    .reset      (reset),
    .bist_mode  (bist_mode),
    .bist_clear (bist_clear),
    .start      (clear),
    .clearing   (clearing),
    .row        (clear_row),
    .ready      (bist_ready)
  );

  assign flush = reset || clearing;
  assign enable = !flush && !bist_mode;

  // stage 1: beat register
  assign accept = beat_valid && ready;

  sidx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    data_1 <= beat_data;
    msg_valid_1 <= beat_msg_valid;
    offset_1 <= beat_msg_offset;
    type_1 <= beat_msg_type;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= accept;
    end
  end

  // stage 2: extraction and beat descriptor
  sidx_composer_beat_scan u_scan (
    .beat        (data_1),
    .bank        (bank_table),
    .nonascii    (nonascii_table),
    .expiry_zero (expiry_zero_table)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slot
    sidx_composer_extract u_extract (
      .beat              (data_1),
      .bank_table        (bank_table),
      .nonascii_table    (nonascii_table),
      .expiry_zero_table (expiry_zero_table),
      .valid             (msg_valid_1[s]),
      .kind              (type_1[2*s +: 2]),
      .offset            (offset_1[6*s +: 6]),
      .slot              (slot[s]),
      .nonascii          (slot_nonascii[s]),
      .seq               (slot_seq[s])
    );
  end

  assign beat_push = valid_1 && |msg_valid_1;

  sidx_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (beat_push),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    beat_2.tag <= beat_tag;
    beat_2.slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_2 <= 1'b0;
      key_beat_valid <= 1'b0;
      beat_tag <= '0;
      nonascii_2 <= '0;
      stat_nonascii <= '0;
    end else begin
      valid_2 <= beat_push;
      key_beat_valid <= beat_push;
      if (beat_push) begin
        beat_tag <= beat_tag + 1'b1;
      end
      nonascii_2 <= msg_valid_1 & slot_nonascii & {4{valid_1}};
      stat_nonascii <= 3'($countones(nonascii_2));
    end
  end

  always_ff @(posedge clk) begin
    key_beat_tag <= beat_tag;
    key_beat_mask <= msg_valid_1;
    key_beat_type <= type_1;
    key_beat_seq <= slot_seq;
  end

  // Ready covers the beats in stages 1 and 2 and one more accepted at this
  // edge. Issued beats and retired entries count from the next cycle on. The
  // port flop drives its pin alone, and a copy serves the logic inside.
  assign fifo_room = fifo_count + FIFO_COUNT_BITS'(valid_1) + FIFO_COUNT_BITS'(valid_2) + FIFO_COUNT_BITS'(ready)
                   < FIFO_COUNT_BITS'(BEAT_FIFO_DEPTH);
  assign rob_room = rob_credit > ROB_BITS'(valid_1) + ROB_BITS'(ready);

  always_ff @(posedge clk) begin
    if (flush) begin
      retire <= 1'b0;
      rob_credit <= ROB_BITS'(ROB_DEPTH);
      ready <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      retire <= beat_retire;
      rob_credit <= rob_credit - ROB_BITS'(beat_push) + ROB_BITS'(retire);
      ready <= bist_ready && !bist_clear && !beat_hold && fifo_room && rob_room;
      beat_ready <= bist_ready && !bist_clear && !beat_hold && fifo_room && rob_room;
    end
  end

  // stage 3: row hashes and in-order issue
  always_comb begin
    head_next.tag = beat_2.tag;
    head_next.slot = beat_2.slot;
    head_next.banks = '0;
    head_next.same_bank = '0;
    for (int s = 0; s < 4; s++) begin
      head_next.row0[s] = root_row(beat_2.slot[s].root, 1'b0);
      head_next.row1[s] = root_row(beat_2.slot[s].root, 1'b1);
      if (beat_2.slot[s].lookup) begin
        head_next.banks[beat_2.slot[s].bank] = 1'b1;
      end
      for (int j = 0; j < s; j++) begin
        head_next.same_bank[j][s] = beat_2.slot[j].lookup && beat_2.slot[s].lookup
                                 && beat_2.slot[j].bank == beat_2.slot[s].bank;
      end
    end
  end

  sidx_composer_beat_fifo #(
    .DEPTH (BEAT_FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .flush      (flush),
    .scan_en    (scan_en),
    .push       (valid_2),
    .push_data  (head_next),
    .pop        (head_done),
    .head_valid (head_valid),
    .head       (head),
    .count      (fifo_count)
  );

  // The claim counts stash roots and root definitions past stage 3, as of
  // this edge. A definition joins when it leaves stage 3, and one that took
  // no stash entry leaves a cycle after its decision, as does a freed entry,
  // so the count is never low.
  always_ff @(posedge clk) begin
    if (flush) begin
      credit_return <= '0;
      claim <= '0;
      claim_above <= '0;
      settled <= '0;
      freed <= 1'b0;
    end else begin
      credit_return <= key_credit;
      claim <= claim_next;
      for (int j = 0; j <= 4; j++) begin
        claim_above[j] <= claim_next >= CLAIM_BITS'(HOLD_LEVEL - j);
      end
      for (int k = 0; k < LANES; k++) begin
        settled[k] <= valid_7[k] && lane_7[k].define && !stash_write[k];
      end
      freed <= step_valid_7 && !evicted;
    end
  end

  always_comb begin
    claim_next = claim - CLAIM_BITS'($countones(settled)) - CLAIM_BITS'(freed);
    for (int s = 0; s < 4; s++) begin
      claim_next = claim_next + CLAIM_BITS'(slot_valid_3[s] && slot_message_3[s].define);
    end
  end

  sidx_composer_issue u_issue (
    .clk             (clk),
    .flush           (flush),
    .enable          (enable),
    .head_valid      (head_valid),
    .head            (head),
    .head_done       (head_done),
    .credit_return   (credit_return),
    .claim_above     (claim_above),
    .walk_any        (walk_any),
    .next_valid      (next_valid),
    .next_entry      (next_entry),
    .next_way        (next_way),
    .next_row        (next_row),
    .scrub_ready     (scrub_ready),
    .scrub_bank      (scrub_bank),
    .bank_message    (bank_message),
    .bank_read       (bank_read),
    .bank_row0       (bank_row0),
    .bank_row1       (bank_row1),
    .bank_step       (bank_step),
    .bank_scrub      (bank_scrub),
    .bank_reserved   (bank_reserved),
    .slot_valid      (slot_valid_3),
    .slot_message    (slot_message_3),
    .step_valid      (step_valid_3),
    .step            (step_3),
    .step_take       (step_take),
    .step_take_entry (step_take_entry),
    .conflict        (stat_conflict)
  );

  // stage 4: slots onto lanes, lane k carrying the k-th issued slot
  always_ff @(posedge clk) begin
    if (flush) begin
      valid_4 <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        valid_4[k] <= $countones(slot_valid_3) > k;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_4[k] <= '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_valid_3[s] && $countones(slot_valid_3 & ((4'b0001 << s) - 1'b1)) == k) begin
          lane_4[k] <= slot_message_3[s];
        end
      end
    end
  end

  // lanes and steps down to stage 7
  always_ff @(posedge clk) begin
    if (flush) begin
      valid_5 <= '0;
      valid_6 <= '0;
      valid_7 <= '0;
      step_valid_4 <= 1'b0;
      step_valid_5 <= 1'b0;
      step_valid_6 <= 1'b0;
      step_valid_7 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      step_valid_4 <= step_valid_3;
      step_valid_5 <= step_valid_4;
      step_valid_6 <= step_valid_5;
      step_valid_7 <= step_valid_6;
    end
  end

  // stage 6 encodes each lane's root and hashes its key for later stages
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [63:0] code;
    logic [1:0]  bank;
    logic [31:0] rows;

    // the code is linear, so the id part is added once the id is known
    sidx_secded_enc u_enc (
      .data ({4'b0, 1'b1, 10'b0, lane_5[k].root}),
      .code (code)
    );

    sidx_composer_strike_hash u_strike_hash (
      .root   (lane_5[k].root),
      .expiry (lane_5[k].expiry),
      .strike (lane_5[k].strike),
      .put    (lane_5[k].put),
      .bank   (bank),
      .rows   (rows)
    );

    always_ff @(posedge clk) begin
      root_code_6[k] <= code;
      strike_bank_6[k] <= bank;
      strike_rows_6[k] <= rows;
    end
  end

  // the carried root of a step stays put while the step is in flight
  always_ff @(posedge clk) begin
    step_root_6 <= read_root;
    step_uid_6 <= read_uid;
    step_other_row_6 <= read_other_row;
  end

  always_ff @(posedge clk) begin
    lane_5 <= lane_4;
    lane_6 <= lane_5;
    lane_7 <= lane_6;
    step_4 <= step_3;
    step_5 <= step_4;
    step_entry_6 <= step_5.entry;
    step_way_6 <= step_5.way;
    step_row_6 <= step_5.row;
    step_entry_7 <= step_entry_6;
    step_way_7 <= step_way_6;
    step_row_7 <= step_row_6;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sidx_composer_root_bank u_bank (
      .clk                (clk),
      .reset              (reset),
      .flush              (flush),
      .clearing           (clearing),
      .clear_row          (clear_row),
      .message            (bank_message[b]),
      .read               (bank_read[b]),
      .read_row0          (bank_row0[b]),
      .read_row1          (bank_row1[b]),
      .step               (bank_step[b]),
      .step_way           (next_way[b]),
      .step_row           (next_row[b]),
      .scrub              (bank_scrub[b]),
      .scrub_way          (scrub_way),
      .scrub_row          (scrub_row),
      .scrub_code         (scrub_code),
      .reserved           (bank_reserved[b]),
      .write              (bank_write[b]),
      .write_row0         (bank_write_row0[b]),
      .write_row1         (bank_write_row1[b]),
      .write_code         (bank_write_code[b]),
      .func_ce            (func_ce[b]),
      .func_we            (func_we[b]),
      .func_addr          (func_addr[b]),
      .func_wdata         (func_wdata[b]),
      .rd_data            (rd_data[b]),
      .word_message       (word_message[b]),
      .word_corrected     (word_corrected[b]),
      .word_uncorrectable (word_uncorrectable[b]),
      .word_row           (word_row[b]),
      .word_data          (word_data[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        word[b][w] = word_t'(word_data[b][w][52:0]);
      end
    end
  end

  // root macros, macro 2*bank+way
  sidx_sram_256x64 u_root_b0_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[0][0]),
    .func_we    (func_we[0][0]),
    .func_addr  (func_addr[0][0]),
    .func_wdata (func_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[0][0])
  );

  sidx_sram_256x64 u_root_b0_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[0][1]),
    .func_we    (func_we[0][1]),
    .func_addr  (func_addr[0][1]),
    .func_wdata (func_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[0][1])
  );

  sidx_sram_256x64 u_root_b1_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[1][0]),
    .func_we    (func_we[1][0]),
    .func_addr  (func_addr[1][0]),
    .func_wdata (func_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[1][0])
  );

  sidx_sram_256x64 u_root_b1_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[1][1]),
    .func_we    (func_we[1][1]),
    .func_addr  (func_addr[1][1]),
    .func_wdata (func_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[1][1])
  );

  sidx_sram_256x64 u_root_b2_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[2][0]),
    .func_we    (func_we[2][0]),
    .func_addr  (func_addr[2][0]),
    .func_wdata (func_wdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[2][0])
  );

  sidx_sram_256x64 u_root_b2_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[2][1]),
    .func_we    (func_we[2][1]),
    .func_addr  (func_addr[2][1]),
    .func_wdata (func_wdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[2][1])
  );

  sidx_sram_256x64 u_root_b3_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[3][0]),
    .func_we    (func_we[3][0]),
    .func_addr  (func_addr[3][0]),
    .func_wdata (func_wdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[3][0])
  );

  sidx_sram_256x64 u_root_b3_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (func_ce[3][1]),
    .func_we    (func_we[3][1]),
    .func_addr  (func_addr[3][1]),
    .func_wdata (func_wdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data[3][1])
  );


  sidx_bist_march #(
    .NUM       (8),
    .ROWS_LOG2 (8),
    .WIDTH     (64)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (start),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // words read this cycle with an error, one count a bank
  always_ff @(posedge clk) begin
    if (flush) begin
      stat_corrected <= '0;
      stat_uncorrected <= '0;
    end else begin
      stat_corrected <= 3'($countones({|word_corrected[3], |word_corrected[2], |word_corrected[1], |word_corrected[0]}));
      stat_uncorrected <= 3'($countones({|word_uncorrectable[3], |word_uncorrectable[2], |word_uncorrectable[1], |word_uncorrectable[0]}));
    end
  end

  // stage 7: compare with the ways, the stash and the bypass
  sidx_secded_enc u_step_enc (
    .data ({4'b0, 1'b1, step_uid_6, step_root_6}),
    .code (step_code_6)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_compare
    sidx_composer_compare u_compare (
      .bank        (lane_6[k].bank),
      .root        (lane_6[k].root),
      .row0        (lane_6[k].row0),
      .row1        (lane_6[k].row1),
      .word        (word),
      .stash_used  (stash_used),
      .stash_root  (stash_root),
      .stash_uid   (stash_uid),
      .bypass      (bypass),
      .found       (found[k]),
      .found_uid   (found_uid[k]),
      .taken       (taken[k])
    );
  end

  sidx_composer_relocate u_relocate (
    .clk          (clk),
    .select       (step_select_6),
    .way          (step_way_6),
    .row          (step_row_6),
    .word         (word),
    .bypass       (bypass),
    .evicted      (evicted),
    .evicted_root (evicted_root),
    .evicted_uid  (evicted_uid),
    .evicted_row  (evicted_row)
  );

  // Each bank's operation in stage 7 and the step's word are selected by
  // registers loaded a cycle ahead.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      op_step_6[b] <= step_valid_5 && step_5.bank == 2'(b);
      for (int k = 0; k < LANES; k++) begin
        op_lane_6[b][k] <= valid_5[k] && lane_5[k].define && lane_5[k].bank == 2'(b);
      end
      for (int w = 0; w < 2; w++) begin
        step_select_6[b][w] <= step_5.bank == 2'(b) && step_5.way == w[0];
      end
    end
  end

  // encoded word of each bank's write, but for the id of a new root
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      op_code_next[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (op_lane_6[b][k]) begin
          op_code_next[b] = op_code_next[b] | root_code_6[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      op_lane <= '0;
      op_step <= '0;
    end else begin
      op_lane <= op_lane_6;
      op_step <= op_step_6;
    end
  end

  always_ff @(posedge clk) begin
    op_code <= op_code_next;
    found_7 <= found;
    found_uid_7 <= found_uid;
    taken_7 <= taken;
    strike_bank_7 <= strike_bank_6;
    strike_rows_7 <= strike_rows_6;
    step_code <= step_code_6;
    step_root_7 <= step_root_6;
    step_uid_7 <= step_uid_6;
    step_other_row_7 <= step_other_row_6;
  end

  sidx_composer_scrub u_scrub (
    .clk          (clk),
    .flush        (flush),
    .read_message (word_message),
    .corrected    (word_corrected),
    .read_row     (word_row),
    .read_data    (word_data),
    .bypass       (bypass),
    .issue        (|bank_scrub),
    .ready        (scrub_ready),
    .bank         (scrub_bank),
    .way          (scrub_way),
    .row          (scrub_row),
    .code         (scrub_code)
  );

  // stage 8: insert decision
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      found_id_7[k] = found_uid_7[k][0] | found_uid_7[k][1] | found_uid_7[k][2];
      stash_need[k] = valid_7[k] && lane_7[k].define && !found_7[k] && taken_7[k][0] && taken_7[k][1];
    end
  end

  sidx_composer_insert u_insert (
    .valid       (valid_7),
    .message     (lane_7),
    .found       (found_7),
    .found_uid   (found_id_7),
    .taken       (taken_7),
    .stash_ready (stash_ready),
    .queue_ready (queue_ready),
    .queue_id    (queue_id),
    .table_write (table_write),
    .table_way   (table_way),
    .stash_write (stash_write),
    .stash_rank  (stash_rank),
    .id_rank     (id_rank),
    .new_uid     (new_uid),
    .take        (take),
    .dry         (dry),
    .pass        (result_pass),
    .hit         (result_hit),
    .id          (result_id),
    .uid         (result_uid)
  );

  // writes into the reserved bank cycles, and the bypass entries
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] code;
      bank_write[b] = '0;
      bank_write_row0[b] = '0;
      bank_write_row1[b] = '0;
      code = '0;
      commit[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (op_lane[b][k]) begin
          bank_write[b][table_way[k]] = table_write[k];
          bank_write_row0[b] = bank_write_row0[b] | lane_7[k].row0;
          bank_write_row1[b] = bank_write_row1[b] | lane_7[k].row1;
          code = code | uid_code[id_rank[k]];
          commit[b].valid = commit[b].valid | table_write[k] | stash_write[k];
          commit[b].uid = commit[b].uid | new_uid[k];
          commit[b].root = commit[b].root | lane_7[k].root;
        end
      end
      if (op_step[b]) begin
        bank_write[b][step_way_7] = 1'b1;
        bank_write_row0[b] = step_way_7 ? step_other_row_7 : step_row_7;
        bank_write_row1[b] = step_way_7 ? step_row_7 : step_other_row_7;
        commit[b].valid = 1'b1;
        commit[b].uid = step_uid_7;
        commit[b].root = step_root_7;
        code = step_code;
      end
      bank_write_code[b] = op_code[b] ^ code;
      commit[b].slot = |bank_write[b];
      commit[b].way = bank_write[b][1];
      commit[b].row0 = bank_write_row0[b];
      commit[b].row1 = bank_write_row1[b];
    end
  end

  sidx_composer_bypass u_bypass (
    .clk    (clk),
    .flush  (flush),
    .commit (commit),
    .entry  (bypass)
  );

  // stash roots decided at this edge are written at the next
  always_ff @(posedge clk) begin
    if (flush) begin
      alloc <= '0;
    end else begin
      alloc <= stash_write;
    end
  end

  always_ff @(posedge clk) begin
    alloc_rank <= stash_rank;
    alloc_message <= lane_7;
    alloc_uid <= new_uid;
  end

  sidx_composer_stash u_stash (
    .clk              (clk),
    .flush            (flush),
    .scan_en          (scan_en),
    .alloc            (alloc),
    .alloc_rank       (alloc_rank),
    .alloc_message    (alloc_message),
    .alloc_uid        (alloc_uid),
    .need             (stash_need),
    .room             (stash_ready),
    .step_issue       (step_take),
    .step_issue_entry (step_take_entry),
    .step_done        (step_valid_7),
    .step_entry       (step_entry_7),
    .step_evicted     (evicted),
    .step_root        (evicted_root),
    .step_uid         (evicted_uid),
    .step_row         (evicted_row),
    .step_other_row   (step_row_7),
    .read_entry       (step_5.entry),
    .read_root        (read_root),
    .read_uid         (read_uid),
    .read_other_row   (read_other_row),
    .next_valid       (next_valid),
    .next_entry       (next_entry),
    .next_way         (next_way),
    .next_row         (next_row),
    .used             (stash_used),
    .root             (stash_root),
    .uid              (stash_uid),
    .walk_any         (walk_any),
    .used_count       (stash_count)
  );

  sidx_composer_root_queue u_queue (
    .clk        (clk),
    .flush      (reset || clear),
    .push_valid (alloc_root_valid),
    .push_id    (alloc_root_id),
    .taken      (taken_last),
    .head_ready (queue_ready),
    .head_id    (queue_id),
    .head_code  (uid_code)
  );

  // key register
  always_ff @(posedge clk) begin
    if (flush) begin
      key_valid <= '0;
      alloc_root_taken <= '0;
      taken_last <= '0;
    end else begin
      key_valid <= valid_7;
      alloc_root_taken <= 3'(take);
      taken_last <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      key_tag[7*k +: 7] <= {lane_7[k].tag, lane_7[k].slot};
      key_type[2*k +: 2] <= lane_7[k].kind;
      key_pass[k] <= result_pass[k];
      key_hit[k] <= result_hit[k];
      key_id[14*k +: 14] <= result_id[k];
      key_uid[10*k +: 10] <= result_uid[k];
      key_expiry[15*k +: 15] <= lane_7[k].expiry;
      key_strike[27*k +: 27] <= lane_7[k].strike;
      key_put[k] <= lane_7[k].put;
      key_sbank[2*k +: 2] <= strike_bank_7[k];
      key_srow[32*k +: 32] <= strike_rows_7[k];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_stash <= '0;
      bist_idle <= 1'b0;
    end else begin
      stat_stash <= 5'(stash_count);
      bist_idle <= !valid_1 && !valid_2 && !head_valid && slot_valid_3 == '0 && valid_4 == '0
                && valid_5 == '0 && valid_6 == '0 && valid_7 == '0 && key_valid == '0
                && !step_valid_3 && !step_valid_4 && !step_valid_5 && !step_valid_6 && !step_valid_7;
    end
  end

  // the allocator keeps the queue from running dry while ids remain
  always_ff @(posedge clk) begin
    if (!flush && dry) begin
      assert (alloc_root_last) else $error("root id queue ran dry while ids remain");
    end
  end

  assign scan_out = '0;

endmodule
