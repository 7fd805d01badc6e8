package sidx_composer_pkg;

  import sidx_pkg::*;

  // message slot as extracted at stage 2
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        lookup;
    logic        define;
    logic [1:0]  bank;
    logic [7:0]  row0;
    logic [7:0]  row1;
    logic [41:0] root;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
  } slot_t;

  typedef struct packed {
    logic [4:0]  tag;
    slot_t [3:0] slot;
  } beat_t;

  // head beat with what issue needs from it and the check bits of each
  // root's word
  typedef struct packed {
    logic [4:0]       tag;
    slot_t [3:0]      slot;
    logic [3:0][6:0]  check;
    logic [3:0][3:0]  same_bank;
    logic [3:0]       banks;
  } head_t;

  // message from issue to the key register
  typedef struct packed {
    logic [4:0]  tag;
    logic [1:0]  slot;
    logic [1:0]  kind;
    logic        lookup;
    logic        define;
    logic [1:0]  bank;
    logic [7:0]  row0;
    logic [7:0]  row1;
    logic [41:0] root;
    logic [6:0]  check;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
  } message_t;

  localparam int ENTRY_BITS = $clog2(STASH_DEPTH);

  // relocation step from issue to its decision
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0] bank;
    logic       way;
    logic [7:0] row;
  } step_t;

  // root word data bits 52:0
  typedef struct packed {
    logic        valid;
    logic [9:0]  uid;
    logic [41:0] root;
  } word_t;

  // Root decided at stage 8 and kept until its stale reads have compared.
  // A root that went to the stash has no slot.
  typedef struct packed {
    logic        valid;
    logic        slot;
    logic        way;
    logic [7:0]  row0;
    logic [7:0]  row1;
    logic [9:0]  uid;
    logic [41:0] root;
  } bypass_t;

  localparam int RANK_BITS = $clog2(LANES);

  // A write is decided at edge c and lands in the macro at c+1. The last
  // read that saw the old word was sampled at c, issued at c-1, and compares
  // in the cycle before c+3, so an entry is kept for three cycles. The read
  // issued at c-4 would compare while the write is being decided, which is
  // why a root definition or step keeps its bank from messages and steps for
  // one more cycle after its issue.
  localparam int BYPASS_AGES = 3;

  // a root definition or relocation step writes five cycles after its issue
  localparam int WRITE_DELAY = 5;

  localparam int WALK_STEPS = 16;

  // The hold counts every root definition issued up to the last edge that may
  // still take an entry, and at most LANES more issue in the cycle it acts, so
  // the claim never passes the stash size. This is the highest level that
  // keeps that bound.
  localparam int HOLD_LEVEL = STASH_DEPTH - LANES + 1;

  // codeword positions of the check bits, overall parity first
  localparam int CHECK_BITS = 7;
  localparam int CHECK_POSITION [CHECK_BITS] = '{0, 1, 2, 4, 8, 16, 32};

  // root hashes
  function automatic logic [1:0] root_bank(logic [41:0] root);
    logic [1:0] bank;
    for (int j = 0; j < 2; j++) begin
      bank[j] = ^(root & sidx_hash_pkg::ROOT_MASK[j]);
    end
    return bank;
  endfunction

  function automatic logic [7:0] root_row(logic [41:0] root, logic way);
    logic [7:0] row;
    for (int j = 0; j < 8; j++) begin
      row[j] = ^(root & sidx_hash_pkg::ROOT_MASK[way ? 10 + j : 2 + j]);
    end
    return row;
  endfunction

  // Strike hash of a key; bits 1:0 are the bank and bits 33:2 the four way
  // rows. It is linear, so parts of the key can be hashed in different
  // stages and added.
  function automatic logic [33:0] strike_hash(logic [41:0] root, logic [14:0] expiry, logic [26:0] strike, logic put);
    logic [90:0] key;
    logic [33:0] hash;
    key = '0;
    for (int i = 0; i < 6; i++) begin
      key[43 + 8*i +: 7] = root[7*i +: 7];
    end
    key[42:28] = expiry;
    key[27:1] = strike;
    key[0] = put;
    for (int j = 0; j < 34; j++) begin
      hash[j] = ^(key & sidx_hash_pkg::STRIKE_MASK[j]);
    end
    return hash;
  endfunction

  // root word data bits at their codeword positions, check bits left zero
  function automatic logic [63:0] code_data(logic [56:0] data);
    logic [63:0] code;
    int index;
    code = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[index];
        index++;
      end
    end
    return code;
  endfunction

  function automatic logic [CHECK_BITS-1:0] code_check(logic [63:0] code);
    logic [CHECK_BITS-1:0] check;
    for (int i = 0; i < CHECK_BITS; i++) begin
      check[i] = code[CHECK_POSITION[i]];
    end
    return check;
  endfunction

  // Masks of the check bits over the data bits, the same code as the shared
  // encoder. Each check bit is then one flat parity.
  function automatic logic [CHECK_BITS-1:0][56:0] check_masks();
    logic [CHECK_BITS-1:0][56:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[0][index] = ($countones(position) % 2) == 0;
        for (int k = 0; k < 6; k++) begin
          mask[k + 1][index] = position[k];
        end
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [CHECK_BITS-1:0][56:0] CHECK_MASK = check_masks();

  function automatic logic [CHECK_BITS-1:0] data_check(logic [56:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int i = 0; i < CHECK_BITS; i++) begin
      check[i] = ^(data & CHECK_MASK[i]);
    end
    return check;
  endfunction

  // codeword from its data bits and its check bits
  function automatic logic [63:0] code_join(logic [56:0] data, logic [CHECK_BITS-1:0] check);
    logic [63:0] code;
    code = code_data(data);
    for (int i = 0; i < CHECK_BITS; i++) begin
      code[CHECK_POSITION[i]] = check[i];
    end
    return code;
  endfunction

endpackage
