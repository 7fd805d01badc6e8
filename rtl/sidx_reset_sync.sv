module sidx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_en,
  output logic rst_n_sync
);

  logic level;

  // the scan flops have no asynchronous reset, so the pin level is
  // synchronized like any other input and asserts two edges later
  sidx_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_async),
    .q     (level)
  );

  // hold reset off during shift
  assign rst_n_sync = level || scan_en;

endmodule
