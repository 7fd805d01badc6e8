interface sidx_tb_if;

  logic         clk;
  logic         rst_n;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [3:0]   beat_msg_valid;
  logic [23:0]  beat_msg_offset;
  logic [7:0]   beat_msg_type;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic [199:0] scan_in;

endinterface
