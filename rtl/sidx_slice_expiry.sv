module sidx_slice_expiry
  import sidx_slice_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           flush,
  input  logic           clearing,
  input  logic           request,
  input  logic           clear_write,

  input  logic [255:0]   rd_data,
  input  expiry_key_t    key,
  input  logic [15:0]    new_field,
  output expiry_result_t result,

  output logic           ce,
  output logic           we,
  output logic [255:0]   wdata
);

  expiry_bypass_t                  bypass [EXPIRY_BYPASS_STAGES];
  logic [EXPIRY_BYPASS_STAGES-1:0] row_hit;
  logic [EXPIRY_BYPASS_STAGES-1:0] value_match;

  logic [15:0]  raw [16];
  logic [15:0]  raw_match;
  logic [15:0]  raw_empty;
  logic [15:0]  raw_bad;
  logic [15:0]  covered;
  logic [15:0]  covered_match;
  logic [15:0]  covered_field [16];
  logic [15:0]  match;
  logic [15:0]  empty;
  logic [15:0]  lowest_empty;
  logic         insert;
  logic [255:0] write_row;

  // sixteen fields in parallel
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      raw[f] = rd_data[16*f +: 16];
      raw_bad[f] = ^raw[f];
      raw_empty[f] = raw[f] == 16'd0;
      raw_match[f] = raw[f] == key.field;
    end
  end

  // inserts into this macro whose writes this read did not see
  always_comb begin
    for (int s = 0; s < EXPIRY_BYPASS_STAGES; s++) begin
      row_hit[s] = bypass[s].valid && (bypass[s].row == key.row);
      value_match[s] = bypass[s].field == key.field;
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      covered[f] = 1'b0;
      covered_match[f] = 1'b0;
      covered_field[f] = '0;
      for (int s = 0; s < EXPIRY_BYPASS_STAGES; s++) begin
        if (row_hit[s] && bypass[s].index == 4'(f)) begin
          covered[f] = 1'b1;
          covered_match[f] = covered_match[f] || value_match[s];
          covered_field[f] = covered_field[f] | bypass[s].field;
        end
      end
    end
  end

  assign match = (covered & covered_match) | (~covered & raw_match);
  assign empty = ~covered & raw_empty;

  // decision
  assign lowest_empty = first_set16(empty);
  assign insert = key.define && !(|match) && |empty;

  // the report waits beside the macro, the port takes it at stage 14
  always_ff @(posedge clk) begin
    result.found <= (key.usable && |match) || insert;
    result.matched <= |match;
    result.match_index <= lowest_index16(match);
    result.empty_index <= lowest_index16(empty);
    result.parity_error <= key.read && |(~covered & raw_bad);
  end

  // The macro's enables are registered here, so that the insert decision
  // does not travel to the centre. The centre sends the read and clear terms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= request || (insert && !clearing);
      we <= clear_write || (insert && !clearing);
    end
  end

  // Row write with the new field, loaded in the slot whether or not it
  // inserts. The field comes from a copy of the key register, which keeps
  // the load on the compared one small.
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      if (lowest_empty[f]) begin
        write_row[16*f +: 16] = new_field;
      end else if (covered[f]) begin
        write_row[16*f +: 16] = covered_field[f];
      end else begin
        write_row[16*f +: 16] = raw[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      wdata <= '0;
    end else if (key.slot) begin
      wdata <= write_row;
    end
  end

  // An insert is decided at issue + 3 and written at issue + 4. Reads issued
  // one and two cycles after it saw the old row, and the slot between is
  // the write's, so the entry is kept for two cycles.
  always_ff @(posedge clk) begin
    for (int s = EXPIRY_BYPASS_STAGES - 1; s > 0; s--) begin
      bypass[s] <= bypass[s - 1];
    end
    bypass[0].valid <= insert;
    bypass[0].row <= key.row;
    bypass[0].index <= lowest_index16(empty);
    bypass[0].field <= new_field;
    if (flush) begin
      for (int s = 0; s < EXPIRY_BYPASS_STAGES; s++) begin
        bypass[s].valid <= 1'b0;
      end
    end
  end

endmodule
