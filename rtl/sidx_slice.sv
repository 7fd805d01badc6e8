module sidx_slice
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [PORTS-1:0]        req_valid,
  input  logic [7*PORTS-1:0]      req_tag,
  input  logic [2*PORTS-1:0]      req_type,
  input  logic [PORTS-1:0]        req_pass,
  input  logic [PORTS-1:0]        req_hit,
  input  logic [14*PORTS-1:0]     req_id,
  input  logic [10*PORTS-1:0]     req_uid,
  input  logic [15*PORTS-1:0]     req_expiry,
  input  logic [27*PORTS-1:0]     req_strike,
  input  logic [PORTS-1:0]        req_put,
  input  logic [2*PORTS-1:0]      req_sbank,
  input  logic [32*PORTS-1:0]     req_srow,
  output logic [1:0]              req_credit,

  output logic [PORTS-1:0]        rsp_valid,
  output logic [7*PORTS-1:0]      rsp_tag,
  output logic [PORTS-1:0]        rsp_hit,
  output logic [14*PORTS-1:0]     rsp_id,

  output logic [PORTS-1:0]        alloc_ret_valid,
  output logic [14*PORTS-1:0]     alloc_ret_id,

  input  logic                    bist_mode,
  input  logic                    bist_start,
  input  logic                    bist_clear,
  output logic                    bist_done,
  output logic                    bist_fail,
  output logic                    bist_ready,

  output logic                    stat_conflict,
  output logic [1:0]              stat_corrected,
  output logic [1:0]              stat_uncorrected,
  output logic [1:0]              stat_parity,

  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic                  rst_n_sync;
  logic                  clearing;
  logic [7:0]            clear_address;
  logic                  flush;

  logic [PORTS-1:0]      head_valid;
  message_t              head [PORTS];
  logic [PORTS-1:0]      issue;
  logic [1:0]            taken;
  logic                  conflict;
  logic [3:0]            strike_busy;

  logic [3:0]            expiry_ce;
  logic [3:0]            expiry_we;
  logic [5:0]            expiry_address [4];
  logic [255:0]          expiry_data [4];
  logic [255:0]          expiry_rows [4];
  logic [15:0]           strike_ce;
  logic [15:0]           strike_we;
  logic [7:0]            strike_address [16];
  logic [127:0]          strike_data [4];
  logic [127:0]          strike_rows [16];

  logic                  strike_bist_ce;
  logic                  strike_bist_we;
  logic [7:0]            strike_bist_address;
  logic [127:0]          strike_bist_data;
  logic                  strike_bist_done;
  logic                  strike_bist_fail;
  logic                  expiry_bist_ce;
  logic                  expiry_bist_we;
  logic [5:0]            expiry_bist_address;
  logic [255:0]          expiry_bist_data;
  logic                  expiry_bist_done;
  logic                  expiry_bist_fail;

  logic [PORTS-1:0]      valid_10;
  message_t              message_10 [PORTS];
  logic [PORTS-1:0]      valid_11;
  message_t              message_11 [PORTS];
  logic [PORTS-1:0]      valid_12;
  message_t              message_12 [PORTS];

  logic [PORTS-1:0]      expiry_found;
  logic [3:0]            expiry_index [PORTS];
  logic [PORTS-1:0]      expiry_parity;
  logic [PORTS-1:0]      expiry_insert;
  expiry_bypass_t        expiry_commit [PORTS];
  logic [255:0]          expiry_write_data [PORTS];
  logic [PORTS-1:0]      expiry_slot;
  logic [3:0]            expiry_write_macro [PORTS];
  logic [5:0]            expiry_write_address [PORTS];
  logic [ENTRY_BITS-1:0] read_entry [PORTS][8];
  logic [7:0]            read_corrected [PORTS];
  logic [7:0]            read_uncorrectable [PORTS];

  logic [7:0]            early_location [PORTS][(STRIKE_BYPASS_STAGES - 1) * PORTS];
  logic [3:0]            row_match [PORTS][PORTS];
  logic [7:0]            early_location_13 [PORTS][(STRIKE_BYPASS_STAGES - 1) * PORTS];
  logic [3:0]            row_match_13 [PORTS][PORTS];

  logic [PORTS-1:0]      valid_13;
  message_t              message_13 [PORTS];
  logic [PORTS-1:0]      found_13;
  logic [3:0]            index_13 [PORTS];
  logic [PORTS-1:0]      parity_13;
  logic [ENTRY_BITS-1:0] entry_13 [PORTS][8];
  logic [7:0]            corrected_13 [PORTS];
  logic [7:0]            uncorrectable_13 [PORTS];
  logic [PORTS-1:0]      strike_read_13;
  logic [3:0]            bank_13 [PORTS];
  logic [PORTS-1:0]      corrected_any;
  logic [PORTS-1:0]      uncorrectable_any;
  logic [31:0]           row_13 [PORTS];

  logic [PORTS-1:0]      result_hit;
  logic [13:0]           result_id [PORTS];
  logic [PORTS-1:0]      give_back;
  logic [PORTS-1:0]      strike_insert;
  logic [3:0]            strike_write_way [PORTS];
  logic [31:0]           strike_write_rows [PORTS];
  logic [PORTS-1:0]      strike_slot;
  logic [127:0]          strike_write_data [PORTS];
  logic [3:0]            strike_write_bank [PORTS];
  strike_bypass_t        strike_commit [PORTS];

  expiry_bypass_t        expiry_bypass [EXPIRY_BYPASS_STAGES * PORTS];
  strike_bypass_t        strike_bypass [STRIKE_BYPASS_STAGES * PORTS];

  logic                  scrub_held;
  logic                  scrub_write;
  logic [3:0]            scrub_bank;
  logic [3:0]            scrub_way;
  logic [7:0]            scrub_row;
  logic [127:0]          scrub_data;

  // reset and clear
  sidx_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (rst_n_sync)
  );

  sidx_slice_clear u_clear (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .bist_mode  (bist_mode),
    .bist_clear (bist_clear),
    .clearing   (clearing),
    .address    (clear_address),
    .ready      (bist_ready)
  );

  assign flush = !rst_n_sync || clearing;

  // stages 9 and 10: input register, fifo and issue
  sidx_slice_fifo u_fifo (
    .clk        (clk),
    .flush      (flush),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_tag    (req_tag),
    .req_type   (req_type),
    .req_pass   (req_pass),
    .req_hit    (req_hit),
    .req_id     (req_id),
    .req_uid    (req_uid),
    .req_expiry (req_expiry),
    .req_strike (req_strike),
    .req_put    (req_put),
    .req_sbank  (req_sbank),
    .req_srow   (req_srow),
    .taken      (taken),
    .head_valid (head_valid),
    .head       (head)
  );

  sidx_slice_issue u_issue (
    .clk         (clk),
    .flush       (flush),
    .head_valid  (head_valid),
    .head        (head),
    .issue       (issue),
    .taken       (taken),
    .conflict    (conflict),
    .strike_busy (strike_busy)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      req_credit <= '0;
      stat_conflict <= 1'b0;
    end else begin
      req_credit <= taken;
      stat_conflict <= conflict;
    end
  end

  // sram input registers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      expiry_slot[p] = valid_12[p] && message_12[p].writes_expiry;
      expiry_write_macro[p] = message_12[p].macro_select;
      expiry_write_address[p] = message_12[p].uid[9:4];
      strike_slot[p] = valid_13[p] && message_13[p].writes_strike;
      strike_write_bank[p] = message_13[p].bank_select;
      strike_write_rows[p] = message_13[p].srow;
    end
  end

  sidx_slice_access u_access (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .clearing             (clearing),
    .clear_address        (clear_address),
    .head_valid           (head_valid),
    .head                 (head),
    .issue                (issue),
    .expiry_slot          (expiry_slot),
    .expiry_write         (expiry_insert),
    .expiry_write_macro   (expiry_write_macro),
    .expiry_write_address (expiry_write_address),
    .expiry_write_data    (expiry_write_data),
    .strike_slot          (strike_slot),
    .strike_write         (strike_insert),
    .strike_write_bank    (strike_write_bank),
    .strike_write_way     (strike_write_way),
    .strike_write_rows    (strike_write_rows),
    .strike_write_data    (strike_write_data),
    .scrub_held           (scrub_held),
    .scrub_write          (scrub_write),
    .scrub_bank           (scrub_bank),
    .scrub_way            (scrub_way),
    .scrub_row            (scrub_row),
    .scrub_data           (scrub_data),
    .expiry_ce            (expiry_ce),
    .expiry_we            (expiry_we),
    .expiry_address       (expiry_address),
    .expiry_data          (expiry_data),
    .strike_ce            (strike_ce),
    .strike_we            (strike_we),
    .strike_address       (strike_address),
    .strike_data          (strike_data)
  );

  // stages 11 and 12: macros and their read registers
  sidx_sram_256x128 u_strike_b0_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[0]),
    .func_we    (strike_we[0]),
    .func_addr  (strike_address[0]),
    .func_wdata (strike_data[0]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[0])
  );

  sidx_sram_256x128 u_strike_b0_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[1]),
    .func_we    (strike_we[1]),
    .func_addr  (strike_address[1]),
    .func_wdata (strike_data[0]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[1])
  );

  sidx_sram_256x128 u_strike_b0_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[2]),
    .func_we    (strike_we[2]),
    .func_addr  (strike_address[2]),
    .func_wdata (strike_data[0]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[2])
  );

  sidx_sram_256x128 u_strike_b0_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[3]),
    .func_we    (strike_we[3]),
    .func_addr  (strike_address[3]),
    .func_wdata (strike_data[0]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[3])
  );

  sidx_sram_256x128 u_strike_b1_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[4]),
    .func_we    (strike_we[4]),
    .func_addr  (strike_address[4]),
    .func_wdata (strike_data[1]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[4])
  );

  sidx_sram_256x128 u_strike_b1_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[5]),
    .func_we    (strike_we[5]),
    .func_addr  (strike_address[5]),
    .func_wdata (strike_data[1]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[5])
  );

  sidx_sram_256x128 u_strike_b1_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[6]),
    .func_we    (strike_we[6]),
    .func_addr  (strike_address[6]),
    .func_wdata (strike_data[1]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[6])
  );

  sidx_sram_256x128 u_strike_b1_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[7]),
    .func_we    (strike_we[7]),
    .func_addr  (strike_address[7]),
    .func_wdata (strike_data[1]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[7])
  );

  sidx_sram_256x128 u_strike_b2_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[8]),
    .func_we    (strike_we[8]),
    .func_addr  (strike_address[8]),
    .func_wdata (strike_data[2]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[8])
  );

  sidx_sram_256x128 u_strike_b2_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[9]),
    .func_we    (strike_we[9]),
    .func_addr  (strike_address[9]),
    .func_wdata (strike_data[2]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[9])
  );

  sidx_sram_256x128 u_strike_b2_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[10]),
    .func_we    (strike_we[10]),
    .func_addr  (strike_address[10]),
    .func_wdata (strike_data[2]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[10])
  );

  sidx_sram_256x128 u_strike_b2_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[11]),
    .func_we    (strike_we[11]),
    .func_addr  (strike_address[11]),
    .func_wdata (strike_data[2]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[11])
  );

  sidx_sram_256x128 u_strike_b3_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[12]),
    .func_we    (strike_we[12]),
    .func_addr  (strike_address[12]),
    .func_wdata (strike_data[3]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[12])
  );

  sidx_sram_256x128 u_strike_b3_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[13]),
    .func_we    (strike_we[13]),
    .func_addr  (strike_address[13]),
    .func_wdata (strike_data[3]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[13])
  );

  sidx_sram_256x128 u_strike_b3_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[14]),
    .func_we    (strike_we[14]),
    .func_addr  (strike_address[14]),
    .func_wdata (strike_data[3]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[14])
  );

  sidx_sram_256x128 u_strike_b3_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[15]),
    .func_we    (strike_we[15]),
    .func_addr  (strike_address[15]),
    .func_wdata (strike_data[3]),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    (strike_rows[15])
  );

  sidx_sram_64x256 u_expiry0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[0]),
    .func_we    (expiry_we[0]),
    .func_addr  (expiry_address[0]),
    .func_wdata (expiry_data[0]),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    (expiry_rows[0])
  );

  sidx_sram_64x256 u_expiry1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[1]),
    .func_we    (expiry_we[1]),
    .func_addr  (expiry_address[1]),
    .func_wdata (expiry_data[1]),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    (expiry_rows[1])
  );

  sidx_sram_64x256 u_expiry2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[2]),
    .func_we    (expiry_we[2]),
    .func_addr  (expiry_address[2]),
    .func_wdata (expiry_data[2]),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    (expiry_rows[2])
  );

  sidx_sram_64x256 u_expiry3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[3]),
    .func_we    (expiry_we[3]),
    .func_addr  (expiry_address[3]),
    .func_wdata (expiry_data[3]),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    (expiry_rows[3])
  );

  // march c- on the strike and the expiry macros
  sidx_bist_march #(
    .NUM       (16),
    .ROWS_LOG2 (8),
    .WIDTH     (128)
  ) u_strike_bist (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (bist_start),
    .bist_ce    (strike_bist_ce),
    .bist_we    (strike_bist_we),
    .bist_addr  (strike_bist_address),
    .bist_wdata (strike_bist_data),
    .rd_data    ({strike_rows[15], strike_rows[14], strike_rows[13], strike_rows[12],
                  strike_rows[11], strike_rows[10], strike_rows[9], strike_rows[8],
                  strike_rows[7], strike_rows[6], strike_rows[5], strike_rows[4],
                  strike_rows[3], strike_rows[2], strike_rows[1], strike_rows[0]}),
    .done       (strike_bist_done),
    .fail       (strike_bist_fail)
  );

  sidx_bist_march #(
    .NUM       (4),
    .ROWS_LOG2 (6),
    .WIDTH     (256)
  ) u_expiry_bist (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (bist_start),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    ({expiry_rows[3], expiry_rows[2], expiry_rows[1], expiry_rows[0]}),
    .done       (expiry_bist_done),
    .fail       (expiry_bist_fail)
  );

  assign bist_done = strike_bist_done && expiry_bist_done;
  assign bist_fail = strike_bist_fail || expiry_bist_fail;

  // message fields beside the sram access
  always_ff @(posedge clk) begin
    if (flush) begin
      valid_10 <= '0;
      valid_11 <= '0;
      valid_12 <= '0;
    end else begin
      valid_10 <= issue;
      valid_11 <= valid_10;
      valid_12 <= valid_11;
    end
  end

  always_ff @(posedge clk) begin
    message_10 <= head;
    message_11 <= message_10;
    message_12 <= message_11;
  end

  // stage 13: expiry compare and insert, strike correction
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    sidx_slice_expiry u_expiry (
      .valid        (valid_12[p]),
      .message      (message_12[p]),
      .rows         (expiry_rows),
      .bypass       (expiry_bypass),
      .found        (expiry_found[p]),
      .index        (expiry_index[p]),
      .parity_error (expiry_parity[p]),
      .insert       (expiry_insert[p]),
      .commit       (expiry_commit[p]),
      .write_data   (expiry_write_data[p])
    );

    sidx_slice_locate u_locate (
      .message     (message_12[p]),
      .bypass      (strike_bypass),
      .ahead_valid (valid_13),
      .ahead       (message_13),
      .location    (early_location[p]),
      .row_match   (row_match[p])
    );

    sidx_slice_decode u_decode (
      .bank_select   (message_12[p].bank_select),
      .rows          (strike_rows),
      .entry         (read_entry[p]),
      .corrected     (read_corrected[p]),
      .uncorrectable (read_uncorrectable[p])
    );
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_13 <= '0;
    end else begin
      valid_13 <= valid_12;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      message_13[p] <= message_12[p];
      found_13[p] <= expiry_found[p] || expiry_insert[p];
      index_13[p] <= expiry_index[p];
      parity_13[p] <= expiry_parity[p];
      entry_13[p] <= read_entry[p];
      corrected_13[p] <= read_corrected[p];
      uncorrectable_13[p] <= read_uncorrectable[p];
      early_location_13[p] <= early_location[p];
      row_match_13[p] <= row_match[p];
    end
  end

  // stage 14: entry compare and series insert
  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    sidx_slice_strike u_strike (
      .valid          (valid_13[p]),
      .message        (message_13[p]),
      .expiry_found   (found_13[p]),
      .expiry_index   (index_13[p]),
      .entry          (entry_13[p]),
      .bypass         (strike_bypass),
      .early_location (early_location_13[p]),
      .row_match      (row_match_13[p]),
      .result_hit     (result_hit[p]),
      .result_id      (result_id[p]),
      .give_back      (give_back[p]),
      .insert         (strike_insert[p]),
      .write_way      (strike_write_way[p]),
      .write_data     (strike_write_data[p]),
      .commit         (strike_commit[p])
    );
  end

  sidx_slice_bypass u_bypass (
    .clk           (clk),
    .flush         (flush),
    .expiry_commit (expiry_commit),
    .strike_commit (strike_commit),
    .expiry_entry  (expiry_bypass),
    .strike_entry  (strike_bypass)
  );

  // single-bit corrections written back in free bank cycles
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      strike_read_13[p] = valid_13[p] && message_13[p].reads_strike;
      bank_13[p] = message_13[p].bank_select;
      row_13[p] = message_13[p].srow;
    end
  end

  sidx_slice_scrub u_scrub (
    .clk                (clk),
    .flush              (flush),
    .read_valid         (strike_read_13),
    .read_bank          (bank_13),
    .read_row           (row_13),
    .read_entry         (entry_13),
    .read_corrected     (corrected_13),
    .read_uncorrectable (uncorrectable_13),
    .bypass             (strike_bypass),
    .strike_busy        (strike_busy),
    .held               (scrub_held),
    .write              (scrub_write),
    .write_bank         (scrub_bank),
    .write_way          (scrub_way),
    .write_row          (scrub_row),
    .write_data         (scrub_data)
  );

  // result registers
  always_ff @(posedge clk) begin
    if (flush) begin
      rsp_valid <= '0;
      alloc_ret_valid <= '0;
      stat_corrected <= '0;
      stat_uncorrected <= '0;
      stat_parity <= '0;
    end else begin
      rsp_valid <= valid_13;
      alloc_ret_valid <= give_back;
      stat_corrected <= 2'($countones(strike_read_13 & corrected_any));
      stat_uncorrected <= 2'($countones(strike_read_13 & uncorrectable_any));
      stat_parity <= 2'($countones(valid_13 & parity_13));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rsp_tag[7*p +: 7] <= message_13[p].tag;
      rsp_hit[p] <= result_hit[p];
      rsp_id[14*p +: 14] <= result_id[p];
      alloc_ret_id[14*p +: 14] <= message_13[p].id;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      corrected_any[p] = |corrected_13[p];
      uncorrectable_any[p] = |uncorrectable_13[p];
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
