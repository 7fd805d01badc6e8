module sidx_composer_extract
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic [511:0]    beat,
  input  logic            valid,
  input  logic [1:0]      kind,
  input  logic [3:0][7:0] coarse,
  input  logic [3:0][7:0] fine,

  output slot_t           slot,
  output logic            nonascii,
  output logic [15:0]     seq
);

  // first window byte and first record byte served by each copy of the selects
  localparam int COARSE_FROM [5] = '{0, 5, 10, 15, 21};
  localparam int FINE_FROM [5] = '{0, 3, 6, 12, 14};

  logic [71:0][7:0]  bytes;
  logic [20:0][7:0]  window;
  logic [13:0][7:0]  record;
  logic              expiry_zero;

  assign bytes = {64'b0, beat};

  // The offset is split into eight-byte steps and the byte within the step,
  // both one-hot, so each level is a plain and-or of eight. Each select has
  // four copies, each serving a group of bytes.
  always_comb begin
    window = '0;
    for (int c = 0; c < 4; c++) begin
      for (int j = COARSE_FROM[c]; j < COARSE_FROM[c + 1]; j++) begin
        for (int h = 0; h < 8; h++) begin
          if (8*h + j < 72) begin
            window[j] = window[j] | (bytes[8*h + j] & {8{coarse[c][h]}});
          end
        end
      end
    end
  end

  always_comb begin
    record = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = FINE_FROM[c]; i < FINE_FROM[c + 1]; i++) begin
        for (int l = 0; l < 8; l++) begin
          record[i] = record[i] | (window[l + i] & {8{fine[c][l]}});
        end
      end
    end
  end

  assign nonascii = record[0][7] | record[1][7] | record[2][7] | record[3][7] | record[4][7] | record[5][7];
  assign expiry_zero = {record[7][6:0], record[6]} == 15'd0;
  assign seq = {record[13], record[12]};

  // Non-ASCII roots and zero expiries of lookups and child definitions are
  // answered without a root read. The root's bank and rows are hashed here,
  // so that issue finds them in registers.
  always_comb begin
    slot.valid = valid;
    slot.kind = kind;
    slot.lookup = valid && !nonascii && (kind == TYPE_ROOT || !expiry_zero);
    slot.define = valid && !nonascii && kind == TYPE_ROOT;
    for (int i = 0; i < 6; i++) begin
      slot.root[7*i +: 7] = record[i][6:0];
    end
    slot.bank = root_bank(slot.root);
    slot.row0 = root_row(slot.root, 1'b0);
    slot.row1 = root_row(slot.root, 1'b1);
    slot.expiry = {record[7][6:0], record[6]};
    slot.strike = {record[11][2:0], record[10], record[9], record[8]};
    slot.put = record[11][7];
  end

endmodule
