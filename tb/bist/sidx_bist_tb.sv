module sidx_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sidx_fault_pkg::*;
  import sidx_march_pkg::*;

  localparam real PERIOD_NS = 0.6779;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.37;
  localparam int  MACROS = 88;
  localparam int  RESET_CYCLES = 64;
  localparam int  ACK_LIMIT = 400;
  localparam int  READY_LIMIT = 20000;
  localparam int  RUN_LIMIT = 6000;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [31:0] ID_VALUE = 32'h5349_4458;
  localparam bit [31:0] BIST_START = 32'h1;

  localparam bit [31:0] STATUS_READY = 32'h001;
  localparam bit [31:0] STATUS_CLEAR_BUSY = 32'h002;
  localparam bit [31:0] STATUS_BIST_BUSY = 32'h004;
  localparam bit [31:0] STATUS_BIST_DONE = 32'h008;
  localparam bit [31:0] STATUS_BIST_FAIL = 32'h010;
  localparam bit [31:0] STATUS_FAIL_COMPOSER = 32'h020;

  logic         clk;
  logic         rst_n;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [511:0] beat_data = '0;
  logic [3:0]   beat_msg_valid = '0;
  logic [23:0]  beat_msg_offset = '0;
  logic [7:0]   beat_msg_type = '0;
  logic [3:0]   res_valid;
  logic [3:0]   res_hit;
  logic [55:0]  res_id;
  logic [63:0]  res_seq;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [199:0] scan_in = '0;
  logic [199:0] scan_out;

  sidx_top dut (.*);

  // a watch on the pins of every macro, with its engine's compare flag
  `include "sidx_bist_macros.svh"

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  longint cycles;

  always @(posedge clk) begin
    cycles++;
  end

  int passed;
  int failed;
  int runs;

  function automatic void check(bit good, string text);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", text);
      $error("%s", text);
    end
  endfunction

  // register port, four-phase, with the acknowledge sampled at the falling edge
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      check(1'b0, $sformatf("no reg_ack within %0d reg_clk cycles for %s of %04h", ACK_LIMIT, write ? "a write" : "a read", address));
      read_data = 32'hDEAD_BEEF;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      check(1'b0, $sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
    end
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 0, data);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // poll STATUS until READY, noting whether a clear was seen on the way
  task automatic wait_ready(input string what, input longint limit, output bit [31:0] status, output bit clear_seen);
    longint start;
    start = cycles;
    clear_seen = 1'b0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[0] && (status & (STATUS_CLEAR_BUSY | STATUS_BIST_BUSY)) != 0) begin
        check(1'b0, $sformatf("%s: STATUS %08h has READY with a clear or BIST run under way", what, status));
      end
      clear_seen |= (status & STATUS_CLEAR_BUSY) != 0;
    end while (!status[0] && cycles - start < limit);
    if (!status[0]) begin
      check(1'b0, $sformatf("%s: STATUS.READY still low after %0d cycles (STATUS %08h)", what, cycles - start, status));
    end
  endtask

  function automatic bit [31:0] partition_bit(string path);
    if (path.substr(0, 10) == "u_composer.") begin
      return STATUS_FAIL_COMPOSER;
    end
    for (int s = 0; s < 4; s++) begin
      if (path.substr(0, 8) == $sformatf("u_slice%0d.", s)) begin
        return STATUS_FAIL_COMPOSER << (s + 1);
      end
    end
    check(1'b0, $sformatf("fault path %s names no partition", path));
    return 0;
  endfunction

  function automatic int march_cycles(march_record record);
    return int'((record.last_time - record.first_time) / PERIOD_NS) + 1;
  endfunction

  // One BIST run from the register port, with a stuck bit in the macro named
  // (none if empty), and the result of every macro judged.
  task automatic bist_run(input string label, input string fault, input int row, input int bit_index, input bit value,
                          input string unexpected = "");
    bit [31:0] status;
    bit [31:0] expected;
    bit        clear_seen;
    longint    ack_cycle;
    longint    ready_cycle;
    int        macro_passed;
    int        march_long;
    int        march_short;

    runs++;
    fault_clear();
    if (fault != "") begin
      fault_add_stuck({fault, ".u_ram"}, row, bit_index, value);
      $display("bist %s: row %0d bit %0d of %s stuck at %0d", label, row, bit_index, fault, value);
    end
    if (unexpected != "") begin
      fault_add_stuck({unexpected, ".u_ram"}, 5, 3, 1'b1);
      $display("bist %s: row 5 bit 3 of %s stuck at 1, which the run does not expect", label, unexpected);
    end
    foreach (records[i]) begin
      records[i].clear();
    end

    armed = 1'b1;
    reg_write(REG_CONTROL, BIST_START);
    ack_cycle = cycles;
    reg_read(REG_STATUS, status);
    check((status & (STATUS_READY | STATUS_BIST_BUSY)) == STATUS_BIST_BUSY,
          $sformatf("%s: STATUS %08h right after BIST_START, expected BIST_BUSY without READY", label, status));
    wait_ready(label, RUN_LIMIT, status, clear_seen);
    ready_cycle = cycles;
    armed = 1'b0;
    check(clear_seen, $sformatf("%s: STATUS.CLEAR_BUSY never read high during the clear after the run", label));

    expected = STATUS_READY | STATUS_BIST_DONE;
    if (fault != "") begin
      expected |= STATUS_BIST_FAIL | partition_bit(fault);
    end
    check(status == expected, $sformatf("%s: STATUS %08h after the run, expected %08h", label, status, expected));
    $display("bist %s: STATUS %08h, READY %0d cycles after BIST_START was acknowledged", label, status, ready_cycle - ack_cycle);

    // every macro: the whole march at its pins, what it read back, and its flag
    march_long = 0;
    march_short = 0;
    macro_passed = 0;
    foreach (records[i]) begin
      march_record record = records[i];
      bit faulty = record.name == fault;
      bit complete = record.operations == record.march_length() && record.pin_errors == 0 && record.flag_unknown == 0;
      string seen = $sformatf("%0d of %0d operations in %0d cycles, %0d of %0d reads wrong, flag set in %0d cycles",
                              record.operations, record.march_length(), march_cycles(record), record.wrong_reads,
                              record.reads, record.flag_cycles);
      if (record.rows == 256) begin
        march_long = march_cycles(record) > march_long ? march_cycles(record) : march_long;
      end else begin
        march_short = march_cycles(record) > march_short ? march_cycles(record) : march_short;
      end
      if (!complete) begin
        check(1'b0, $sformatf("macro %s %s: %s%s%s", label, record.name, seen,
                              record.pin_errors != 0 ? $sformatf(", %0d pin errors, first %s", record.pin_errors, record.first_error) : "",
                              record.flag_unknown != 0 ? $sformatf(", flag unknown in %0d cycles", record.flag_unknown) : ""));
      end else if (faulty) begin
        check(record.wrong_reads > 0 && record.flag_cycles > 0,
              $sformatf("macro %s %s: planted fault %s: %s", label, record.name,
                        record.flag_cycles > 0 ? "flagged" : "not flagged", seen));
        if (record.wrong_reads > 0 && record.flag_cycles > 0) begin
          $display("macro %s %s: fault found, %s; first %s", label, record.name, seen, record.first_wrong_read);
        end
      end else begin
        check(record.wrong_reads == 0 && record.flag_cycles == 0, $sformatf("macro %s %s: %s%s", label, record.name, seen,
              record.wrong_reads != 0 ? $sformatf(", first %s", record.first_wrong_read) : ""));
        if (record.wrong_reads == 0 && record.flag_cycles == 0) begin
          macro_passed++;
          $display("macro %s %s: pass, %s", label, record.name, seen);
        end
      end
    end
    $display("bist %s: %0d of %0d macros pass, march %0d cycles on the 256-row macros and %0d on the 64-row macros",
             label, macro_passed, records.size(), march_long, march_short);
    fault_clear();
  endtask

  initial begin
    bit [31:0] status;
    bit [31:0] id;
    bit        clear_seen;
    string     unexpected;
    realtime   started;

    if (!$value$plusargs("plant_unexpected=%s", unexpected)) begin
      unexpected = "";
    end

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    check(records.size() == MACROS, $sformatf("%0d macros watched, expected %0d", records.size(), MACROS));
    wait_ready("after reset", READY_LIMIT, status, clear_seen);
    reg_read(REG_ID, id);
    check(id == ID_VALUE, $sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    check(status == STATUS_READY, $sformatf("STATUS %08h after reset, expected %08h", status, STATUS_READY));

    // a clean pass, then one stuck bit at a time in a strike, a composer and an expiry macro
    started = $realtime;
    bist_run("clean", "", 0, 0, 1'b0, unexpected);
    bist_run("slice", "u_slice2.u_strike_b3_w1", 200, 127, 1'b1);
    bist_run("composer", "u_composer.u_root_b1_w0", 0, 0, 1'b0);
    bist_run("expiry", "u_slice1.u_expiry3", 63, 255, 1'b0);

    // a longer check of which flag belongs to which macro, outside the default run
    if ($test$plusargs("every_macro")) begin
      for (int i = 0; i < MACROS && i < records.size(); i++) begin
        bist_run($sformatf("macro%0d", i), records[i].name, (37 * i) % records[i].rows, (53 * i) % records[i].width, 1'(i));
      end
    end

    $display("bist sidx_top: %0d macros, %0d runs from the register port in %0d core cycles (%0d since reset)",
             records.size(), runs, int'(($realtime - started) / PERIOD_NS), cycles - RESET_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
