package sidx_model_pkg;

  import sidx_hash_pkg::*;
  import sidx_pkg::LANES;
  import sidx_pkg::STASH_DEPTH;

  localparam int UNDERLYINGS = 1024;
  localparam int SERIES_IDS = 16384;
  localparam int FIELDS = 16;
  localparam int ROOT_ROWS = 256;
  localparam int WALK_STEPS = 16;
  localparam int STRIKE_ROWS = 256;

  localparam bit [1:0] LOOKUP = 2'd0;
  localparam bit [1:0] ROOT_DEF = 2'd1;
  localparam bit [1:0] EXPIRY_DEF = 2'd2;
  localparam bit [1:0] SERIES_DEF = 2'd3;

  // how a result ID is judged
  localparam int ID_FIXED = 0;
  localparam int ID_NEW_SERIES = 1;
  localparam int ID_OF_SERIES = 2;

  localparam bit [1:0] FIELD_EMPTY = 2'd0;
  localparam bit [1:0] FIELD_VALID = 2'd1;
  localparam bit [1:0] FIELD_BAD = 2'd2;

  // root word and strike entry data bits
  localparam int ROOT_VALID_BIT = 52;
  localparam int ENTRY_VALID_BIT = 54;

  typedef struct packed {
    bit [47:0] root;
    bit [14:0] expiry;
    bit [26:0] strike;
    bit        put;
  } sidx_key_t;

  typedef struct {
    bit        valid;
    bit [1:0]  kind;
    sidx_key_t key;
    bit [15:0] seq;
    bit        ascii;
  } sidx_message_t;

  typedef struct {
    bit        valid;
    bit [7:0]  local_uid;
    bit [3:0]  field;
    bit [26:0] strike;
    bit        put;
    sidx_key_t key;
  } sidx_entry_t;

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      LOOKUP: return "lookup";
      ROOT_DEF: return "root";
      EXPIRY_DEF: return "expiry";
      default: return "series";
    endcase
  endfunction

  function automatic string root_text(bit [47:0] root);
    string text;
    text = "";
    for (int i = 0; i < 6; i++) begin
      if (root[8*i +: 8] >= 8'h21 && root[8*i +: 8] <= 8'h7e) begin
        text = {text, string'(root[8*i +: 8])};
      end else if (root[8*i +: 8] == 8'h20) begin
        text = {text, "_"};
      end else begin
        text = {text, $sformatf("<%02x>", root[8*i +: 8])};
      end
    end
    return text;
  endfunction

  function automatic string key_text(sidx_key_t key);
    return $sformatf("%s/%0d/%0d%s", root_text(key.root), key.expiry, key.strike, key.put ? "P" : "C");
  endfunction

  // hashes
  function automatic bit [41:0] root_bits(bit [47:0] root);
    bit [41:0] bits;
    for (int i = 0; i < 6; i++) begin
      bits[7*i +: 7] = root[8*i +: 7];
    end
    return bits;
  endfunction

  function automatic bit [1:0] root_bank(bit [47:0] root);
    bit [41:0] bits;
    bit [1:0] bank;
    bits = root_bits(root);
    for (int j = 0; j < 2; j++) begin
      bank[j] = ^(bits & ROOT_MASK[j]);
    end
    return bank;
  endfunction

  function automatic bit [7:0] root_row(bit [47:0] root, int way);
    bit [41:0] bits;
    bit [7:0] row;
    bits = root_bits(root);
    for (int j = 0; j < 8; j++) begin
      row[j] = ^(bits & ROOT_MASK[2 + 8*way + j]);
    end
    return row;
  endfunction

  function automatic bit [1:0] strike_bank(sidx_key_t key);
    bit [1:0] bank;
    for (int j = 0; j < 2; j++) begin
      bank[j] = ^(91'(key) & STRIKE_MASK[j]);
    end
    return bank;
  endfunction

  function automatic bit [7:0] strike_row(sidx_key_t key, int way);
    bit [7:0] row;
    for (int j = 0; j < 8; j++) begin
      row[j] = ^(91'(key) & STRIKE_MASK[2 + 8*way + j]);
    end
    return row;
  endfunction

  // codeword position of a SEC-DED data bit
  function automatic int secded_position(int data_bit);
    int count;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit) begin
          return position;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic bit is_ascii(bit [47:0] root);
    for (int i = 0; i < 6; i++) begin
      if (root[8*i + 7]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  class sidx_expect;
    bit [1:0]  kind;
    bit        hit;
    int        id_mode;
    bit [13:0] id;
    sidx_key_t key;
    bit [15:0] seq;
    bit        ascii;
    bit        parity;
    string     reason;
  endclass

  class sidx_beat;
    bit [511:0] data;
    bit [3:0]   msg_valid;
    bit [23:0]  offset;
    bit [7:0]   msg_type;
    int         gap;
    bit         bounded;
    bit         window;
    bit         timed;
    longint     offer_cycle;
    longint     accept_cycle;
    longint     result_cycle;
    string      label;
    sidx_expect outcome[4];

    function new();
      data = '0;
      msg_valid = '0;
      offset = '0;
      msg_type = '0;
      gap = 0;
      bounded = 1'b0;
      window = 1'b0;
      timed = 1'b0;
      offer_cycle = 0;
      accept_cycle = 0;
      result_cycle = 0;
      label = "";
    endfunction

    // the composer issues LANES messages of a beat a cycle, in slot order
    function int messages();
      return $countones(msg_valid);
    endfunction

    function int issue_cycles();
      return (messages() + LANES - 1) / LANES;
    endfunction

    function int issue_cycle(int slot);
      int rank;
      rank = 0;
      for (int s = 0; s < slot; s++) begin
        rank += int'(msg_valid[s]);
      end
      return rank / LANES;
    endfunction

    function sidx_message_t message(int slot);
      sidx_message_t message_fields;
      bit [7:0] record[16];
      int start;
      start = int'(offset[6*slot +: 6]);
      for (int k = 0; k < 16; k++) begin
        record[k] = (start + k <= 63) ? data[8*(start + k) +: 8] : 8'h00;
      end
      message_fields.valid = msg_valid[slot];
      message_fields.kind = msg_type[2*slot +: 2];
      for (int i = 0; i < 6; i++) begin
        message_fields.key.root[8*i +: 8] = record[i];
      end
      message_fields.key.expiry = {record[7][6:0], record[6]};
      message_fields.key.strike = {record[11][2:0], record[10], record[9], record[8]};
      message_fields.key.put = record[11][7];
      message_fields.seq = {record[13], record[12]};
      message_fields.ascii = is_ascii(message_fields.key.root);
      return message_fields;
    endfunction
  endclass

  class sidx_model;

    // roots and their direct placement
    int          root_uid[bit [47:0]];
    int          roots;
    bit [47:0]   slot_root[4][2][ROOT_ROWS];
    bit          slot_used[4][2][ROOT_ROWS];
    bit [47:0]   stash[$];
    int          both_taken;

    // expiry rows
    bit [14:0]   field_value[UNDERLYINGS][FIELDS];
    bit [1:0]    field_state[UNDERLYINGS][FIELDS];

    // strike tables, slice bank way row entry
    sidx_entry_t entry[4][4][4][STRIKE_ROWS][2];

    // series IDs
    int          series_inserted;
    int          series_id[bit [90:0]];
    bit          id_used[SERIES_IDS];
    int          ids_used;
    int          id_highest;

    // counters of checked results
    longint      lookups;
    longint      hits;
    longint      refused;
    longint      nonascii;
    longint      parity;

    function new();
      clear();
      clear_counters();
    endfunction

    function void clear();
      root_uid.delete();
      roots = 0;
      both_taken = 0;
      stash.delete();
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 2; way++) begin
          for (int row = 0; row < ROOT_ROWS; row++) begin
            slot_used[bank][way][row] = 1'b0;
            slot_root[bank][way][row] = '0;
          end
        end
      end
      for (int uid = 0; uid < UNDERLYINGS; uid++) begin
        for (int field = 0; field < FIELDS; field++) begin
          field_value[uid][field] = '0;
          field_state[uid][field] = FIELD_EMPTY;
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int way = 0; way < 4; way++) begin
            for (int row = 0; row < STRIKE_ROWS; row++) begin
              entry[slice][bank][way][row][0].valid = 1'b0;
              entry[slice][bank][way][row][1].valid = 1'b0;
            end
          end
        end
      end
      series_inserted = 0;
      series_id.delete();
      for (int id = 0; id < SERIES_IDS; id++) begin
        id_used[id] = 1'b0;
      end
      ids_used = 0;
      id_highest = -1;
    endfunction

    function void clear_counters();
      lookups = 0;
      hits = 0;
      refused = 0;
      nonascii = 0;
      parity = 0;
    endfunction

    // lookups of the tables
    function bit find_root(bit [47:0] root, output int uid);
      uid = 0;
      if (!root_uid.exists(root)) begin
        return 1'b0;
      end
      uid = root_uid[root];
      return 1'b1;
    endfunction

    function int find_field(int uid, bit [14:0] expiry);
      for (int field = 0; field < FIELDS; field++) begin
        if (field_state[uid][field] == FIELD_VALID && field_value[uid][field] == expiry) begin
          return field;
        end
      end
      return -1;
    endfunction

    function int empty_field(int uid);
      for (int field = 0; field < FIELDS; field++) begin
        if (field_state[uid][field] == FIELD_EMPTY) begin
          return field;
        end
      end
      return -1;
    endfunction

    function bit row_has_bad_field(int uid);
      for (int field = 0; field < FIELDS; field++) begin
        if (field_state[uid][field] == FIELD_BAD) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // candidate entries in order way 0 entry 0, way 0 entry 1, way 1 entry 0 ...
    function bit find_entry(sidx_key_t key, int uid, int field, output int way, output int row, output int slot);
      int slice;
      int bank;
      slice = uid % 4;
      bank = int'(strike_bank(key));
      for (way = 0; way < 4; way++) begin
        row = int'(strike_row(key, way));
        for (slot = 0; slot < 2; slot++) begin
          if (entry[slice][bank][way][row][slot].valid
              && entry[slice][bank][way][row][slot].local_uid == 8'(uid >> 2)
              && entry[slice][bank][way][row][slot].field == 4'(field)
              && entry[slice][bank][way][row][slot].strike == key.strike
              && entry[slice][bank][way][row][slot].put == key.put) begin
            return 1'b1;
          end
        end
      end
      way = 0;
      row = 0;
      slot = 0;
      return 1'b0;
    endfunction

    function bit empty_entry(sidx_key_t key, int uid, output int way, output int row, output int slot);
      int slice;
      int bank;
      slice = uid % 4;
      bank = int'(strike_bank(key));
      for (way = 0; way < 4; way++) begin
        row = int'(strike_row(key, way));
        for (slot = 0; slot < 2; slot++) begin
          if (!entry[slice][bank][way][row][slot].valid) begin
            return 1'b1;
          end
        end
      end
      way = 0;
      row = 0;
      slot = 0;
      return 1'b0;
    endfunction

    // first empty slot, else the stash and a walk of at most 16 steps run to its end at once
    function bit place_root(bit [47:0] root);
      int bank;
      int row;
      int way;
      bit [47:0] carried;
      bit [47:0] evicted;
      bit used;
      bank = int'(root_bank(root));
      for (way = 0; way < 2; way++) begin
        row = int'(root_row(root, way));
        if (!slot_used[bank][way][row]) begin
          slot_used[bank][way][row] = 1'b1;
          slot_root[bank][way][row] = root;
          return 1'b1;
        end
      end
      if (stash.size() >= STASH_DEPTH) begin
        return 1'b0;
      end
      both_taken++;
      carried = root;
      way = 0;
      for (int step = 0; step < WALK_STEPS; step++) begin
        row = int'(root_row(carried, way));
        used = slot_used[bank][way][row];
        evicted = slot_root[bank][way][row];
        slot_used[bank][way][row] = 1'b1;
        slot_root[bank][way][row] = carried;
        if (!used) begin
          return 1'b1;
        end
        carried = evicted;
        way = 1 - way;
      end
      stash.push_back(carried);
      return 1'b1;
    endfunction

    function bit root_fits(bit [47:0] root);
      int bank;
      bank = int'(root_bank(root));
      return !slot_used[bank][0][root_row(root, 0)] || !slot_used[bank][1][root_row(root, 1)]
             || stash.size() < STASH_DEPTH;
    endfunction

    // where a root or a series is held, while that is known exactly
    function bit root_place(bit [47:0] root, output int bank, output int way, output int row);
      bank = int'(root_bank(root));
      for (way = 0; way < 2; way++) begin
        row = int'(root_row(root, way));
        if (both_taken == 0 && slot_used[bank][way][row] && slot_root[bank][way][row] == root) begin
          return 1'b1;
        end
      end
      way = 0;
      row = 0;
      return 1'b0;
    endfunction

    function bit series_place(sidx_key_t key, output int slice, output int bank, output int way,
                              output int row, output int slot);
      int uid;
      int field;
      slice = 0;
      bank = 0;
      way = 0;
      row = 0;
      slot = 0;
      if (!find_root(key.root, uid) || key.expiry == 0) begin
        return 1'b0;
      end
      field = find_field(uid, key.expiry);
      if (field < 0) begin
        return 1'b0;
      end
      slice = uid % 4;
      bank = int'(strike_bank(key));
      return find_entry(key, uid, field, way, row, slot);
    endfunction

    function int bound_id(sidx_key_t key);
      if (!series_id.exists(91'(key))) begin
        return -1;
      end
      return series_id[91'(key)];
    endfunction

    // faults that change what the tables hold
    function void forget_root(bit [47:0] root);
      int bank;
      int way;
      int row;
      if (root_place(root, bank, way, row)) begin
        slot_used[bank][way][row] = 1'b0;
      end
      foreach (stash[i]) begin
        if (stash[i] == root) begin
          stash.delete(i);
          break;
        end
      end
      root_uid.delete(root);
    endfunction

    function void forget_entry(int slice, int bank, int way, int row, int slot);
      entry[slice][bank][way][row][slot].valid = 1'b0;
    endfunction

    function void spoil_field(int uid, int field);
      field_state[uid][field] = FIELD_BAD;
    endfunction

    // prediction, in order of acceptance
    function void accept(sidx_beat beat);
      for (int slot = 0; slot < 4; slot++) begin
        beat.outcome[slot] = null;
        if (beat.msg_valid[slot]) begin
          beat.outcome[slot] = predict(beat.message(slot));
        end
      end
    endfunction

    function sidx_expect predict(sidx_message_t message);
      sidx_expect result;
      int uid;
      int field;
      int way;
      int row;
      int slot;
      bit present;
      result = new();
      result.kind = message.kind;
      result.key = message.key;
      result.seq = message.seq;
      result.ascii = message.ascii;
      result.hit = 1'b0;
      result.id = '0;
      result.id_mode = ID_FIXED;
      result.parity = 1'b0;
      result.reason = "";

      if (!message.ascii) begin
        result.reason = "root not ASCII";
        return result;
      end

      // root definition
      if (message.kind == ROOT_DEF) begin
        if (find_root(message.key.root, uid)) begin
          result.reason = "root present";
        end else if (roots >= UNDERLYINGS) begin
          result.reason = "underlying IDs exhausted";
          return result;
        end else if (!root_fits(message.key.root)) begin
          result.reason = "stash full";
          return result;
        end else begin
          uid = roots;
          roots++;
          root_uid[message.key.root] = uid;
          void'(place_root(message.key.root));
          result.reason = "root inserted";
        end
        result.hit = 1'b1;
        result.id = 14'(uid);
        return result;
      end

      // every other type resolves the root, then reads the expiry row
      if (!find_root(message.key.root, uid)) begin
        result.reason = "root absent";
        return result;
      end
      if (message.key.expiry == 0) begin
        result.reason = "expiry zero";
        return result;
      end

      // with every ID in use the crossbar refuses a series definition before any slice read
      if (message.kind == SERIES_DEF && series_inserted >= SERIES_IDS) begin
        result.reason = "series IDs exhausted";
        return result;
      end
      result.parity = row_has_bad_field(uid);
      field = find_field(uid, message.key.expiry);

      if (message.kind == EXPIRY_DEF) begin
        if (field >= 0) begin
          result.reason = "expiry present";
        end else begin
          field = empty_field(uid);
          if (field < 0) begin
            result.reason = "expiry row full";
            return result;
          end
          field_state[uid][field] = FIELD_VALID;
          field_value[uid][field] = message.key.expiry;
          result.reason = "expiry inserted";
        end
        result.hit = 1'b1;
        result.id = 14'((uid << 4) | field);
        return result;
      end

      if (field < 0) begin
        result.reason = "expiry absent";
        return result;
      end
      present = find_entry(message.key, uid, field, way, row, slot);

      if (message.kind == LOOKUP) begin
        if (present) begin
          result.hit = 1'b1;
          result.id_mode = ID_OF_SERIES;
          result.key = entry[uid % 4][strike_bank(message.key)][way][row][slot].key;
          result.reason = "series present";
        end else begin
          result.reason = "series absent";
        end
        return result;
      end

      // series definition
      if (present) begin
        result.hit = 1'b1;
        result.id_mode = ID_OF_SERIES;
        result.key = entry[uid % 4][strike_bank(message.key)][way][row][slot].key;
        result.reason = "series present";
        return result;
      end
      if (!empty_entry(message.key, uid, way, row, slot)) begin
        result.reason = "candidate entries full";
        return result;
      end
      entry[uid % 4][strike_bank(message.key)][way][row][slot].valid = 1'b1;
      entry[uid % 4][strike_bank(message.key)][way][row][slot].local_uid = 8'(uid >> 2);
      entry[uid % 4][strike_bank(message.key)][way][row][slot].field = 4'(field);
      entry[uid % 4][strike_bank(message.key)][way][row][slot].strike = message.key.strike;
      entry[uid % 4][strike_bank(message.key)][way][row][slot].put = message.key.put;
      entry[uid % 4][strike_bank(message.key)][way][row][slot].key = message.key;
      series_inserted++;
      result.hit = 1'b1;
      result.id_mode = ID_NEW_SERIES;
      result.reason = "series inserted";
      return result;
    endfunction

    // compare one result lane, in order of results; returns an empty string when right
    function string check(sidx_expect expected, bit hit, bit [13:0] id, bit [15:0] seq);
      string error;
      int want;
      error = "";
      if (seq != expected.seq) begin
        error = $sformatf("seq %04h, expected %04h", seq, expected.seq);
      end else begin
        case (expected.id_mode)
          ID_FIXED: begin
            if (hit != expected.hit || id != expected.id) begin
              error = $sformatf("hit %0d id %0d, expected hit %0d id %0d", hit, id, expected.hit, expected.id);
            end
          end
          ID_OF_SERIES: begin
            want = bound_id(expected.key);
            if (want < 0) begin
              error = $sformatf("hit %0d id %0d, expected the ID of a series whose definition gave none", hit, id);
            end else if (!hit || id != 14'(want)) begin
              error = $sformatf("hit %0d id %0d, expected hit 1 id %0d", hit, id, want);
            end
          end
          default: begin
            if (!hit) begin
              error = $sformatf("hit 0 id %0d, expected an insert", id);
            end else if (id_used[id]) begin
              error = $sformatf("new series got ID %0d, which is already in use", id);
            end else begin
              series_id[91'(expected.key)] = int'(id);
              id_used[id] = 1'b1;
              ids_used++;
              if (int'(id) > id_highest) begin
                id_highest = int'(id);
              end
            end
          end
        endcase
      end

      if (!expected.ascii) begin
        nonascii++;
      end
      if (expected.parity) begin
        parity++;
      end
      if (expected.kind == LOOKUP) begin
        lookups++;
        if (hit) begin
          hits++;
        end
      end else if (!hit) begin
        refused++;
      end
      if (error != "") begin
        error = $sformatf("%s %s (%s): %s", kind_name(expected.kind), key_text(expected.key), expected.reason, error);
      end
      return error;
    endfunction

    // series IDs in use are 0 to next-1 except the returned ones
    function string check_series_registers(int next, int returned);
      if (id_highest >= next) begin
        return $sformatf("series ID %0d in use but SERIES_NEXT is %0d", id_highest, next);
      end
      if (next - ids_used != returned) begin
        return $sformatf("SERIES_NEXT %0d with %0d IDs in use, but SERIES_RETURNED %0d", next, ids_used, returned);
      end
      return "";
    endfunction

  endclass

endpackage
