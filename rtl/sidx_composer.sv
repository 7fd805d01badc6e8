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
  output logic [STASH_COUNT_BITS-1:0] stat_stash,

  input  logic                       scan_en,
  input  logic [COMPOSER_CHAINS-1:0] scan_in,
  output logic [COMPOSER_CHAINS-1:0] scan_out
);

  localparam int FIFO_COUNT_BITS = $clog2(BEAT_FIFO_DEPTH + 1);
  localparam int ROB_BITS = $clog2(ROB_DEPTH + 1);
  localparam int CLAIM_BITS = $clog2(STASH_DEPTH + 4 * LANES + 5);
  localparam int TAKE_BITS = $clog2(LANES + 1);

  logic                             rst_n_sync;
  logic                             reset;
  logic                             clearing;
  logic                             clear_done;
  logic [7:0]                       clear_row;
  logic                             flush;
  logic                             enable;

  logic                             accept;
  logic                             beat_clock;
  logic                             valid_1;
  logic [3:0][511:0]                data_1;
  logic [3:0]                       msg_valid_1;
  logic [3:0][3:0][7:0]             coarse_1;
  logic [3:0][3:0][7:0]             fine_1;
  logic [7:0]                       type_1;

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
  logic                             wide;
  logic                             pace;

  beat_t                            extracted;
  beat_t                            head_beat;
  logic                             head_valid;
  head_t                            head;
  logic                             head_done;
  logic [FIFO_COUNT_BITS-1:0]       fifo_count;

  logic [2:0]                       credit_return;
  logic [CLAIM_BITS-1:0]            claim;
  logic [CLAIM_BITS-1:0]            claim_next;
  logic [CLAIM_BITS-1:0]            define_flight;
  logic [CLAIM_BITS-1:0]            define_flight_next;
  logic                             define_any;
  logic                             define_decided;
  logic [4:0]                       claim_above;
  logic [LANES-1:0]                 settled;
  logic [LANES-1:0]                 unclaimed;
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
  logic [3:0][33:0]                 slot_strike_3;
  logic [LANES-1:0]                 valid_4;
  message_t [LANES-1:0]             lane_4;
  logic [LANES-1:0]                 valid_5;
  message_t [LANES-1:0]             lane_5;
  logic [LANES-1:0]                 valid_6;
  message_t [LANES-1:0]             lane_6;
  logic [LANES-1:0]                 valid_7;
  message_t [LANES-1:0]             lane_7;
  logic [LANES-1:0]                 found_7;
  logic [LANES-1:0][9:0]            found_uid_7;
  logic [LANES-1:0][1:0]            taken_7;

  logic                             step_valid_3;
  step_t                            step_3;
  logic                             step_valid_4;
  step_t                            step_4;
  logic                             step_valid_5;
  step_t                            step_5;
  logic                             step_valid_6;
  logic [ENTRY_BITS-1:0]            step_entry_6;
  logic [3:0]                       step_bank_6;
  logic [7:0]                       step_row_6;
  logic                             step_valid_7;
  logic [ENTRY_BITS-1:0]            step_entry_7;
  logic [3:0]                       step_bank_7;
  logic [7:0]                       step_row_7;
  logic [41:0]                      step_root_5;
  logic [CHECK_BITS-1:0]            step_check_5;
  logic [9:0]                       step_uid_5;
  logic [7:0]                       step_other_row_5;

  logic [3:0][1:0]                  func_ce;
  logic [3:0][1:0]                  func_we;
  logic [3:0][1:0][7:0]             func_addr;
  logic [3:0][63:0]                 func_wdata;
  logic [3:0][1:0][63:0]            rd_data;
  logic [3:0]                       bist_ce;
  logic [3:0]                       bist_we;
  logic [3:0][7:0]                  bist_addr;
  logic [3:0][63:0]                 bist_wdata;
  logic [3:0]                       bist_bank_done;
  logic [3:0]                       bist_bank_fail;

  logic [3:0][1:0]                  word_corrected;
  logic [3:0][1:0]                  word_uncorrectable;
  logic [3:0]                       scrub_ready;

  logic [3:0][LANES-1:0]            bank_lane_5;
  logic [3:0]                       bank_step_5;
  logic [3:0][41:0]                 bank_root;
  logic [3:0][CHECK_BITS-1:0]       bank_root_check;
  logic [LANES-1:0][3:0]            lane_bank_6;
  logic [3:0]                       bank_found;
  logic [3:0][9:0]                  bank_found_uid;
  logic [3:0][1:0]                  bank_taken;
  logic [3:0][LANES-1:0]            op_lane;
  logic [3:0]                       define_commit;
  logic [3:0][RANK_BITS-1:0]        define_rank;
  logic [LANES-1:0][3:0]            lane_bank_7;
  logic [LANES-1:0][9:0]            stash_found_uid_7;
  logic [3:0]                       bank_evicted;
  logic [3:0][41:0]                 bank_evicted_root;
  logic [3:0][9:0]                  bank_evicted_uid;
  logic [3:0][7:0]                  bank_evicted_row;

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

  logic [LANES-1:0]                 queue_ready;
  logic [LANES-1:0][9:0]            queue_id;
  logic [LANES-1:0][CHECK_BITS-1:0] queue_check;

  logic [LANES-1:0]                 stash_found;
  logic [LANES-1:0][9:0]            stash_found_uid;
  logic [LANES-1:0][STASH_DEPTH-1:0] stash_match_6;
  logic [STASH_DEPTH-1:0]           stash_written;
  logic [LANES-1:0]                 found;
  logic [LANES-1:0][1:0]            taken;
  logic                             evicted;
  logic [41:0]                      evicted_root;
  logic [9:0]                       evicted_uid;
  logic [7:0]                       evicted_row;
  logic [3:0][33:0]                 strike_slot;
  logic [LANES-1:0][33:0]           strike_4;
  logic [LANES-1:0][33:0]           strike_5;
  logic [LANES-1:0][33:0]           strike_6;
  logic [LANES-1:0][33:0]           strike_7;
  logic [LANES-1:0][1:0][16:0]      hash_key_4;
  logic [LANES-1:0][1:0][16:0]      hash_key_5;
  logic [LANES-1:0][1:0][16:0]      hash_key_6;
  logic [LANES-1:0][1:0][33:0]      part_5;
  logic [LANES-1:0][1:0][33:0]      part_6;
  logic [LANES-1:0][1:0][33:0]      part_7;
  logic [LANES-1:0][1:0][20:0]      stash_key_4;
  logic [LANES-1:0][1:0][20:0]      stash_key_5;
  logic [LANES-1:0][STASH_DEPTH-1:0] stash_low_5;

  logic [LANES-1:0]                 table_write;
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

  logic [LANES-1:0]                 alloc;
  logic [LANES-1:0][RANK_BITS-1:0]  alloc_rank;
  message_t [LANES-1:0]             alloc_message;
  logic [LANES-1:0][9:0]            alloc_uid;

  logic [STASH_COUNT_BITS-1:0]      stash_count_q;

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
    .ready      (clear_done),
    .ready_pin  (bist_ready)
  );

  assign flush = reset || clearing;
  assign enable = !flush && !bist_mode;

  // stage 1: beat register
  assign accept = beat_valid && ready;

  // The beat register loads whenever the stage is ready, with or without a
  // beat, since the gate stands near the root of the tree and the pin's valid
  // reached its enable too late. Stage 2 reads the register only behind valid_1.
  sidx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  // The data pins go straight into the beat register, one copy for each
  // slot's shifter. Each offset is decoded on its way in, into one-hot
  // eight-byte steps and bytes, four copies of each.
  always_ff @(posedge beat_clock) begin
    for (int s = 0; s < 4; s++) begin
      data_1[s] <= beat_data;
    end
    msg_valid_1 <= beat_msg_valid;
    type_1 <= beat_msg_type;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        coarse_1[s][c] <= 8'b1 << beat_msg_offset[6*s + 3 +: 3];
        fine_1[s][c] <= 8'b1 << beat_msg_offset[6*s +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= accept;
    end
  end

  // stage 2: extraction and beat descriptor
  for (genvar s = 0; s < 4; s++) begin : g_slot
    sidx_composer_extract u_extract (
      .beat     (data_1[s]),
      .valid    (msg_valid_1[s]),
      .kind     (type_1[2*s +: 2]),
      .coarse   (coarse_1[s]),
      .fine     (fine_1[s]),
      .slot     (slot[s]),
      .nonascii (slot_nonascii[s]),
      .seq      (slot_seq[s])
    );
  end

  assign beat_push = valid_1 && |msg_valid_1;
  assign extracted.tag = beat_tag;
  assign extracted.slot = slot;

  always_ff @(posedge clk) begin
    if (flush) begin
      key_beat_valid <= 1'b0;
      beat_tag <= '0;
      nonascii_2 <= '0;
      stat_nonascii <= '0;
    end else begin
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

  // Ready covers the beat in stage 1 and one more accepted at this edge; a
  // beat leaving stage 2 is already in the fifo count. Issued beats and
  // retired entries count from the next cycle on. The port flop drives its
  // pin alone, and a copy serves the logic inside.
  assign fifo_room = fifo_count + FIFO_COUNT_BITS'(valid_1) + FIFO_COUNT_BITS'(ready)
                   < FIFO_COUNT_BITS'(BEAT_FIFO_DEPTH);
  assign rob_room = rob_credit > ROB_BITS'(valid_1) + ROB_BITS'(ready);

  // A beat with more messages than lanes takes two cycles to issue, so ready
  // drops for one cycle after it is accepted. Otherwise the next beat would
  // queue behind it and miss the latency bound.
  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int s = 0; s < 4; s++) begin
      count = count + 3'(beat_msg_valid[s]);
    end
    wide = LANES < 4 && count > 3'(LANES);
  end
  assign pace = !(accept && wide);

  always_ff @(posedge clk) begin
    if (flush) begin
      retire <= 1'b0;
      rob_credit <= ROB_BITS'(ROB_DEPTH);
      ready <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      retire <= beat_retire;
      rob_credit <= rob_credit - ROB_BITS'(beat_push) + ROB_BITS'(retire);
      ready <= clear_done && !bist_clear && !beat_hold && fifo_room && rob_room && pace;
      beat_ready <= clear_done && !bist_clear && !beat_hold && fifo_room && rob_room && pace;
    end
  end

  // stage 3: the head beat, its bank use and the check bits of its roots
  sidx_composer_beat_fifo #(
    .DEPTH (BEAT_FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .flush      (flush),
    .scan_en    (scan_en),
    .push       (beat_push),
    .push_data  (extracted),
    .pop        (head_done),
    .head_valid (head_valid),
    .head       (head_beat),
    .count      (fifo_count)
  );

  always_comb begin
    head.tag = head_beat.tag;
    head.slot = head_beat.slot;
    head.banks = '0;
    head.same_bank = '0;
    for (int s = 0; s < 4; s++) begin
      head.check[s] = data_check({4'b0, 1'b1, 10'b0, head_beat.slot[s].root});
      if (head_beat.slot[s].lookup) begin
        head.banks[head_beat.slot[s].bank] = 1'b1;
      end
      for (int j = 0; j < s; j++) begin
        head.same_bank[j][s] = head_beat.slot[j].lookup && head_beat.slot[s].lookup
                            && head_beat.slot[j].bank == head_beat.slot[s].bank;
      end
    end
  end

  // The claim counts stash roots and root definitions past stage 3 that may
  // still take an entry, as of this edge. A definition joins when it leaves
  // stage 3. One whose root was found or that has an empty slot can take no
  // entry and leaves in its decision cycle. One that wanted an entry and took
  // none leaves a cycle later, as does a freed entry, so the count is never
  // low.
  always_ff @(posedge clk) begin
    if (flush) begin
      credit_return <= '0;
      claim <= '0;
      claim_above <= '0;
      define_flight <= '0;
      define_any <= 1'b0;
      settled <= '0;
      freed <= 1'b0;
    end else begin
      credit_return <= key_credit;
      claim <= claim_next;
      define_flight <= define_flight_next;
      define_any <= define_flight_next != '0 || define_decided;
      for (int j = 0; j <= 4; j++) begin
        claim_above[j] <= claim_next >= CLAIM_BITS'(HOLD_LEVEL - j);
      end
      for (int k = 0; k < LANES; k++) begin
        settled[k] <= stash_need[k] && !stash_write[k];
      end
      freed <= step_valid_7 && !evicted;
    end
  end

  always_comb begin
    claim_next = claim - CLAIM_BITS'($countones(settled)) - CLAIM_BITS'(freed)
               - CLAIM_BITS'($countones(unclaimed));
    for (int s = 0; s < 4; s++) begin
      claim_next = claim_next + CLAIM_BITS'(slot_valid_3[s] && slot_message_3[s].define);
    end
  end

  // root definitions between issue and their decision
  always_comb begin
    define_flight_next = define_flight;
    for (int s = 0; s < 4; s++) begin
      define_flight_next = define_flight_next + CLAIM_BITS'(slot_valid_3[s] && slot_message_3[s].define);
    end
    for (int k = 0; k < LANES; k++) begin
      define_flight_next = define_flight_next - CLAIM_BITS'(valid_7[k] && lane_7[k].define);
    end
  end

  // A root that enters the stash shows as a walk one edge after its
  // definition leaves the flight count, so the hold sees the definition for
  // one more cycle. Otherwise two more could issue in that cycle at the level.
  always_comb begin
    define_decided = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      define_decided = define_decided || (valid_7[k] && lane_7[k].define);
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
    .define_any      (define_any),
    .next_valid      (next_valid),
    .next_entry      (next_entry),
    .next_way        (next_way),
    .next_row        (next_row),
    .scrub_ready     (scrub_ready),
    .bank_message    (bank_message),
    .bank_read       (bank_read),
    .bank_row0       (bank_row0),
    .bank_row1       (bank_row1),
    .bank_step       (bank_step),
    .bank_scrub      (bank_scrub),
    .bank_reserved   (bank_reserved),
    .slot_valid      (slot_valid_3),
    .slot_message    (slot_message_3),
    .slot_strike     (slot_strike_3),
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

  // The strike hash is built a fifth of the key a stage, from stage 3 to
  // stage 7, each part from its own two copies of the key bits, one for
  // each half of the hash. The copies and the stash keys keep the fanout off
  // the lanes. The second part is added to each slot's first.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      strike_slot[s] = slot_strike_3[s] ^ strike_hash({8'b0, slot_message_3[s].root[33:17], 17'b0}, 15'b0, 27'b0, 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_4[k] <= '0;
      strike_4[k] <= '0;
      hash_key_4[k] <= '0;
      stash_key_4[k] <= '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_valid_3[s] && $countones(slot_valid_3 & ((4'b0001 << s) - 1'b1)) == k) begin
          lane_4[k] <= slot_message_3[s];
          strike_4[k] <= strike_slot[s];
          hash_key_4[k] <= {2{slot_message_3[s].root[41:34], slot_message_3[s].expiry[8:0]}};
          stash_key_4[k] <= {2{slot_message_3[s].root[20:0]}};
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

  always_ff @(posedge clk) begin
    lane_5 <= lane_4;
    lane_6 <= lane_5;
    lane_7 <= lane_6;
    step_4 <= step_3;
    step_5 <= step_4;
    step_entry_6 <= step_5.entry;
    step_bank_6 <= 4'b0001 << step_5.bank;
    step_row_6 <= step_5.row;
    step_entry_7 <= step_entry_6;
    step_bank_7 <= step_bank_6;
    step_row_7 <= step_row_6;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 2; c++) begin
        part_5[k][c] = strike_hash({hash_key_4[k][c][16:9], 34'b0}, {6'b0, hash_key_4[k][c][8:0]}, 27'b0, 1'b0);
        part_6[k][c] = strike_hash(42'b0, {hash_key_5[k][c][16:11], 9'b0}, {16'b0, hash_key_5[k][c][10:0]}, 1'b0);
        part_7[k][c] = strike_hash(42'b0, 15'b0, {hash_key_6[k][c][16:1], 11'b0}, hash_key_6[k][c][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      strike_5[k] <= strike_4[k] ^ {part_5[k][1][33:17], part_5[k][0][16:0]};
      hash_key_5[k] <= {2{lane_4[k].expiry[14:9], lane_4[k].strike[10:0]}};
      strike_6[k] <= strike_5[k] ^ {part_6[k][1][33:17], part_6[k][0][16:0]};
      hash_key_6[k] <= {2{lane_5[k].strike[26:11], lane_5[k].put}};
      strike_7[k] <= strike_6[k] ^ {part_7[k][1][33:17], part_7[k][0][16:0]};
      stash_key_5[k] <= {2{lane_4[k].root[41:21]}};
    end
  end

  // The carried root of a step stays put while the step is in flight, so it
  // is read a stage early.
  always_ff @(posedge clk) begin
    step_root_5 <= read_root;
    step_check_5 <= data_check({4'b0, 1'b1, 10'b0, read_root});
    step_uid_5 <= read_uid;
    step_other_row_5 <= read_other_row;
  end

  // each bank gets the root of the message or step that read it
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_step_5[b] <= step_valid_4 && step_4.bank == 2'(b);
      for (int k = 0; k < LANES; k++) begin
        bank_lane_5[b][k] <= valid_4[k] && lane_4[k].lookup && lane_4[k].bank == 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_root[b] = bank_step_5[b] ? step_root_5 : '0;
      bank_root_check[b] = bank_step_5[b] ? step_check_5 : '0;
      for (int k = 0; k < LANES; k++) begin
        if (bank_lane_5[b][k]) begin
          bank_root[b] = bank_root[b] | lane_5[k].root;
          bank_root_check[b] = bank_root_check[b] | lane_5[k].check;
        end
      end
    end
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
      .scrub_ready        (scrub_ready[b]),
      .reserved           (bank_reserved[b]),
      .root               (bank_root[b]),
      .root_check         (bank_root_check[b]),
      .step_uid           (step_uid_5),
      .step_other_row     (step_other_row_5),
      .found              (bank_found[b]),
      .found_uid          (bank_found_uid[b]),
      .taken              (bank_taken[b]),
      .define_commit      (define_commit[b]),
      .define_rank        (define_rank[b]),
      .queue_id           (queue_id),
      .queue_check        (queue_check),
      .evicted            (bank_evicted[b]),
      .evicted_root       (bank_evicted_root[b]),
      .evicted_uid        (bank_evicted_uid[b]),
      .evicted_row        (bank_evicted_row[b]),
      .word_corrected     (word_corrected[b]),
      .word_uncorrectable (word_uncorrectable[b]),
      .func_ce            (func_ce[b]),
      .func_we            (func_we[b]),
      .func_addr          (func_addr[b]),
      .func_wdata         (func_wdata[b]),
      .rd_data            (rd_data[b])
    );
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
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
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
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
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
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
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
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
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
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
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
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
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
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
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
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .rd_data    (rd_data[3][1])
  );

  // One march engine a bank keeps the bist side of each macro pair local.
  // The engines run in step, so done and fail are joined at the pins.
  for (genvar b = 0; b < 4; b++) begin : g_bist
    sidx_bist_march #(
      .NUM       (2),
      .ROWS_LOG2 (8),
      .WIDTH     (64)
    ) u_bist (
      .clk        (clk),
      .rst_n      (rst_n_sync),
      .start      (start),
      .bist_ce    (bist_ce[b]),
      .bist_we    (bist_we[b]),
      .bist_addr  (bist_addr[b]),
      .bist_wdata (bist_wdata[b]),
      .rd_data    (rd_data[b]),
      .done       (bist_bank_done[b]),
      .fail       (bist_bank_fail[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &bist_bank_done;
      bist_fail <= |bist_bank_fail;
    end
  end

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

  // The stash is compared early, half the root at stage 5 and half at stage
  // 6, and an entry written since the first half is left out. A root that
  // left the stash or was written into it in those two cycles is in the
  // bypass or in the word as read, so the three sources still cover every
  // root.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < STASH_DEPTH; e++) begin
        stash_low_5[k][e] <= stash_used[e] && stash_root[e][20:0] == stash_key_4[k][e / (STASH_DEPTH / 2)];
        stash_match_6[k][e] <= stash_low_5[k][e] && !stash_written[e]
                            && stash_root[e][41:21] == stash_key_5[k][e / (STASH_DEPTH / 2)];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stash_found[k] = 1'b0;
      stash_found_uid[k] = '0;
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (stash_match_6[k][e] && !stash_written[e]) begin
          stash_found[k] = 1'b1;
          stash_found_uid[k] = stash_found_uid[k] | stash_uid[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 4; b++) begin
        lane_bank_6[k][b] <= valid_5[k] && lane_5[k].lookup && lane_5[k].bank == 2'(b);
      end
    end
  end

  // Stage 7: each lane takes its bank's compare. The id found waits in the
  // bank and is taken at stage 8, since only the result needs it.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      found[k] = stash_found[k];
      taken[k] = '0;
      for (int b = 0; b < 4; b++) begin
        if (lane_bank_6[k][b]) begin
          found[k] = found[k] | bank_found[b];
          taken[k] = taken[k] | bank_taken[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    found_7 <= found;
    taken_7 <= taken;
    lane_bank_7 <= lane_bank_6;
    stash_found_uid_7 <= stash_found_uid;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < LANES; k++) begin
        op_lane[b][k] <= valid_6[k] && lane_6[k].define && lane_6[k].bank == 2'(b);
      end
    end
  end

  // stage 8: insert decision
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      found_uid_7[k] = stash_found_uid_7[k];
      for (int b = 0; b < 4; b++) begin
        if (lane_bank_7[k][b]) begin
          found_uid_7[k] = found_uid_7[k] | bank_found_uid[b];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stash_need[k] = valid_7[k] && lane_7[k].define && !found_7[k] && taken_7[k][0] && taken_7[k][1];
      unclaimed[k] = valid_7[k] && lane_7[k].define && !stash_need[k];
    end
  end

  sidx_composer_insert u_insert (
    .valid       (valid_7),
    .message     (lane_7),
    .found       (found_7),
    .found_uid   (found_uid_7),
    .taken       (taken_7),
    .stash_ready (stash_ready),
    .queue_ready (queue_ready),
    .queue_id    (queue_id),
    .table_write (table_write),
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

  // each bank's part of the decision, for its reserved write and bypass entry
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      define_commit[b] = 1'b0;
      define_rank[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (op_lane[b][k]) begin
          define_commit[b] = define_commit[b] | table_write[k] | stash_write[k];
          define_rank[b] = define_rank[b] | id_rank[k];
        end
      end
    end
  end

  // the root evicted by the step, from its bank
  always_comb begin
    evicted = |bank_evicted;
    evicted_root = '0;
    evicted_uid = '0;
    evicted_row = '0;
    for (int b = 0; b < 4; b++) begin
      if (step_bank_7[b]) begin
        evicted_root = evicted_root | bank_evicted_root[b];
        evicted_uid = evicted_uid | bank_evicted_uid[b];
        evicted_row = evicted_row | bank_evicted_row[b];
      end
    end
  end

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
    .read_entry       (step_4.entry),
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
    .written          (stash_written),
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
    .head_check (queue_check)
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
      key_sbank[2*k +: 2] <= strike_7[k][1:0];
      key_srow[32*k +: 32] <= strike_7[k][33:2];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      stash_count_q <= '0;
      stat_stash <= '0;
      bist_idle <= 1'b0;
    end else begin
      // a second flop lets the port flop stand at its pin
      stash_count_q <= stash_count;
      stat_stash <= stash_count_q;
      bist_idle <= !valid_1 && !head_valid && slot_valid_3 == '0 && valid_4 == '0
                && valid_5 == '0 && valid_6 == '0 && valid_7 == '0 && key_valid == '0
                && !step_valid_3 && !step_valid_4 && !step_valid_5 && !step_valid_6 && !step_valid_7;
    end
  end

`ifndef SYNTHESIS
  // the state is arbitrary until a reset has been held, so the checks start after one
  int unsigned flush_cycles = 0;
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    flush_cycles <= flush ? flush_cycles + 1 : 0;
    if (flush_cycles >= 4) begin
      checking <= 1'b1;
    end
  end

  // the allocator keeps the queue from running dry while ids remain
  always_ff @(posedge clk) begin
    if (checking && !flush && dry) begin
      assert (alloc_root_last) else $error("root id queue ran dry while ids remain");
    end
  end
`endif

  assign scan_out = '0;

endmodule
