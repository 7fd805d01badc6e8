module sidx_slice_scrub
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  flush,

  input  logic [PORTS-1:0]      read_valid,
  input  logic [3:0]            read_bank [PORTS],
  input  logic [31:0]           read_row [PORTS],
  input  logic [ENTRY_BITS-1:0] read_entry [PORTS][8],
  input  logic [7:0]            read_corrected [PORTS],
  input  logic [7:0]            read_uncorrectable [PORTS],

  input  strike_bypass_t        bypass [STRIKE_BYPASS_STAGES * PORTS],
  input  logic [3:0]            strike_busy,

  output logic                  held,
  output logic                  write,
  output logic [3:0]            write_bank,
  output logic [3:0]            write_way,
  output logic [7:0]            write_row,
  output logic [127:0]          write_data
);

  localparam int ENTRIES = STRIKE_BYPASS_STAGES * PORTS;

  logic [3:0]       way_fixable [PORTS];
  logic [PORTS-1:0] port_fixable;
  logic [PORTS-1:0] port_take;
  logic [3:0]       take_way;
  logic [3:0]       take_bank;
  logic [7:0]       take_row;
  logic [56:0]      take_data [2];
  logic             take_written;
  logic             take;

  logic [3:0]       held_bank;
  logic [3:0]       held_way;
  logic [7:0]       held_row;
  logic [56:0]      held_data [2];
  logic             held_written;

  // a row with a corrected entry and no double error
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 4; w++) begin
        way_fixable[p][w] = |read_corrected[p][2*w +: 2] && !(|read_uncorrectable[p][2*w +: 2]);
      end
      port_fixable[p] = read_valid[p] && |way_fixable[p];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_take[p] = port_fixable[p] && !seen;
      seen = seen || port_fixable[p];
    end
  end

  always_comb begin
    take_way = '0;
    take_bank = '0;
    take_row = '0;
    take_data[0] = '0;
    take_data[1] = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] way;
      way = first_set4(way_fixable[p]);
      if (port_take[p]) begin
        take_way = take_way | way;
        take_bank = take_bank | read_bank[p];
      end
      for (int w = 0; w < 4; w++) begin
        if (port_take[p] && way[w]) begin
          take_row = take_row | read_row[p][8*w +: 8];
          take_data[0] = take_data[0] | {2'b00, read_entry[p][2*w]};
          take_data[1] = take_data[1] | {2'b00, read_entry[p][2*w + 1]};
        end
      end
    end
  end

  // the row must not have been written since it was read
  always_comb begin
    take_written = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (bypass[j].valid && |(bypass[j].bank_select & take_bank) && bypass[j].row == take_row
          && |(bypass[j].slot_select & {{2{take_way[3]}}, {2{take_way[2]}}, {2{take_way[1]}}, {2{take_way[0]}}})) begin
        take_written = 1'b1;
      end
    end
  end

  always_comb begin
    held_written = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (bypass[p].valid && |(bypass[p].bank_select & held_bank) && bypass[p].row == held_row
          && |(bypass[p].slot_select & {{2{held_way[3]}}, {2{held_way[2]}}, {2{held_way[1]}}, {2{held_way[0]}}})) begin
        held_written = 1'b1;
      end
    end
  end

  // one row, written when its bank is free
  assign take = !held && |port_take && !take_written;
  assign write = held && !held_written && !(|(held_bank & strike_busy));

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= 1'b0;
    end else if (take) begin
      held <= 1'b1;
    end else if (write || held_written) begin
      held <= 1'b0;
    end
  end

  // an empty buffer loads every offered row, and holds once it takes one
  always_ff @(posedge clk) begin
    if (!held && |port_take) begin
      held_bank <= take_bank;
      held_way <= take_way;
      held_row <= take_row;
      held_data <= take_data;
    end
  end

  assign write_bank = held_bank;
  assign write_way = held_way;
  assign write_row = held_row;

  // encoded after the buffer, which holds still until the write
  for (genvar e = 0; e < 2; e++) begin : g_enc
    sidx_secded_enc u_enc (
      .data (held_data[e]),
      .code (write_data[64*e +: 64])
    );
  end

endmodule
