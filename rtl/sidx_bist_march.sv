module sidx_bist_march #(
  parameter int NUM = 1,
  parameter int ROWS_LOG2 = 8,
  parameter int WIDTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [ROWS_LOG2-1:0] bist_addr,
  output logic [WIDTH-1:0]     bist_wdata,
  input  logic [NUM*WIDTH-1:0] rd_data,
  output logic                 done,
  output logic                 fail
);

  // elements of March C-
  localparam logic [2:0] ELEMENT_UP_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0 = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic [ROWS_LOG2-1:0] address;
  logic                 second;

  logic                 paired;
  logic                 descending;
  logic                 write;
  logic                 background;
  logic                 row_done;
  logic                 last_row;
  logic                 last_operation;
  logic                 next_descending;

  logic [2:0]           check;
  logic [2:0]           expect_one;
  logic [3:0]           last;
  logic [NUM-1:0]       all_zero;
  logic [NUM-1:0]       all_one;
  logic [NUM-1:0]       miscompare;

  // operation decode
  assign paired = element inside {ELEMENT_UP_R0_W1, ELEMENT_UP_R1_W0, ELEMENT_DOWN_R0_W1, ELEMENT_DOWN_R1_W0};
  assign descending = element inside {ELEMENT_DOWN_R0_W1, ELEMENT_DOWN_R1_W0};
  assign write = (element == ELEMENT_UP_W0) || (paired && second);
  assign row_done = !paired || second;
  assign last_row = descending ? (address == '0) : (address == '1);
  assign last_operation = (element == ELEMENT_UP_R0) && last_row;
  assign next_descending = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);

  always_comb begin
    if (write) begin
      background = (element == ELEMENT_UP_R0_W1) || (element == ELEMENT_DOWN_R0_W1);
    end else begin
      background = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R1_W0);
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= ELEMENT_UP_W0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= ELEMENT_UP_W0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!row_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_row) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (last_operation) begin
          running <= 1'b0;
        end else begin
          element <= element + 1'b1;
          address <= next_descending ? '1 : '0;
        end
      end
    end
  end

  // operation registers driving the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= running && !start;
      bist_we <= running && !start && write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_wdata <= {WIDTH{background}};
  end

  // read data returns two cycles after the address register
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check <= '0;
      last <= '0;
    end else begin
      check <= {check[1:0], running && !write};
      last <= {last[2:0], running && last_operation};
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= {expect_one[1:0], background};
  end

  // per macro compare, then the sticky fail
  always_comb begin
    for (int m = 0; m < NUM; m++) begin
      all_zero[m] = !(|rd_data[m*WIDTH +: WIDTH]);
      all_one[m] = &rd_data[m*WIDTH +: WIDTH];
    end
  end

  // the background is uniform, so the expected value only selects between
  // the two reductions instead of fanning out to every data bit
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      if (!rst_n || start) begin
        miscompare[m] <= 1'b0;
      end else begin
        miscompare[m] <= check[2] && (expect_one[2] ? !all_one[m] : !all_zero[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      fail <= fail || (|miscompare);
      done <= done || last[3];
    end
  end

endmodule
