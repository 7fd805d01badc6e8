module sidx_sram_256x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        scan_en,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rd_data
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rd;
  logic        accessed;
  logic        read_clk;

  // bist multiplexer, the only gate in front of the macro pins
  assign ram_ce = bist_mode ? bist_ce : func_ce;
  assign ram_we = bist_mode ? bist_we : func_we;
  assign ram_addr = bist_mode ? bist_addr : func_addr;
  assign ram_wdata = bist_mode ? bist_wdata : func_wdata;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // read register, loaded in the cycle after every access. A write returns
  // the row as it was before the write.
  always_ff @(posedge clk) begin
    accessed <= ram_ce;
  end

  sidx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (accessed),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= ram_rd;
  end

endmodule
