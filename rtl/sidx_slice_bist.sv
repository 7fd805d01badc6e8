module sidx_slice_bist #(
  parameter int NUM = 1,
  parameter int ROWS_LOG2 = 8,
  parameter int WIDTH = 64,
  parameter int GROUP = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic [NUM-1:0]       bist_ce,
  output logic [NUM-1:0]       bist_we,
  output logic [ROWS_LOG2-1:0] bist_addr [NUM],
  output logic [WIDTH-1:0]     bist_wdata [NUM],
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

  localparam int COPIES = WIDTH / GROUP;
  localparam int PARTS = WIDTH / 64;

  logic                 running;
  logic [COPIES-1:0]    background_copy [NUM];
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

  logic [3:0]           check;
  logic [3:0]           expect_one;
  logic [4:0]           last;
  logic [PARTS-1:0]     part_zero [NUM];
  logic [PARTS-1:0]     part_one [NUM];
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

  // Every macro has operation registers of its own, so that no flop drives
  // the pins of more than one macro. The background is uniform, so one data
  // flop drives a group of neighbouring data pins.
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      if (!rst_n) begin
        bist_ce[m] <= 1'b0;
        bist_we[m] <= 1'b0;
      end else begin
        bist_ce[m] <= running && !start;
        bist_we[m] <= running && !start && write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      bist_addr[m] <= address;
      background_copy[m] <= {COPIES{background}};
    end
  end

  always_comb begin
    for (int m = 0; m < NUM; m++) begin
      for (int i = 0; i < WIDTH; i++) begin
        bist_wdata[m][i] = background_copy[m][i / GROUP];
      end
    end
  end

  // read data returns two cycles after the address register
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check <= '0;
      last <= '0;
    end else begin
      check <= {check[2:0], running && !write};
      last <= {last[3:0], running && last_operation};
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= {expect_one[2:0], background};
  end

  // Each 64 bits of a word are reduced and registered beside the macro, and
  // the compare of the whole word follows a cycle later.
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      for (int i = 0; i < PARTS; i++) begin
        part_zero[m][i] <= !(|rd_data[m*WIDTH + 64*i +: 64]);
        part_one[m][i] <= &rd_data[m*WIDTH + 64*i +: 64];
      end
    end
  end

  // the background is uniform, so the expected value only selects between
  // the two reductions instead of fanning out to every data bit
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      if (!rst_n || start) begin
        miscompare[m] <= 1'b0;
      end else begin
        miscompare[m] <= check[3] && (expect_one[3] ? !(&part_one[m]) : !(&part_zero[m]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      fail <= fail || (|miscompare);
      done <= done || last[4];
    end
  end

endmodule
