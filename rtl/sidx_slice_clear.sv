module sidx_slice_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_clear,

  output logic       clearing,
  output logic [7:0] address,
  output logic       ready
);

  logic request;

  // the request is registered at the pin and starts the clear one cycle later
  always_ff @(posedge clk) begin
    request <= bist_clear;
  end

  // one row of every macro a cycle, the 64-row macros take rows 0 to 63
  always_ff @(posedge clk) begin
    if (!rst_n || request) begin
      clearing <= 1'b1;
      address <= '0;
    end else if (clearing) begin
      clearing <= address != 8'hff;
      address <= address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !clearing && !bist_clear && !request && !bist_mode;
    end
  end

endmodule
