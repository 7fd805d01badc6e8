module sidx_slice_expiry
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic           valid,
  input  message_t       message,
  input  logic [255:0]   rows [4],
  input  expiry_bypass_t bypass [EXPIRY_BYPASS_STAGES * PORTS],

  output logic           found,
  output logic [3:0]     index,
  output logic           parity_error,
  output logic           insert,
  output expiry_bypass_t commit,
  output logic [255:0]   write_data
);

  localparam int ENTRIES = EXPIRY_BYPASS_STAGES * PORTS;

  logic [255:0]             row;
  logic [15:0]              raw [16];
  logic [15:0]              raw_match;
  logic [15:0]              raw_empty;
  logic [15:0]              raw_bad;
  logic [ENTRIES-1:0]       row_hit;
  logic [ENTRIES-1:0]       value_match;
  logic [15:0]              covered;
  logic [15:0]              covered_match;
  logic [15:0]              covered_field [16];
  logic [15:0]              match;
  logic [15:0]              empty;
  logic [15:0]              lowest_match;
  logic [15:0]              lowest_empty;
  logic                     usable;
  logic [15:0]              new_field;

  // macro select
  always_comb begin
    row = '0;
    for (int m = 0; m < 4; m++) begin
      row = row | ({256{message.macro_select[m]}} & rows[m]);
    end
  end

  // sixteen fields in parallel
  assign usable = valid && message.reads_expiry && (message.expiry != 15'd0);

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      raw[f] = row[16*f +: 16];
      raw_bad[f] = ^raw[f];
      raw_empty[f] = raw[f] == 16'd0;
      raw_match[f] = !raw_bad[f] && (raw[f][14:0] == message.expiry);
    end
  end

  // bypass of inserts whose writes have not reached this read
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_hit[e] = bypass[e].valid && |(bypass[e].macro_select & message.macro_select) && (bypass[e].row == message.uid[9:4]);
      value_match[e] = bypass[e].field[14:0] == message.expiry;
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      covered[f] = 1'b0;
      covered_match[f] = 1'b0;
      covered_field[f] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (row_hit[e] && bypass[e].field_select[f]) begin
          covered[f] = 1'b1;
          covered_match[f] = covered_match[f] || value_match[e];
          covered_field[f] = covered_field[f] | bypass[e].field;
        end
      end
    end
  end

  assign match = (covered & covered_match) | (~covered & raw_match);
  assign empty = ~covered & raw_empty;
  assign parity_error = valid && message.reads_expiry && |(~covered & raw_bad);

  // decision
  assign lowest_match = first_set16(match);
  assign lowest_empty = first_set16(empty);
  assign found = usable && |match;
  assign insert = usable && message.writes_expiry && !(|match) && |empty;
  assign index = |match ? index16(lowest_match) : index16(lowest_empty);

  // row write with the new field
  assign new_field = expiry_field(message.expiry);

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      if (lowest_empty[f]) begin
        write_data[16*f +: 16] = new_field;
      end else if (covered[f]) begin
        write_data[16*f +: 16] = covered_field[f];
      end else begin
        write_data[16*f +: 16] = raw[f];
      end
    end
  end

  always_comb begin
    commit.valid = insert;
    commit.macro_select = message.macro_select;
    commit.row = message.uid[9:4];
    commit.field_select = lowest_empty;
    commit.field = new_field;
  end

endmodule
