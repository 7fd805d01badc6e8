module sidx_slice_issue
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic             clk,
  input  logic             flush,

  input  logic [PORTS-1:0] head_valid,
  input  message_t         head [PORTS],

  output logic [PORTS-1:0] issue,
  output logic [1:0]       taken,
  output logic             conflict,
  output logic [3:0]       strike_busy
);

  logic [3:0] expiry_reserved [EXPIRY_WRITE_DELAY];
  logic [3:0] strike_reserved [STRIKE_WRITE_DELAY];
  logic [3:0] expiry_claim;
  logic [3:0] strike_claim;
  logic [3:0] series_last;
  logic [3:0] series_before;

  // In order, up to one access per expiry macro and strike bank. A series
  // definition waits two cycles behind another one into its bank, because
  // the write data register beside each macro holds the row of one of them
  // from its read until its write.
  always_comb begin
    logic [3:0] expiry_used;
    logic [3:0] strike_used;
    logic       open;
    expiry_used = expiry_reserved[0];
    strike_used = strike_reserved[0];
    open = 1'b1;
    conflict = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      logic blocked;
      blocked = (head[k].reads_expiry && |(head[k].macro_select & expiry_used))
             || (head[k].reads_strike && |(head[k].bank_select & strike_used))
             || (head[k].writes_strike && |(head[k].bank_select & (series_last | series_before)));
      issue[k] = open && head_valid[k] && !blocked;
      conflict = conflict || (open && head_valid[k] && blocked);
      open = issue[k];
      if (head[k].reads_expiry) begin
        expiry_used = expiry_used | head[k].macro_select;
      end
      if (head[k].reads_strike) begin
        strike_used = strike_used | head[k].bank_select;
      end
    end
  end

  assign taken = 2'($countones(issue));

  // banks that a head asks for or a write holds are closed to the scrub
  always_comb begin
    strike_busy = strike_reserved[0];
    expiry_claim = '0;
    strike_claim = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (head_valid[k] && head[k].reads_strike) begin
        strike_busy = strike_busy | head[k].bank_select;
      end
      if (issue[k] && head[k].writes_expiry) begin
        expiry_claim = expiry_claim | head[k].macro_select;
      end
      if (issue[k] && head[k].writes_strike) begin
        strike_claim = strike_claim | head[k].bank_select;
      end
    end
  end

  // write slots, entry 0 is the slot at the coming edge
  always_ff @(posedge clk) begin
    if (flush) begin
      series_last <= '0;
      series_before <= '0;
      for (int i = 0; i < EXPIRY_WRITE_DELAY; i++) begin
        expiry_reserved[i] <= '0;
      end
      for (int i = 0; i < STRIKE_WRITE_DELAY; i++) begin
        strike_reserved[i] <= '0;
      end
    end else begin
      series_last <= strike_claim;
      series_before <= series_last;
      for (int i = 0; i < EXPIRY_WRITE_DELAY - 1; i++) begin
        expiry_reserved[i] <= expiry_reserved[i + 1];
      end
      expiry_reserved[EXPIRY_WRITE_DELAY - 1] <= expiry_claim;
      for (int i = 0; i < STRIKE_WRITE_DELAY - 1; i++) begin
        strike_reserved[i] <= strike_reserved[i + 1];
      end
      strike_reserved[STRIKE_WRITE_DELAY - 1] <= strike_claim;
    end
  end

endmodule
