module sidx_slice_strike
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic                  valid,
  input  message_t              message,
  input  logic                  expiry_found,
  input  logic [3:0]            expiry_index,
  input  logic [ENTRY_BITS-1:0] entry [8],
  input  strike_bypass_t        bypass [STRIKE_BYPASS_STAGES * PORTS],
  input  logic [7:0]            early_location [(STRIKE_BYPASS_STAGES - 1) * PORTS],
  input  logic [3:0]            row_match [PORTS],

  output logic                  result_hit,
  output logic [13:0]           result_id,
  output logic                  give_back,
  output logic                  insert,
  output logic [3:0]            write_way,
  output logic [127:0]          write_data,
  output strike_bypass_t        commit
);

  localparam int ENTRIES = STRIKE_BYPASS_STAGES * PORTS;

  logic [39:0]          key;
  logic [56:0]          new_data;
  logic [63:0]          new_code;
  logic [56:0]          bypass_data [ENTRIES];
  logic [ENTRIES-1:0]   bypass_key;
  logic [7:0]           location [ENTRIES];
  logic [7:0]           covered;
  logic [7:0]           covered_hit;
  logic [7:0]           entry_valid;
  logic [7:0]           entry_hit;
  logic [7:0]           hit;
  logic [7:0]           empty;
  logic [7:0]           first_hit;
  logic [3:0]           way_open;
  logic [3:0]           keeps_lower;
  logic [63:0]          other_code_way [4];
  logic [63:0]          entry_code [8];
  logic [63:0]          merged_code [8];
  logic [7:0]           slot;
  logic [13:0]          hit_id;
  logic                 found;
  logic                 lookup;
  logic                 series;
  logic                 expiry_definition;
  logic [63:0]          other_code;
  logic [7:0]           write_row;
  logic                 upper;

  // compared fields: local underlying, expiry index, strike, put
  assign key = {message.put, message.strike, expiry_index, message.uid[9:2]};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      entry_valid[c] = entry[c][ENTRY_VALID];
      entry_hit[c] = entry_valid[c] && (entry[c][39:0] == key);
    end
  end

  // bypass keys in parallel with the entry compare, locations mostly from stage 13
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      bypass_data[j] = code_data(bypass[j].code);
      bypass_key[j] = bypass_data[j][39:0] == key;
    end
  end

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int c = 0; c < 8; c++) begin
        location[j][c] = bypass[j].valid && bypass[j].slot_select[c] && row_match[j][c/2];
      end
    end
    for (int j = PORTS; j < ENTRIES; j++) begin
      location[j] = early_location[j - PORTS];
    end
  end

  always_comb begin
    covered = '0;
    covered_hit = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      covered = covered | location[j];
      covered_hit = covered_hit | (location[j] & {8{bypass_key[j]}});
    end
  end

  assign hit = (covered & covered_hit) | (~covered & entry_hit);
  assign empty = ~covered & ~entry_valid;

  assign first_hit = first_set8(hit);

  always_comb begin
    hit_id = '0;
    for (int c = 0; c < 8; c++) begin
      if (first_hit[c] && !covered[c]) begin
        hit_id = hit_id | entry[c][53:40];
      end
      for (int j = 0; j < ENTRIES; j++) begin
        if (first_hit[c] && location[j][c]) begin
          hit_id = hit_id | bypass_data[j][53:40];
        end
      end
    end
  end

  // decision
  assign lookup = valid && message.reads_strike && !message.writes_strike;
  assign series = valid && message.writes_strike;
  assign expiry_definition = valid && message.writes_expiry;
  assign found = expiry_found && |hit;
  assign insert = series && expiry_found && !(|hit) && |empty;

  always_comb begin
    result_hit = 1'b0;
    result_id = '0;
    give_back = 1'b0;
    if (valid && !message.reads_expiry) begin
      result_hit = message.hit;
      result_id = message.id;
    end else if (expiry_definition) begin
      result_hit = expiry_found;
      result_id = expiry_found ? {message.uid, expiry_index} : 14'd0;
    end else if (lookup) begin
      result_hit = found;
      result_id = found ? hit_id : 14'd0;
    end else if (series) begin
      result_hit = found || insert;
      result_id = found ? hit_id : (insert ? message.id : 14'd0);
      give_back = !insert;
    end
  end

  // new entry
  assign new_data = {2'b00, 1'b1, message.id, key};

  sidx_secded_enc u_new_enc (
    .data (new_data),
    .code (new_code)
  );

  // every entry encoded again from the register, in parallel with the decision
  for (genvar c = 0; c < 8; c++) begin : g_entry_enc
    sidx_secded_enc u_enc (
      .data ({2'b00, entry[c]}),
      .code (entry_code[c])
    );
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      merged_code[c] = covered[c] ? '0 : entry_code[c];
      for (int j = 0; j < ENTRIES; j++) begin
        if (location[j][c]) begin
          merged_code[c] = merged_code[c] | bypass[j].code;
        end
      end
    end
  end

  // the entry that a way keeps beside a new one
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      keeps_lower[w] = !empty[2*w];
      other_code_way[w] = keeps_lower[w] ? merged_code[2*w] : merged_code[2*w + 1];
    end
  end

  // row write into the first way with an empty entry
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_open[w] = empty[2*w] || empty[2*w + 1];
    end
  end

  assign write_way = first_set4(way_open);

  always_comb begin
    upper = 1'b0;
    write_row = '0;
    other_code = '0;
    for (int w = 0; w < 4; w++) begin
      if (write_way[w]) begin
        upper = upper | keeps_lower[w];
        write_row = write_row | message.srow[8*w +: 8];
        other_code = other_code | other_code_way[w];
      end
      slot[2*w] = write_way[w] && !keeps_lower[w];
      slot[2*w + 1] = write_way[w] && keeps_lower[w];
    end
  end

  assign write_data = upper ? {new_code, other_code} : {other_code, new_code};

  always_comb begin
    commit.valid = insert;
    commit.bank_select = message.bank_select;
    commit.slot_select = slot;
    commit.row = write_row;
    commit.code = new_code;
  end

endmodule
