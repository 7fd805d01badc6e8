module sidx_slice_way
  import sidx_slice_pkg::*;
(
  input  logic         clk,

  input  logic [127:0] rd_data,
  input  strike_key_t  key,
  output way_result_t  result,

  input  logic         held,
  input  logic         refill,
  input  logic         load,
  input  logic [1:0]   replace,
  input  logic [127:0] code,
  output logic [127:0] wdata
);

  // compared data bits: local underlying, strike, put and valid
  localparam logic [56:0] COMPARED = 57'h040_00ff_ffff_f0ff;

  function automatic logic [63:0] code_place(logic [56:0] data);
    logic [63:0] word;
    int index;
    word = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[index];
        index++;
      end
    end
    return word;
  endfunction

  localparam logic [63:0] COMPARED_POSITIONS = code_place(COMPARED);

  function automatic logic [63:0] flip(logic [5:0] syndrome, logic parity);
    logic [63:0] bits;
    bits[0] = parity && (syndrome == 6'd0);
    for (int position = 1; position < 64; position++) begin
      bits[position] = syndrome == 6'(position);
    end
    return bits;
  endfunction

  logic [63:0] key_word;
  logic [5:0]  syndrome [2];
  logic [1:0]  parity;
  logic [1:0]  none;
  logic [1:0]  single;
  logic [5:0]  differing [2];
  logic        take;
  logic        fix;

  logic [3:0]  row_index [2];
  logic [3:0]  row_index_flip [2];
  logic [13:0] row_id [2];
  logic [1:0]  row_valid;
  logic [1:0]  row_valid_flip;
  logic [5:0]  row_syndrome [2];
  logic [1:0]  row_parity;
  logic [1:0]  row_none;
  logic [1:0]  row_single;
  logic [5:0]  row_differing [2];
  logic [63:0] row_flip [2];
  logic [1:0]  partial;
  logic [1:0]  uncorrectable;
  logic        row_corrected;
  logic        fresh;
  logic [1:0]  usable;

  assign key_word = code_place({2'b00, 1'b1, 14'd0, key.put, key.strike, 4'd0, key.luid});

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [63:0] word;
    logic [63:0] difference;

    assign word = rd_data[64*e +: 64];

    // syndrome and overall parity
    always_comb begin
      syndrome[e] = '0;
      for (int k = 0; k < 6; k++) begin
        for (int position = 1; position < 64; position++) begin
          if (position[k]) begin
            syndrome[e][k] ^= word[position];
          end
        end
      end
    end

    assign parity[e] = ^word;

    // The compare runs on the word as read, beside the syndrome. The
    // corrected word matches if the read one does and the error lies
    // outside the compared bits, or if they differ in exactly the bit that
    // the syndrome points at, which stage 14 checks.
    assign difference = (word ^ key_word) & COMPARED_POSITIONS;

    always_comb begin
      logic [63:0] any;
      logic [63:0] many;
      any = difference;
      many = '0;
      for (int width = 32; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          many[i] = many[2*i] || many[2*i + 1] || (any[2*i] && any[2*i + 1]);
          any[i] = any[2*i] || any[2*i + 1];
        end
      end
      none[e] = !any[0];
      single[e] = any[0] && !many[0];
    end

    always_comb begin
      differing[e] = '0;
      for (int position = 0; position < 64; position++) begin
        if (difference[position]) begin
          differing[e] = differing[e] | 6'(position);
        end
      end
    end
  end

  // The flips of the expiry index and the valid bit are decoded here and
  // applied at stage 14, and the series ID is corrected there as well.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      logic [56:0] raw;
      logic [56:0] error;
      raw = code_data(rd_data[64*e +: 64]);
      error = code_data(flip(syndrome[e], parity[e]));
      row_index[e] <= raw[11:8];
      row_index_flip[e] <= error[11:8];
      row_id[e] <= raw[53:40];
      row_valid[e] <= raw[ENTRY_VALID];
      row_valid_flip[e] <= error[ENTRY_VALID];
      row_syndrome[e] <= syndrome[e];
      row_parity[e] <= parity[e];
      row_none[e] <= none[e];
      row_single[e] <= single[e];
      row_differing[e] <= differing[e];
      uncorrectable[e] <= !parity[e] && (syndrome[e] != 6'd0);
    end
    row_corrected <= |parity;
  end

  // stage 14 report, a double error reads as empty
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [56:0] error;
      row_flip[e] = flip(row_syndrome[e], row_parity[e]);
      error = code_data(row_flip[e]);
      partial[e] = (row_none[e] && !COMPARED_POSITIONS[row_syndrome[e]])
                || (row_single[e] && (row_differing[e] == row_syndrome[e]));
      usable[e] = (row_valid[e] ^ row_valid_flip[e]) && !uncorrectable[e];
      result.index[4*e +: 4] = row_index[e] ^ row_index_flip[e];
      result.id[14*e +: 14] = row_id[e] ^ error[53:40];
    end
  end

  assign result.partial = partial & ~uncorrectable;
  assign result.empty = ~usable;
  assign result.corrected = row_corrected;
  assign result.uncorrectable = |uncorrectable;
  assign result.taken = fresh;

  // The write data register takes each row as read at the end of stage 13
  // and corrects it in place a cycle later. It then holds the row for a
  // write-back, or for a series definition whose new entries are loaded one
  // cycle after that. A row is taken while no write-back waits and no row is
  // being corrected. A series definition's row is taken in any case, and a
  // waiting write-back that it displaces is read again and refilled later.
  assign take = !load && (refill || (key.read && (key.series || (!fresh && !held))));
  assign fix = fresh && !take && !load;

  always_ff @(posedge clk) begin
    fresh <= take;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load && replace[e]) begin
        wdata[64*e +: 64] <= code[64*e +: 64];
      end else if (take) begin
        wdata[64*e +: 64] <= rd_data[64*e +: 64];
      end else if (fix) begin
        wdata[64*e +: 64] <= uncorrectable[e] ? '0 : wdata[64*e +: 64] ^ row_flip[e];
      end
    end
  end

endmodule
