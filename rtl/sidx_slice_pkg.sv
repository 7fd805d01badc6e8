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

  // expiry insert between its decision and the end of its stale reads
  typedef struct packed {
    logic        valid;
    logic [3:0]  macro_select;
    logic [5:0]  row;
    logic [15:0] field_select;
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

  // strike entry data bits
  localparam int ENTRY_BITS = 55;
  localparam int ENTRY_VALID = 54;

  // bypass depths in cycles
  localparam int EXPIRY_BYPASS_STAGES = 2;
  localparam int STRIKE_BYPASS_STAGES = 3;

  // cycles from issue to the write slot
  localparam int EXPIRY_WRITE_DELAY = 3;
  localparam int STRIKE_WRITE_DELAY = 4;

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

  function automatic logic [15:0] expiry_field(logic [14:0] expiry);
    return {^expiry, expiry};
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

  function automatic logic [7:0] first_set8(logic [7:0] bits);
    logic [7:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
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

  function automatic logic [3:0] index16(logic [15:0] one_hot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        result = result | 4'(i);
      end
    end
    return result;
  endfunction

endpackage
