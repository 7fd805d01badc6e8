module sidx_composer_decode
  import sidx_composer_pkg::*;
(
  input  logic [63:0]           code,
  output logic [56:0]           data,
  output logic [CHECK_BITS-1:0] check,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [63:0] flip;
  logic [63:0] fixed;

  // syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 64; position++) begin
        if (position[k]) begin
          syndrome[k] ^= code[position];
        end
      end
    end
  end

  assign parity = ^code;

  // odd parity is a single error at the syndrome position, even parity with
  // a nonzero syndrome is a double error
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      flip[position] = (syndrome == 6'(position));
    end
  end

  assign fixed = code ^ flip;

  // Unlike the shared decoder, the data is not cleared on a double error.
  // The user clears the valid bit with the registered flag, which keeps the
  // parity tree off every data bit. The corrected check bits come out too,
  // so a write-back needs no encoder.
  assign check = code_check(fixed);

  always_comb begin
    int index;
    data = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = fixed[position];
        index++;
      end
    end
  end

endmodule
