module sidx_slice_decode
  import sidx_slice_pkg::*;
(
  input  logic [3:0]            bank_select,
  input  logic [127:0]          rows [16],

  output logic [ENTRY_BITS-1:0] entry [8],
  output logic [7:0]            corrected,
  output logic [7:0]            uncorrectable
);

  logic [127:0] way_row [4];

  // bank select for each way
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_row[w] = '0;
      for (int b = 0; b < 4; b++) begin
        way_row[w] = way_row[w] | ({128{bank_select[b]}} & rows[4*b + w]);
      end
    end
  end

  // entry 2w+e is entry e of way w
  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [56:0] data;

      sidx_secded_dec u_dec (
        .code          (way_row[w][64*e +: 64]),
        .data          (data),
        .corrected     (corrected[2*w + e]),
        .uncorrectable (uncorrectable[2*w + e])
      );

      assign entry[2*w + e] = data[ENTRY_BITS-1:0];
    end
  end

endmodule
