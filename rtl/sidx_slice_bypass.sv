module sidx_slice_bypass
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic           clk,
  input  logic           flush,

  input  expiry_bypass_t expiry_commit [PORTS],
  input  strike_bypass_t strike_commit [PORTS],

  output expiry_bypass_t expiry_entry [EXPIRY_BYPASS_STAGES * PORTS],
  output strike_bypass_t strike_entry [STRIKE_BYPASS_STAGES * PORTS]
);

  // An expiry insert issued at edge a is committed at a+3 and written into
  // the macro at a+4. Reads issued at a+1 and a+2 saw the old row and compare
  // in the two cycles after the commit, and the slot at a+3 is the write's,
  // so an entry is kept for two cycles. A series insert is committed at a+4
  // and written at a+5, and the reads issued at a+1 to a+3 compare in the
  // three cycles after the commit, so an entry is kept for three cycles.
  // Entry s*PORTS+p holds the commit of port p from s cycles back.

  always_ff @(posedge clk) begin
    for (int s = EXPIRY_BYPASS_STAGES - 1; s > 0; s--) begin
      for (int p = 0; p < PORTS; p++) begin
        expiry_entry[s*PORTS + p] <= expiry_entry[(s-1)*PORTS + p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expiry_entry[p] <= expiry_commit[p];
    end
    if (flush) begin
      for (int e = 0; e < EXPIRY_BYPASS_STAGES * PORTS; e++) begin
        expiry_entry[e].valid <= 1'b0;
      end
    end
  end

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
