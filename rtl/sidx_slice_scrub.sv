module sidx_slice_scrub
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic             clk,
  input  logic             flush,

  input  logic [PORTS-1:0] read_valid,
  input  logic [3:0]       read_bank [PORTS],
  input  logic [31:0]      read_row [PORTS],
  input  logic [3:0]       read_corrected [PORTS],
  input  logic [3:0]       read_uncorrectable [PORTS],
  input  logic [3:0]       read_taken [PORTS],
  input  logic [15:0]      macro_uncorrectable,

  input  strike_bypass_t   bypass [STRIKE_BYPASS_STAGES * PORTS],
  input  logic [3:0]       write_load [4],
  input  logic [3:0]       series_bank,
  input  logic [3:0]       series_issued,
  input  logic [3:0]       strike_busy,

  output logic             held,
  output logic             write,
  output logic             read,
  output logic             refill,
  output logic [3:0]       write_bank,
  output logic [3:0]       write_way,
  output logic [7:0]       write_row
);

  localparam int ENTRIES = STRIKE_BYPASS_STAGES * PORTS;

  logic [3:0]       way_fixable [PORTS];
  logic [PORTS-1:0] port_fixable;
  logic [PORTS-1:0] port_take;
  logic             take;
  logic [3:0]       take_bank;
  logic [3:0]       take_way;
  logic [7:0]       take_row;
  logic             take_written;
  logic             take_taken;
  logic             displaced;
  logic             written;
  logic             refill_failed;

  logic [3:0]       held_bank;
  logic [3:0]       held_way;
  logic [7:0]       held_row;
  logic             present;
  logic [3:0]       refilling;

  // candidates: a corrected entry with no double error. A row that its write
  // data register did not take, since the register was busy with an earlier
  // row, is held as displaced and read again.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      way_fixable[p] = read_corrected[p] & ~read_uncorrectable[p];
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
    take_taken = 1'b0;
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
          take_taken = take_taken | read_taken[p][w];
        end
      end
    end
  end

  // the row must not have been written since it was read, checked for
  // every candidate in parallel
  always_comb begin
    take_written = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] way;
      way = first_set4(way_fixable[p]);
      for (int w = 0; w < 4; w++) begin
        logic hit;
        hit = 1'b0;
        for (int j = 0; j < ENTRIES; j++) begin
          if (bypass[j].valid && |(bypass[j].bank_select & read_bank[p]) && bypass[j].row == read_row[p][8*w +: 8]
              && |bypass[j].slot_select[2*w +: 2]) begin
            hit = 1'b1;
          end
        end
        if (port_take[p] && way[w] && hit) begin
          take_written = 1'b1;
        end
      end
    end
  end

  // An insert into the held row drops it. The newest bypass entries hold
  // every insert decided since the take.
  always_comb begin
    written = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      for (int w = 0; w < 4; w++) begin
        if (bypass[j].valid && |(bypass[j].bank_select & held_bank) && bypass[j].row == held_row
            && held_way[w] && |bypass[j].slot_select[2*w +: 2]) begin
          written = 1'b1;
        end
      end
    end
  end

  // The row waits in the write data register beside its macro. A series
  // definition of the bank takes that register at the end of its stage 13,
  // and a definition that loads the same way without inserting changes it.
  always_comb begin
    displaced = |(held_bank & series_bank);
    for (int b = 0; b < 4; b++) begin
      if (held_bank[b] && |(write_load[b] & held_way)) begin
        displaced = 1'b1;
      end
    end
  end

  // A displaced row is read again in a free cycle of its bank and taken and
  // corrected in place like the row of a lookup. The read waits while a
  // series definition issued one or two cycles before still has to load and
  // write the register.
  assign read = held && !present && !(|refilling) && !written && !(|(held_bank & (strike_busy | series_issued)));
  assign refill = held && refilling[2];

  always_ff @(posedge clk) begin
    if (flush || !held) begin
      refilling <= '0;
    end else begin
      refilling <= {refilling[2:0], read};
    end
  end

  // a row that reads back with a double error is dropped
  always_comb begin
    refill_failed = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (refilling[3] && held_bank[i/4] && held_way[i%4] && macro_uncorrectable[i]) begin
        refill_failed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!held) begin
      present <= take_taken && !(|(take_bank & series_bank));
    end else if (displaced) begin
      present <= 1'b0;
    end else if (refilling[3]) begin
      present <= 1'b1;
    end
  end

  // one row, written when its bank is free and the row is in the register
  assign take = !held && |port_take && !take_written;
  assign write = held && present && !(|(held_bank & (series_bank | strike_busy)));

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= 1'b0;
    end else if (take) begin
      held <= 1'b1;
    end else if (write || written || refill_failed) begin
      held <= 1'b0;
    end
  end

  // an empty buffer loads every offered row, and holds once it takes one
  always_ff @(posedge clk) begin
    if (!held && |port_take) begin
      held_bank <= take_bank;
      held_way <= take_way;
      held_row <= take_row;
    end
  end

  assign write_bank = held_bank;
  assign write_way = held_way;
  assign write_row = held_row;

endmodule
