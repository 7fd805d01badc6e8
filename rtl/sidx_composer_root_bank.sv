module sidx_composer_root_bank
  import sidx_composer_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,

  input  logic             clearing,
  input  logic [7:0]       clear_row,

  // message read of both ways; the rows are loaded whenever a message may read
  input  logic             message,
  input  logic             read,
  input  logic [7:0]       read_row0,
  input  logic [7:0]       read_row1,

  // relocation step read of one way
  input  logic             step,
  input  logic             step_way,
  input  logic [7:0]       step_row,

  // correction write-back
  input  logic             scrub,
  input  logic             scrub_way,
  input  logic [7:0]       scrub_row,
  input  logic [63:0]      scrub_code,

  // write decided at stage 8 in the reserved cycle
  input  logic             reserved,
  input  logic [1:0]       write,
  input  logic [7:0]       write_row0,
  input  logic [7:0]       write_row1,
  input  logic [63:0]      write_code,

  output logic [1:0]       func_ce,
  output logic [1:0]       func_we,
  output logic [1:0][7:0]  func_addr,
  output logic [63:0]      func_wdata,
  input  logic [1:0][63:0] rd_data,

  // stage 6 register
  output logic [1:0]       word_message,
  output logic [1:0]       word_corrected,
  output logic [1:0]       word_uncorrectable,
  output logic [1:0][7:0]  word_row,
  output logic [1:0][56:0] word_data
);

  logic [1:0]      ce_next;
  logic [1:0]      we_next;
  logic [1:0][7:0] addr_next;
  logic [63:0]     wdata_next;
  logic            message_3;
  logic [1:0]      read_4;
  logic            message_4;
  logic [1:0][7:0] row_4;
  logic [1:0]      read_5;
  logic            message_5;
  logic [1:0][7:0] row_5;
  logic [1:0]      corrected;
  logic [1:0]      uncorrectable;
  logic [1:0][56:0] data;

  // Issue keeps messages, steps and write-backs apart and off a reserved
  // bank, and no beat is taken during the clear.
  always_comb begin
    ce_next = '0;
    we_next = '0;
    addr_next = func_addr;
    wdata_next = func_wdata;
    if (clearing) begin
      ce_next = 2'b11;
      we_next = 2'b11;
      addr_next = {clear_row, clear_row};
      wdata_next = '0;
    end else if (reserved) begin
      ce_next = write;
      we_next = write;
      addr_next = {write_row1, write_row0};
      wdata_next = write_code;
    end else if (message) begin
      ce_next = {read, read};
      addr_next = {read_row1, read_row0};
    end else if (step) begin
      ce_next[step_way] = 1'b1;
      addr_next[step_way] = step_row;
    end else if (scrub) begin
      ce_next[scrub_way] = 1'b1;
      we_next[scrub_way] = 1'b1;
      addr_next[scrub_way] = scrub_row;
      wdata_next = scrub_code;
    end
  end

  // sram input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      func_ce <= '0;
      func_we <= '0;
    end else begin
      func_ce <= ce_next;
      func_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    func_addr <= addr_next;
    func_wdata <= wdata_next;
  end

  // reads in flight, aligned with the wrapper read register
  always_ff @(posedge clk) begin
    if (flush) begin
      message_3 <= 1'b0;
      read_4 <= '0;
      message_4 <= 1'b0;
      read_5 <= '0;
      message_5 <= 1'b0;
    end else begin
      message_3 <= !clearing && !reserved && message && read;
      read_4 <= func_ce & ~func_we;
      message_4 <= message_3;
      read_5 <= read_4;
      message_5 <= message_4;
    end
  end

  always_ff @(posedge clk) begin
    row_4 <= func_addr;
    row_5 <= row_4;
  end

  // correction
  for (genvar w = 0; w < 2; w++) begin : g_way
    sidx_secded_dec u_dec (
      .code          (rd_data[w]),
      .data          (data[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      word_message <= '0;
      word_corrected <= '0;
      word_uncorrectable <= '0;
    end else begin
      word_message <= {2{message_5}} & read_5;
      word_corrected <= read_5 & corrected;
      word_uncorrectable <= read_5 & uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    word_row <= row_5;
    word_data <= data;
  end

endmodule
