module sidx_composer_relocate
  import sidx_composer_pkg::*;
(
  input  logic                       clk,

  // stage 7: the bank's step read of one way, and the words of both
  input  logic                       step,
  input  logic                       way,
  input  logic [1:0][7:0]            row,
  input  word_t [1:0]                read,
  input  bypass_t [BYPASS_AGES-1:0]  bypass,

  // stage 8: the root the step evicts and its row in the other way; only
  // the flag is cleared without a step
  output logic                       evicted,
  output logic [41:0]                evicted_root,
  output logic [9:0]                 evicted_uid,
  output logic [7:0]                 evicted_row
);

  logic [1:0]        hit;
  logic [1:0][41:0]  root;
  logic [1:0][9:0]   uid;
  logic [1:0][7:0]   row_entry;
  logic [1:0][7:0]   row_read;

  // Both ways are merged and hashed, and the step's way picks one at the
  // end. The slot holds what the youngest bypass entry wrote into it since
  // the read, else the word as read.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit[w] = 1'b0;
      root[w] = read[w].root;
      uid[w] = read[w].uid;
      row_entry[w] = '0;
      for (int a = BYPASS_AGES - 1; a >= 0; a--) begin
        if (bypass[a].slot && bypass[a].way == w[0] && (w[0] ? bypass[a].row1 : bypass[a].row0) == row[w]) begin
          hit[w] = 1'b1;
          root[w] = bypass[a].root;
          uid[w] = bypass[a].uid;
          row_entry[w] = w[0] ? bypass[a].row0 : bypass[a].row1;
        end
      end
      // the evicted root goes on in the other way
      row_read[w] = root_row(read[w].root, !w[0]);
    end
  end

  logic       hit_8;
  logic [7:0] row_entry_8;
  logic [7:0] row_read_8;

  always_ff @(posedge clk) begin
    evicted <= step && (hit[way] || read[way].valid);
    evicted_root <= root[way];
    evicted_uid <= uid[way];
    hit_8 <= hit[way];
    row_entry_8 <= row_entry[way];
    row_read_8 <= row_read[way];
  end

  assign evicted_row = hit_8 ? row_entry_8 : row_read_8;

endmodule
