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

  logic [PORTS-1:0]      valid_10;
  message_t              message_10 [PORTS];
  logic [PORTS-1:0]      valid_11;
  message_t              message_11 [PORTS];
  logic [PORTS-1:0]      valid_12;
  message_t              message_12 [PORTS];
  logic [PORTS-1:0]      valid_13;
  message_t              message_13 [PORTS];

  logic [3:0]            expiry_ce;
  logic [3:0]            expiry_we;
  logic [3:0]            expiry_request;
  logic [3:0]            expiry_clear;
  logic [5:0]            expiry_address [4];
  logic [255:0]          expiry_wdata [4];
  logic [255:0]          expiry_rows [4];
  logic [15:0]           strike_ce;
  logic [15:0]           strike_we;
  logic [7:0]            strike_address [16];
  logic [127:0]          strike_wdata [16];
  logic [127:0]          strike_rows [16];

  logic                  march_start;
  logic [15:0]           strike_bist_ce;
  logic [15:0]           strike_bist_we;
  logic [7:0]            strike_bist_address [16];
  logic [127:0]          strike_bist_data [16];
  logic                  strike_bist_done;
  logic                  strike_bist_fail;
  logic [3:0]            expiry_bist_ce;
  logic [3:0]            expiry_bist_we;
  logic [5:0]            expiry_bist_address [4];
  logic [255:0]          expiry_bist_data [4];
  logic                  expiry_bist_done;
  logic                  expiry_bist_fail;

  expiry_key_t           expiry_key [4];
  logic [15:0]           expiry_new_field [4];
  expiry_result_t        expiry_result [4];
  logic [PORTS-1:0]      expiry_slot;
  logic [3:0]            expiry_write_macro [PORTS];
  logic [5:0]            expiry_write_address [PORTS];
  logic [PORTS-1:0]      expiry_found;
  logic [3:0]            expiry_index [PORTS];
  logic [3:0]            expiry_pick [PORTS];
  logic [3:0]            macro_index [4];
  logic [PORTS-1:0]      expiry_parity;

  logic [PORTS-1:0]      parity_11;
  strike_key_t           strike_key [8];
  way_result_t           way_result [16];
  logic [15:0]           way_load;
  logic [15:0]           way_refill;
  logic [1:0]            way_replace [16];

  logic [7:0]            early_location [PORTS][(STRIKE_BYPASS_STAGES - 1) * PORTS];
  logic [3:0]            row_match [PORTS][PORTS];
  logic [7:0]            early_location_13 [PORTS][(STRIKE_BYPASS_STAGES - 1) * PORTS];
  logic [3:0]            row_match_13 [PORTS][PORTS];

  way_result_t           way_13 [PORTS][4];

  logic [PORTS-1:0]      result_hit;
  logic [13:0]           result_id [PORTS];
  logic [PORTS-1:0]      give_back;
  logic [PORTS-1:0]      corrected_any;
  logic [PORTS-1:0]      uncorrectable_any;
  write_command_t        command [PORTS];
  write_command_t        command_14 [PORTS];
  strike_bypass_t        strike_commit [PORTS];
  strike_bypass_t        strike_bypass [STRIKE_BYPASS_STAGES * PORTS];
  logic [PORTS-1:0]      strike_slot;
  logic [PORTS-1:0]      strike_write;
  logic [3:0]            strike_write_bank [PORTS];
  logic [3:0]            strike_write_way [PORTS];
  logic [31:0]           strike_write_rows [PORTS];

  logic [3:0]            write_load [4];
  logic [3:0]            series_bank;
  logic [3:0]            series_issued;
  logic [1:0]            write_replace [4];
  logic [127:0]          write_code [4];

  logic [PORTS-1:0]      strike_read_13;
  logic [3:0]            bank_13 [PORTS];
  logic [31:0]           row_13 [PORTS];
  logic [3:0]            corrected_13 [PORTS];
  logic [3:0]            uncorrectable_13 [PORTS];
  logic [3:0]            taken_13 [PORTS];
  logic [15:0]           macro_uncorrectable;
  logic                  scrub_held;
  logic                  scrub_write;
  logic                  scrub_read;
  logic                  scrub_refill;
  logic [3:0]            scrub_bank;
  logic [3:0]            scrub_way;
  logic [7:0]            scrub_row;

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

  // message fields beside the sram access
  always_ff @(posedge clk) begin
    if (flush) begin
      valid_10 <= '0;
      valid_11 <= '0;
      valid_12 <= '0;
      valid_13 <= '0;
    end else begin
      valid_10 <= issue;
      valid_11 <= valid_10;
      valid_12 <= valid_11;
      valid_13 <= valid_12;
    end
  end

  always_ff @(posedge clk) begin
    message_10 <= head;
    message_11 <= message_10;
    message_12 <= message_11;
    message_13 <= message_12;
  end

  // sram input registers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      expiry_slot[p] = valid_12[p] && message_12[p].writes_expiry;
      expiry_write_macro[p] = message_12[p].macro_select;
      expiry_write_address[p] = message_12[p].uid[9:4];
      strike_slot[p] = command_14[p].slot;
      strike_write[p] = command_14[p].insert;
      strike_write_bank[p] = command_14[p].bank_select;
      strike_write_way[p] = command_14[p].way;
      strike_write_rows[p] = {4{command_14[p].row}};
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
    .expiry_write_macro   (expiry_write_macro),
    .expiry_write_address (expiry_write_address),
    .strike_slot          (strike_slot),
    .strike_write         (strike_write),
    .strike_write_bank    (strike_write_bank),
    .strike_write_way     (strike_write_way),
    .strike_write_rows    (strike_write_rows),
    .scrub_write          (scrub_write),
    .scrub_read           (scrub_read),
    .scrub_bank           (scrub_bank),
    .scrub_way            (scrub_way),
    .scrub_row            (scrub_row),
    .expiry_request       (expiry_request),
    .expiry_clear         (expiry_clear),
    .expiry_address       (expiry_address),
    .strike_ce            (strike_ce),
    .strike_we            (strike_we),
    .strike_address       (strike_address)
  );

  // keys of the messages whose rows arrive at the macros, with the parity
  // of each expiry as the table stores it
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      parity_11[p] <= ^message_10[p].expiry;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      expiry_key_t next;
      next = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (valid_11[p] && message_11[p].reads_expiry && message_11[p].macro_select[m]) begin
          next.read = 1'b1;
          next.usable = message_11[p].expiry != 15'd0;
          next.slot = message_11[p].writes_expiry;
          next.define = message_11[p].writes_expiry && (message_11[p].expiry != 15'd0);
          next.row = message_11[p].uid[9:4];
          next.field = {parity_11[p], message_11[p].expiry};
        end
      end
      expiry_key[m] <= next;
      expiry_new_field[m] <= next.field;
    end
  end

  // one copy of a bank's key for ways 0 and 1 and one for ways 2 and 3
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      strike_key_t next;
      next = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (valid_11[p] && message_11[p].reads_strike && message_11[p].bank_select[b]) begin
          next.read = 1'b1;
          next.series = message_11[p].writes_strike;
          next.luid = message_11[p].uid[9:2];
          next.strike = message_11[p].strike;
          next.put = message_11[p].put;
        end
      end
      strike_key[2*b] <= next;
      strike_key[2*b + 1] <= next;
    end
  end

  // beside each macro its sram, read register, compare and write data
  sidx_sram_256x128 u_strike_b0_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[0]),
    .func_we    (strike_we[0]),
    .func_addr  (strike_address[0]),
    .func_wdata (strike_wdata[0]),
    .bist_ce    (strike_bist_ce[0]),
    .bist_we    (strike_bist_we[0]),
    .bist_addr  (strike_bist_address[0]),
    .bist_wdata (strike_bist_data[0]),
    .rd_data    (strike_rows[0])
  );

  sidx_slice_way u_way_b0_w0 (
    .clk     (clk),
    .rd_data (strike_rows[0]),
    .key     (strike_key[0]),
    .result  (way_result[0]),
    .held    (scrub_held),
    .refill  (way_refill[0]),
    .load    (way_load[0]),
    .replace (way_replace[0]),
    .code    (write_code[0]),
    .wdata   (strike_wdata[0])
  );

  sidx_sram_256x128 u_strike_b0_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[1]),
    .func_we    (strike_we[1]),
    .func_addr  (strike_address[1]),
    .func_wdata (strike_wdata[1]),
    .bist_ce    (strike_bist_ce[1]),
    .bist_we    (strike_bist_we[1]),
    .bist_addr  (strike_bist_address[1]),
    .bist_wdata (strike_bist_data[1]),
    .rd_data    (strike_rows[1])
  );

  sidx_slice_way u_way_b0_w1 (
    .clk     (clk),
    .rd_data (strike_rows[1]),
    .key     (strike_key[0]),
    .result  (way_result[1]),
    .held    (scrub_held),
    .refill  (way_refill[1]),
    .load    (way_load[1]),
    .replace (way_replace[1]),
    .code    (write_code[0]),
    .wdata   (strike_wdata[1])
  );

  sidx_sram_256x128 u_strike_b0_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[2]),
    .func_we    (strike_we[2]),
    .func_addr  (strike_address[2]),
    .func_wdata (strike_wdata[2]),
    .bist_ce    (strike_bist_ce[2]),
    .bist_we    (strike_bist_we[2]),
    .bist_addr  (strike_bist_address[2]),
    .bist_wdata (strike_bist_data[2]),
    .rd_data    (strike_rows[2])
  );

  sidx_slice_way u_way_b0_w2 (
    .clk     (clk),
    .rd_data (strike_rows[2]),
    .key     (strike_key[1]),
    .result  (way_result[2]),
    .held    (scrub_held),
    .refill  (way_refill[2]),
    .load    (way_load[2]),
    .replace (way_replace[2]),
    .code    (write_code[0]),
    .wdata   (strike_wdata[2])
  );

  sidx_sram_256x128 u_strike_b0_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[3]),
    .func_we    (strike_we[3]),
    .func_addr  (strike_address[3]),
    .func_wdata (strike_wdata[3]),
    .bist_ce    (strike_bist_ce[3]),
    .bist_we    (strike_bist_we[3]),
    .bist_addr  (strike_bist_address[3]),
    .bist_wdata (strike_bist_data[3]),
    .rd_data    (strike_rows[3])
  );

  sidx_slice_way u_way_b0_w3 (
    .clk     (clk),
    .rd_data (strike_rows[3]),
    .key     (strike_key[1]),
    .result  (way_result[3]),
    .held    (scrub_held),
    .refill  (way_refill[3]),
    .load    (way_load[3]),
    .replace (way_replace[3]),
    .code    (write_code[0]),
    .wdata   (strike_wdata[3])
  );

  sidx_sram_256x128 u_strike_b1_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[4]),
    .func_we    (strike_we[4]),
    .func_addr  (strike_address[4]),
    .func_wdata (strike_wdata[4]),
    .bist_ce    (strike_bist_ce[4]),
    .bist_we    (strike_bist_we[4]),
    .bist_addr  (strike_bist_address[4]),
    .bist_wdata (strike_bist_data[4]),
    .rd_data    (strike_rows[4])
  );

  sidx_slice_way u_way_b1_w0 (
    .clk     (clk),
    .rd_data (strike_rows[4]),
    .key     (strike_key[2]),
    .result  (way_result[4]),
    .held    (scrub_held),
    .refill  (way_refill[4]),
    .load    (way_load[4]),
    .replace (way_replace[4]),
    .code    (write_code[1]),
    .wdata   (strike_wdata[4])
  );

  sidx_sram_256x128 u_strike_b1_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[5]),
    .func_we    (strike_we[5]),
    .func_addr  (strike_address[5]),
    .func_wdata (strike_wdata[5]),
    .bist_ce    (strike_bist_ce[5]),
    .bist_we    (strike_bist_we[5]),
    .bist_addr  (strike_bist_address[5]),
    .bist_wdata (strike_bist_data[5]),
    .rd_data    (strike_rows[5])
  );

  sidx_slice_way u_way_b1_w1 (
    .clk     (clk),
    .rd_data (strike_rows[5]),
    .key     (strike_key[2]),
    .result  (way_result[5]),
    .held    (scrub_held),
    .refill  (way_refill[5]),
    .load    (way_load[5]),
    .replace (way_replace[5]),
    .code    (write_code[1]),
    .wdata   (strike_wdata[5])
  );

  sidx_sram_256x128 u_strike_b1_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[6]),
    .func_we    (strike_we[6]),
    .func_addr  (strike_address[6]),
    .func_wdata (strike_wdata[6]),
    .bist_ce    (strike_bist_ce[6]),
    .bist_we    (strike_bist_we[6]),
    .bist_addr  (strike_bist_address[6]),
    .bist_wdata (strike_bist_data[6]),
    .rd_data    (strike_rows[6])
  );

  sidx_slice_way u_way_b1_w2 (
    .clk     (clk),
    .rd_data (strike_rows[6]),
    .key     (strike_key[3]),
    .result  (way_result[6]),
    .held    (scrub_held),
    .refill  (way_refill[6]),
    .load    (way_load[6]),
    .replace (way_replace[6]),
    .code    (write_code[1]),
    .wdata   (strike_wdata[6])
  );

  sidx_sram_256x128 u_strike_b1_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[7]),
    .func_we    (strike_we[7]),
    .func_addr  (strike_address[7]),
    .func_wdata (strike_wdata[7]),
    .bist_ce    (strike_bist_ce[7]),
    .bist_we    (strike_bist_we[7]),
    .bist_addr  (strike_bist_address[7]),
    .bist_wdata (strike_bist_data[7]),
    .rd_data    (strike_rows[7])
  );

  sidx_slice_way u_way_b1_w3 (
    .clk     (clk),
    .rd_data (strike_rows[7]),
    .key     (strike_key[3]),
    .result  (way_result[7]),
    .held    (scrub_held),
    .refill  (way_refill[7]),
    .load    (way_load[7]),
    .replace (way_replace[7]),
    .code    (write_code[1]),
    .wdata   (strike_wdata[7])
  );

  sidx_sram_256x128 u_strike_b2_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[8]),
    .func_we    (strike_we[8]),
    .func_addr  (strike_address[8]),
    .func_wdata (strike_wdata[8]),
    .bist_ce    (strike_bist_ce[8]),
    .bist_we    (strike_bist_we[8]),
    .bist_addr  (strike_bist_address[8]),
    .bist_wdata (strike_bist_data[8]),
    .rd_data    (strike_rows[8])
  );

  sidx_slice_way u_way_b2_w0 (
    .clk     (clk),
    .rd_data (strike_rows[8]),
    .key     (strike_key[4]),
    .result  (way_result[8]),
    .held    (scrub_held),
    .refill  (way_refill[8]),
    .load    (way_load[8]),
    .replace (way_replace[8]),
    .code    (write_code[2]),
    .wdata   (strike_wdata[8])
  );

  sidx_sram_256x128 u_strike_b2_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[9]),
    .func_we    (strike_we[9]),
    .func_addr  (strike_address[9]),
    .func_wdata (strike_wdata[9]),
    .bist_ce    (strike_bist_ce[9]),
    .bist_we    (strike_bist_we[9]),
    .bist_addr  (strike_bist_address[9]),
    .bist_wdata (strike_bist_data[9]),
    .rd_data    (strike_rows[9])
  );

  sidx_slice_way u_way_b2_w1 (
    .clk     (clk),
    .rd_data (strike_rows[9]),
    .key     (strike_key[4]),
    .result  (way_result[9]),
    .held    (scrub_held),
    .refill  (way_refill[9]),
    .load    (way_load[9]),
    .replace (way_replace[9]),
    .code    (write_code[2]),
    .wdata   (strike_wdata[9])
  );

  sidx_sram_256x128 u_strike_b2_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[10]),
    .func_we    (strike_we[10]),
    .func_addr  (strike_address[10]),
    .func_wdata (strike_wdata[10]),
    .bist_ce    (strike_bist_ce[10]),
    .bist_we    (strike_bist_we[10]),
    .bist_addr  (strike_bist_address[10]),
    .bist_wdata (strike_bist_data[10]),
    .rd_data    (strike_rows[10])
  );

  sidx_slice_way u_way_b2_w2 (
    .clk     (clk),
    .rd_data (strike_rows[10]),
    .key     (strike_key[5]),
    .result  (way_result[10]),
    .held    (scrub_held),
    .refill  (way_refill[10]),
    .load    (way_load[10]),
    .replace (way_replace[10]),
    .code    (write_code[2]),
    .wdata   (strike_wdata[10])
  );

  sidx_sram_256x128 u_strike_b2_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[11]),
    .func_we    (strike_we[11]),
    .func_addr  (strike_address[11]),
    .func_wdata (strike_wdata[11]),
    .bist_ce    (strike_bist_ce[11]),
    .bist_we    (strike_bist_we[11]),
    .bist_addr  (strike_bist_address[11]),
    .bist_wdata (strike_bist_data[11]),
    .rd_data    (strike_rows[11])
  );

  sidx_slice_way u_way_b2_w3 (
    .clk     (clk),
    .rd_data (strike_rows[11]),
    .key     (strike_key[5]),
    .result  (way_result[11]),
    .held    (scrub_held),
    .refill  (way_refill[11]),
    .load    (way_load[11]),
    .replace (way_replace[11]),
    .code    (write_code[2]),
    .wdata   (strike_wdata[11])
  );

  sidx_sram_256x128 u_strike_b3_w0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[12]),
    .func_we    (strike_we[12]),
    .func_addr  (strike_address[12]),
    .func_wdata (strike_wdata[12]),
    .bist_ce    (strike_bist_ce[12]),
    .bist_we    (strike_bist_we[12]),
    .bist_addr  (strike_bist_address[12]),
    .bist_wdata (strike_bist_data[12]),
    .rd_data    (strike_rows[12])
  );

  sidx_slice_way u_way_b3_w0 (
    .clk     (clk),
    .rd_data (strike_rows[12]),
    .key     (strike_key[6]),
    .result  (way_result[12]),
    .held    (scrub_held),
    .refill  (way_refill[12]),
    .load    (way_load[12]),
    .replace (way_replace[12]),
    .code    (write_code[3]),
    .wdata   (strike_wdata[12])
  );

  sidx_sram_256x128 u_strike_b3_w1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[13]),
    .func_we    (strike_we[13]),
    .func_addr  (strike_address[13]),
    .func_wdata (strike_wdata[13]),
    .bist_ce    (strike_bist_ce[13]),
    .bist_we    (strike_bist_we[13]),
    .bist_addr  (strike_bist_address[13]),
    .bist_wdata (strike_bist_data[13]),
    .rd_data    (strike_rows[13])
  );

  sidx_slice_way u_way_b3_w1 (
    .clk     (clk),
    .rd_data (strike_rows[13]),
    .key     (strike_key[6]),
    .result  (way_result[13]),
    .held    (scrub_held),
    .refill  (way_refill[13]),
    .load    (way_load[13]),
    .replace (way_replace[13]),
    .code    (write_code[3]),
    .wdata   (strike_wdata[13])
  );

  sidx_sram_256x128 u_strike_b3_w2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[14]),
    .func_we    (strike_we[14]),
    .func_addr  (strike_address[14]),
    .func_wdata (strike_wdata[14]),
    .bist_ce    (strike_bist_ce[14]),
    .bist_we    (strike_bist_we[14]),
    .bist_addr  (strike_bist_address[14]),
    .bist_wdata (strike_bist_data[14]),
    .rd_data    (strike_rows[14])
  );

  sidx_slice_way u_way_b3_w2 (
    .clk     (clk),
    .rd_data (strike_rows[14]),
    .key     (strike_key[7]),
    .result  (way_result[14]),
    .held    (scrub_held),
    .refill  (way_refill[14]),
    .load    (way_load[14]),
    .replace (way_replace[14]),
    .code    (write_code[3]),
    .wdata   (strike_wdata[14])
  );

  sidx_sram_256x128 u_strike_b3_w3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (strike_ce[15]),
    .func_we    (strike_we[15]),
    .func_addr  (strike_address[15]),
    .func_wdata (strike_wdata[15]),
    .bist_ce    (strike_bist_ce[15]),
    .bist_we    (strike_bist_we[15]),
    .bist_addr  (strike_bist_address[15]),
    .bist_wdata (strike_bist_data[15]),
    .rd_data    (strike_rows[15])
  );

  sidx_slice_way u_way_b3_w3 (
    .clk     (clk),
    .rd_data (strike_rows[15]),
    .key     (strike_key[7]),
    .result  (way_result[15]),
    .held    (scrub_held),
    .refill  (way_refill[15]),
    .load    (way_load[15]),
    .replace (way_replace[15]),
    .code    (write_code[3]),
    .wdata   (strike_wdata[15])
  );

  sidx_sram_64x256 u_expiry0 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[0]),
    .func_we    (expiry_we[0]),
    .func_addr  (expiry_address[0]),
    .func_wdata (expiry_wdata[0]),
    .bist_ce    (expiry_bist_ce[0]),
    .bist_we    (expiry_bist_we[0]),
    .bist_addr  (expiry_bist_address[0]),
    .bist_wdata (expiry_bist_data[0]),
    .rd_data    (expiry_rows[0])
  );

  sidx_slice_expiry u_expiry_row0 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .flush       (flush),
    .clearing    (clearing),
    .request     (expiry_request[0]),
    .clear_write (expiry_clear[0]),
    .rd_data     (expiry_rows[0]),
    .key         (expiry_key[0]),
    .new_field   (expiry_new_field[0]),
    .result      (expiry_result[0]),
    .ce          (expiry_ce[0]),
    .we          (expiry_we[0]),
    .wdata       (expiry_wdata[0])
  );

  sidx_sram_64x256 u_expiry1 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[1]),
    .func_we    (expiry_we[1]),
    .func_addr  (expiry_address[1]),
    .func_wdata (expiry_wdata[1]),
    .bist_ce    (expiry_bist_ce[1]),
    .bist_we    (expiry_bist_we[1]),
    .bist_addr  (expiry_bist_address[1]),
    .bist_wdata (expiry_bist_data[1]),
    .rd_data    (expiry_rows[1])
  );

  sidx_slice_expiry u_expiry_row1 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .flush       (flush),
    .clearing    (clearing),
    .request     (expiry_request[1]),
    .clear_write (expiry_clear[1]),
    .rd_data     (expiry_rows[1]),
    .key         (expiry_key[1]),
    .new_field   (expiry_new_field[1]),
    .result      (expiry_result[1]),
    .ce          (expiry_ce[1]),
    .we          (expiry_we[1]),
    .wdata       (expiry_wdata[1])
  );

  sidx_sram_64x256 u_expiry2 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[2]),
    .func_we    (expiry_we[2]),
    .func_addr  (expiry_address[2]),
    .func_wdata (expiry_wdata[2]),
    .bist_ce    (expiry_bist_ce[2]),
    .bist_we    (expiry_bist_we[2]),
    .bist_addr  (expiry_bist_address[2]),
    .bist_wdata (expiry_bist_data[2]),
    .rd_data    (expiry_rows[2])
  );

  sidx_slice_expiry u_expiry_row2 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .flush       (flush),
    .clearing    (clearing),
    .request     (expiry_request[2]),
    .clear_write (expiry_clear[2]),
    .rd_data     (expiry_rows[2]),
    .key         (expiry_key[2]),
    .new_field   (expiry_new_field[2]),
    .result      (expiry_result[2]),
    .ce          (expiry_ce[2]),
    .we          (expiry_we[2]),
    .wdata       (expiry_wdata[2])
  );

  sidx_sram_64x256 u_expiry3 (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .func_ce    (expiry_ce[3]),
    .func_we    (expiry_we[3]),
    .func_addr  (expiry_address[3]),
    .func_wdata (expiry_wdata[3]),
    .bist_ce    (expiry_bist_ce[3]),
    .bist_we    (expiry_bist_we[3]),
    .bist_addr  (expiry_bist_address[3]),
    .bist_wdata (expiry_bist_data[3]),
    .rd_data    (expiry_rows[3])
  );

  sidx_slice_expiry u_expiry_row3 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .flush       (flush),
    .clearing    (clearing),
    .request     (expiry_request[3]),
    .clear_write (expiry_clear[3]),
    .rd_data     (expiry_rows[3]),
    .key         (expiry_key[3]),
    .new_field   (expiry_new_field[3]),
    .result      (expiry_result[3]),
    .ce          (expiry_ce[3]),
    .we          (expiry_we[3]),
    .wdata       (expiry_wdata[3])
  );

  // march c- on the strike and the expiry macros, started from a register at the pin
  always_ff @(posedge clk) begin
    march_start <= bist_start;
  end

  sidx_slice_bist #(
    .NUM       (16),
    .ROWS_LOG2 (8),
    .WIDTH     (128),
    .GROUP     (32)
  ) u_strike_bist (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (march_start),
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

  sidx_slice_bist #(
    .NUM       (4),
    .ROWS_LOG2 (6),
    .WIDTH     (256),
    .GROUP     (32)
  ) u_expiry_bist (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (march_start),
    .bist_ce    (expiry_bist_ce),
    .bist_we    (expiry_bist_we),
    .bist_addr  (expiry_bist_address),
    .bist_wdata (expiry_bist_data),
    .rd_data    ({expiry_rows[3], expiry_rows[2], expiry_rows[1], expiry_rows[0]}),
    .done       (expiry_bist_done),
    .fail       (expiry_bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= strike_bist_done && expiry_bist_done;
      bist_fail <= strike_bist_fail || expiry_bist_fail;
    end
  end

  // bypass locations at stage 13
  for (genvar p = 0; p < PORTS; p++) begin : g_locate
    sidx_slice_locate u_locate (
      .message     (message_12[p]),
      .bypass      (strike_bypass),
      .ahead_valid (valid_13),
      .ahead       (message_13),
      .location    (early_location[p]),
      .row_match   (row_match[p])
    );
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      early_location_13[p] <= early_location[p];
      row_match_13[p] <= row_match[p];
    end
  end

  // Reports of each port's expiry macro and strike bank at stage 14. A
  // strike report is used only by a message that reads the bank. The macro
  // is picked from a register of its own, and the entry compare takes every
  // macro's index and picks after it, since the index arrives last.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int m = 0; m < 4; m++) begin
        expiry_pick[p][m] <= !flush && valid_12[p] && message_12[p].reads_expiry && message_12[p].macro_select[m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_index[m] = expiry_result[m].matched ? expiry_result[m].match_index : expiry_result[m].empty_index;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      expiry_result_t selected;
      selected = '0;
      for (int m = 0; m < 4; m++) begin
        if (expiry_pick[p][m]) begin
          selected = selected | expiry_result[m];
        end
      end
      expiry_found[p] = selected.found;
      expiry_index[p] = selected.matched ? selected.match_index : selected.empty_index;
      expiry_parity[p] = selected.parity_error;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 4; w++) begin
        way_13[p][w] = '0;
        for (int b = 0; b < 4; b++) begin
          if (message_13[p].bank_select[b]) begin
            way_13[p][w] = way_13[p][w] | way_result[4*b + w];
          end
        end
      end
    end
  end

  // entry compare and series insert
  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    sidx_slice_strike u_strike (
      .valid          (valid_13[p]),
      .message        (message_13[p]),
      .expiry_found   (expiry_found[p]),
      .expiry_index   (expiry_index[p]),
      .expiry_pick    (expiry_pick[p]),
      .macro_index    (macro_index),
      .way            (way_13[p]),
      .bypass         (strike_bypass),
      .early_location (early_location_13[p]),
      .row_match      (row_match_13[p]),
      .result_hit     (result_hit[p]),
      .result_id      (result_id[p]),
      .give_back      (give_back[p]),
      .corrected      (corrected_any[p]),
      .uncorrectable  (uncorrectable_any[p]),
      .command        (command[p]),
      .commit         (strike_commit[p])
    );
  end

  sidx_slice_bypass u_bypass (
    .clk           (clk),
    .flush         (flush),
    .strike_commit (strike_commit),
    .strike_entry  (strike_bypass)
  );

  // The row write of a series definition is registered at its decision and
  // loaded beside its macro a cycle later, in the slot at issue + 5.
  always_ff @(posedge clk) begin
    command_14 <= command;
    if (flush) begin
      for (int p = 0; p < PORTS; p++) begin
        command_14[p].slot <= 1'b0;
        command_14[p].insert <= 1'b0;
        command_14[p].load <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_load[b] = '0;
      write_replace[b] = '0;
      write_code[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (!clearing && command_14[p].load && command_14[p].bank_select[b]) begin
          write_load[b] = write_load[b] | command_14[p].way;
          write_replace[b] = write_replace[b] | command_14[p].replace;
          write_code[b] = write_code[b] | command_14[p].code;
        end
      end
    end
  end

  // the clear loads zeros, since no command is valid while it runs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) begin
        way_load[4*b + w] = clearing || write_load[b][w];
        way_replace[4*b + w] = {2{clearing}} | write_replace[b];
      end
    end
  end

  // single-bit corrections written back in free bank cycles
  always_comb begin
    series_bank = '0;
    series_issued = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (valid_12[p] && message_12[p].writes_strike) begin
        series_bank = series_bank | message_12[p].bank_select;
      end
      if (valid_10[p] && message_10[p].writes_strike) begin
        series_issued = series_issued | message_10[p].bank_select;
      end
      if (valid_11[p] && message_11[p].writes_strike) begin
        series_issued = series_issued | message_11[p].bank_select;
      end
      strike_read_13[p] = valid_13[p] && message_13[p].reads_strike;
      bank_13[p] = message_13[p].bank_select;
      row_13[p] = message_13[p].srow;
      for (int w = 0; w < 4; w++) begin
        corrected_13[p][w] = way_13[p][w].corrected;
        uncorrectable_13[p][w] = way_13[p][w].uncorrectable;
        taken_13[p][w] = way_13[p][w].taken;
      end
    end
    for (int i = 0; i < 16; i++) begin
      macro_uncorrectable[i] = way_result[i].uncorrectable;
      way_refill[i] = scrub_refill && scrub_bank[i/4] && scrub_way[i%4];
    end
  end

  sidx_slice_scrub u_scrub (
    .clk                 (clk),
    .flush               (flush),
    .read_valid          (strike_read_13),
    .read_bank           (bank_13),
    .read_row            (row_13),
    .read_corrected      (corrected_13),
    .read_uncorrectable  (uncorrectable_13),
    .read_taken          (taken_13),
    .macro_uncorrectable (macro_uncorrectable),
    .bypass              (strike_bypass),
    .write_load          (write_load),
    .series_bank         (series_bank),
    .series_issued       (series_issued),
    .strike_busy         (strike_busy),
    .held                (scrub_held),
    .write               (scrub_write),
    .read                (scrub_read),
    .refill              (scrub_refill),
    .write_bank          (scrub_bank),
    .write_way           (scrub_way),
    .write_row           (scrub_row)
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
      stat_parity <= 2'($countones(valid_13 & expiry_parity));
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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
