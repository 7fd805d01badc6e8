module sidx_composer_scrub
  import sidx_composer_pkg::*;
(
  input  logic                       clk,
  input  logic                       flush,

  // stage 6 register: words of the bank read by a message
  input  logic [1:0]                 read_message,
  input  logic [1:0]                 corrected,
  input  logic [1:0][7:0]            read_row,
  input  logic [1:0][56:0]           read_data,
  input  logic [1:0][CHECK_BITS-1:0] read_check,

  input  bypass_t [BYPASS_AGES-1:0]  bypass,

  input  logic                       issue,
  output logic                       ready,
  output logic                       way,
  output logic [7:0]                 row,
  output logic [63:0]                code
);

  logic [1:0]  written;
  logic        found;
  logic        found_way;
  logic        pending;
  logic        pending_written;
  logic        take;

  // A write-back is dropped when its slot was written after the read. The
  // read was sampled two edges before the stage 6 register, so the bypass
  // holds those writes now, and later ones are watched one edge at a time.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      written[w] = 1'b0;
      for (int a = 0; a < BYPASS_AGES; a++) begin
        if (bypass[a].slot && bypass[a].way == w[0] && (w[0] ? bypass[a].row1 : bypass[a].row0) == read_row[w]) begin
          written[w] = 1'b1;
        end
      end
    end
  end

  // One write-back waits at a time, way 0 first. The way is chosen before
  // the bypass is checked, which keeps the check off the data select. The
  // corrected word needs no encoder, since the decoder gives its check bits.
  // Others are dropped, and the next read of their word corrects it again.
  always_comb begin
    logic [1:0] want;
    want = read_message & corrected;
    found_way = !want[0];
    found = |want && !written[found_way];
  end

  // A candidate that arrives while another waits is dropped, even in the
  // cycle that the waiting one issues, which keeps issue off the load.
  assign pending_written = bypass[0].slot && bypass[0].way == way && (way ? bypass[0].row1 : bypass[0].row0) == row;
  assign take = found && !pending;

  always_ff @(posedge clk) begin
    if (flush) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (issue || pending_written) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      way <= found_way;
      row <= read_row[found_way];
      code <= code_join(read_data[found_way], read_check[found_way]);
    end
  end

  assign ready = pending && !pending_written;

endmodule
