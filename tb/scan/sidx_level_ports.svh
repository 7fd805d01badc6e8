`ifdef SIDX_SLICE

`define SIDX_LEVEL sidx_slice
`define SIDX_LEVEL_NAME "sidx_slice"

  import sidx_pkg::PORTS;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [PORTS-1:0]    req_valid = '0;
  logic [7*PORTS-1:0]  req_tag = '0;
  logic [2*PORTS-1:0]  req_type = '0;
  logic [PORTS-1:0]    req_pass = '0;
  logic [PORTS-1:0]    req_hit = '0;
  logic [14*PORTS-1:0] req_id = '0;
  logic [10*PORTS-1:0] req_uid = '0;
  logic [15*PORTS-1:0] req_expiry = '0;
  logic [27*PORTS-1:0] req_strike = '0;
  logic [PORTS-1:0]    req_put = '0;
  logic [2*PORTS-1:0]  req_sbank = '0;
  logic [32*PORTS-1:0] req_srow = '0;
  logic [1:0]   req_credit;
  logic [PORTS-1:0]    rsp_valid;
  logic [7*PORTS-1:0]  rsp_tag;
  logic [PORTS-1:0]    rsp_hit;
  logic [14*PORTS-1:0] rsp_id;
  logic [PORTS-1:0]    alloc_ret_valid;
  logic [14*PORTS-1:0] alloc_ret_id;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_ready;
  logic         stat_conflict;
  logic [1:0]   stat_corrected;
  logic [1:0]   stat_uncorrected;
  logic [1:0]   stat_parity;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

`elsif SIDX_COMPOSER

`define SIDX_LEVEL sidx_composer
`define SIDX_LEVEL_NAME "sidx_composer"

  import sidx_pkg::LANES;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         beat_valid = 1'b0;
  logic [511:0] beat_data = '0;
  logic [3:0]   beat_msg_valid = '0;
  logic [23:0]  beat_msg_offset = '0;
  logic [7:0]   beat_msg_type = '0;
  logic         beat_ready;
  logic         beat_hold = 1'b0;
  logic         beat_retire = 1'b0;
  logic         key_beat_valid;
  logic [4:0]   key_beat_tag;
  logic [3:0]   key_beat_mask;
  logic [7:0]   key_beat_type;
  logic [63:0]  key_beat_seq;
  logic [LANES-1:0]    key_valid;
  logic [7*LANES-1:0]  key_tag;
  logic [2*LANES-1:0]  key_type;
  logic [LANES-1:0]    key_pass;
  logic [LANES-1:0]    key_hit;
  logic [14*LANES-1:0] key_id;
  logic [10*LANES-1:0] key_uid;
  logic [15*LANES-1:0] key_expiry;
  logic [27*LANES-1:0] key_strike;
  logic [LANES-1:0]    key_put;
  logic [2*LANES-1:0]  key_sbank;
  logic [32*LANES-1:0] key_srow;
  logic [2:0]   key_credit = '0;
  logic [3:0]   alloc_root_valid = '0;
  logic [39:0]  alloc_root_id = '0;
  logic         alloc_root_last = 1'b0;
  logic [2:0]   alloc_root_taken;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_ready;
  logic         bist_idle;
  logic         stat_conflict;
  logic [2:0]   stat_corrected;
  logic [2:0]   stat_uncorrected;
  logic [2:0]   stat_nonascii;
  logic [4:0]   stat_stash;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

`else

`define SIDX_TOP
`define SIDX_LEVEL sidx_top
`define SIDX_LEVEL_NAME "sidx_top"

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [511:0] beat_data = '0;
  logic [3:0]   beat_msg_valid = '0;
  logic [23:0]  beat_msg_offset = '0;
  logic [7:0]   beat_msg_type = '0;
  logic [3:0]   res_valid;
  logic [3:0]   res_hit;
  logic [55:0]  res_id;
  logic [63:0]  res_seq;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [199:0] scan_in = '0;
  logic [199:0] scan_out;

`endif
