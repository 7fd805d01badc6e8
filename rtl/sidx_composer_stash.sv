module sidx_composer_stash
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(STASH_DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                flush,
  input  logic                                scan_en,

  // new roots decided at the last edge, with their rank among them
  input  logic [LANES-1:0]                    alloc,
  input  logic [LANES-1:0][RANK_BITS-1:0]     alloc_rank,
  input  message_t [LANES-1:0]                alloc_message,
  input  logic [LANES-1:0][9:0]               alloc_uid,

  // roots that want an entry at this edge, and room for the next edge's
  input  logic [LANES-1:0]                    need,
  output logic [LANES-1:0]                    room,

  // relocation steps
  input  logic                                step_issue,
  input  logic [ENTRY_BITS-1:0]               step_issue_entry,
  input  logic                                step_done,
  input  logic [ENTRY_BITS-1:0]               step_entry,
  input  logic                                step_evicted,
  input  logic [41:0]                         step_root,
  input  logic [9:0]                          step_uid,
  input  logic [7:0]                          step_row,
  input  logic [7:0]                          step_other_row,

  // carried root of a step in flight
  input  logic [ENTRY_BITS-1:0]               read_entry,
  output logic [41:0]                         read_root,
  output logic [9:0]                          read_uid,
  output logic [7:0]                          read_other_row,

  // next step of each bank
  output logic [3:0]                          next_valid,
  output logic [3:0][ENTRY_BITS-1:0]          next_entry,
  output logic [3:0]                          next_way,
  output logic [3:0][7:0]                     next_row,

  output logic [STASH_DEPTH-1:0]              used,
  output logic [STASH_DEPTH-1:0][41:0]        root,
  output logic [STASH_DEPTH-1:0][9:0]         uid,
  output logic [STASH_DEPTH-1:0]              written,
  output logic                                walk_any,
  output logic [COUNT_BITS-1:0]               used_count
);

  localparam int STEP_BITS = $clog2(WALK_STEPS + 1);

  logic [STASH_DEPTH-1:0]                 walking;
  logic [STASH_DEPTH-1:0]                 in_flight;
  logic [STASH_DEPTH-1:0][1:0]            bank;
  logic [STASH_DEPTH-1:0]                 way;
  logic [STASH_DEPTH-1:0][7:0]            row;
  logic [STASH_DEPTH-1:0][7:0]            other_row;
  logic [STASH_DEPTH-1:0][STEP_BITS-1:0]  steps;

  logic [ENTRY_BITS-1:0]                  head;
  logic [ENTRY_BITS-1:0]                  tail;
  logic [ENTRY_BITS:0]                    free_count;
  logic [ENTRY_BITS:0]                    free_next;
  logic [ENTRY_BITS-1:0]                  alloc_count;
  logic [STASH_DEPTH-1:0][ENTRY_BITS-1:0] free_list;
  logic [LANES-1:0][ENTRY_BITS-1:0]       free_pick;
  logic [LANES-1:0]                       room_next;
  logic                                   freed;
  logic [ENTRY_BITS-1:0]                  freed_entry;
  logic [STASH_DEPTH-1:0]                 alloc_write;
  logic [STASH_DEPTH-1:0]                 step_write;
  logic [STASH_DEPTH-1:0]                 issue_write;
  message_t [STASH_DEPTH-1:0]             alloc_source;
  logic [STASH_DEPTH-1:0][9:0]            alloc_source_uid;

  // Free entries wait in a list. Each edge's allocations take the entries
  // from the head in rank order, picked a cycle ahead, and a freed entry
  // joins at the tail a cycle after its step. The length of the list has a
  // register of its own, so room need not subtract the pointers. The depth
  // need not be a power of two, so positions wrap by a subtraction.
  function automatic logic [ENTRY_BITS-1:0] wrap(logic [ENTRY_BITS:0] position);
    return ENTRY_BITS'(position >= (ENTRY_BITS + 1)'(STASH_DEPTH) ? position - (ENTRY_BITS + 1)'(STASH_DEPTH) : position);
  endfunction

  assign alloc_count = ENTRY_BITS'($countones(alloc));
  assign free_next = free_count + (ENTRY_BITS + 1)'(freed) - (ENTRY_BITS + 1)'(alloc_count);

  always_ff @(posedge clk) begin
    if (flush) begin
      head <= '0;
      tail <= '0;
      free_count <= (ENTRY_BITS + 1)'(STASH_DEPTH);
      freed <= 1'b0;
    end else begin
      head <= wrap((ENTRY_BITS + 1)'(head) + (ENTRY_BITS + 1)'(alloc_count));
      if (freed) begin
        tail <= wrap((ENTRY_BITS + 1)'(tail) + 1'b1);
      end
      free_count <= free_next;
      freed <= step_done && !step_evicted;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STASH_DEPTH; e++) begin
      if (flush) begin
        free_list[e] <= ENTRY_BITS'(e);
      end else if (freed && tail == ENTRY_BITS'(e)) begin
        free_list[e] <= freed_entry;
      end
    end
    freed_entry <= step_entry;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      free_pick[n] <= free_list[wrap((ENTRY_BITS + 1)'(head) + (ENTRY_BITS + 1)'(alloc_count) + (ENTRY_BITS + 1)'(n))];
    end
  end

  // The ranks of the next edge's allocations must stay below the entries
  // left after this edge's. Roots that want an entry at this edge are all
  // counted, and one that is refused for want of an id leaves no id to a
  // later root either. Freed entries count once in the list. The list length
  // is compared with every count first, and the count of late roots only
  // selects.
  always_comb begin
    logic [2*LANES:0] above;
    int               wanting;
    for (int t = 0; t <= 2 * LANES; t++) begin
      above[t] = free_next > (ENTRY_BITS + 1)'(t);
    end
    wanting = $countones(need);
    for (int n = 0; n < LANES; n++) begin
      room_next[n] = above[wanting + n];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      room <= '0;
    end else begin
      room <= room_next;
    end
  end

  // writes
  always_comb begin
    for (int e = 0; e < STASH_DEPTH; e++) begin
      alloc_write[e] = 1'b0;
      alloc_source[e] = '0;
      alloc_source_uid[e] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (alloc[k] && free_pick[alloc_rank[k]] == ENTRY_BITS'(e)) begin
          alloc_write[e] = 1'b1;
          alloc_source[e] = alloc_source[e] | alloc_message[k];
          alloc_source_uid[e] = alloc_source_uid[e] | alloc_uid[k];
        end
      end
      step_write[e] = step_done && step_entry == ENTRY_BITS'(e);
      issue_write[e] = step_issue && step_issue_entry == ENTRY_BITS'(e);
    end
  end

  // entries written at the last edge
  always_ff @(posedge clk) begin
    if (flush) begin
      written <= '0;
    end else begin
      written <= alloc_write | step_write;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      used <= '0;
      walking <= '0;
      in_flight <= '0;
    end else begin
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (alloc_write[e]) begin
          used[e] <= 1'b1;
          walking[e] <= 1'b1;
        end else if (step_write[e]) begin
          used[e] <= step_evicted;
          walking[e] <= step_evicted && steps[e] != STEP_BITS'(1);
        end
        if (step_write[e]) begin
          in_flight[e] <= 1'b0;
        end else if (issue_write[e]) begin
          in_flight[e] <= 1'b1;
        end
      end
    end
  end

  // A new root begins its walk in way 0. After a step the evicted root takes
  // the entry and goes on in the other way, in the same bank.
  for (genvar e = 0; e < STASH_DEPTH; e++) begin : g_entry
    logic                 entry_clock;
    logic [41:0]          stored_root;
    logic [9:0]           stored_uid;
    logic [1:0]           stored_bank;
    logic                 stored_way;
    logic [7:0]           stored_row;
    logic [7:0]           stored_other_row;
    logic [STEP_BITS-1:0] stored_steps;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_write[e] || step_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (alloc_write[e]) begin
        stored_root <= alloc_source[e].root;
        stored_uid <= alloc_source_uid[e];
        stored_bank <= alloc_source[e].bank;
        stored_way <= 1'b0;
        stored_row <= alloc_source[e].row0;
        stored_other_row <= alloc_source[e].row1;
        stored_steps <= STEP_BITS'(WALK_STEPS);
      end else begin
        stored_root <= step_root;
        stored_uid <= step_uid;
        stored_way <= !stored_way;
        stored_row <= step_row;
        stored_other_row <= step_other_row;
        stored_steps <= stored_steps - 1'b1;
      end
    end

    assign root[e] = stored_root;
    assign uid[e] = stored_uid;
    assign bank[e] = stored_bank;
    assign way[e] = stored_way;
    assign row[e] = stored_row;
    assign other_row[e] = stored_other_row;
    assign steps[e] = stored_steps;
  end

  // lowest waiting entry of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_valid[b] = 1'b0;
      next_entry[b] = '0;
      next_way[b] = 1'b0;
      next_row[b] = '0;
      for (int e = STASH_DEPTH - 1; e >= 0; e--) begin
        if (walking[e] && !in_flight[e] && bank[e] == 2'(b)) begin
          next_valid[b] = 1'b1;
          next_entry[b] = ENTRY_BITS'(e);
          next_way[b] = way[e];
          next_row[b] = row[e];
        end
      end
    end
  end

  assign read_root = root[read_entry];
  assign read_uid = uid[read_entry];
  assign read_other_row = other_row[read_entry];
  assign walk_any = |walking;
  assign used_count = COUNT_BITS'($countones(used));

endmodule
