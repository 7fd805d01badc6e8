module sidx_composer_bypass
  import sidx_composer_pkg::*;
(
  input  logic                       clk,
  input  logic                       flush,

  input  bypass_t                    commit,
  output bypass_t [BYPASS_AGES-1:0]  entry
);

  // A bank commits at most one write a cycle, so entry [a] is the write that
  // the bank committed a cycles before the last edge.
  always_ff @(posedge clk) begin
    for (int a = BYPASS_AGES - 1; a > 0; a--) begin
      entry[a] <= entry[a-1];
    end
    entry[0] <= commit;
    if (flush) begin
      for (int a = 0; a < BYPASS_AGES; a++) begin
        entry[a].valid <= 1'b0;
        entry[a].slot <= 1'b0;
      end
    end
  end

endmodule
