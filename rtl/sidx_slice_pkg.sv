package sidx_slice_pkg;

  // message as held between the input register and the result
  typedef struct packed {
    logic [6:0]  tag;
    logic [1:0]  kind;
    logic        pass;
    logic        hit;
    logic [13:0] id;
    logic [9:0]  uid;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
    logic [1:0]  sbank;
    logic [31:0] srow;
    logic        reads_expiry;
    logic        reads_strike;
    logic        writes_expiry;
    logic        writes_strike;
    logic [3:0]  macro_select;
    logic [3:0]  bank_select;
  } message_t;

  // expiry insert, kept beside its macro until every read sees its write
  typedef struct packed {
    logic        valid;
    logic [5:0]  row;
    logic [3:0]  index;
    logic [15:0] field;
  } expiry_bypass_t;

  // series insert, slot_select is one-hot over way 0 entry 0, way 0 entry 1, way 1 entry 0 ...
  typedef struct packed {
    logic        valid;
    logic [3:0]  bank_select;
    logic [7:0]  slot_select;
    logic [7:0]  row;
    logic [63:0] code;
  } strike_bypass_t;

  // key of the message that reads a strike bank, without the expiry index
  typedef struct packed {
    logic        read;
    logic        series;
    logic [7:0]  luid;
    logic [26:0] strike;
    logic        put;
  } strike_key_t;

  // message that reads an expiry macro, with its expiry as stored (parity in bit 15)
  typedef struct packed {
    logic        read;
    logic        usable;
    logic        slot;
    logic        define;
    logic [5:0]  row;
    logic [15:0] field;
  } expiry_key_t;

  // stage 14 report of a strike macro, entry 1 in the upper bits
  typedef struct packed {
    logic [1:0]  partial;
    logic [7:0]  index;
    logic [27:0] id;
    logic [1:0]  empty;
    logic        corrected;
    logic        uncorrectable;
    logic        taken;
  } way_result_t;

  // Stage 14 report of an expiry macro. The first matching and the first
  // empty field are reported apart, and the choice between them is made there.
  typedef struct packed {
    logic        found;
    logic        matched;
    logic [3:0]  match_index;
    logic [3:0]  empty_index;
    logic        parity_error;
  } expiry_result_t;

  // series definition's row write, registered at its decision and carried out a cycle later
  typedef struct packed {
    logic         slot;
    logic         insert;
    logic         load;
    logic [3:0]   bank_select;
    logic [3:0]   way;
    logic [7:0]   row;
    logic [1:0]   replace;
    logic [127:0] code;
  } write_command_t;

  // valid bit of a strike entry's data
  localparam int ENTRY_VALID = 54;

  // bypass depths in cycles
  localparam int EXPIRY_BYPASS_STAGES = 2;
  localparam int STRIKE_BYPASS_STAGES = 4;

  // cycles from issue to the write slot
  localparam int EXPIRY_WRITE_DELAY = 3;
  localparam int STRIKE_WRITE_DELAY = 5;

  // the code is systematic, so the data bits are wires of the codeword
  function automatic logic [56:0] code_data(logic [63:0] code);
    logic [56:0] data;
    int index;
    data = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = code[position];
        index++;
      end
    end
    return data;
  endfunction

  function automatic logic [3:0] first_set4(logic [3:0] bits);
    logic [3:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  function automatic logic [15:0] first_set16(logic [15:0] bits);
    logic [15:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  // index of the lowest set bit, built as a tree of groups of four
  function automatic logic [3:0] lowest_index16(logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] group_index [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
      group_index[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    end
    group = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    return {group, group_index[group]};
  endfunction

endpackage
