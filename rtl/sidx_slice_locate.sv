module sidx_slice_locate
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  message_t       message,
  input  strike_bypass_t bypass [STRIKE_BYPASS_STAGES * PORTS],
  input  logic [PORTS-1:0] ahead_valid,
  input  message_t       ahead [PORTS],

  output logic [7:0]     location [(STRIKE_BYPASS_STAGES - 1) * PORTS],
  output logic [3:0]     row_match [PORTS]
);

  // One cycle before the entry compare, the older bypass entries are matched
  // against the candidate slots, and the rows of the inserts now deciding
  // against the candidate rows. Their slots are known only at the compare.
  always_comb begin
    for (int j = 0; j < (STRIKE_BYPASS_STAGES - 1) * PORTS; j++) begin
      for (int c = 0; c < 8; c++) begin
        location[j][c] = bypass[j].valid && bypass[j].slot_select[c] && |(bypass[j].bank_select & message.bank_select)
                      && (bypass[j].row == message.srow[8*(c/2) +: 8]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 4; w++) begin
        row_match[p][w] = ahead_valid[p] && ahead[p].writes_strike && |(ahead[p].bank_select & message.bank_select)
                       && (ahead[p].srow[8*w +: 8] == message.srow[8*w +: 8]);
      end
    end
  end

endmodule
