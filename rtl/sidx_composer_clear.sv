module sidx_composer_clear (
  input  logic       clk,
  input  logic       reset,
  input  logic       bist_mode,
  input  logic       bist_clear,
  input  logic       start,

  output logic       clearing,
  output logic [7:0] row,
  output logic       ready,
  output logic       ready_pin
);

  // One row of all eight macros a cycle. The clear starts a cycle after the
  // request, which drops ready at once.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      clearing <= 1'b1;
      row <= '0;
    end else if (clearing) begin
      clearing <= row != 8'hff;
      row <= row + 1'b1;
    end
  end

  // the port flop drives its pin alone
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      ready <= !clearing && !start && !bist_clear && !bist_mode;
      ready_pin <= !clearing && !start && !bist_clear && !bist_mode;
    end
  end

endmodule
