module sidx_composer_bypass
  import sidx_composer_pkg::*;
(
  input  logic                         clk,
  input  logic                         flush,

  input  bypass_t [3:0]                commit,
  output bypass_t [3:0][BYPASS_AGES-1:0] entry
);

  // A bank commits at most one write a cycle, so entry [b][a] is the write
  // that bank b committed a cycles before the last edge.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int a = BYPASS_AGES - 1; a > 0; a--) begin
        entry[b][a] <= entry[b][a-1];
      end
      entry[b][0] <= commit[b];
      if (flush) begin
        for (int a = 0; a < BYPASS_AGES; a++) begin
          entry[b][a].valid <= 1'b0;
          entry[b][a].slot <= 1'b0;
        end
      end
    end
  end

endmodule
