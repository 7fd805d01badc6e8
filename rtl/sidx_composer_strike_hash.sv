module sidx_composer_strike_hash
  import sidx_hash_pkg::*;
(
  input  logic [41:0] root,
  input  logic [14:0] expiry,
  input  logic [26:0] strike,
  input  logic        put,
  output logic [1:0]  bank,
  output logic [31:0] rows
);

  logic [90:0] key;

  // Only ASCII roots reach a slice bank, so bit 7 of every character is zero
  // and the 7-bit root stands in for the 48-bit one.
  always_comb begin
    key = '0;
    for (int i = 0; i < 6; i++) begin
      key[43 + 8*i +: 7] = root[7*i +: 7];
    end
    key[42:28] = expiry;
    key[27:1] = strike;
    key[0] = put;
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bank[j] = ^(key & STRIKE_MASK[j]);
    end
    for (int j = 0; j < 32; j++) begin
      rows[j] = ^(key & STRIKE_MASK[2 + j]);
    end
  end

endmodule
