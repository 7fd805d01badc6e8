module sidx_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [63:0] hamming;

  // data bits into the non power of two positions
  always_comb begin
    int index;
    hamming = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        hamming[position] = data[index];
        index++;
      end
    end
  end

  // check bits and overall parity
  always_comb begin
    code = hamming;
    for (int k = 0; k < 6; k++) begin
      for (int position = 3; position < 64; position++) begin
        if (position[k] && (position & (position - 1)) != 0) begin
          code[1 << k] ^= hamming[position];
        end
      end
    end
    code[0] = ^code[63:1];
  end

endmodule
