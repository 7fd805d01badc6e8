module sidx_composer_extract
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic [511:0]     beat,
  input  logic [63:0][1:0] bank_table,
  input  logic [63:0]      nonascii_table,
  input  logic [63:0]      expiry_zero_table,
  input  logic             valid,
  input  logic [1:0]       kind,
  input  logic [5:0]       offset,

  output slot_t            slot,
  output logic             nonascii,
  output logic [15:0]      seq
);

  logic [511:0] shifted;
  logic [111:0] record;

  // byte shifter, largest step first so the later levels stay narrow
  always_comb begin
    shifted = beat;
    for (int i = 5; i >= 0; i--) begin
      if (offset[i]) begin
        shifted = shifted >> (8 << i);
      end
    end
  end

  assign record = shifted[111:0];
  assign nonascii = nonascii_table[offset];
  assign seq = record[111:96];

  // Non-ASCII roots and zero expiries of lookups and child definitions are
  // answered without a root read.
  always_comb begin
    slot.valid = valid;
    slot.kind = kind;
    slot.lookup = valid && !nonascii && (kind == TYPE_ROOT || !expiry_zero_table[offset]);
    slot.define = valid && !nonascii && kind == TYPE_ROOT;
    slot.bank = bank_table[offset];
    for (int i = 0; i < 6; i++) begin
      slot.root[7*i +: 7] = record[8*i +: 7];
    end
    slot.expiry = record[62:48];
    slot.strike = record[90:64];
    slot.put = record[95];
  end

endmodule
