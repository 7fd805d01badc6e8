module sidx_composer_compare
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic [1:0]                      bank,
  input  logic [41:0]                     root,
  input  logic [7:0]                      row0,
  input  logic [7:0]                      row1,
  input  word_t [3:0][1:0]                word,
  input  logic [STASH_DEPTH-1:0]          stash_used,
  input  logic [STASH_DEPTH-1:0][41:0]    stash_root,
  input  logic [STASH_DEPTH-1:0][9:0]     stash_uid,
  input  bypass_t [3:0][BYPASS_AGES-1:0]  bypass,

  output logic                            found,
  output logic [2:0][9:0]                 found_uid,
  output logic [1:0]                      taken
);

  logic [3:0] own;

  assign own = 4'b0001 << bank;

  // Every bank's words and bypass entries are compared, and the lane's bank
  // is picked after, which keeps the bank select off the compare. A root
  // has one place at a time, and a word read before a relocation moved its
  // root away still names a root that exists with the same id, so the
  // matches are simply ORed. A root is written only into its own bank. The
  // ids are ORed by source here and together at stage 8.
  always_comb begin
    found = 1'b0;
    found_uid = '0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        if (own[b] && word[b][w].valid && word[b][w].root == root) begin
          found = 1'b1;
          found_uid[0] = found_uid[0] | word[b][w].uid;
        end
      end
    end
    for (int e = 0; e < STASH_DEPTH; e++) begin
      if (stash_used[e] && stash_root[e] == root) begin
        found = 1'b1;
        found_uid[1] = found_uid[1] | stash_uid[e];
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < BYPASS_AGES; a++) begin
        if (bypass[b][a].valid && bypass[b][a].root == root) begin
          found = 1'b1;
          found_uid[2] = found_uid[2] | bypass[b][a].uid;
        end
      end
    end
  end

  // A slot is taken when it was read full or has been written since, and
  // roots are never removed, so any later write leaves it full.
  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      if (own[b]) begin
        taken[0] = taken[0] | word[b][0].valid;
        taken[1] = taken[1] | word[b][1].valid;
      end
      for (int a = 0; a < BYPASS_AGES; a++) begin
        if (own[b] && bypass[b][a].slot && !bypass[b][a].way && bypass[b][a].row0 == row0) begin
          taken[0] = 1'b1;
        end
        if (own[b] && bypass[b][a].slot && bypass[b][a].way && bypass[b][a].row1 == row1) begin
          taken[1] = 1'b1;
        end
      end
    end
  end

endmodule
