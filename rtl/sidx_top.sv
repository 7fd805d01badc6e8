module sidx_top
  import sidx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [511:0]           beat_data,
  input  logic [3:0]             beat_msg_valid,
  input  logic [23:0]            beat_msg_offset,
  input  logic [7:0]             beat_msg_type,

  output logic [3:0]             res_valid,
  output logic [3:0]             res_hit,
  output logic [55:0]            res_id,
  output logic [63:0]            res_seq,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  // the core reset acts 21 cycles after its synchronizer, longer than three reg_clk periods, so
  // the register port has seen reset_notice before any core register is reset
  localparam int RESET_DELAY = 21;

  logic                   reset_level;
  logic [RESET_DELAY-1:0] reset_line;
  logic [4:0]             partition_rst_n;
  logic                   reset_notice;
  logic                   core_rst_n;
  logic                   reg_side_rst_n;

  sidx_sync u_core_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_level)
  );

  // each partition synchronizes its pin again, two edges that the line leaves out
  always_ff @(posedge clk) begin
    reset_line <= {reset_line[RESET_DELAY-2:0], reset_level};
    partition_rst_n <= {5{reset_line[RESET_DELAY-4]}};
    reset_notice <= !(reset_level && (&reset_line));
  end

  assign core_rst_n = reset_line[RESET_DELAY-1] || scan_en;

  sidx_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (reg_side_rst_n)
  );

  // composer
  logic                   beat_hold;
  logic                   beat_retire;
  logic                   key_beat_valid;
  logic [4:0]             key_beat_tag;
  logic [3:0]             key_beat_mask;
  logic [7:0]             key_beat_type;
  logic [63:0]            key_beat_seq;
  logic [LANES-1:0]       key_valid;
  logic [7*LANES-1:0]     key_tag;
  logic [2*LANES-1:0]     key_type;
  logic [LANES-1:0]       key_pass;
  logic [LANES-1:0]       key_hit;
  logic [14*LANES-1:0]    key_id;
  logic [10*LANES-1:0]    key_uid;
  logic [15*LANES-1:0]    key_expiry;
  logic [27*LANES-1:0]    key_strike;
  logic [LANES-1:0]       key_put;
  logic [2*LANES-1:0]     key_sbank;
  logic [32*LANES-1:0]    key_srow;
  logic [2:0]             key_credit;
  logic [3:0]             alloc_root_valid;
  logic [39:0]            alloc_root_id;
  logic                   alloc_root_last;
  logic [2:0]             alloc_root_taken;
  logic                   bist_mode;
  logic                   bist_start;
  logic                   bist_clear;
  logic [4:0]             partition_start;
  logic [4:0]             partition_clear;
  logic [4:0]             partition_done;
  logic [4:0]             partition_fail;
  logic [4:0]             partition_ready;
  logic                   composer_idle;
  logic                   composer_conflict;
  logic [2:0]             composer_corrected;
  logic [2:0]             composer_uncorrected;
  logic [2:0]             composer_nonascii;
  logic [STASH_COUNT_BITS-1:0] composer_stash;

  sidx_composer u_composer (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_msg_valid   (beat_msg_valid),
    .beat_msg_offset  (beat_msg_offset),
    .beat_msg_type    (beat_msg_type),
    .beat_ready       (beat_ready),
    .beat_hold        (beat_hold),
    .beat_retire      (beat_retire),
    .key_beat_valid   (key_beat_valid),
    .key_beat_tag     (key_beat_tag),
    .key_beat_mask    (key_beat_mask),
    .key_beat_type    (key_beat_type),
    .key_beat_seq     (key_beat_seq),
    .key_valid        (key_valid),
    .key_tag          (key_tag),
    .key_type         (key_type),
    .key_pass         (key_pass),
    .key_hit          (key_hit),
    .key_id           (key_id),
    .key_uid          (key_uid),
    .key_expiry       (key_expiry),
    .key_strike       (key_strike),
    .key_put          (key_put),
    .key_sbank        (key_sbank),
    .key_srow         (key_srow),
    .key_credit       (key_credit),
    .alloc_root_valid (alloc_root_valid),
    .alloc_root_id    (alloc_root_id),
    .alloc_root_last  (alloc_root_last),
    .alloc_root_taken (alloc_root_taken),
    .bist_mode        (bist_mode),
    .bist_start       (partition_start[0]),
    .bist_clear       (partition_clear[0]),
    .bist_done        (partition_done[0]),
    .bist_fail        (partition_fail[0]),
    .bist_ready       (partition_ready[0]),
    .bist_idle        (composer_idle),
    .stat_conflict    (composer_conflict),
    .stat_corrected   (composer_corrected),
    .stat_uncorrected (composer_uncorrected),
    .stat_nonascii    (composer_nonascii),
    .stat_stash       (composer_stash),
    .scan_en          (scan_en),
    .scan_in          (scan_in[COMPOSER_CHAINS-1:0]),
    .scan_out         (scan_out[COMPOSER_CHAINS-1:0])
  );

  // slices
  logic [3:0][PORTS-1:0]        req_valid;
  logic [3:0][PORTS-1:0][6:0]   req_tag;
  logic [3:0][PORTS-1:0][1:0]   req_type;
  logic [3:0][PORTS-1:0]        req_pass;
  logic [3:0][PORTS-1:0]        req_hit;
  logic [3:0][PORTS-1:0][13:0]  req_id;
  logic [3:0][PORTS-1:0][9:0]   req_uid;
  logic [3:0][PORTS-1:0][14:0]  req_expiry;
  logic [3:0][PORTS-1:0][26:0]  req_strike;
  logic [3:0][PORTS-1:0]        req_put;
  logic [3:0][PORTS-1:0][1:0]   req_sbank;
  logic [3:0][PORTS-1:0][31:0]  req_srow;
  logic [3:0][1:0]              req_credit;
  logic [3:0][PORTS-1:0]        rsp_valid;
  logic [3:0][PORTS-1:0][6:0]   rsp_tag;
  logic [3:0][PORTS-1:0]        rsp_hit;
  logic [3:0][PORTS-1:0][13:0]  rsp_id;
  logic [3:0][PORTS-1:0]        ret_valid;
  logic [3:0][PORTS-1:0][13:0]  ret_id;
  logic [3:0]                   slice_conflict;
  logic [3:0][1:0]              slice_corrected;
  logic [3:0][1:0]              slice_uncorrected;
  logic [3:0][1:0]              slice_parity;

  sidx_slice u_slice0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .req_valid        (req_valid[0]),
    .req_tag          (req_tag[0]),
    .req_type         (req_type[0]),
    .req_pass         (req_pass[0]),
    .req_hit          (req_hit[0]),
    .req_id           (req_id[0]),
    .req_uid          (req_uid[0]),
    .req_expiry       (req_expiry[0]),
    .req_strike       (req_strike[0]),
    .req_put          (req_put[0]),
    .req_sbank        (req_sbank[0]),
    .req_srow         (req_srow[0]),
    .req_credit       (req_credit[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_tag          (rsp_tag[0]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_id           (rsp_id[0]),
    .alloc_ret_valid  (ret_valid[0]),
    .alloc_ret_id     (ret_id[0]),
    .bist_mode        (bist_mode),
    .bist_start       (partition_start[1]),
    .bist_clear       (partition_clear[1]),
    .bist_done        (partition_done[1]),
    .bist_fail        (partition_fail[1]),
    .bist_ready       (partition_ready[1]),
    .stat_conflict    (slice_conflict[0]),
    .stat_corrected   (slice_corrected[0]),
    .stat_uncorrected (slice_uncorrected[0]),
    .stat_parity      (slice_parity[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[COMPOSER_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[COMPOSER_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sidx_slice u_slice1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .req_valid        (req_valid[1]),
    .req_tag          (req_tag[1]),
    .req_type         (req_type[1]),
    .req_pass         (req_pass[1]),
    .req_hit          (req_hit[1]),
    .req_id           (req_id[1]),
    .req_uid          (req_uid[1]),
    .req_expiry       (req_expiry[1]),
    .req_strike       (req_strike[1]),
    .req_put          (req_put[1]),
    .req_sbank        (req_sbank[1]),
    .req_srow         (req_srow[1]),
    .req_credit       (req_credit[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_tag          (rsp_tag[1]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_id           (rsp_id[1]),
    .alloc_ret_valid  (ret_valid[1]),
    .alloc_ret_id     (ret_id[1]),
    .bist_mode        (bist_mode),
    .bist_start       (partition_start[2]),
    .bist_clear       (partition_clear[2]),
    .bist_done        (partition_done[2]),
    .bist_fail        (partition_fail[2]),
    .bist_ready       (partition_ready[2]),
    .stat_conflict    (slice_conflict[1]),
    .stat_corrected   (slice_corrected[1]),
    .stat_uncorrected (slice_uncorrected[1]),
    .stat_parity      (slice_parity[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[COMPOSER_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[COMPOSER_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sidx_slice u_slice2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .req_valid        (req_valid[2]),
    .req_tag          (req_tag[2]),
    .req_type         (req_type[2]),
    .req_pass         (req_pass[2]),
    .req_hit          (req_hit[2]),
    .req_id           (req_id[2]),
    .req_uid          (req_uid[2]),
    .req_expiry       (req_expiry[2]),
    .req_strike       (req_strike[2]),
    .req_put          (req_put[2]),
    .req_sbank        (req_sbank[2]),
    .req_srow         (req_srow[2]),
    .req_credit       (req_credit[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_tag          (rsp_tag[2]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_id           (rsp_id[2]),
    .alloc_ret_valid  (ret_valid[2]),
    .alloc_ret_id     (ret_id[2]),
    .bist_mode        (bist_mode),
    .bist_start       (partition_start[3]),
    .bist_clear       (partition_clear[3]),
    .bist_done        (partition_done[3]),
    .bist_fail        (partition_fail[3]),
    .bist_ready       (partition_ready[3]),
    .stat_conflict    (slice_conflict[2]),
    .stat_corrected   (slice_corrected[2]),
    .stat_uncorrected (slice_uncorrected[2]),
    .stat_parity      (slice_parity[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[COMPOSER_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[COMPOSER_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sidx_slice u_slice3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .req_valid        (req_valid[3]),
    .req_tag          (req_tag[3]),
    .req_type         (req_type[3]),
    .req_pass         (req_pass[3]),
    .req_hit          (req_hit[3]),
    .req_id           (req_id[3]),
    .req_uid          (req_uid[3]),
    .req_expiry       (req_expiry[3]),
    .req_strike       (req_strike[3]),
    .req_put          (req_put[3]),
    .req_sbank        (req_sbank[3]),
    .req_srow         (req_srow[3]),
    .req_credit       (req_credit[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_tag          (rsp_tag[3]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_id           (rsp_id[3]),
    .alloc_ret_valid  (ret_valid[3]),
    .alloc_ret_id     (ret_id[3]),
    .bist_mode        (bist_mode),
    .bist_start       (partition_start[4]),
    .bist_clear       (partition_clear[4]),
    .bist_done        (partition_done[4]),
    .bist_fail        (partition_fail[4]),
    .bist_ready       (partition_ready[4]),
    .stat_conflict    (slice_conflict[3]),
    .stat_corrected   (slice_corrected[3]),
    .stat_uncorrected (slice_uncorrected[3]),
    .stat_parity      (slice_parity[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[COMPOSER_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[COMPOSER_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // top chains until stitching
  assign scan_out[SCAN_CHAINS-1:COMPOSER_CHAINS + 4*SLICE_CHAINS] = '0;

  // sequencing
  logic       top_clear;
  logic       push_enable;
  logic       bist_request;
  logic       clear_request;
  logic       rob_empty;
  logic       xbar_empty;
  logic       status_ready;
  logic       status_clear_busy;
  logic       status_bist_busy;
  logic       status_bist_done;
  logic [4:0] status_fail;

  sidx_top_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_request      (bist_request),
    .clear_request     (clear_request),
    .rob_empty         (rob_empty),
    .xbar_empty        (xbar_empty),
    .composer_idle     (composer_idle),
    .partition_ready   (partition_ready),
    .partition_done    (partition_done),
    .partition_fail    (partition_fail),
    .beat_hold         (beat_hold),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_clear        (bist_clear),
    .top_clear         (top_clear),
    .push_enable       (push_enable),
    .status_ready      (status_ready),
    .status_clear_busy (status_clear_busy),
    .status_bist_busy  (status_bist_busy),
    .status_bist_done  (status_bist_done),
    .status_fail       (status_fail)
  );

  // bist pulses again beside each partition, whose own paths from these pins are long
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      partition_start <= '0;
      partition_clear <= '0;
    end else begin
      partition_start <= {5{bist_start}};
      partition_clear <= {5{bist_clear}};
    end
  end

  // crossbar
  logic [LANES-1:0][13:0] series_option;
  logic [LANES-1:0]       series_available;
  logic [LANES:0]         series_used;
  logic [3:0]             series_resolved;
  logic                   xbar_conflict;

  sidx_top_xbar u_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (top_clear),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_tag          (key_tag),
    .key_type         (key_type),
    .key_pass         (key_pass),
    .key_hit          (key_hit),
    .key_id           (key_id),
    .key_uid          (key_uid),
    .key_expiry       (key_expiry),
    .key_strike       (key_strike),
    .key_put          (key_put),
    .key_sbank        (key_sbank),
    .key_srow         (key_srow),
    .key_credit       (key_credit),
    .req_credit       (req_credit),
    .req_valid        (req_valid),
    .req_tag          (req_tag),
    .req_type         (req_type),
    .req_pass         (req_pass),
    .req_hit          (req_hit),
    .req_id           (req_id),
    .req_uid          (req_uid),
    .req_expiry       (req_expiry),
    .req_strike       (req_strike),
    .req_put          (req_put),
    .req_sbank        (req_sbank),
    .req_srow         (req_srow),
    .series_option    (series_option),
    .series_available (series_available),
    .series_used      (series_used),
    .series_resolved  (series_resolved),
    .conflict         (xbar_conflict),
    .empty            (xbar_empty)
  );

  // allocator
  logic [10:0] roots;
  logic [14:0] series_next;
  logic [6:0]  series_returned;

  sidx_top_alloc u_alloc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (top_clear),
    .scan_en          (scan_en),
    .push_enable      (push_enable),
    .alloc_root_valid (alloc_root_valid),
    .alloc_root_id    (alloc_root_id),
    .alloc_root_last  (alloc_root_last),
    .alloc_root_taken (alloc_root_taken),
    .roots            (roots),
    .series_option    (series_option),
    .series_available (series_available),
    .series_used      (series_used),
    .ret_valid        (ret_valid),
    .ret_id           (ret_id),
    .series_next      (series_next),
    .series_returned  (series_returned)
  );

  // reorder buffer
  logic [2:0] lookup_count;
  logic [2:0] hit_count;
  logic [2:0] refused_count;

  sidx_top_rob u_rob (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (top_clear),
    .scan_en         (scan_en),
    .key_beat_valid  (key_beat_valid),
    .key_beat_tag    (key_beat_tag),
    .key_beat_mask   (key_beat_mask),
    .key_beat_type   (key_beat_type),
    .key_beat_seq    (key_beat_seq),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_id          (rsp_id),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_id          (res_id),
    .res_seq         (res_seq),
    .beat_retire     (beat_retire),
    .empty           (rob_empty),
    .series_resolved (series_resolved),
    .lookup_count    (lookup_count),
    .hit_count       (hit_count),
    .refused_count   (refused_count)
  );

  // register port
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  sidx_top_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (reg_side_rst_n),
    .reset_notice  (reset_notice),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  sidx_top_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request              (request),
    .request_we           (request_we),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .read_data            (read_data),
    .bist_request         (bist_request),
    .clear_request        (clear_request),
    .status_ready         (status_ready),
    .status_clear_busy    (status_clear_busy),
    .status_bist_busy     (status_bist_busy),
    .status_bist_done     (status_bist_done),
    .status_fail          (status_fail),
    .roots                (roots),
    .series_next          (series_next),
    .series_returned      (series_returned),
    .stat_stash           (composer_stash),
    .lookup_count         (lookup_count),
    .hit_count            (hit_count),
    .refused_count        (refused_count),
    .composer_conflict    (composer_conflict),
    .xbar_conflict        (xbar_conflict),
    .slice_conflict       (slice_conflict),
    .composer_corrected   (composer_corrected),
    .composer_uncorrected (composer_uncorrected),
    .composer_nonascii    (composer_nonascii),
    .slice_corrected      (slice_corrected),
    .slice_uncorrected    (slice_uncorrected),
    .slice_parity         (slice_parity)
  );

endmodule
