module sidx_composer_relocate
  import sidx_composer_pkg::*;
(
  input  logic                            clk,

  // stage 7: the step's word and bank, by selects registered a cycle ahead
  input  logic [3:0][1:0]                 select,
  input  logic                            way,
  input  logic [7:0]                      row,
  input  word_t [3:0][1:0]                word,
  input  bypass_t [3:0][BYPASS_AGES-1:0]  bypass,

  // stage 8: the root the step evicts
  output logic                            evicted,
  output logic [41:0]                     evicted_root,
  output logic [9:0]                      evicted_uid,
  output logic [7:0]                      evicted_row
);

  word_t                           read;
  logic [7:0]                      read_row;
  bypass_t [BYPASS_AGES-1:0]       entry;
  logic [BYPASS_AGES-1:0]          written;

  word_t                           read_8;
  logic [7:0]                      read_row_8;
  bypass_t [BYPASS_AGES-1:0]       entry_8;
  logic [BYPASS_AGES-1:0]          written_8;
  logic                            way_8;

  always_comb begin
    read = '0;
    entry = '0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        if (select[b][w]) begin
          read = read | word[b][w];
          entry = entry | bypass[b];
        end
      end
    end
  end

  // the evicted root goes on in the other way
  assign read_row = root_row(read.root, !way);

  // slots written since the read, checked in every bank and then selected
  always_comb begin
    written = '0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < BYPASS_AGES; a++) begin
        if ((select[b][0] || select[b][1]) && bypass[b][a].slot && bypass[b][a].way == way
            && (way ? bypass[b][a].row1 : bypass[b][a].row0) == row) begin
          written[a] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_8 <= read;
    read_row_8 <= read_row;
    entry_8 <= entry;
    written_8 <= written;
    way_8 <= way;
  end

  // The slot holds what the youngest bypass entry wrote into it since the
  // read, else the word as read.
  always_comb begin
    evicted = read_8.valid;
    evicted_root = read_8.root;
    evicted_uid = read_8.uid;
    evicted_row = read_row_8;
    for (int a = BYPASS_AGES - 1; a >= 0; a--) begin
      if (written_8[a]) begin
        evicted = 1'b1;
        evicted_root = entry_8[a].root;
        evicted_uid = entry_8[a].uid;
        evicted_row = way_8 ? entry_8[a].row0 : entry_8[a].row1;
      end
    end
  end

endmodule
