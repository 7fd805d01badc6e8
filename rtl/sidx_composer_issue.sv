module sidx_composer_issue
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
#(
  parameter int CREDIT_BITS = $clog2(XBAR_FIFO_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         flush,
  input  logic                         enable,

  // head beat, from the fifo or straight from stage 2
  input  logic                         head_valid,
  input  head_t                        head,
  output logic                         head_done,

  // crossbar credits returned last cycle
  input  logic [2:0]                   credit_return,

  // claim_above[j]: stash roots and root definitions past stage 3 reach
  // the hold level less j
  input  logic [4:0]                   claim_above,
  input  logic                         walk_any,
  input  logic                         define_any,

  // next relocation step of each bank
  input  logic [3:0]                   next_valid,
  input  logic [3:0][ENTRY_BITS-1:0]   next_entry,
  input  logic [3:0]                   next_way,
  input  logic [3:0][7:0]              next_row,

  // correction write-back waiting in each bank
  input  logic [3:0]                   scrub_ready,

  // bank accesses loaded at this edge
  output logic [3:0]                   bank_message,
  output logic [3:0]                   bank_read,
  output logic [3:0][7:0]              bank_row0,
  output logic [3:0][7:0]              bank_row1,
  output logic [3:0]                   bank_step,
  output logic [3:0]                   bank_scrub,
  output logic [3:0]                   bank_reserved,

  // stage 3 register, one place per slot
  output logic [3:0]                   slot_valid,
  output message_t [3:0]               slot_message,
  output logic [3:0][33:0]             slot_strike,
  output logic                         step_valid,
  output step_t                        step,

  // relocation step chosen for this edge
  output logic                         step_take,
  output logic [ENTRY_BITS-1:0]        step_take_entry,

  output logic                         conflict
);

  logic [3:0]                  issued;
  logic [3:0]                  pending;
  logic [3:0][3:0]             slot_bank;
  logic [3:0]                  blocked;
  logic [3:0]                  stepped;
  logic [3:0]                  held;
  logic [3:0]                  ok;
  logic [3:0]                  go;
  logic                        level;
  logic                        hold;
  logic                        single;
  logic [3:0]                  step_bank;
  logic [3:0]                  step_bank_next;
  logic [3:0]                  engine_bank;
  logic                        conflict_next;
  logic                        credit_ok;
  logic [CREDIT_BITS-1:0]      credit;
  logic [CREDIT_BITS-1:0]      credit_now;
  logic [3:0]                  issued_last;
  logic [3:0]                  claim_write;
  logic [WRITE_DELAY-1:0][3:0] reserved;
  logic [3:0]                  spaced;
  logic [1:0]                  prefer;
  logic [1:0]                  prefer_next;
  step_t                       step_next;
  message_t [3:0]              message;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pending[s] = head_valid && head.slot[s].valid && !issued[s];
      slot_bank[s] = 4'b0001 << head.slot[s].bank;
    end
  end

  // Near the stash limit root definitions wait while walks can still empty
  // the stash, or while a root definition in flight can still start one, and
  // the bank of the step tried this cycle is kept for the engine. The
  // definitions issued at the last edge are added here, the rest is in claim.
  // With neither, every stash root has given up, and one definition may go:
  // a second could find the stash full behind the walk the first one starts.
  always_comb begin
    logic [2:0] defines;
    defines = '0;
    for (int s = 0; s < 4; s++) begin
      defines = defines + 3'(slot_valid[s] && slot_message[s].define);
    end
    level = 1'b0;
    for (int j = 0; j <= 4; j++) begin
      level = level || (claim_above[j] && defines >= 3'(j));
    end
    hold = level && (walk_any || define_any || defines != 3'd0);
    single = level && !hold;
  end

  assign engine_bank = {4{hold}} & step_bank;

  // A cycle issues only with credits for a full set of lanes, which keeps
  // the credit count off the slot order.
  assign credit_now = credit + CREDIT_BITS'(credit_return) - CREDIT_BITS'($countones(issued_last));
  assign credit_ok = credit_now >= CREDIT_BITS'(LANES);

  // in slot order, stopping at the first message that cannot go; a root
  // definition held for the stash is no conflict, a message kept off the
  // engine's bank is
  always_comb begin
    logic       open;
    logic [2:0] rank;
    logic       define_ahead;
    open = enable;
    rank = '0;
    define_ahead = 1'b0;
    conflict_next = 1'b0;
    for (int s = 0; s < 4; s++) begin
      blocked[s] = head.slot[s].lookup && |(slot_bank[s] & (reserved[0] | spaced));
      for (int j = 0; j < s; j++) begin
        blocked[s] = blocked[s] || (pending[j] && head.same_bank[j][s]);
      end
      stepped[s] = head.slot[s].lookup && |(slot_bank[s] & step_bank);
      held[s] = (hold && (stepped[s] || head.slot[s].define)) || (single && define_ahead && head.slot[s].define);
      ok[s] = !pending[s] || (!blocked[s] && !held[s] && rank < 3'(LANES));
      go[s] = open && pending[s] && ok[s] && credit_ok;
      // a slot past the lane limit waits for the next issue cycle, which is no conflict
      conflict_next = conflict_next || (open && pending[s] && (blocked[s] || (hold && stepped[s])) && rank < 3'(LANES));
      open = open && ok[s];
      rank = rank + 3'(pending[s]);
      define_ahead = define_ahead || (pending[s] && head.slot[s].define);
    end
  end

  assign head_done = head_valid && (pending & ~go) == '0;

  // bank reads, with rows of the first waiting slot of each bank loaded
  // before the issue decision is known
  always_comb begin
    bank_read = '0;
    bank_row0 = '0;
    bank_row1 = '0;
    claim_write = '0;
    for (int b = 0; b < 4; b++) begin
      logic seen;
      seen = 1'b0;
      bank_message[b] = enable && head_valid && head.banks[b] && !engine_bank[b];
      for (int s = 0; s < 4; s++) begin
        if (pending[s] && head.slot[s].lookup && slot_bank[s][b] && !seen) begin
          bank_row0[b] = head.slot[s].row0;
          bank_row1[b] = head.slot[s].row1;
          seen = 1'b1;
        end
        if (go[s] && head.slot[s].lookup && slot_bank[s][b]) begin
          bank_read[b] = 1'b1;
          claim_write[b] = claim_write[b] | head.slot[s].define;
        end
      end
    end
  end

  // A relocation step takes a bank that no message may read and no write or
  // spacing holds. One bank is tried a cycle, in turn among the banks with a
  // walk waiting, so the choice is made from registers.
  always_comb begin
    logic [1:0] b;
    logic       found;
    step_take = enable && next_valid[prefer] && !bank_message[prefer] && !reserved[0][prefer] && !spaced[prefer];
    bank_step = {3'b000, step_take} << prefer;
    step_next.entry = next_entry[prefer];
    step_next.bank = prefer;
    step_next.way = next_way[prefer];
    step_next.row = next_row[prefer];
    prefer_next = prefer;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      b = prefer + 2'(i);
      if (next_valid[b] && !found) begin
        prefer_next = b;
        found = 1'b1;
      end
    end

    // The bank tried next cycle, registered so that issue reads no stash
    // search. A bank whose step issues at this edge is left out, so a second
    // step waiting there is kept from messages a cycle late.
    step_bank_next = {3'b000, found && !(step_take && prefer_next == prefer)} << prefer_next;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_scrub[b] = enable && scrub_ready[b] && !bank_message[b] && !reserved[0][b];
    end
  end

  assign bank_reserved = reserved[0];
  assign step_take_entry = step_next.entry;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      message[s].tag = head.tag;
      message[s].slot = 2'(s);
      message[s].kind = head.slot[s].kind;
      message[s].lookup = head.slot[s].lookup;
      message[s].define = head.slot[s].define;
      message[s].bank = head.slot[s].bank;
      message[s].row0 = head.slot[s].row0;
      message[s].row1 = head.slot[s].row1;
      message[s].root = head.slot[s].root;
      message[s].check = head.check[s];
      message[s].expiry = head.slot[s].expiry;
      message[s].strike = head.slot[s].strike;
      message[s].put = head.slot[s].put;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      issued <= '0;
      credit <= CREDIT_BITS'(XBAR_FIFO_DEPTH);
      issued_last <= '0;
      reserved <= '0;
      spaced <= '0;
      prefer <= '0;
      step_bank <= '0;
      slot_valid <= '0;
      step_valid <= 1'b0;
      conflict <= 1'b0;
    end else begin
      issued <= head_done ? 4'b0000 : (issued | go);
      credit <= credit_now;
      issued_last <= go;
      for (int i = 0; i < WRITE_DELAY - 1; i++) begin
        reserved[i] <= reserved[i+1];
      end
      reserved[WRITE_DELAY-1] <= claim_write | bank_step;
      spaced <= claim_write | bank_step;
      prefer <= prefer_next;
      step_bank <= step_bank_next;
      slot_valid <= go;
      step_valid <= step_take;
      conflict <= conflict_next;
    end
  end

  // the first fifth of each slot's strike hash
  always_ff @(posedge clk) begin
    slot_message <= message;
    for (int s = 0; s < 4; s++) begin
      slot_strike[s] <= strike_hash({25'b0, head.slot[s].root[16:0]}, 15'b0, 27'b0, 1'b0);
    end
    step <= step_next;
  end

endmodule
