module sidx_composer_scrub
  import sidx_composer_pkg::*;
(
  input  logic                               clk,
  input  logic                               flush,

  // stage 6 register: words read by messages
  input  logic [3:0][1:0]                    read_message,
  input  logic [3:0][1:0]                    corrected,
  input  logic [3:0][1:0][7:0]               read_row,
  input  logic [3:0][1:0][56:0]              read_data,

  input  bypass_t [3:0][BYPASS_AGES-1:0]     bypass,

  input  logic                               issue,
  output logic                               ready,
  output logic [1:0]                         bank,
  output logic                               way,
  output logic [7:0]                         row,
  output logic [63:0]                        code
);

  logic [3:0][1:0] written;
  logic            found_valid;
  logic [1:0]      found_bank;
  logic            found_way;
  logic [7:0]      found_row;
  logic [56:0]     found_data;

  logic            candidate_valid;
  logic [1:0]      candidate_bank;
  logic            candidate_way;
  logic [7:0]      candidate_row;
  logic [56:0]     candidate_data;
  logic            candidate_written;
  logic            pending;
  logic            pending_written;
  logic [63:0]     candidate_code;
  logic            take;

  // A write-back is dropped when its slot was written after the read. The
  // read was sampled two edges before the stage 6 register, so the bypass
  // holds those writes now, and later ones are watched one edge at a time.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        written[b][w] = 1'b0;
        for (int a = 0; a < BYPASS_AGES; a++) begin
          if (bypass[b][a].slot && bypass[b][a].way == w[0]
              && (w[0] ? bypass[b][a].row1 : bypass[b][a].row0) == read_row[b][w]) begin
            written[b][w] = 1'b1;
          end
        end
      end
    end
  end

  // One write-back waits at a time. Others are dropped, and the next read of
  // their word corrects it again.
  always_comb begin
    found_valid = 1'b0;
    found_bank = '0;
    found_way = 1'b0;
    found_row = '0;
    found_data = '0;
    for (int b = 3; b >= 0; b--) begin
      for (int w = 1; w >= 0; w--) begin
        if (read_message[b][w] && corrected[b][w] && !written[b][w]) begin
          found_valid = 1'b1;
          found_bank = 2'(b);
          found_way = w[0];
          found_row = read_row[b][w];
          found_data = read_data[b][w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found_valid;
    end
    candidate_bank <= found_bank;
    candidate_way <= found_way;
    candidate_row <= found_row;
    candidate_data <= found_data;
  end

  // the writes of the last edge, bank by bank
  always_comb begin
    candidate_written = 1'b0;
    pending_written = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (candidate_bank == 2'(b) && bypass[b][0].slot && bypass[b][0].way == candidate_way
          && (candidate_way ? bypass[b][0].row1 : bypass[b][0].row0) == candidate_row) begin
        candidate_written = 1'b1;
      end
      if (bank == 2'(b) && bypass[b][0].slot && bypass[b][0].way == way
          && (way ? bypass[b][0].row1 : bypass[b][0].row0) == row) begin
        pending_written = 1'b1;
      end
    end
  end

  assign take = candidate_valid && !candidate_written && (!pending || issue);

  sidx_secded_enc u_enc (
    .data (candidate_data),
    .code (candidate_code)
  );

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
      bank <= candidate_bank;
      way <= candidate_way;
      row <= candidate_row;
      code <= candidate_code;
    end
  end

  assign ready = pending && !pending_written;

endmodule
