module sidx_slice_strike
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic                  valid,
  input  message_t              message,
  input  logic                  expiry_found,
  input  logic [3:0]            expiry_index,
  input  logic [3:0]            expiry_pick,
  input  logic [3:0]            macro_index [4],
  input  way_result_t           way [4],
  input  strike_bypass_t        bypass [STRIKE_BYPASS_STAGES * PORTS],
  input  logic [7:0]            early_location [(STRIKE_BYPASS_STAGES - 1) * PORTS],
  input  logic [3:0]            row_match [PORTS],

  output logic                  result_hit,
  output logic [13:0]           result_id,
  output logic                  give_back,
  output logic                  corrected,
  output logic                  uncorrectable,
  output write_command_t        command,
  output strike_bypass_t        commit
);

  localparam int ENTRIES = STRIKE_BYPASS_STAGES * PORTS;

  logic [39:0]          key;
  logic [63:0]          base_code;
  logic [63:0]          index_code;
  logic [63:0]          new_code;
  logic [56:0]          bypass_data [ENTRIES];
  logic [ENTRIES-1:0]   bypass_key;
  logic [7:0]           location [ENTRIES];
  logic [7:0]           covered;
  logic [7:0]           covered_hit;
  logic [7:0]           entry_hit;
  logic [7:0]           entry_empty;
  logic [13:0]          entry_id [8];
  logic [7:0]           hit;
  logic [7:0]           empty;
  logic [13:0]          candidate_id [8];
  logic [13:0]          hit_id;
  logic                 any_hit;
  logic                 strike_selected;
  logic                 new_selected;
  logic                 other_hit;
  logic [13:0]          other_id;
  logic [13:0]          chosen_id;
  logic                 insert;
  logic                 lookup;
  logic                 series;
  logic                 expiry_definition;
  logic [3:0]           way_open;
  logic [3:0]           keeps_lower;
  logic [3:0]           target;
  logic                 upper;
  logic [7:0]           slot;
  logic [7:0]           kept;
  logic                 kept_covered;
  logic [ENTRIES-1:0]   kept_from;
  logic [63:0]          kept_code;
  logic [7:0]           write_row;

  // compared fields: local underlying, expiry index, strike, put
  assign key = {message.put, message.strike, expiry_index, message.uid[9:2]};

  // The expiry index is compared here, against each macro's index, and the
  // macro is picked after the compare. With no macro picked no entry hits,
  // which only a message without an expiry report sees, and it ignores them.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [3:0] same;
      for (int m = 0; m < 4; m++) begin
        same[m] = way[c/2].index[4*(c%2) +: 4] == macro_index[m];
      end
      entry_hit[c] = way[c/2].partial[c%2] && |(same & expiry_pick);
      entry_empty[c] = way[c/2].empty[c%2];
      entry_id[c] = way[c/2].id[14*(c%2) +: 14];
    end
  end

  assign corrected = way[0].corrected || way[1].corrected || way[2].corrected || way[3].corrected;
  assign uncorrectable = way[0].uncorrectable || way[1].uncorrectable || way[2].uncorrectable || way[3].uncorrectable;

  // bypass keys, the expiry index last, locations mostly from stage 13
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [3:0] same;
      bypass_data[j] = code_data(bypass[j].code);
      for (int m = 0; m < 4; m++) begin
        same[m] = bypass_data[j][11:8] == macro_index[m];
      end
      bypass_key[j] = (bypass_data[j][39:12] == key[39:12]) && (bypass_data[j][7:0] == key[7:0])
                   && |(same & expiry_pick);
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
  assign empty = ~covered & entry_empty;

  // candidate ids, the bypass copy where an insert covers the entry
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [13:0] bypass_id;
      bypass_id = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (location[j][c]) begin
          bypass_id = bypass_id | bypass_data[j][53:40];
        end
      end
      candidate_id[c] = covered[c] ? bypass_id : entry_id[c];
    end
  end

  // A key is inserted only where none of its candidates holds it, so at
  // most one candidate hits, and the ids of the hits are simply ored.
  always_comb begin
    hit_id = '0;
    for (int c = 0; c < 8; c++) begin
      if (hit[c]) begin
        hit_id = hit_id | candidate_id[c];
      end
    end
  end

  assign any_hit = |hit;

  // decision
  assign lookup = valid && message.reads_strike && !message.writes_strike;
  assign series = valid && message.writes_strike;
  assign expiry_definition = valid && message.writes_expiry;
  assign insert = series && expiry_found && !any_hit && |empty;
  assign give_back = series && !insert;

  // Every term but the hits is ready early, so the hits select last.
  assign strike_selected = (lookup || series) && expiry_found;
  assign new_selected = series && expiry_found && |empty;

  always_comb begin
    other_hit = 1'b0;
    other_id = '0;
    if (valid && !message.reads_expiry) begin
      other_hit = message.hit;
      other_id = message.id;
    end else if (expiry_definition && expiry_found) begin
      other_hit = 1'b1;
      other_id = {message.uid, expiry_index};
    end
  end

  always_comb begin
    chosen_id = '0;
    if (strike_selected) begin
      chosen_id = chosen_id | hit_id;
    end
    if (new_selected && !any_hit) begin
      chosen_id = chosen_id | message.id;
    end
  end

  assign result_hit = other_hit || (any_hit ? strike_selected : new_selected);
  assign result_id = other_id | chosen_id;

  // New entry. The code is linear, so the expiry index, which comes last,
  // is encoded apart and added.
  sidx_secded_enc u_base_enc (
    .data ({2'b00, 1'b1, message.id, message.put, message.strike, 4'd0, message.uid[9:2]}),
    .code (base_code)
  );

  sidx_secded_enc u_index_enc (
    .data ({45'd0, expiry_index, 8'd0}),
    .code (index_code)
  );

  assign new_code = base_code ^ index_code;

  // row write into the first way with an empty entry
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_open[w] = empty[2*w] || empty[2*w + 1];
      keeps_lower[w] = !empty[2*w];
    end
  end

  assign target = first_set4(way_open);

  always_comb begin
    upper = 1'b0;
    write_row = '0;
    for (int w = 0; w < 4; w++) begin
      if (target[w]) begin
        upper = upper | keeps_lower[w];
        write_row = write_row | message.srow[8*w +: 8];
      end
      slot[2*w] = target[w] && !keeps_lower[w];
      slot[2*w + 1] = target[w] && keeps_lower[w];
      kept[2*w] = target[w] && keeps_lower[w];
      kept[2*w + 1] = target[w] && !keeps_lower[w];
    end
  end

  // the entry kept beside the new one comes from the bypass if an insert wrote it
  assign kept_covered = |(kept & covered);

  always_comb begin
    kept_code = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      kept_from[j] = |(kept & location[j]);
      if (kept_from[j]) begin
        kept_code = kept_code | bypass[j].code;
      end
    end
  end

  always_comb begin
    command.slot = series;
    command.insert = insert;
    command.load = series && expiry_found && |way_open;
    command.bank_select = message.bank_select;
    command.way = target;
    command.row = write_row;
    command.replace = upper ? {1'b1, kept_covered} : {kept_covered, 1'b1};
    command.code = upper ? {new_code, kept_code} : {kept_code, new_code};
  end

  always_comb begin
    commit.valid = insert;
    commit.bank_select = message.bank_select;
    commit.slot_select = slot;
    commit.row = write_row;
    commit.code = new_code;
  end

endmodule
