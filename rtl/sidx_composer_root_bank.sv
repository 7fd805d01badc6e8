module sidx_composer_root_bank
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,

  input  logic                  clearing,
  input  logic [7:0]            clear_row,

  // stage 3: message read of both ways; the rows are loaded whenever a
  // message may read
  input  logic                  message,
  input  logic                  read,
  input  logic [7:0]            read_row0,
  input  logic [7:0]            read_row1,

  // stage 3: relocation step read of one way
  input  logic                  step,
  input  logic                  step_way,
  input  logic [7:0]            step_row,

  // stage 3: correction write-back, which a step overrides, and the cycle
  // reserved for a write
  input  logic                  scrub,
  output logic                  scrub_ready,
  input  logic                  reserved,

  // stage 6 register: root of the message or step that read the bank with
  // the check bits of its word, and for a step the carried root's id and its
  // row in the other way
  input  logic [41:0]           root,
  input  logic [CHECK_BITS-1:0] root_check,
  input  logic [9:0]            step_uid,
  input  logic [7:0]            step_other_row,

  // stage 7: the message's read merged with the bypass, and at stage 8 the
  // id it found
  output logic                  found,
  output logic [1:0]            taken,
  output logic [9:0]            found_uid,

  // stage 8: decision of the root definition that read the bank, with its
  // place among the ids at the head of the queue
  input  logic                  define_commit,
  input  logic [RANK_BITS-1:0]  define_rank,
  input  logic [LANES-1:0][9:0] queue_id,
  input  logic [LANES-1:0][CHECK_BITS-1:0] queue_check,

  // stage 8: the root evicted by a step and its row in the other way; only
  // the flag is cleared without a step
  output logic                  evicted,
  output logic [41:0]           evicted_root,
  output logic [9:0]            evicted_uid,
  output logic [7:0]            evicted_row,

  output logic [1:0]            word_corrected,
  output logic [1:0]            word_uncorrectable,

  output logic [1:0]            func_ce,
  output logic [1:0]            func_we,
  output logic [1:0][7:0]       func_addr,
  output logic [63:0]           func_wdata,
  input  logic [1:0][63:0]      rd_data
);

  logic [1:0]                  ce_next;
  logic [1:0]                  we_next;
  logic [1:0][7:0]             addr_next;
  logic [63:0]                 wdata_next;

  logic                        message_3;
  logic                        step_3;
  logic                        step_way_3;
  logic [1:0]                  read_4;
  logic                        message_4;
  logic                        step_4;
  logic                        step_way_4;
  logic [1:0][7:0]             row_4;
  logic [1:0]                  read_5;
  logic                        message_5;
  logic                        step_5;
  logic                        step_way_5;
  logic [1:0][7:0]             row_5;
  logic [1:0]                  corrected;
  logic [1:0]                  uncorrectable;
  logic [1:0][56:0]            data;
  logic [1:0][CHECK_BITS-1:0]  check;

  logic [1:0]                  word_message;
  logic                        step_6;
  logic                        step_way_6;
  logic [1:0][7:0]             word_row;
  logic [1:0][56:0]            word_data;
  logic [1:0][CHECK_BITS-1:0]  word_check;
  word_t [1:0]                 word;
  logic [41:0]                 root_6;
  logic [CHECK_BITS-1:0]       root_check_6;
  logic [9:0]                  step_uid_6;
  logic [7:0]                  step_other_row_6;

  logic                        step_7;
  logic                        step_way_7;
  logic [7:0]                  row0_7;
  logic [7:0]                  row1_7;
  logic [41:0]                 root_7;
  logic [CHECK_BITS-1:0]       root_check_7;
  logic [9:0]                  step_uid_7;
  logic [CHECK_BITS-1:0]       step_check_7;
  logic [9:0]                  found_uid_6;
  logic [1:0]                  taken_7;
  logic [9:0]                  define_uid;
  logic [CHECK_BITS-1:0]       define_check;

  bypass_t                     commit;
  bypass_t [BYPASS_AGES-1:0]   bypass;
  logic [1:0]                  write;
  logic [63:0]                 write_code;

  logic                        scrub_way;
  logic [7:0]                  scrub_row;
  logic [63:0]                 scrub_code;

  // Issue keeps messages apart from steps and write-backs and all of them
  // off a reserved bank, a step overrides a write-back here, and no beat is
  // taken during the clear, so the late choices of issue only gate their
  // own terms. The write data changes only for a write or a write-back.
  always_comb begin
    logic [1:0] step_ce;
    logic [1:0] scrub_ce;
    step_ce = {step_way, !step_way} & {2{step && !message}};
    scrub_ce = {scrub_way, !scrub_way} & {2{scrub && !step}};
    if (clearing) begin
      ce_next = 2'b11;
      we_next = 2'b11;
    end else if (reserved) begin
      ce_next = write;
      we_next = write;
    end else begin
      ce_next = {2{message && read}} | step_ce | scrub_ce;
      we_next = scrub_ce;
    end
    for (int w = 0; w < 2; w++) begin
      if (clearing) begin
        addr_next[w] = clear_row;
      end else if (reserved) begin
        addr_next[w] = w[0] ? row1_7 : row0_7;
      end else if (message) begin
        addr_next[w] = w[0] ? read_row1 : read_row0;
      end else if (step_ce[w]) begin
        addr_next[w] = step_row;
      end else if (scrub_ce[w]) begin
        addr_next[w] = scrub_row;
      end else begin
        addr_next[w] = func_addr[w];
      end
    end
    if (clearing) begin
      wdata_next = '0;
    end else if (reserved) begin
      wdata_next = write_code;
    end else if (scrub) begin
      wdata_next = scrub_code;
    end else begin
      wdata_next = func_wdata;
    end
  end

  // sram input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      func_ce <= '0;
      func_we <= '0;
    end else begin
      func_ce <= ce_next;
      func_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    func_addr <= addr_next;
    func_wdata <= wdata_next;
  end

  // reads in flight, aligned with the wrapper read register
  always_ff @(posedge clk) begin
    if (flush) begin
      message_3 <= 1'b0;
      step_3 <= 1'b0;
      read_4 <= '0;
      message_4 <= 1'b0;
      step_4 <= 1'b0;
      read_5 <= '0;
      message_5 <= 1'b0;
      step_5 <= 1'b0;
    end else begin
      message_3 <= !clearing && !reserved && message && read;
      step_3 <= !clearing && !reserved && !message && step;
      read_4 <= func_ce & ~func_we;
      message_4 <= message_3;
      step_4 <= step_3;
      read_5 <= read_4;
      message_5 <= message_4;
      step_5 <= step_4;
    end
  end

  always_ff @(posedge clk) begin
    step_way_3 <= step_way;
    step_way_4 <= step_way_3;
    step_way_5 <= step_way_4;
    row_4 <= func_addr;
    row_5 <= row_4;
  end

  // stage 6: correction
  for (genvar w = 0; w < 2; w++) begin : g_way
    sidx_composer_decode u_dec (
      .code          (rd_data[w]),
      .data          (data[w]),
      .check         (check[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      word_message <= '0;
      word_corrected <= '0;
      word_uncorrectable <= '0;
      step_6 <= 1'b0;
    end else begin
      word_message <= {2{message_5}} & read_5;
      word_corrected <= read_5 & corrected;
      word_uncorrectable <= read_5 & uncorrectable;
      step_6 <= step_5;
    end
  end

  always_ff @(posedge clk) begin
    step_way_6 <= step_way_5;
    word_row <= row_5;
    word_data <= data;
    word_check <= check;
    root_6 <= root;
    root_check_6 <= root_check;
    step_uid_6 <= step_uid;
    step_other_row_6 <= step_other_row;
  end

  // a double error reads as an empty word
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      word[w] = word_t'(word_data[w][52:0]);
      word[w].valid = word_data[w][52] && !word_uncorrectable[w];
    end
  end

  // stage 7: compare, relocation and write-back candidates
  sidx_composer_compare u_compare (
    .root      (root_6),
    .row       (word_row),
    .word      (word),
    .bypass    (bypass),
    .found     (found),
    .found_uid (found_uid_6),
    .taken     (taken)
  );

  sidx_composer_relocate u_relocate (
    .clk          (clk),
    .step         (step_6),
    .way          (step_way_6),
    .row          (word_row),
    .read         (word),
    .bypass       (bypass),
    .evicted      (evicted),
    .evicted_root (evicted_root),
    .evicted_uid  (evicted_uid),
    .evicted_row  (evicted_row)
  );

  sidx_composer_scrub u_scrub (
    .clk          (clk),
    .flush        (flush),
    .read_message (word_message),
    .corrected    (word_corrected),
    .read_row     (word_row),
    .read_data    (word_data),
    .read_check   (word_check),
    .bypass       (bypass),
    .issue        (scrub && !step),
    .ready        (scrub_ready),
    .way          (scrub_way),
    .row          (scrub_row),
    .code         (scrub_code)
  );

  // a step writes the carried root into the slot it read
  always_ff @(posedge clk) begin
    if (flush) begin
      step_7 <= 1'b0;
    end else begin
      step_7 <= step_6;
    end
  end

  always_ff @(posedge clk) begin
    step_way_7 <= step_way_6;
    row0_7 <= step_6 && step_way_6 ? step_other_row_6 : word_row[0];
    row1_7 <= step_6 && !step_way_6 ? step_other_row_6 : word_row[1];
    root_7 <= root_6;
    root_check_7 <= root_check_6;
    step_uid_7 <= step_uid_6;
    step_check_7 <= data_check({4'b0, 1'b0, step_uid_6, 42'b0});
    found_uid <= found_uid_6;
    taken_7 <= taken;
  end

  // Stage 8: the write in the reserved cycle, and its bypass entry. The code
  // is linear, so the check bits of the root and of the id are added here.
  // A definition's slot follows from the bank's own compare, and its id from
  // its rank, the only parts of the decision that arrive late.
  always_comb begin
    logic [LANES-1:0][CHECK_BITS-1:0] candidate_check;
    for (int r = 0; r < LANES; r++) begin
      candidate_check[r] = root_check_7 ^ queue_check[r];
    end
    define_uid = queue_id[define_rank];
    define_check = candidate_check[define_rank];
    if (step_7) begin
      write = 2'b01 << step_way_7;
      write_code = code_join({4'b0, 1'b1, step_uid_7, root_7}, root_check_7 ^ step_check_7);
      commit.valid = 1'b1;
      commit.uid = step_uid_7;
    end else begin
      write = {2{define_commit && !(taken_7[0] && taken_7[1])}} & {taken_7[0], !taken_7[0]};
      write_code = code_join({4'b0, 1'b1, define_uid, root_7}, define_check);
      commit.valid = define_commit;
      commit.uid = define_uid;
    end
    commit.slot = |write;
    commit.way = write[1];
    commit.row0 = row0_7;
    commit.row1 = row1_7;
    commit.root = root_7;
  end

  sidx_composer_bypass u_bypass (
    .clk    (clk),
    .flush  (flush),
    .commit (commit),
    .entry  (bypass)
  );

endmodule
