module sidx_composer_compare
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
(
  input  logic [41:0]                 root,
  input  logic [1:0][7:0]             row,
  input  word_t [1:0]                 word,
  input  bypass_t [BYPASS_AGES-1:0]   bypass,

  output logic                        found,
  output logic [9:0]                  found_uid,
  output logic [1:0]                  taken
);

  // A root has one place at a time, and a word read before a relocation
  // moved its root away still names a root that exists with the same id, so
  // the matches are simply ORed.
  always_comb begin
    found = 1'b0;
    found_uid = '0;
    for (int w = 0; w < 2; w++) begin
      if (word[w].valid && word[w].root == root) begin
        found = 1'b1;
        found_uid = found_uid | word[w].uid;
      end
    end
    for (int a = 0; a < BYPASS_AGES; a++) begin
      if (bypass[a].valid && bypass[a].root == root) begin
        found = 1'b1;
        found_uid = found_uid | bypass[a].uid;
      end
    end
  end

  // A slot is taken when it was read full or has been written since, and
  // roots are never removed, so any later write leaves it full.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      taken[w] = word[w].valid;
      for (int a = 0; a < BYPASS_AGES; a++) begin
        if (bypass[a].slot && bypass[a].way == w[0] && (w[0] ? bypass[a].row1 : bypass[a].row0) == row[w]) begin
          taken[w] = 1'b1;
        end
      end
    end
  end

endmodule
