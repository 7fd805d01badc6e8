module sidx_composer_beat_scan (
  input  logic [511:0]     beat,
  output logic [63:0][1:0] bank,
  output logic [63:0]      nonascii,
  output logic [63:0]      expiry_zero
);

  logic [71:0][7:0] bytes;

  // Bank and flags of a record at every offset, so that each slot only
  // selects by its offset instead of hashing after the shift.
  always_comb begin
    bytes = '0;
    bytes[63:0] = beat;
    for (int o = 0; o < 64; o++) begin
      logic [41:0] root;
      for (int i = 0; i < 6; i++) begin
        root[7*i +: 7] = bytes[o + i][6:0];
      end
      bank[o] = sidx_composer_pkg::root_bank(root);
      nonascii[o] = bytes[o][7] | bytes[o+1][7] | bytes[o+2][7] | bytes[o+3][7] | bytes[o+4][7] | bytes[o+5][7];
      expiry_zero[o] = {bytes[o+7][6:0], bytes[o+6]} == 15'd0;
    end
  end

endmodule
