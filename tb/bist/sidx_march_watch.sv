package sidx_march_pkg;

  // what one macro saw of a BIST run, at its own pins
  class march_record;
    string   name;
    int      rows;
    int      width;
    int      operations;
    int      reads;
    int      wrong_reads;
    int      pin_errors;
    string   first_error;
    string   first_wrong_read;
    int      flag_cycles;
    int      flag_unknown;
    realtime first_time;
    realtime last_time;

    function new(string name, int rows, int width);
      this.name = name;
      this.rows = rows;
      this.width = width;
      clear();
    endfunction

    function void clear();
      operations = 0;
      reads = 0;
      wrong_reads = 0;
      pin_errors = 0;
      first_error = "";
      first_wrong_read = "";
      flag_cycles = 0;
      flag_unknown = 0;
      first_time = 0;
      last_time = 0;
    endfunction

    function void pin_error(string text);
      if (pin_errors == 0) begin
        first_error = $sformatf("%s at %0.3f ns", text, $realtime);
      end
      pin_errors++;
    endfunction

    function int march_length();
      return 10 * rows;
    endfunction
  endclass

  march_record records[$];
  bit armed;

  // Operation k of March C- on a macro of the given rows: up w0, up r0 w1,
  // up r1 w0, down r0 w1, down r1 w0, up r0.
  function automatic void march_operation(int rows, int k, output int element, output int row,
                                          output bit write, output bit value);
    int pair;
    if (k < rows) begin
      element = 0;
      row = k;
      write = 1'b1;
      value = 1'b0;
    end else if (k < 9 * rows) begin
      element = 1 + (k - rows) / (2 * rows);
      pair = ((k - rows) % (2 * rows)) / 2;
      write = ((k - rows) % 2) == 1;
      row = (element >= 3) ? rows - 1 - pair : pair;
      value = (element == 1 || element == 3) ? write : !write;
    end else begin
      element = 5;
      row = k - 9 * rows;
      write = 1'b0;
      value = 1'b0;
    end
  endfunction

endpackage

module sidx_march_watch #(
  parameter string NAME = "",
  parameter int    ROWS = 256,
  parameter int    WIDTH = 64,
  parameter bit    FLAG_INVERTED = 1'b1
) (
  input logic                    clk,
  input logic                    bist_mode,
  input logic                    ce,
  input logic                    we,
  input logic [$clog2(ROWS)-1:0] addr,
  input logic [WIDTH-1:0]        wdata,
  input logic [WIDTH-1:0]        rdata,
  input logic                    flag
);

  import sidx_march_pkg::*;

  march_record record;
  bit          reading;
  bit          read_value;
  int          read_row;
  int          read_element;

  initial begin
    record = new(NAME, ROWS, WIDTH);
    records.push_back(record);
  end

  // Pins are sampled at the falling edge, where they hold what the macro
  // takes at the next rising edge, and the read data of the access before.
  always @(negedge clk) begin
    int  element;
    int  row;
    bit  write;
    bit  value;

    if (!armed) begin
      reading = 1'b0;
    end else begin
      if (reading && rdata !== {WIDTH{read_value}}) begin
        if (record.wrong_reads == 0) begin
          record.first_wrong_read = $sformatf("row %0d in element %0d read %0d bit%s wrong against all %s, %0d unknown",
                                              read_row, read_element, $countbits(rdata ^ {WIDTH{read_value}}, 1'b1),
                                              $countbits(rdata ^ {WIDTH{read_value}}, 1'b1) == 1 ? "" : "s",
                                              read_value ? "ones" : "zeros", $countbits(rdata, 1'bx, 1'bz));
        end
        record.wrong_reads++;
      end
      reading = 1'b0;

      // the engine's compare flag for this macro
      if ($isunknown(flag)) begin
        record.flag_unknown++;
      end else if (flag != FLAG_INVERTED) begin
        record.flag_cycles++;
      end

      if (bist_mode === 1'b1) begin
        if ($isunknown(ce)) begin
          record.pin_error("ce_in unknown");
        end else if (ce) begin
          if (record.operations >= record.march_length()) begin
            record.pin_error($sformatf("access %0d past the end of the march", record.operations + 1));
          end else begin
            march_operation(ROWS, record.operations, element, row, write, value);
            if (we !== write || addr !== row || (write && wdata !== {WIDTH{value}})) begin
              record.pin_error($sformatf("operation %0d (element %0d row %0d %s%0d) found we_in %b addr_in %0d wd_in %s",
                                         record.operations, element, row, write ? "w" : "r", value, we, addr,
                                         wdata === '0 ? "zeros" : wdata === '1 ? "ones" : "mixed"));
            end
            if (record.operations == 0) begin
              record.first_time = $realtime;
            end
            record.last_time = $realtime;
            if (!write) begin
              reading = 1'b1;
              read_value = value;
              read_row = row;
              read_element = element;
              record.reads++;
            end
            record.operations++;
          end
        end
      end else if (bist_mode !== 1'b0) begin
        record.pin_error("bist_mode unknown");
      end
    end
  end

endmodule
