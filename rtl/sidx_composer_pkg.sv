package sidx_composer_pkg;

  import sidx_pkg::*;

  // message slot as extracted at stage 2
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        lookup;
    logic        define;
    logic [1:0]  bank;
    logic [41:0] root;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
  } slot_t;

  typedef struct packed {
    logic [4:0]  tag;
    slot_t [3:0] slot;
  } beat_t;

  // beat as held in the fifo, with what issue needs precomputed
  typedef struct packed {
    logic [4:0]       tag;
    slot_t [3:0]      slot;
    logic [3:0][7:0]  row0;
    logic [3:0][7:0]  row1;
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
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
  } message_t;

  // relocation step from issue to its decision
  typedef struct packed {
    logic [3:0] entry;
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

  localparam int ENTRY_BITS = $clog2(STASH_DEPTH);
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

  // one beat issues at most four root definitions, so the stash never overflows
  localparam int HOLD_LEVEL = STASH_DEPTH - 4;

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

endpackage
