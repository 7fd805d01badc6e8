module sidx_slice_bypass
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic           clk,
  input  logic           flush,

  input  strike_bypass_t strike_commit [PORTS],
  output strike_bypass_t strike_entry [STRIKE_BYPASS_STAGES * PORTS]
);

  // A series insert is committed at issue + 4, loaded beside its macro at
  // issue + 5 and written at issue + 6. The reads issued one to four cycles
  // after it saw the old row and compare in the four cycles after the
  // commit, so an entry is kept for four cycles. Entry s*PORTS+p holds the
  // commit of port p from s cycles back.

  always_ff @(posedge clk) begin
    for (int s = STRIKE_BYPASS_STAGES - 1; s > 0; s--) begin
      for (int p = 0; p < PORTS; p++) begin
        strike_entry[s*PORTS + p] <= strike_entry[(s-1)*PORTS + p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      strike_entry[p] <= strike_commit[p];
    end
    if (flush) begin
      for (int e = 0; e < STRIKE_BYPASS_STAGES * PORTS; e++) begin
        strike_entry[e].valid <= 1'b0;
      end
    end
  end

endmodule
