package sidx_tb_pkg;

  import sidx_pkg::LANES;
  import sidx_pkg::PORTS;
  import sidx_pkg::ROOT_QUEUE_DEPTH;
  import sidx_pkg::STASH_DEPTH;
  import sidx_hash_pkg::*;
  import sidx_model_pkg::*;
  import sidx_fault_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_LIMIT = 17;
  localparam int STAGES = 16;
  localparam int HOLD_LEVEL = STASH_DEPTH - LANES + 1;

  // issue cycles of a beat of four messages
  localparam int BEAT_CYCLES = (4 + LANES - 1) / LANES;
  localparam int ROOT_HOLD = 1;
  localparam int ROOT_WRITE = 5;
  localparam int STRIKE_WRITE = 5;
  localparam int STRIKE_HOLD = 2;
  localparam int EXPIRY_WRITE = 3;
  localparam int RESET_EDGE = 24;
  localparam int REG_RESET_EDGE = 3;
  localparam int HANG_CYCLES = 4000;
  localparam int CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 2560;
  localparam bit [31:0] ID_VALUE = 32'h5349_4458;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_ROOTS = 16'h000C;
  localparam bit [15:0] REG_SERIES_NEXT = 16'h0010;
  localparam bit [15:0] REG_SERIES_RETURNED = 16'h0014;
  localparam bit [15:0] REG_STASH = 16'h0018;
  localparam bit [15:0] REG_LOOKUPS = 16'h0020;
  localparam bit [15:0] REG_HITS = 16'h0024;
  localparam bit [15:0] REG_CONFLICTS = 16'h0028;
  localparam bit [15:0] REG_CORRECTED = 16'h002C;
  localparam bit [15:0] REG_UNCORRECTED = 16'h0030;
  localparam bit [15:0] REG_PARITY = 16'h0034;
  localparam bit [15:0] REG_REFUSED = 16'h0038;
  localparam bit [15:0] REG_NONASCII = 16'h003C;

  localparam bit [31:0] BIST_START = 32'h1;
  localparam bit [31:0] CLEAR = 32'h2;
  localparam bit [31:0] COUNTERS_CLEAR = 32'h4;

  localparam bit [31:0] STATUS_READY = 32'h001;
  localparam bit [31:0] STATUS_CLEAR_BUSY = 32'h002;
  localparam bit [31:0] STATUS_BIST_BUSY = 32'h004;
  localparam bit [31:0] STATUS_BIST_DONE = 32'h008;
  localparam bit [31:0] STATUS_BIST_FAIL = 32'h010;
  localparam bit [31:0] STATUS_FAIL_COMPOSER = 32'h020;

  // xorshift, so that a run repeats whatever the simulator seeds
  class sidx_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit [47:0] root_of(string text);
    bit [47:0] root;
    root = {6{8'h20}};
    for (int i = 0; i < 6 && i < text.len(); i++) begin
      root[8*i +: 8] = text[i];
    end
    return root;
  endfunction

  function automatic bit [47:0] random_root(sidx_random random, int shortest = 1, int longest = 6);
    bit [47:0] root;
    int length;
    root = {6{8'h20}};
    length = shortest + random.below(longest - shortest + 1);
    for (int i = 0; i < length; i++) begin
      root[8*i +: 8] = 8'(65 + random.below(26));
    end
    return root;
  endfunction

  function automatic sidx_key_t make_key(bit [47:0] root, int expiry, int strike, bit put);
    sidx_key_t key;
    key.root = root;
    key.expiry = 15'(expiry);
    key.strike = 27'(strike);
    key.put = put;
    return key;
  endfunction

  // one 16-byte record, bytes past the beat dropped
  function automatic void put_record(sidx_beat beat, int slot, int offset, bit [1:0] kind, sidx_key_t key,
                                     bit [15:0] seq, bit [15:0] expiry_high = 0, bit [3:0] strike_spare = 0,
                                     bit [15:0] tail = 0);
    bit [7:0] record[16];
    bit [15:0] expiry_word;
    bit [31:0] strike_word;
    for (int i = 0; i < 6; i++) begin
      record[i] = key.root[8*i +: 8];
    end
    expiry_word = {expiry_high[15], key.expiry};
    strike_word = {key.put, strike_spare, key.strike};
    record[6] = expiry_word[7:0];
    record[7] = expiry_word[15:8];
    for (int i = 0; i < 4; i++) begin
      record[8 + i] = strike_word[8*i +: 8];
    end
    record[12] = seq[7:0];
    record[13] = seq[15:8];
    record[14] = tail[7:0];
    record[15] = tail[15:8];
    for (int i = 0; i < 16; i++) begin
      if (offset + i <= 63) begin
        beat.data[8*(offset + i) +: 8] = record[i];
      end
    end
    beat.msg_valid[slot] = 1'b1;
    beat.offset[6*slot +: 6] = 6'(offset);
    beat.msg_type[2*slot +: 2] = kind;
  endfunction

  // slot s at byte 16*s
  function automatic void add_message(sidx_beat beat, int slot, bit [1:0] kind, sidx_key_t key, bit [15:0] seq);
    put_record(beat, slot, 16 * slot, kind, key, seq);
  endfunction

  function automatic string macro_root(int bank, int way);
    return $sformatf("u_composer.u_root_b%0d_w%0d.u_ram", bank, way);
  endfunction

  function automatic string macro_strike(int slice, int bank, int way);
    return $sformatf("u_slice%0d.u_strike_b%0d_w%0d.u_ram", slice, bank, way);
  endfunction

  function automatic string macro_expiry(int slice, int macro);
    return $sformatf("u_slice%0d.u_expiry%0d.u_ram", slice, macro);
  endfunction

  // vectors over the low width bits that every mask maps to zero
  function automatic void hash_kernel(input bit [90:0] masks[$], input int width, output bit [90:0] basis[$]);
    bit [90:0] matrix[$];
    int pivot_column[$];
    int rank;
    int found;
    bit [90:0] swap;
    bit [90:0] vector;
    bit is_pivot;
    basis.delete();
    foreach (masks[j]) begin
      matrix.push_back(masks[j] & ((91'b1 << width) - 1));
    end
    rank = 0;
    for (int column = 0; column < width && rank < matrix.size(); column++) begin
      found = -1;
      for (int r = rank; r < matrix.size(); r++) begin
        if (matrix[r][column]) begin
          found = r;
          break;
        end
      end
      if (found < 0) begin
        continue;
      end
      swap = matrix[rank];
      matrix[rank] = matrix[found];
      matrix[found] = swap;
      for (int r = 0; r < matrix.size(); r++) begin
        if (r != rank && matrix[r][column]) begin
          matrix[r] ^= matrix[rank];
        end
      end
      pivot_column.push_back(column);
      rank++;
    end
    for (int column = 0; column < width; column++) begin
      is_pivot = 1'b0;
      foreach (pivot_column[r]) begin
        if (pivot_column[r] == column) begin
          is_pivot = 1'b1;
        end
      end
      if (is_pivot) begin
        continue;
      end
      vector = '0;
      vector[column] = 1'b1;
      for (int r = 0; r < rank; r++) begin
        if (matrix[r][column]) begin
          vector[pivot_column[r]] = 1'b1;
        end
      end
      basis.push_back(vector);
    end
  endfunction

  // keys that share the strike bank and every way row differ only in expiry, strike and put
  function automatic void strike_kernel(output bit [90:0] basis[$]);
    bit [90:0] masks[$];
    for (int j = 0; j < 34; j++) begin
      masks.push_back(STRIKE_MASK[j]);
    end
    hash_kernel(masks, 43, basis);
  endfunction

  // roots that share the root bank and both way rows
  function automatic void root_kernel(output bit [90:0] basis[$]);
    bit [90:0] masks[$];
    for (int j = 0; j < 18; j++) begin
      masks.push_back(91'(ROOT_MASK[j]));
    end
    hash_kernel(masks, 42, basis);
  endfunction

  // preimage of a linear hash, 0 when there is none
  function automatic bit solve_masks(input bit [90:0] masks[$], input int width, input bit [63:0] target,
                                     inout bit [90:0] value);
    bit [90:0] rows[$];
    bit rhs[$];
    int pivot_column[$];
    int rank;
    int found;
    bit [90:0] swap_row;
    bit swap_bit;
    foreach (masks[j]) begin
      rows.push_back(masks[j] & ((91'b1 << width) - 1));
      rhs.push_back(target[j] ^ (^(masks[j] & value)));
    end
    rank = 0;
    for (int column = 0; column < width && rank < rows.size(); column++) begin
      found = -1;
      for (int r = rank; r < rows.size(); r++) begin
        if (rows[r][column]) begin
          found = r;
          break;
        end
      end
      if (found < 0) begin
        continue;
      end
      swap_row = rows[rank];
      rows[rank] = rows[found];
      rows[found] = swap_row;
      swap_bit = rhs[rank];
      rhs[rank] = rhs[found];
      rhs[found] = swap_bit;
      for (int r = 0; r < rows.size(); r++) begin
        if (r != rank && rows[r][column]) begin
          rows[r] ^= rows[rank];
          rhs[r] ^= rhs[rank];
        end
      end
      pivot_column.push_back(column);
      rank++;
    end
    for (int r = rank; r < rows.size(); r++) begin
      if (rhs[r]) begin
        return 1'b0;
      end
    end
    for (int r = 0; r < rank; r++) begin
      if (rhs[r]) begin
        value[pivot_column[r]] = ~value[pivot_column[r]];
      end
    end
    return 1'b1;
  endfunction

  function automatic bit [47:0] root_from_bits(bit [41:0] bits);
    bit [47:0] root;
    for (int i = 0; i < 6; i++) begin
      root[8*i +: 8] = {1'b0, bits[7*i +: 7]};
    end
    return root;
  endfunction

  class sidx_bench;

    virtual sidx_tb_if vif;

    // run settings
    string      test_name;
    int         seed;
    real        period_ns;
    real        reg_period_ns;
    real        reg_phase_ns;
    int         cycle_limit;
    bit         trace;

    sidx_model  model;
    sidx_random random;

    // sampled outputs
    event       clock_tick;
    event       reg_tick;
    bit         beat_ready_now;
    bit [3:0]   result_valid;
    bit [3:0]   result_hit;
    bit [55:0]  result_id;
    bit [63:0]  result_seq;
    bit         reg_ack_now;
    bit [31:0]  reg_rdata_now;

    // scoreboard
    longint     cycle;
    int         errors;
    bit         checking;
    bit         finished;
    sidx_beat   pending[$];
    sidx_beat   outstanding[$];
    sidx_beat   offered;
    bit         offering;
    bit         accepted_now;
    bit         driver_noise;
    bit         clear_due;
    longint     accepted_beats;
    longint     first_accept_after;
    longint     result_beats;
    longint     last_progress;
    int         latency_max;
    int         bounded_latency_max;
    int         normal_latency;
    longint     window_offer_cycles;
    longint     window_results;
    int         window_latency_max;
    int         window_stage_latency;
    longint     stall_cycles;
    longint     pace_cycle;
    bit         rst_low_history[$];
    bit         core_in_reset;
    longint     core_run_cycle;
    realtime    core_reset_from;
    realtime    core_reset_until;
    int         reg_reset_edges;
    bit         reg_ack_seen;
    bit         reg_req_seen;
    int         reg_accesses;
    realtime    reg_edge_now;
    realtime    reg_edge_before;
    realtime    reg_request_time;
    realtime    reg_ack_time;
    bit [15:0]  next_seq;

    // stimulus tables
    bit [47:0]  used_roots[bit [47:0]];
    bit [47:0]  grid_root[$];
    int         grid_expiry[$];
    int         grid_expiries;
    sidx_key_t  grid_series[$];
    sidx_key_t  combo_series[4][4][$];
    int         history_strike[4][$];
    int         history_expiry[4][$];
    bit [3:0]   history_root[$];
    bit         claimed_slot[int];
    bit         claimed_strike[int];
    sidx_key_t  scrub_key[64][$];

    function new(virtual sidx_tb_if bus);
      vif = bus;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      trace = $test$plusargs("trace");
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.6779;
      end
      if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) begin
        reg_period_ns = 4.0;
      end
      reg_phase_ns = 1.37;
      cycle_limit = (test_name == "full" || test_name == "bist") ? 60000 : (test_name == "stash") ? 50000 : 30000;
      random = new(seed);
      model = new();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 100) begin
        $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, text);
      end
    endfunction

    function void note(string text);
      $display("note %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    function void on_clock_fall();
      if (accepted_now) begin
        offering = 1'b0;
        accepted_now = 1'b0;
      end
      if (!offering && pending.size() > 0) begin
        if (pending[0].gap > 0) begin
          pending[0].gap--;
        end else begin
          offered = pending.pop_front();
          offered.offer_cycle = cycle + 1;
          offering = 1'b1;
        end
      end
      vif.beat_valid = offering;
      if (offering) begin
        vif.beat_data = offered.data;
        vif.beat_msg_valid = offered.msg_valid;
        vif.beat_msg_offset = offered.offset;
        vif.beat_msg_type = offered.msg_type;
      end else if (driver_noise) begin
        for (int i = 0; i < 8; i++) begin
          vif.beat_data[64*i +: 64] = random.next();
        end
        vif.beat_msg_valid = 4'(random.next());
        vif.beat_msg_offset = 24'(random.next());
        vif.beat_msg_type = 8'(random.next());
      end
    endfunction

    function void on_clock(bit ready, bit [3:0] valid, bit [3:0] hit, bit [55:0] id, bit [63:0] seq);
      bit core_low;
      cycle = cycle + 1;
      beat_ready_now = ready;
      result_valid = valid;
      result_hit = hit;
      result_id = id;
      result_seq = seq;

      // the core follows rst_n as sampled RESET_EDGE - 1 edges earlier
      rst_low_history.push_back(!vif.rst_n);
      core_low = (rst_low_history.size() >= RESET_EDGE) ? rst_low_history.pop_front() : 1'b0;
      if (core_in_reset && !core_low) begin
        core_in_reset = 1'b0;
        core_run_cycle = cycle;
        core_reset_until = $realtime;
      end

      if (checking && !finished) begin
        if (core_in_reset) begin
          if (beat_ready_now) begin
            fail("beat_ready high while the core reset is in effect");
          end
          if (result_valid != 0) begin
            fail($sformatf("res_valid %b while the core reset is in effect", result_valid));
          end
        end else begin
          if (beat_ready_now && cycle - core_run_cycle < CLEAR_CYCLES) begin
            fail($sformatf("beat_ready high %0d edges after the core reset ended, before the clear could finish",
                           cycle - core_run_cycle));
          end
          if (vif.beat_valid && beat_ready_now) begin
            accept_offered();
          end
          if (offering && offered.window) begin
            window_offer_cycles++;
          end
          if (offering && !beat_ready_now && cycle != pace_cycle) begin
            stall_cycles++;
          end
          check_results();
        end
        if (outstanding.size() > 0 && cycle - last_progress > HANG_CYCLES) begin
          fail($sformatf("no result for %0d cycles with %0d beats outstanding", HANG_CYCLES, outstanding.size()));
          finish_run();
        end
        if (cycle > cycle_limit) begin
          fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
          finish_run();
        end
      end
      if (core_low && !core_in_reset) begin
        reset_takes_effect();
        core_in_reset = 1'b1;
        core_reset_from = $realtime;
      end
      -> clock_tick;
    endfunction

    // drop everything in flight
    function void reset_takes_effect();
      if (checking && outstanding.size() > 0) begin
        note($sformatf("core reset drops %0d beats in flight", outstanding.size()));
      end
      outstanding.delete();
      clear_due = 1'b0;
      model.clear();
      model.clear_counters();
    endfunction

    function void accept_offered();
      accepted_now = 1'b1;
      offered.accept_cycle = cycle;
      if (clear_due) begin
        if (outstanding.size() != 0) begin
          fail($sformatf("beat %s accepted while %0d beats from before the clear were still outstanding",
                         offered.label, outstanding.size()));
        end
        model.clear();
        clear_due = 1'b0;
      end
      if (first_accept_after == 0) begin
        first_accept_after = cycle;
      end
      model.accept(offered);
      accepted_beats++;

      // a beat of more messages than lanes keeps beat_ready low for the next cycle
      if (offered.issue_cycles() > 1) begin
        pace_cycle = cycle + 1;
      end
      if (outstanding.size() == 0) begin
        last_progress = cycle;
      end
      if (offered.msg_valid != 0) begin
        outstanding.push_back(offered);
      end
    endfunction

    // the stage table's latency, one more for each further issue cycle of the beat
    function int stage_latency(sidx_beat beat);
      return STAGES + beat.issue_cycles() - 1;
    endfunction

    function void check_results();
      sidx_beat beat;
      int latency;
      string error;
      if (result_valid == 4'b0000) begin
        return;
      end
      if (outstanding.size() == 0) begin
        fail($sformatf("result with no beat outstanding (res_valid %b)", result_valid));
        return;
      end
      beat = outstanding.pop_front();
      last_progress = cycle;
      result_beats++;
      beat.result_cycle = cycle;
      latency = int'(cycle - beat.accept_cycle);
      if (result_valid != beat.msg_valid) begin
        fail($sformatf("beat %s: res_valid %b, expected %b", beat.label, result_valid, beat.msg_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.msg_valid[lane] && result_valid[lane]) begin
          error = model.check(beat.outcome[lane], result_hit[lane], result_id[14*lane +: 14], result_seq[16*lane +: 16]);
          if (error != "") begin
            fail($sformatf("beat %s lane %0d: %s", beat.label, lane, error));
          end
        end
      end
      if (trace) begin
        $display("trace %s accepted %0d latency %0d", beat.label, beat.accept_cycle, latency);
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (beat.bounded) begin
        if (latency > bounded_latency_max) begin
          bounded_latency_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("beat %s: latency %0d edges, limit %0d", beat.label, latency, LATENCY_LIMIT));
        end
        if (beat.timed && latency != normal_latency) begin
          fail($sformatf("beat %s: latency %0d edges, %0d without the fault", beat.label, latency, normal_latency));
        end
      end
      if (beat.window) begin
        if (beat.bounded && latency != stage_latency(beat)) begin
          fail($sformatf("beat %s: latency %0d edges, the stage table gives %0d", beat.label, latency, stage_latency(beat)));
        end
        window_results += $countones(beat.msg_valid);
        if (latency > window_latency_max) begin
          window_latency_max = latency;
        end
        if (stage_latency(beat) > window_stage_latency) begin
          window_stage_latency = stage_latency(beat);
        end
      end
    endfunction

    function void on_reg_clock(bit ack, bit [31:0] rdata);
      reg_ack_now = ack;
      reg_rdata_now = rdata;
      reg_edge_before = reg_edge_now;
      reg_edge_now = $realtime;
      reg_reset_edges = vif.reg_rst_n ? 0 : reg_reset_edges + 1;
      if (checking && !finished) begin
        if (reg_reset_edges > REG_RESET_EDGE && reg_ack_now) begin
          fail("reg_ack high while reg_rst_n is in effect");
        end

        // reg_ack is a register, so a rise seen now was launched at the edge before
        if (reg_ack_now && !reg_ack_seen && reg_edge_before > core_reset_from
            && (core_in_reset || reg_edge_before < core_reset_until)) begin
          fail($sformatf("reg_ack rose at %0.3f ns, while the core reset was in effect (from %0.3f ns)",
                         reg_edge_before, core_reset_from));
        end
        if (vif.reg_rst_n && reg_ack_now && !reg_ack_seen && !reg_req_seen) begin
          fail("reg_ack rose with no request");
        end
        if (vif.reg_rst_n && !reg_ack_now && reg_ack_seen && reg_req_seen) begin
          fail("reg_ack fell while reg_req was still high");
        end
      end
      reg_ack_seen = reg_ack_now;
      reg_req_seen = vif.reg_req;
      -> reg_tick;
    endfunction

    // register access, four-phase
    task reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                    output bit [31:0] read_data, input int timeout = 400);
      int waited;
      @(negedge vif.reg_clk);
      vif.reg_we = write;
      vif.reg_addr = address;
      vif.reg_wdata = data;
      vif.reg_req = 1'b1;
      reg_request_time = $realtime;
      waited = 0;
      do begin
        @(reg_tick);
        waited++;
      end while (!reg_ack_now && waited < timeout);
      reg_ack_time = reg_edge_before;
      read_data = reg_rdata_now;
      if (!reg_ack_now) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of %04h", timeout, write ? "write" : "read", address));
        read_data = 32'hDEAD_BEEF;
      end else if (write && reg_rdata_now != 0) begin
        fail($sformatf("reg_rdata %08h after a write of %04h, expected 0", reg_rdata_now, address));
      end
      @(negedge vif.reg_clk);
      vif.reg_req = 1'b0;
      vif.reg_we = 1'b0;
      waited = 0;
      do begin
        @(reg_tick);
        waited++;
        if (reg_ack_now && read_data != reg_rdata_now && !write) begin
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", read_data, reg_rdata_now));
        end
      end while (reg_ack_now && waited < timeout);
      if (reg_ack_now) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", timeout));
      end
      reg_accesses++;
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      reg_access(1'b0, address, 0, data);
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] ignored;
      reg_access(1'b1, address, data, ignored);
    endtask

    task reg_expect(input bit [15:0] address, input bit [31:0] value, input string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data != value) begin
        fail($sformatf("%s: register %04h reads %08h (%0d), expected %08h (%0d)", what, address, data, data, value, value));
      end
    endtask

    // CORRECTED moves by step, and the next step counts from what it reads
    task corrected_step(inout bit [31:0] corrected, input int step, input string what);
      bit [31:0] now;
      reg_read(REG_CORRECTED, now);
      if (now != corrected + 32'(step)) begin
        fail($sformatf("%s: CORRECTED moved by %0d, expected %0d", what, now - corrected, step));
      end
      corrected = now;
    endtask

    // counters against the checked results
    task check_counters(input string what, input int corrected = 0, input int uncorrected = 0);
      bit [31:0] data;
      reg_expect(REG_LOOKUPS, 32'(model.lookups), {what, ", LOOKUPS"});
      reg_expect(REG_HITS, 32'(model.hits), {what, ", HITS"});
      reg_expect(REG_REFUSED, 32'(model.refused), {what, ", REFUSED"});
      reg_expect(REG_NONASCII, 32'(model.nonascii), {what, ", NONASCII"});
      reg_expect(REG_PARITY, 32'(model.parity), {what, ", PARITY"});
      reg_expect(REG_CORRECTED, 32'(corrected), {what, ", CORRECTED"});
      reg_expect(REG_UNCORRECTED, 32'(uncorrected), {what, ", UNCORRECTED"});
      reg_expect(REG_ROOTS, 32'(model.roots), {what, ", ROOTS"});
      check_series(what);
      reg_read(REG_STASH, data);
      if (data > STASH_DEPTH) begin
        fail($sformatf("%s: STASH reads %0d, more than %0d entries", what, data, STASH_DEPTH));
      end else if (model.both_taken == 0 && data != 0) begin
        fail($sformatf("%s: STASH reads %0d though no root found both its slots taken", what, data));
      end
    endtask

    // the run reached the case it was built for
    function void expect_reason(sidx_beat beat, int slot, string reason);
      if (beat.outcome[slot] == null || beat.outcome[slot].reason != reason) begin
        fail($sformatf("beat %s slot %0d: the model gives \"%s\", the run was built for \"%s\"", beat.label, slot,
                       (beat.outcome[slot] == null) ? "nothing" : beat.outcome[slot].reason, reason));
      end
    endfunction

    task expect_conflicts(inout bit [31:0] conflicts, input string what);
      bit [31:0] now;
      reg_read(REG_CONFLICTS, now);
      note($sformatf("%s: CONFLICTS %0d to %0d", what, conflicts, now));
      if (now != conflicts) begin
        fail($sformatf("%s: CONFLICTS moved by %0d over traffic without bank conflicts", what, now - conflicts));
      end
      conflicts = now;
    endtask

    task check_series(input string what);
      bit [31:0] next;
      bit [31:0] returned;
      string error;
      reg_read(REG_SERIES_NEXT, next);
      reg_read(REG_SERIES_RETURNED, returned);
      error = model.check_series_registers(int'(next), int'(returned));
      if (error != "") begin
        fail({what, ": ", error});
      end
    endtask

    // traffic helpers
    function bit [15:0] take_seq();
      next_seq = next_seq + 16'h1;
      return next_seq;
    endfunction

    function sidx_beat new_beat(string label, int gap = 0, bit bounded = 1'b0);
      sidx_beat beat;
      beat = new();
      beat.label = label;
      beat.gap = gap;
      beat.bounded = bounded;
      return beat;
    endfunction

    function void message(sidx_beat beat, int slot, bit [1:0] kind, sidx_key_t key);
      add_message(beat, slot, kind, key, take_seq());
    endfunction

    function void send(sidx_beat beat);
      pending.push_back(beat);
    endfunction

    // key on the given port of its slice, the slice's other ports taken by the companion, in one issue cycle
    function void on_port(sidx_beat beat, int port, bit [1:0] kind, sidx_key_t key, sidx_key_t companion);
      for (int p = 0; p < PORTS; p++) begin
        message(beat, p, (p == port) ? kind : LOOKUP, (p == port) ? key : companion);
      end
    endfunction

    // a beat of one message
    function sidx_beat lone_beat(string label, bit [1:0] kind, sidx_key_t key, int gap = 0,
                                 bit bounded = 1'b0, int slot = 0);
      sidx_beat beat;
      beat = new_beat(label, gap, bounded);
      message(beat, slot, kind, key);
      send(beat);
      return beat;
    endfunction

    function void single(string label, bit [1:0] kind, sidx_key_t key, int gap = 0, bit bounded = 1'b0);
      void'(lone_beat(label, kind, key, gap, bounded));
    endfunction

    // a lone lookup that must take the normal latency
    function void timed_lookup(string label, sidx_key_t key, int gap);
      sidx_beat beat;
      beat = lone_beat(label, LOOKUP, key, gap, 1'b1);
      beat.timed = 1'b1;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(clock_tick);
    endtask

    task quiesce(int extra = 24);
      while (pending.size() > 0 || offering || outstanding.size() > 0) begin
        @(clock_tick);
        if (finished) begin
          return;
        end
      end
      wait_cycles(extra);
    endtask

    task wait_accepted(longint count);
      while (accepted_beats < count) begin
        @(clock_tick);
      end
    endtask

    task wait_ready(input string what, input int limit = 20000);
      bit clear_seen;
      wait_ready_watch(what, clear_seen, limit);
    endtask

    // poll until ready
    task wait_ready_watch(input string what, output bit clear_seen, input int limit = 20000);
      bit [31:0] status;
      int polls;
      polls = 0;
      clear_seen = 1'b0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
        if (status[0] && (status & (STATUS_CLEAR_BUSY | STATUS_BIST_BUSY)) != 0) begin
          fail($sformatf("%s: STATUS %08h has READY with a clear or BIST run under way", what, status));
        end
        if (status & STATUS_CLEAR_BUSY) begin
          clear_seen = 1'b1;
        end
      end while (!status[0] && polls * reg_period_ns < limit * period_ns);
      if (!status[0]) begin
        fail($sformatf("%s: STATUS.READY still low after %0d cycles (STATUS %08h)", what, limit, status));
      end
    endtask

    function bit [47:0] fresh_root(int bank = -1, int shortest = 1);
      bit [47:0] root;
      do begin
        root = random_root(random, shortest, 6);
      end while (used_roots.exists(root) || (bank >= 0 && int'(root_bank(root)) != bank));
      used_roots[root] = root;
      return root;
    endfunction

    function void shuffle4(ref int order[4]);
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    endfunction

    // grid of roots: uid u has slice u%4 and root bank (u + u/4 + u/16) % 4
    function int grid_bank(int uid);
      return (uid + uid / 4 + uid / 16) % 4;
    endfunction

    function sidx_key_t grid_key(int uid, int expiry_index, int strike, bit put);
      return make_key(grid_root[uid], grid_expiry[uid * grid_expiries + expiry_index], strike, put);
    endfunction

    task setup_grid(int roots, int expiries, int strikes);
      sidx_beat beat;
      sidx_key_t key;
      int base;
      base = grid_root.size();
      grid_expiries = expiries;
      for (int uid = base; uid < base + roots; uid += 4) begin
        beat = new_beat($sformatf("grid root %0d", uid));
        for (int slice = 0; slice < 4; slice++) begin
          grid_root.push_back(fresh_root(grid_bank(uid + slice)));
          message(beat, slice, ROOT_DEF, make_key(grid_root[uid + slice], 0, 0, 0));
        end
        send(beat);
      end
      for (int uid = base; uid < base + roots; uid++) begin
        for (int index = 0; index < expiries; index++) begin
          grid_expiry.push_back(18000 + 97 * index + random.below(90));
        end
      end
      for (int index = 0; index < expiries; index++) begin
        for (int uid = base; uid < base + roots; uid += 4) begin
          beat = new_beat($sformatf("grid expiry %0d.%0d", uid, index));
          for (int slice = 0; slice < 4; slice++) begin
            message(beat, slice, EXPIRY_DEF, grid_key(uid + slice, index, 0, 0));
          end
          send(beat);
        end
      end
      for (int index = 0; index < expiries; index++) begin
        for (int strike = 0; strike < strikes; strike++) begin
          for (int uid = base; uid < base + roots; uid += 4) begin
            beat = new_beat($sformatf("grid series %0d.%0d.%0d", uid, index, strike));
            for (int slice = 0; slice < 4; slice++) begin
              key = grid_key(uid + slice, index, 1000 * (20 + random.below(400)) + 500 * random.below(2),
                             random.below(2));
              message(beat, slice, SERIES_DEF, key);
              grid_series.push_back(key);
              combo_series[slice][grid_bank(uid + slice)].push_back(key);
            end
            send(beat);
          end
        end
      end
      quiesce();
    endtask

    function int grid_uid_of(sidx_key_t key);
      foreach (grid_root[uid]) begin
        if (grid_root[uid] == key.root) begin
          return uid;
        end
      end
      return -1;
    endfunction

    // new root with both slots free
    function bit [47:0] roomy_root(int bank = -1);
      bit [47:0] root;
      int root_bank_value;
      int row0;
      int row1;
      forever begin
        root = fresh_root(bank);
        root_bank_value = int'(root_bank(root));
        row0 = int'(root_row(root, 0));
        row1 = int'(root_row(root, 1));
        if (!model.slot_used[root_bank_value][0][row0] && !model.slot_used[root_bank_value][1][row1]
            && !claimed_slot.exists(512 * root_bank_value + row0) && !claimed_slot.exists(512 * root_bank_value + 256 + row1)) begin
          break;
        end
      end
      claimed_slot[512 * root_bank_value + row0] = 1'b1;
      claimed_slot[512 * root_bank_value + 256 + row1] = 1'b1;
      return root;
    endfunction

    // writes and holds by issue cycle of the composer, which the slices share, since a message reaches its slice
    // a fixed number of cycles after its issue
    function void history_clear();
      for (int slice = 0; slice < 4; slice++) begin
        history_strike[slice].delete();
        history_expiry[slice].delete();
      end
      history_root.delete();
    endfunction

    // empty issue cycles for the next beat of a stream, the first returned
    function int history_open(int cycles);
      int first;
      first = history_root.size();
      for (int c = 0; c < cycles; c++) begin
        for (int slice = 0; slice < 4; slice++) begin
          history_strike[slice].push_back(-1);
          history_expiry[slice].push_back(-1);
        end
        history_root.push_back(4'b0000);
      end
      return first;
    endfunction

    // issue cycles that the beat did not fill
    function void history_close(int first, sidx_beat beat);
      while (history_root.size() > first + beat.issue_cycles()) begin
        for (int slice = 0; slice < 4; slice++) begin
          void'(history_strike[slice].pop_back());
          void'(history_expiry[slice].pop_back());
        end
        void'(history_root.pop_back());
      end
    endfunction

    // root bank hold and write, for a message issued in cycle at
    function bit root_bank_free(int bank, int at);
      if (at >= ROOT_HOLD && history_root[at - ROOT_HOLD][bank]) begin
        return 1'b0;
      end
      if (at >= ROOT_WRITE && history_root[at - ROOT_WRITE][bank]) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // strike and expiry writes, and the strike unit held for two cycles after a series definition
    function bit history_allows(int slice, int strike_bank_value, int expiry_macro, bit series, int at);
      if (strike_bank_value >= 0 && at >= STRIKE_WRITE && history_strike[slice][at - STRIKE_WRITE] == strike_bank_value) begin
        return 1'b0;
      end
      for (int distance = 1; series && distance <= STRIKE_HOLD; distance++) begin
        if (strike_bank_value >= 0 && at >= distance && history_strike[slice][at - distance] == strike_bank_value) begin
          return 1'b0;
        end
      end
      if (expiry_macro >= 0 && at >= EXPIRY_WRITE && history_expiry[slice][at - EXPIRY_WRITE] == expiry_macro) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void history_mark(int slice, int strike_write, int expiry_write, int at);
      history_strike[slice][at] = strike_write;
      history_expiry[slice][at] = expiry_write;
    endfunction

    // slots for the messages of a beat in the order wanted, or with each slice's messages spread over the issue
    // cycles where one cycle would take more messages of a slice than it has ports
    function void spread(input int slices[$], output int slot_of[$]);
      int count[4];
      int rank[$];
      int seen[4];
      int next;
      bit fits;
      fits = 1'b1;
      seen = '{default: 0};
      slot_of.delete();
      foreach (slices[i]) begin
        if (i % LANES == 0) begin
          count = '{default: 0};
        end
        count[slices[i]]++;
        fits &= count[slices[i]] <= PORTS;
        rank.push_back(seen[slices[i]]);
        seen[slices[i]]++;
        slot_of.push_back(i);
      end
      if (!fits) begin
        next = 0;
        for (int r = 0; r < slices.size(); r++) begin
          foreach (slices[i]) begin
            if (rank[i] == r) begin
              slot_of[i] = next;
              next++;
            end
          end
        end
      end
    endfunction

    // lookups on distinct root banks and slices, four unless fewer are asked for
    function sidx_beat lookup_beat(string label, int miss_percent, bit window, int count = 4);
      sidx_beat beat;
      sidx_key_t key;
      int banks[4];
      int slots[4];
      int pick;
      beat = new_beat(label, 0, 1'b1);
      beat.window = window;
      for (int i = 0; i < 4; i++) begin
        banks[i] = i;
        slots[i] = i;
      end
      shuffle4(banks);
      shuffle4(slots);
      for (int slice = 0; slice < count; slice++) begin
        pick = random.below(combo_series[slice][banks[slice]].size());
        key = combo_series[slice][banks[slice]][pick];
        if (random.chance(miss_percent)) begin
          key.strike = key.strike + 27'd1;
        end
        message(beat, slots[slice], LOOKUP, key);
      end
      return beat;
    endfunction

    // runs
    task test_workload();
      bit [31:0] conflicts_before;
      bit [31:0] conflicts_after;
      int window;
      real rate;
      window = 2400;
      setup_grid(64, 2, 4);
      reg_read(REG_CONFLICTS, conflicts_before);
      window_offer_cycles = 0;
      window_results = 0;
      window_latency_max = 0;
      window_stage_latency = 0;
      // as many lookups a beat as fill its issue cycles, with fewer lanes than four also beats of one issue cycle
      for (int i = 0; i < window; i++) begin
        send(lookup_beat($sformatf("window %0d", i), 6, 1'b1, (LANES < 4 && random.chance(50)) ? LANES : 4 / LANES * LANES));
      end
      quiesce();
      reg_read(REG_CONFLICTS, conflicts_after);
      if (conflicts_after != conflicts_before) begin
        fail($sformatf("CONFLICTS moved from %0d to %0d over a conflict-free window", conflicts_before, conflicts_after));
      end
      rate = real'(window_results) / (real'(LANES) * real'(window_offer_cycles));
      $display("FIGURE keys_per_lane_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", window_latency_max);
      note($sformatf("window of %0d offered cycles, %0d results", window_offer_cycles, window_results));
      if (window_offer_cycles < 2000) begin
        fail($sformatf("window of %0d cycles is shorter than 2,000", window_offer_cycles));
      end
      if (rate < 0.999) begin
        fail($sformatf("keys_per_lane_cycle %0.4f below 0.999", rate));
      end
      if (window_latency_max > LATENCY_LIMIT) begin
        fail($sformatf("latency_cycles %0d above %0d", window_latency_max, LATENCY_LIMIT));
      end
      if (window_latency_max != window_stage_latency) begin
        fail($sformatf("conflict-free latency %0d edges, the stage table gives %0d", window_latency_max,
                       window_stage_latency));
      end
      check_counters("after the window");
    endtask

    task test_forwarding();
      bit [31:0] conflicts;
      sidx_beat beat;
      sidx_beat marks[$];
      int distances[$];
      sidx_key_t key;
      sidx_key_t other;
      sidx_key_t keys[$];
      bit [47:0] root;
      bit [47:0] new_roots[$];
      int banks[4];
      int slots[4];
      int expiry_count[int];
      int new_expiries[int][$];
      int uid;
      int macro;
      int tries;
      int slice;
      int bank;
      int way;
      int row;
      int slot;

      setup_grid(64, 1, 2);
      reg_read(REG_CONFLICTS, conflicts);

      // roots on every bank at the full rate of each bank, in pairs of beats to stay below the stash hold level,
      // the second issued one cycle after the first has issued
      for (int burst = 0; burst < 8; burst++) begin
        for (int b = 0; b < 2; b++) begin
          beat = new_beat($sformatf("root burst %0d.%0d", burst, b), (b == 0) ? 6 : BEAT_CYCLES, 1'b1);
          for (int i = 0; i < 4; i++) begin
            banks[i] = i;
          end
          shuffle4(banks);
          for (int s = 0; s < 4; s++) begin
            root = roomy_root(banks[s]);
            new_roots.push_back(root);
            message(beat, s, ROOT_DEF, make_key(root, 0, 0, 0));
          end
          send(beat);
        end
      end
      quiesce();
      expect_conflicts(conflicts, "root definition bursts at the full rate of each bank");

      // roots at full rate
      for (int burst = 0; burst < 2; burst++) begin
        for (int b = 0; b < 4; b++) begin
          beat = new_beat($sformatf("root burst at full rate %0d.%0d", burst, b), (b == 0) ? 6 : 0);
          for (int i = 0; i < 4; i++) begin
            banks[i] = i;
          end
          shuffle4(banks);
          for (int s = 0; s < 4; s++) begin
            root = roomy_root(banks[s]);
            new_roots.push_back(root);
            message(beat, s, ROOT_DEF, make_key(root, 0, 0, 0));
          end
          send(beat);
        end
      end
      quiesce();
      begin
        bit [31:0] now;
        reg_read(REG_CONFLICTS, now);
        note($sformatf("root definition bursts at full rate: CONFLICTS %0d to %0d", conflicts, now));
        if (now == conflicts) begin
          fail("CONFLICTS did not move over root definitions on every bank in consecutive cycles");
        end
        conflicts = now;
      end
      if (model.both_taken != 0) begin
        fail($sformatf("%0d roots of the bursts found both slots taken", model.both_taken));
      end

      // expiry definitions at full rate, every slot filled, so slot s issues in the cycle s / LANES of its beat
      history_clear();
      for (int b = 0; b < 64; b++) begin
        int first;
        beat = new_beat($sformatf("expiry stream %0d", b), 0, 1'b1);
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
          slots[i] = i;
        end
        shuffle4(banks);
        shuffle4(slots);
        first = history_open(BEAT_CYCLES);
        for (int s = 0; s < 4; s++) begin
          tries = 0;
          do begin
            macro = random.below(4);
            uid = s + 4 * macro + 16 * ((banks[s] - s - macro + 8) % 4);
            tries++;
          end while ((!history_allows(s, -1, macro, 1'b0, first + slots[s] / LANES)
                      || (expiry_count.exists(uid) && expiry_count[uid] >= 12)) && tries < 64);
          if (!expiry_count.exists(uid)) begin
            expiry_count[uid] = 0;
          end
          expiry_count[uid]++;
          new_expiries[uid].push_back(21000 + 13 * expiry_count[uid] + uid);
          message(beat, slots[s], EXPIRY_DEF, make_key(grid_root[uid], new_expiries[uid][$], 0, 0));
          beat.label = $sformatf("%s s%0d:u%0d:m%0d:b%0d:sl%0d", beat.label, s, uid, macro, banks[s], slots[s]);
          history_mark(s, -1, macro, first + slots[s] / LANES);
        end
        send(beat);
      end
      quiesce();
      expect_conflicts(conflicts, "expiry definition stream");

      // series definitions at full rate
      history_clear();
      for (int b = 0; b < 128; b++) begin
        int first;
        beat = new_beat($sformatf("series stream %0d", b), 0, 1'b1);
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
          slots[i] = i;
        end
        shuffle4(banks);
        shuffle4(slots);
        first = history_open(BEAT_CYCLES);
        for (int s = 0; s < 4; s++) begin
          do begin
            macro = random.below(4);
            uid = s + 4 * macro + 16 * ((banks[s] - s - macro + 8) % 4);
          end while (!new_expiries.exists(uid));
          tries = 0;
          do begin
            key = make_key(grid_root[uid], new_expiries[uid][random.below(new_expiries[uid].size())],
                           random.below(1 << 26), random.below(2));
            tries++;
          end while (!history_allows(s, int'(strike_bank(key)), macro, 1'b1, first + slots[s] / LANES) && tries < 100);
          message(beat, slots[s], SERIES_DEF, key);
          keys.push_back(key);
          history_mark(s, int'(strike_bank(key)), -1, first + slots[s] / LANES);
        end
        send(beat);
      end

      quiesce();
      expect_conflicts(conflicts, "series definition stream");

      // mixed definitions and lookups at full rate, root definitions only of present roots, the slots filled in
      // order and left empty where the bank is held, so that each message knows its issue cycle
      history_clear();
      for (int b = 0; b < 96; b++) begin
        int first;
        int order[4];
        beat = new_beat($sformatf("mixed stream %0d", b), 0, 1'b1);
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
          slots[i] = i;
        end
        shuffle4(banks);
        shuffle4(slots);
        for (int s = 0; s < 4; s++) begin
          order[slots[s]] = s;
        end
        first = history_open(BEAT_CYCLES);
        for (int position = 0; position < 4; position++) begin
          int s;
          int kind;
          int at;
          int expiry_write;
          int strike_write;
          s = order[position];
          at = first + beat.messages() / LANES;
          if (!root_bank_free(banks[s], at)) begin
            continue;
          end
          tries = 0;
          do begin
            macro = random.below(4);
            uid = s + 4 * macro + 16 * ((banks[s] - s - macro + 8) % 4);
            kind = random.below(4);
            key = make_key(grid_root[uid], grid_expiry[uid * grid_expiries], random.below(1 << 26), random.below(2));
            if (kind == 0 && new_expiries.exists(uid)) begin
              key = keys[random.below(keys.size())];
              key.root = grid_root[uid];
              key.expiry = 15'(new_expiries[uid][random.below(new_expiries[uid].size())]);
            end
            if (kind == 2) begin
              key.expiry = 15'(23000 + random.below(5000));
            end
            expiry_write = (kind == 2) ? macro : -1;
            strike_write = (kind == 3) ? int'(strike_bank(key)) : -1;
            tries++;
          end while (!history_allows(s, (kind == 0 || kind == 3) ? int'(strike_bank(key)) : -1, (kind == 1) ? -1 : macro,
                                     kind == 3, at) && tries < 200);
          message(beat, position, 2'(kind), key);
          beat.label = $sformatf("%s s%0d:k%0d:u%0d:m%0d:sb%0d:sl%0d", beat.label, s, kind, uid, macro, strike_bank(key), position);
          history_mark(s, strike_write, expiry_write, at);
          if (kind == 1) begin
            history_root[at][banks[s]] = 1'b1;
          end
        end
        history_close(first, beat);
        send(beat);
      end
      quiesce();
      expect_conflicts(conflicts, "mixed stream");

      // two lookups a slice, on different strike banks and expiry macros, in issue cycles of their own where a
      // slice has one port
      for (int b = 0; b < 96; b++) begin
        int pair_slices[2];
        int used_macro;
        int used_bank;
        int slot_slice[$];
        int slot_of[$];
        sidx_key_t slot_key[4];
        beat = new_beat($sformatf("paired stream %0d", b), 0, 1'b1);
        pair_slices[0] = random.below(4);
        pair_slices[1] = (pair_slices[0] + 1 + random.below(3)) % 4;
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
          slots[i] = i;
        end
        shuffle4(banks);
        shuffle4(slots);
        for (int p = 0; p < 2; p++) begin
          used_macro = -1;
          used_bank = -1;
          for (int k = 0; k < 2; k++) begin
            slice = pair_slices[p];
            tries = 0;
            do begin
              key = combo_series[slice][banks[2 * p + k]][random.below(combo_series[slice][banks[2 * p + k]].size())];
              uid = grid_uid_of(key);
              tries++;
            end while (((uid >> 2) % 4 == used_macro || int'(strike_bank(key)) == used_bank) && tries < 100);
            if (tries >= 100) begin
              fail($sformatf("paired stream %0d: no key apart from its partner in slice %0d", b, slice));
            end
            slot_key[slots[2 * p + k]] = key;
            used_macro = (uid >> 2) % 4;
            used_bank = int'(strike_bank(key));
          end
        end
        for (int i = 0; i < 4; i++) begin
          slot_slice.push_back(pair_slices[slots[0] == i || slots[1] == i ? 0 : 1]);
        end
        spread(slot_slice, slot_of);
        for (int i = 0; i < 4; i++) begin
          message(beat, slot_of[i], LOOKUP, slot_key[i]);
        end
        send(beat);
      end
      quiesce();
      expect_conflicts(conflicts, "paired stream");

      // Two messages a slice, on both ports or, with one port, in issue cycles of their own, series definitions
      // among lookups. A series definition closes its strike bank five cycles later for its write and two
      // cycles later for other series definitions.
      begin
        bit [3:0] series_mask[4][$];
        for (int b = 0; b < 160; b++) begin
          int pair_slices[2];
          int used_macro[4];
          int used_bank[4];
          int slot_slice[$];
          int slot_of[$];
          int order[4];
          int first;
          bit [3:0] closed;
          bit [3:0] held;
          bit series;
          beat = new_beat($sformatf("paired definition stream %0d", b), 0, 1'b1);
          pair_slices[0] = random.below(4);
          pair_slices[1] = (pair_slices[0] + 1 + random.below(3)) % 4;
          for (int i = 0; i < 4; i++) begin
            banks[i] = i;
            slots[i] = i;
          end
          shuffle4(banks);
          shuffle4(slots);
          for (int i = 0; i < 4; i++) begin
            slot_slice.push_back(pair_slices[slots[0] == i || slots[1] == i ? 0 : 1]);
          end
          spread(slot_slice, slot_of);
          for (int i = 0; i < 4; i++) begin
            order[slot_of[slots[i]]] = i;
          end
          first = series_mask[0].size();
          for (int c = 0; c < BEAT_CYCLES; c++) begin
            for (int n = 0; n < 4; n++) begin
              series_mask[n].push_back(4'b0000);
            end
          end
          used_macro = '{default: -1};
          used_bank = '{default: -1};
          for (int position = 0; position < 4; position++) begin
            int m;
            int at;
            m = order[position];
            slice = pair_slices[m / 2];
            at = first + position / LANES;
            closed = (at >= STRIKE_WRITE) ? series_mask[slice][at - STRIKE_WRITE] : 4'b0000;
            held = 4'b0000;
            for (int d = 1; d <= STRIKE_HOLD && d <= at; d++) begin
              held |= series_mask[slice][at - d];
            end
            do begin
              macro = random.below(4);
              bank = random.below(4);
            end while (macro == used_macro[slice] || bank == used_bank[slice] || closed[bank]);
            series = random.chance(50) && !held[bank];
            uid = slice + 4 * macro + 16 * ((banks[m] - slice - macro + 8) % 4);
            do begin
              key = grid_key(uid, 0, random.below(1 << 26), random.below(2));
            end while (int'(strike_bank(key)) != bank);
            message(beat, position, series ? SERIES_DEF : LOOKUP, key);
            series_mask[slice][at][bank] = series;
            used_macro[slice] = macro;
            used_bank[slice] = bank;
          end
          send(beat);
        end
        quiesce();
        expect_conflicts(conflicts, "paired definition stream");
      end

      // partial beats for one slice
      for (int b = 0; b < 120; b++) begin
        int count;
        beat = new_beat($sformatf("one slice %0d", b));
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
          slots[i] = i;
        end
        shuffle4(banks);
        shuffle4(slots);
        count = 1 + random.below(4);
        for (int k = 0; k < count; k++) begin
          message(beat, slots[k], LOOKUP, combo_series[0][banks[k]][random.below(combo_series[0][banks[k]].size())]);
        end
        send(beat);
      end
      quiesce();
      reg_read(REG_CONFLICTS, conflicts);
      note($sformatf("full-rate definition streams: largest latency %0d edges", bounded_latency_max));

      // lookups 1 to 4 cycles behind a series insert, with empty or busy beats of one issue cycle between
      for (int distance = 1; distance <= 4; distance++) begin
        for (int busy = 0; busy < 2; busy++) begin
          uid = 4 * random.below(16) + random.below(4);
          key = grid_key(uid, 0, 30_000_000 + 1000 * distance + 100 * busy, busy);
          beat = new_beat($sformatf("insert %0d behind %0d", distance, busy), 12, 1'b1);
          message(beat, 0, SERIES_DEF, key);
          send(beat);
          marks.push_back(beat);
          distances.push_back(0);
          for (int b = 1; b < distance; b++) begin
            beat = busy ? lookup_beat($sformatf("between %0d", b), 0, 1'b0, LANES) : new_beat("empty");
            send(beat);
          end
          beat = new_beat($sformatf("lookup %0d behind", distance));
          message(beat, random.below(4), LOOKUP, key);
          send(beat);
          marks.push_back(beat);
          distances.push_back(distance);
        end
      end

      // a root, then an expiry, then a series, each 1 to 4 cycles behind the one before
      for (int distance = 1; distance <= 4; distance++) begin
        root = fresh_root();
        key = make_key(root, 25000 + distance, 4_000_000 + distance, 1'b0);
        beat = new_beat($sformatf("root then expiry %0d", distance), 12, 1'b1);
        message(beat, 0, ROOT_DEF, key);
        send(beat);
        for (int b = 1; b < distance; b++) begin
          send(new_beat("empty"));
        end
        beat = new_beat($sformatf("expiry %0d behind root", distance));
        message(beat, 1, EXPIRY_DEF, key);
        send(beat);
        for (int b = 1; b < distance; b++) begin
          send(new_beat("empty"));
        end
        beat = new_beat($sformatf("series %0d behind expiry", distance));
        message(beat, 2, SERIES_DEF, key);
        send(beat);
        for (int b = 1; b < distance; b++) begin
          send(new_beat("empty"));
        end
        beat = new_beat($sformatf("lookup %0d behind series", distance));
        message(beat, 3, LOOKUP, key);
        send(beat);
      end

      // one beat: root, expiry, series and lookup of one new key
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        root = fresh_root();
        key = make_key(root, 26000 + repeat_index, 5_000_000, repeat_index[0]);
        beat = new_beat($sformatf("chain in one beat %0d", repeat_index), 8);
        message(beat, 0, ROOT_DEF, key);
        message(beat, 1, EXPIRY_DEF, key);
        message(beat, 2, SERIES_DEF, key);
        message(beat, 3, LOOKUP, key);
        send(beat);
      end

      // two definitions of one new key in one beat
      root = fresh_root();
      key = make_key(root, 27000, 6_000_000, 1'b1);
      beat = new_beat("root twice", 8);
      message(beat, 1, ROOT_DEF, key);
      message(beat, 3, ROOT_DEF, key);
      send(beat);
      beat = new_beat("expiry twice");
      message(beat, 0, EXPIRY_DEF, key);
      message(beat, 2, EXPIRY_DEF, key);
      send(beat);
      beat = new_beat("series twice");
      message(beat, 0, SERIES_DEF, key);
      message(beat, 1, SERIES_DEF, key);
      message(beat, 2, LOOKUP, key);
      send(beat);
      quiesce();

      // two and three inserts into one strike row in consecutive cycles
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        uid = 4 * random.below(16) + random.below(4);
        key = grid_key(uid, 0, 40_000_000 + random.below(1 << 20), 1'b0);
        keys.delete();
        keys.push_back(key);
        while (keys.size() < 3) begin
          other = key;
          other.strike = 27'(random.below(1 << 26));
          other.put = random.below(2);
          if (strike_bank(other) == strike_bank(key) && strike_row(other, 0) == strike_row(key, 0)) begin
            keys.push_back(other);
          end
        end
        for (int i = 0; i < 3; i++) begin
          if (i == 2 && repeat_index == 0) begin
            break;
          end
          beat = new_beat($sformatf("row insert %0d.%0d", repeat_index, i), (i == 0) ? 12 : 0, i == 0);
          message(beat, random.below(4), SERIES_DEF, keys[i]);
          send(beat);
        end
        beat = new_beat($sformatf("row lookups %0d", repeat_index));
        message(beat, 0, LOOKUP, keys[0]);
        message(beat, 1, LOOKUP, keys[1]);
        message(beat, 2, LOOKUP, keys[2]);
        send(beat);
        beat = new_beat($sformatf("row lookups again %0d", repeat_index), 10);
        message(beat, 0, LOOKUP, keys[0]);
        message(beat, 1, LOOKUP, keys[1]);
        message(beat, 2, LOOKUP, keys[2]);
        send(beat);
        quiesce(4);
        if (model.series_place(keys[0], slice, bank, way, row, slot) && (way != 0 || row != int'(strike_row(keys[0], 0)))) begin
          note($sformatf("row insert %0d: first key was placed in way %0d, not the shared row", repeat_index, way));
        end
      end

      // two expiry inserts into one row back to back, and in one beat
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        root = fresh_root();
        key = make_key(root, 0, 7_000_000, 1'b0);
        single($sformatf("fresh root %0d", repeat_index), ROOT_DEF, key, 8);
        quiesce(4);
        for (int i = 0; i < 2; i++) begin
          key.expiry = 15'(28000 + 2 * i + repeat_index);
          beat = new_beat($sformatf("expiry row insert %0d.%0d", repeat_index, i), (i == 0) ? 8 : 0, repeat_index == 0);
          message(beat, 0, EXPIRY_DEF, key);
          if (repeat_index == 1) begin
            other = key;
            other.expiry = 15'(29000 + i);
            message(beat, 1, EXPIRY_DEF, other);
          end
          send(beat);
        end
        for (int i = 0; i < 2; i++) begin
          key.expiry = 15'(28000 + 2 * i + repeat_index);
          single($sformatf("expiry row series %0d.%0d", repeat_index, i), SERIES_DEF, key);
          single($sformatf("expiry row lookup %0d.%0d", repeat_index, i), LOOKUP, key);
        end
      end
      quiesce();

      // expiry rows filled through the bypass, two rows a slice on different macros
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        bit [47:0] row_roots[8];
        sidx_key_t row_keys[8][17];
        for (int group = 0; group < 2; group++) begin
          beat = new_beat("row fill roots", 8);
          for (int s = 0; s < 4; s++) begin
            row_roots[4 * group + s] = roomy_root((s + group) % 4);
            message(beat, s, ROOT_DEF, make_key(row_roots[4 * group + s], 0, 0, 0));
          end
          send(beat);
        end
        for (int r = 0; r < 8; r++) begin
          for (int i = 0; i < 17; i++) begin
            bit repeated;
            do begin
              row_keys[r][i] = make_key(row_roots[r], 1 + random.below(32767), random.below(1 << 27), random.below(2));
              repeated = r >= 4 && strike_bank(row_keys[r][i]) == strike_bank(row_keys[r - 4][i]);
              for (int j = 0; j < i; j++) begin
                repeated |= row_keys[r][j].expiry == row_keys[r][i].expiry;
              end
            end while (repeated);
          end
        end
        quiesce(4);

        // each insert followed in the next cycle by a series definition of its expiry, LANES slices at a time
        for (int i = 0; i < 17; i++) begin
          for (int group = 0; group < 2; group++) begin
            for (int lead = 0; lead < 4; lead += LANES) begin
              beat = new_beat($sformatf("row fill %0d.%0d.%0d", repeat_index, group, i));
              for (int s = lead; s < lead + LANES && s < 4; s++) begin
                message(beat, s - lead, EXPIRY_DEF, row_keys[4 * group + s][i]);
              end
              send(beat);
              beat = new_beat($sformatf("row fill series %0d.%0d.%0d", repeat_index, group, i));
              for (int s = lead; s < lead + LANES && s < 4; s++) begin
                message(beat, s - lead, SERIES_DEF, row_keys[4 * group + s][i]);
              end
              send(beat);
            end
          end
        end

        // The two rows of a slice looked up together, in one cycle so that the second port compares every
        // field, or with one port in consecutive cycles.
        for (int i = 0; i < 17; i++) begin
          for (int half = 0; half < 2; half++) begin
            int rows[4];
            int slot_slice[$];
            int slot_of[$];
            rows = '{half, 4 + half, 2 + half, 6 + half};
            for (int k = 0; k < 4; k++) begin
              void'(model.find_root(row_roots[rows[k]], uid));
              slot_slice.push_back(uid % 4);
            end
            spread(slot_slice, slot_of);
            beat = new_beat($sformatf("row fill lookups %0d.%0d.%0d", repeat_index, half, i));
            for (int k = 0; k < 4; k++) begin
              message(beat, slot_of[k], LOOKUP, row_keys[rows[k]][i]);
            end
            send(beat);
          end
        end
        quiesce();
      end

      // lookups 1 to 4 cycles behind a series insert, each on either slice port beside a message of other banks,
      // or alone with one port a slice
      for (int slice = 0; slice < 4; slice++) begin
        for (int combination = 0; combination < 16; combination++) begin
          sidx_key_t partners[2];
          int distance;
          int partner_uid;
          distance = 1 + combination % 4;
          uid = slice + 4 * random.below(16);
          key = grid_key(uid, 0, 50_000_000 + 1000 * combination + slice, combination[0]);
          for (int p = 0; p < 2; p++) begin
            do begin
              partners[p] = grid_series[random.below(grid_series.size())];
              partner_uid = grid_uid_of(partners[p]);
            end while (partner_uid % 4 != slice || strike_bank(partners[p]) == strike_bank(key) || (partner_uid >> 2) % 4 == (uid >> 2) % 4
                       || grid_bank(partner_uid) == grid_bank(uid));
          end
          beat = new_beat($sformatf("insert on port %0d of slice %0d", combination / 4 % PORTS, slice), 12);
          on_port(beat, combination / 4 % PORTS, SERIES_DEF, key, partners[0]);
          send(beat);
          beat = new_beat($sformatf("lookup %0d behind on port %0d of slice %0d", distance, combination / 8 % PORTS, slice),
                          distance - 1);
          on_port(beat, combination / 8 % PORTS, LOOKUP, key, partners[1]);
          send(beat);
        end
      end
      quiesce();

      // A row of every expiry macro in every slice filled back to back, then each expiry used. The write
      // reservations let inserts into one macro through in groups of three, and the last write of a group
      // carries its first two fields from the bypass. A pause after field 1 or 2 shifts the groups, so that
      // every field comes in through each bypass stage in one of three fills. The last three fills repeat the
      // first with every expiry bit inverted. After the first fill each expiry is used, after the others it is
      // defined again and must be found in its field. The roots of a beat take different root banks, and a beat
      // holds LANES slices, so that each slice takes an insert in every cycle.
      begin
        bit [47:0] fill_roots[16];
        int fill_uid[16];
        int fill_expiry[3][16][17];
        bit repeated;
        for (int round = 0; round < 6; round++) begin
          beat = null;
          for (int i = 0; i < 16; i++) begin
            if (i % 4 == 0) begin
              beat = new_beat($sformatf("back to back roots %0d", round), 8);
            end
            fill_roots[i] = roomy_root(((model.roots + i) % 4 + (model.roots + i) / 4) % 4);
            message(beat, i % 4, ROOT_DEF, make_key(fill_roots[i], 0, 0, 0));
            if (i % 4 == 3) begin
              send(beat);
            end
          end
          quiesce(4);
          for (int i = 0; i < 16; i++) begin
            void'(model.find_root(fill_roots[i], uid));
            fill_uid[uid % 16] = i;
            for (int e = 0; e < 17 && round < 3; e++) begin
              do begin
                fill_expiry[round][i][e] = 1 + random.below(32766);
                repeated = 1'b0;
                for (int f = 0; f < e; f++) begin
                  repeated |= fill_expiry[round][i][f] == fill_expiry[round][i][e];
                end
              end while (repeated);
            end
          end
          for (int i = 0; i < 16; i++) begin
            for (int e = 0; e < 17 && round >= 3; e++) begin
              fill_expiry[round - 3][i][e] = ~fill_expiry[round - 3][i][e] & 32'h7FFF;
            end
          end
          for (int m = 0; m < 4; m++) begin
            for (int lead = 0; lead < 4; lead += LANES) begin
              for (int e = 0; e < 17; e++) begin
                beat = new_beat($sformatf("back to back expiries %0d macro %0d field %0d", round, m, e),
                                (e == 0) ? 8 : (e == round % 3) ? 4 : 0);
                for (int s = lead; s < lead + LANES && s < 4; s++) begin
                  message(beat, s - lead, EXPIRY_DEF,
                          make_key(fill_roots[fill_uid[s + 4 * m]], fill_expiry[round % 3][fill_uid[s + 4 * m]][e], 0, 0));
                end
                send(beat);
              end
            end
          end
          for (int e = 0; e < 17 && round > 0; e++) begin
            for (int m = 0; m < 4; m++) begin
              beat = new_beat($sformatf("back to back expiries again %0d macro %0d field %0d", round, m, e));
              for (int s = 0; s < 4; s++) begin
                message(beat, s, EXPIRY_DEF, make_key(fill_roots[fill_uid[s + 4 * m]], fill_expiry[round % 3][fill_uid[s + 4 * m]][e], 0, 0));
              end
              send(beat);
            end
          end
          for (int e = 0; e < 17 && round == 0; e++) begin
            for (int m = 0; m < 4; m++) begin
              beat = new_beat($sformatf("back to back series %0d macro %0d field %0d", round, m, e));
              for (int s = 0; s < 4; s++) begin
                key = make_key(fill_roots[fill_uid[s + 4 * m]], fill_expiry[round % 3][fill_uid[s + 4 * m]][e], 60_000_000 + e, 1'b0);
                message(beat, s, (e % 2) ? LOOKUP : SERIES_DEF, key);
              end
              send(beat);
            end
          end
          for (int e = 0; e < 17 && round == 0; e++) begin
            for (int m = 0; m < 4; m++) begin
              beat = new_beat($sformatf("back to back lookups %0d macro %0d field %0d", round, m, e));
              for (int s = 0; s < 4; s++) begin
                key = make_key(fill_roots[fill_uid[s + 4 * m]], fill_expiry[round % 3][fill_uid[s + 4 * m]][e], 60_000_000 + e, 1'b0);
                message(beat, s, (e % 2) ? SERIES_DEF : LOOKUP, key);
              end
              send(beat);
            end
          end
          quiesce();
        end
      end

      // accepted one cycle apart as driven
      for (int i = 0; i < marks.size(); i += 2) begin
        if (marks[i + 1].accept_cycle - marks[i].accept_cycle != distances[i + 1]) begin
          fail($sformatf("%s was accepted %0d cycles behind its insert, not %0d", marks[i + 1].label,
                         marks[i + 1].accept_cycle - marks[i].accept_cycle, distances[i + 1]));
        end
      end
      check_counters("after forwarding");
    endtask

    task test_one_bank();
      sidx_beat beat;
      sidx_key_t key;
      sidx_key_t keys[$];
      bit [47:0] roots[$];
      int users[$];
      bit [31:0] conflicts;
      int uid;
      int kind;

      // every root on root bank 0, traffic only on the roots of slice 0
      for (int uid_base = 0; uid_base < 24; uid_base += 4) begin
        beat = new_beat("bank 0 roots");
        for (int s = 0; s < 4; s++) begin
          roots.push_back(fresh_root(0));
          message(beat, s, ROOT_DEF, make_key(roots[$], 0, 0, 0));
        end
        send(beat);
      end
      for (int u = 0; u < 24; u += 4) begin
        users.push_back(u);
      end
      foreach (users[i]) begin
        beat = new_beat("bank 0 expiries");
        for (int e = 0; e < 3; e++) begin
          message(beat, e, EXPIRY_DEF, make_key(roots[users[i]], 20000 + e, 0, 0));
        end
        send(beat);
      end
      foreach (users[i]) begin
        for (int e = 0; e < 3; e++) begin
          beat = new_beat("bank 0 series");
          for (int s = 0; s < 4; s++) begin
            do begin
              key = make_key(roots[users[i]], 20000 + e, random.below(1 << 26), random.below(2));
            end while (s < 2 && strike_bank(key) != 0);
            keys.push_back(key);
            message(beat, s, SERIES_DEF, key);
          end
          send(beat);
        end
      end

      // full beats on one bank and one slice
      for (int b = 0; b < 300; b++) begin
        beat = new_beat($sformatf("one bank %0d", b));
        for (int s = 0; s < 4; s++) begin
          kind = random.below(20);
          key = keys[random.below(keys.size())];
          if (kind < 12) begin
            message(beat, s, LOOKUP, key);
          end else if (kind < 14) begin
            key.strike = 27'(random.below(1 << 26));
            message(beat, s, LOOKUP, key);
          end else if (kind < 17) begin
            key.strike = 27'(random.below(1 << 26));
            keys.push_back(key);
            message(beat, s, SERIES_DEF, key);
          end else if (kind < 18) begin
            message(beat, s, SERIES_DEF, key);
          end else if (kind < 19) begin
            key.expiry = 15'(20000 + random.below(6));
            message(beat, s, EXPIRY_DEF, key);
          end else begin
            message(beat, s, ROOT_DEF, key);
          end
        end
        send(beat);
      end

      // Beats held at slice 0 behind its strike unit, each followed by a lookup of slice 1 in slot 3 that
      // completes first and waits in the reorder buffer. One more such lookup halfway moves the held beats to
      // the other entries of the buffer.
      for (int b = 0; b < 96; b++) begin
        beat = new_beat($sformatf("held at slice 0 %0d", b));
        for (int s = 0; s < 3; s++) begin
          do begin
            key = make_key(roots[0], 20000, random.below(1 << 26), random.below(2));
          end while (strike_bank(key) != 0);
          keys.push_back(key);
          message(beat, s, SERIES_DEF, key);
        end
        send(beat);
        for (int k = 0; k < ((b == 48) ? 2 : 1); k++) begin
          beat = new_beat($sformatf("overtaking lookup %0d", b));
          message(beat, 3, LOOKUP, make_key(roots[1], 20000, 0, 1'b0));
          send(beat);
        end
      end
      quiesce();
      reg_read(REG_CONFLICTS, conflicts);
      note($sformatf("%0d stalled offer cycles, CONFLICTS %0d", stall_cycles, conflicts));
      if (conflicts == 0) begin
        fail("CONFLICTS stayed 0 with every message on one root bank");
      end
      check_counters("after one bank");
    endtask

    task test_roots();
      sidx_beat beat;
      sidx_beat first;
      longint span;
      bit [47:0] roots[$];
      sidx_key_t key;
      bit [31:0] data;
      int order[$];

      // 1,024 roots at full rate
      for (int i = 0; i < 1024; i++) begin
        roots.push_back(fresh_root());
        order.push_back(i);
      end
      window_offer_cycles = 0;
      for (int i = 0; i < 1024; i += 4) begin
        beat = new_beat($sformatf("root %0d", i));
        beat.window = 1'b1;
        for (int s = 0; s < 4; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
        if (i == 0) begin
          first = beat;
        end
      end
      quiesce(200);
      reg_read(REG_STASH, data);
      note($sformatf("%0d roots found both slots taken; STASH reads %0d", model.both_taken, data));
      span = beat.accept_cycle - first.offer_cycle + 1;
      note($sformatf("1,024 roots accepted over %0d cycles, %0.2f a cycle", span, 1024.0 / real'(span)));
      if (window_offer_cycles != span) begin
        fail($sformatf("the roots were offered in %0d of the %0d cycles until the last was accepted", window_offer_cycles, span));
      end
      reg_expect(REG_ROOTS, 1024, "after 1,024 roots");
      if (model.refused != 0) begin
        fail($sformatf("%0d of 1,024 distinct roots were refused", model.refused));
      end

      // every root again, answered as present with its ID
      for (int i = 1023; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 1024; i += 4) begin
        beat = new_beat($sformatf("root again %0d", i));
        for (int s = 0; s < 4; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[order[i + s]], 0, 0, 0));
        end
        send(beat);
      end

      // some looked up through an expiry and a series
      for (int i = 0; i < 64; i++) begin
        key = make_key(roots[order[i]], 30000 + i, 100 * i + 7, i[0]);
        beat = new_beat($sformatf("root use %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
      end
      quiesce();

      // two expiry inserts into one row in one beat, on rows across the whole table
      for (int i = 0; i < 48; i++) begin
        sidx_key_t other;
        key = make_key(roots[order[64 + i]], 31000 + i, 200 * i + 9, i[0]);
        other = key;
        other.expiry = 15'(32700 - 3 * i);
        beat = new_beat($sformatf("two expiries in one row %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, EXPIRY_DEF, other);
        message(beat, 2, SERIES_DEF, key);
        message(beat, 3, SERIES_DEF, other);
        send(beat);
        beat = new_beat($sformatf("two expiries in one row, lookups %0d", i), 2);
        message(beat, 0, LOOKUP, key);
        message(beat, 1, LOOKUP, other);
        send(beat);
      end
      quiesce();

      // the 1,025th root, a non-ASCII root and a present root
      key = make_key(fresh_root(), 0, 0, 0);
      beat = new_beat("root 1025");
      message(beat, 0, ROOT_DEF, key);
      message(beat, 1, ROOT_DEF, make_key(roots[17], 0, 0, 0));
      key.root[15] = 1'b1;
      message(beat, 2, ROOT_DEF, key);
      message(beat, 3, LOOKUP, make_key(roots[order[5]], 30005, 507, 1'b1));
      send(beat);
      quiesce();
      if (model.refused != 2) begin
        fail($sformatf("model refused %0d roots at the end, expected 2", model.refused));
      end
      check_counters("after 1,025 roots");

      // definitions beside a stash of given-up roots
      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      wait_ready("CLEAR ahead of the roots beside a stash");
      roots_beside_stash();
    endtask

    // roots that share the root bank and both rows
    function void colliding_roots(input int count, output bit [47:0] roots[$]);
      bit [90:0] basis[$];
      bit [47:0] root;
      bit [41:0] bits;
      roots.delete();
      root_kernel(basis);
      bits = root_bits(fresh_root(-1, 6));
      for (int combination = 0; roots.size() < count; combination++) begin
        root = bits;
        for (int i = 0; i < basis.size(); i++) begin
          if (combination[i]) begin
            root ^= 48'(basis[i]);
          end
        end
        root = root_from_bits(root[41:0]);
        if (!used_roots.exists(root)) begin
          used_roots[root] = root;
          roots.push_back(root);
        end
      end
      foreach (roots[i]) begin
        if (root_bank(roots[i]) != root_bank(roots[0]) || root_row(roots[i], 0) != root_row(roots[0], 0)
            || root_row(roots[i], 1) != root_row(roots[0], 1)) begin
          fail("root kernel gave a root with other slots");
        end
      end
      claimed_slot[512 * int'(root_bank(roots[0])) + int'(root_row(roots[0], 0))] = 1'b1;
      claimed_slot[512 * int'(root_bank(roots[0])) + 256 + int'(root_row(roots[0], 1))] = 1'b1;
    endfunction

    // new root for given slots
    function bit [47:0] root_at(int bank, int row0, int row1);
      bit [90:0] masks[$];
      bit [90:0] value;
      bit [63:0] target;
      bit [47:0] root;
      for (int j = 0; j < 18; j++) begin
        masks.push_back(91'(ROOT_MASK[j]));
      end
      forever begin
        value = 91'(random.next() & 64'h3FF_FFFF_FFFF);
        root = root_from_bits(value[41:0]);
        target = '0;
        target[1:0] = (bank >= 0) ? 2'(bank) : root_bank(root);
        target[9:2] = (row0 >= 0) ? 8'(row0) : root_row(root, 0);
        target[17:10] = (row1 >= 0) ? 8'(row1) : root_row(root, 1);
        if (!solve_masks(masks, 42, target, value)) begin
          fail($sformatf("no root hashes to bank %0d rows %0d and %0d", bank, row0, row1));
          break;
        end
        root = root_from_bits(value[41:0]);
        if (!used_roots.exists(root)) begin
          break;
        end
      end
      if (root_bank(root) != target[1:0] || root_row(root, 0) != target[9:2] || root_row(root, 1) != target[17:10]) begin
        fail($sformatf("root %s does not hash to the slots it was built for", root_text(root)));
      end
      used_roots[root] = root;
      return root;
    endfunction

    // free unclaimed row
    function int free_row(int bank, int way);
      int row;
      do begin
        row = random.below(ROOT_ROWS);
      end while (model.slot_used[bank][way][row] || claimed_slot.exists(512 * bank + 256 * way + row));
      claimed_slot[512 * bank + 256 * way + row] = 1'b1;
      return row;
    endfunction

    // walk into a slot that a new root also takes
    task relocation_race(input int distance, inout bit [47:0] placed[$]);
      sidx_beat beat;
      sidx_beat late;
      bit [47:0] resident;
      bit [47:0] blocker;
      bit [47:0] second;
      bit [47:0] walker;
      bit [47:0] newcomer;
      int bank;
      int row_a;
      int row_b;
      int row_c;
      int row_q;
      int row_e;

      bank = distance % 4;
      row_a = free_row(bank, 0);
      row_c = free_row(bank, 0);
      row_b = free_row(bank, 1);
      row_q = free_row(bank, 1);
      row_e = free_row(bank, 1);
      resident = root_at(bank, row_a, row_q);
      blocker = root_at(bank, row_c, row_e);
      second = root_at(bank, row_c, row_b);
      walker = root_at(bank, row_a, row_b);
      newcomer = root_at(bank, row_c, row_q);
      placed.push_back(resident);
      placed.push_back(blocker);
      placed.push_back(second);
      placed.push_back(walker);
      placed.push_back(newcomer);

      // resident, blocker and second root
      single($sformatf("race %0d resident", distance), ROOT_DEF, make_key(resident, 0, 0, 0), 4);
      single($sformatf("race %0d blocker", distance), ROOT_DEF, make_key(blocker, 0, 0, 0), 4);
      single($sformatf("race %0d second", distance), ROOT_DEF, make_key(second, 0, 0, 0), 4);
      quiesce(4);

      // walker moves the resident to q
      beat = new_beat($sformatf("race %0d walker", distance), 8);
      message(beat, 0, ROOT_DEF, make_key(walker, 0, 0, 0));
      if (distance == 0) begin
        message(beat, 1, ROOT_DEF, make_key(newcomer, 0, 0, 0));
      end
      send(beat);
      late = beat;
      if (distance > 0) begin
        late = lone_beat($sformatf("race %0d newcomer", distance), ROOT_DEF, make_key(newcomer, 0, 0, 0), distance - 1);
      end
      quiesce(8);
      expect_reason(beat, 0, "root inserted");
      if (late.accept_cycle - beat.accept_cycle != distance) begin
        fail($sformatf("race %0d: the newcomer was accepted %0d cycles behind the walker", distance,
                       late.accept_cycle - beat.accept_cycle));
      end
    endtask

    // Slot taken by an insert in flight. The roots are picked in straight-line code, because Verilator 5.046
    // drops assignments to locals made inside an if or loop body ahead of a class method call.
    task slot_race_way0(input int bank, input int distance, inout bit [47:0] placed[$]);
      bit [47:0] first;
      bit [47:0] second;
      int row;
      row = free_row(bank, 0);
      first = root_at(bank, row, free_row(bank, 1));
      second = root_at(bank, row, free_row(bank, 1));
      slot_race(bank, 0, distance, first, second, placed);
    endtask

    task slot_race_way1(input int bank, input int distance, inout bit [47:0] placed[$]);
      bit [47:0] first;
      bit [47:0] second;
      bit [47:0] blocker;
      bit [47:0] other_blocker;
      int row;
      blocker = root_at(bank, free_row(bank, 0), free_row(bank, 1));
      other_blocker = root_at(bank, free_row(bank, 0), free_row(bank, 1));
      row = free_row(bank, 1);
      first = root_at(bank, int'(root_row(blocker, 0)), row);
      second = root_at(bank, int'(root_row(other_blocker, 0)), row);
      single("slot race blocker", ROOT_DEF, make_key(blocker, 0, 0, 0), 2);
      single("slot race blocker", ROOT_DEF, make_key(other_blocker, 0, 0, 0), 2);
      quiesce(4);
      placed.push_back(blocker);
      placed.push_back(other_blocker);
      slot_race(bank, 1, distance, first, second, placed);
    endtask

    task slot_race(input int bank, input int way, input int distance, input bit [47:0] first, input bit [47:0] second,
                   inout bit [47:0] placed[$]);
      sidx_beat early;
      sidx_beat late;
      placed.push_back(first);
      placed.push_back(second);
      early = lone_beat($sformatf("slot race b%0d w%0d d%0d first", bank, way, distance), ROOT_DEF, make_key(first, 0, 0, 0), 8);
      late = lone_beat($sformatf("slot race b%0d w%0d d%0d second", bank, way, distance), ROOT_DEF, make_key(second, 0, 0, 0),
                       distance - 1);
      quiesce(8);
      expect_reason(early, 0, "root inserted");
      expect_reason(late, 0, "root inserted");
      if (late.accept_cycle - early.accept_cycle != distance) begin
        fail($sformatf("slot race b%0d w%0d: the second root was accepted %0d cycles behind the first, not %0d", bank, way,
                       late.accept_cycle - early.accept_cycle, distance));
      end
    endtask

    // one root on each bank finds both its slots taken in the same beat
    task stash_at_once(inout bit [47:0] placed[$]);
      sidx_beat beat;
      bit [47:0] targets[4];
      bit [47:0] way0_blocker;
      bit [47:0] way1_owner;
      bit [47:0] way1_blocker;
      for (int bank = 0; bank < 4; bank++) begin
        way0_blocker = root_at(bank, free_row(bank, 0), free_row(bank, 1));
        way1_owner = root_at(bank, free_row(bank, 0), free_row(bank, 1));
        way1_blocker = root_at(bank, int'(root_row(way1_owner, 0)), free_row(bank, 1));
        targets[bank] = root_at(bank, int'(root_row(way0_blocker, 0)), int'(root_row(way1_blocker, 1)));
        single("stash at once blocker", ROOT_DEF, make_key(way0_blocker, 0, 0, 0), 2);
        single("stash at once blocker", ROOT_DEF, make_key(way1_owner, 0, 0, 0), 2);
        quiesce(4);
        single("stash at once blocker", ROOT_DEF, make_key(way1_blocker, 0, 0, 0), 2);
        placed.push_back(way0_blocker);
        placed.push_back(way1_owner);
        placed.push_back(way1_blocker);
        placed.push_back(targets[bank]);
      end
      quiesce(4);
      beat = new_beat("four roots into the stash at once", 8);
      for (int bank = 0; bank < 4; bank++) begin
        message(beat, bank, ROOT_DEF, make_key(targets[bank], 0, 0, 0));
      end
      send(beat);
      quiesce(8);
    endtask

    // a walk takes only its own bank, so lookups on the others keep the latency of a conflict-free message
    task walk_beside_lookups(inout bit [47:0] placed[$]);
      bit [47:0] blocker;
      bit [47:0] owner;
      bit [47:0] second;
      bit [47:0] target;
      sidx_key_t key;
      int bank;
      bank = random.below(4);
      blocker = root_at(bank, free_row(bank, 0), free_row(bank, 1));
      owner = root_at(bank, free_row(bank, 0), free_row(bank, 1));
      second = root_at(bank, int'(root_row(owner, 0)), free_row(bank, 1));
      target = root_at(bank, int'(root_row(blocker, 0)), int'(root_row(second, 1)));
      single("walk beside lookups blocker", ROOT_DEF, make_key(blocker, 0, 0, 0), 2);
      single("walk beside lookups blocker", ROOT_DEF, make_key(owner, 0, 0, 0), 2);
      quiesce(4);
      single("walk beside lookups blocker", ROOT_DEF, make_key(second, 0, 0, 0), 2);
      quiesce(4);
      placed.push_back(blocker);
      placed.push_back(owner);
      placed.push_back(second);
      placed.push_back(target);
      normal_latency = STAGES;
      single("root that walks beside lookups", ROOT_DEF, make_key(target, 0, 0, 0), 8);
      for (int i = 0; i < 32; i++) begin
        do begin
          key = grid_series[random.below(grid_series.size())];
        end while (int'(root_bank(key.root)) == bank);
        timed_lookup($sformatf("lookup beside a walk %0d", i), key, 0);
      end
      quiesce(8);
    endtask

    // lookups one to four cycles behind a root definition on another bank, which take the 16 edges of a
    // conflict-free message while no walk is under way
    task roots_beside_lookups(string what);
      normal_latency = STAGES;
      for (int i = 0; i < 8; i++) begin
        single($sformatf("root beside lookups %s %0d", what, i), ROOT_DEF, make_key(roomy_root(i % 4), 0, 0, 0), 8);
        for (int d = 0; d < 4; d++) begin
          sidx_key_t key_beside;
          do begin
            key_beside = grid_series[random.below(grid_series.size())];
          end while (int'(root_bank(key_beside.root)) == i % 4);
          timed_lookup($sformatf("lookup %0d behind a root definition %s", d + 1, what), key_beside, 0);
        end
      end
      quiesce(8);
    endtask

    // a stored series whose root is not on the given root bank
    function sidx_key_t series_off_bank(int bank);
      sidx_key_t key;
      do begin
        key = grid_series[random.below(grid_series.size())];
      end while (int'(root_bank(key.root)) == bank);
      return key;
    endfunction

    function sidx_key_t series_on_bank(int bank);
      sidx_key_t key;
      do begin
        key = grid_series[random.below(grid_series.size())];
      end while (int'(root_bank(key.root)) != bank);
      return key;
    endfunction

    // Roots of one collision, one at a time, until the stash holds count. A lone walk takes a step every six
    // cycles, since each step waits for the decision and the write of the one before, and gives up 104 cycles
    // after its root was accepted. Each root is offered 112 cycles after the one before was taken, once that
    // walk has given up.
    task collision_fill(input bit [47:0] roots[$], inout int defined, input int count);
      while (defined < count + 2) begin
        single($sformatf("collision root %0d", defined), ROOT_DEF, make_key(roots[defined], 0, 0, 0),
               (defined < 2) ? 8 : 112);
        defined++;
      end
      quiesce(96);
      reg_expect(REG_STASH, count, "STASH ahead of the lookups beside it");
    endtask

    // Roots of one collision until the stash holds count. Then a stored root defined again with a lookup of
    // another bank 0 to 5 cycles behind, and below a full stash the definitions of two banks. Last, a new root
    // of the collision with a lookup of another bank every other cycle while it walks. Every lookup takes 16
    // edges, and none counts in CONFLICTS.
    task lookups_beside_stash(input bit [47:0] roots[$], inout int defined, input int count);
      sidx_beat beat;
      bit [31:0] conflicts;
      int bank;
      bank = int'(root_bank(roots[0]));
      collision_fill(roots, defined, count);
      reg_read(REG_CONFLICTS, conflicts);

      normal_latency = STAGES;
      for (int distance = 0; distance <= 5; distance++) begin
        single($sformatf("stored root %0d again beside a stash of %0d", distance, count), ROOT_DEF,
               make_key(roots[distance], 0, 0, 0), 8);
        timed_lookup($sformatf("lookup %0d cycles behind a stored root, stash of %0d", distance, count),
                     series_off_bank(bank), distance);
      end
      quiesce(8);
      if (count < STASH_DEPTH) begin
        definitions_beside_stash(roots, defined, count);
      end

      beat = lone_beat($sformatf("new collision root beside a stash of %0d", count), ROOT_DEF,
                       make_key(roots[defined], 0, 0, 0), 8);
      defined++;
      for (int i = 0; i < ((count < STASH_DEPTH) ? 60 : 8); i++) begin
        timed_lookup($sformatf("lookup %0d beside a walk, stash of %0d", i, count), series_off_bank(bank), (i == 0) ? 0 : 1);
      end
      quiesce(8);
      expect_reason(beat, 0, (count < STASH_DEPTH) ? "root inserted" : "stash full");
      expect_conflicts(conflicts, $sformatf("lookups of other banks beside a stash of %0d", count));
    endtask

    // a stored series on one of the given root banks, its root's ID on none of the given slices
    function sidx_key_t series_for(bit [3:0] banks, bit [3:0] slices = 4'b0000);
      sidx_key_t key;
      do begin
        key = grid_series[random.below(grid_series.size())];
      end while (!banks[root_bank(key.root)] || slices[slice_of(key.root)]);
      return key;
    endfunction

    function int slice_of(bit [47:0] root);
      int uid;
      if (!model.find_root(root, uid)) begin
        fail($sformatf("root %s is not stored", root_text(root)));
      end
      return uid % 4;
    endfunction

    // a stored grid root on the bank, its ID on none of the given slices
    function bit [47:0] grid_root_on(int bank, bit [3:0] slices = 4'b0000);
      int start;
      start = random.below(grid_root.size());
      for (int i = 0; i < grid_root.size(); i++) begin
        if (int'(root_bank(grid_root[(start + i) % grid_root.size()])) == bank
            && !slices[slice_of(grid_root[(start + i) % grid_root.size()])]) begin
          return grid_root[(start + i) % grid_root.size()];
        end
      end
      fail($sformatf("no stored root on bank %0d off slices %b", bank, slices));
      return grid_root[0];
    endfunction

    function void expect_stage_latency(sidx_beat beats[$], string what);
      int latency;
      int shortest;
      int longest;
      foreach (beats[i]) begin
        if (beats[i].result_cycle - beats[i].accept_cycle != stage_latency(beats[i])) begin
          fail($sformatf("beat %s: latency %0d edges, the stage table gives %0d", beats[i].label,
                         beats[i].result_cycle - beats[i].accept_cycle, stage_latency(beats[i])));
        end
      end
      shortest = 1 << 30;
      longest = 0;
      foreach (beats[i]) begin
        latency = int'(beats[i].result_cycle - beats[i].accept_cycle);
        shortest = (latency < shortest) ? latency : shortest;
        longest = (latency > longest) ? latency : longest;
      end
      note($sformatf("%s: %0d beats, %0d to %0d edges", what, beats.size(), shortest, longest));
    endfunction

    // A root definition of the collision, one of a stored root on a second bank distance cycles behind it, and
    // six lookups of the other two banks every other cycle behind both.
    task definition_pair(input bit [47:0] first_root, input string first_reason, input int second_bank,
                         input int distance, input string what);
      sidx_beat first;
      sidx_beat second;
      sidx_beat beats[$];
      bit [3:0] others;
      others = 4'b1111 & ~(4'b0001 << root_bank(first_root)) & ~(4'b0001 << second_bank);
      first = lone_beat({what, ", collision root"}, ROOT_DEF, make_key(first_root, 0, 0, 0), 8, 1'b1);
      second = lone_beat({what, ", root of the second bank"}, ROOT_DEF,
                         make_key(grid_root_on(second_bank), 0, 0, 0), distance - 1, 1'b1);
      beats.push_back(first);
      beats.push_back(second);
      for (int i = 0; i < 6; i++) begin
        beats.push_back(lone_beat($sformatf("%s, lookup %0d", what, i), LOOKUP, series_for(others), 1, 1'b1));
      end
      quiesce(8);

      expect_reason(first, 0, first_reason);
      expect_reason(second, 0, "root present");
      if (second.accept_cycle - first.accept_cycle != distance) begin
        fail($sformatf("%s: the second definition was accepted %0d cycles behind the first", what,
                       second.accept_cycle - first.accept_cycle));
      end
      expect_stage_latency(beats, what);
    endtask

    // A stored root of the collision, then 2 cycles behind it one beat with a stored root of the collision, a
    // stored root of a second bank and up to two lookups of the other banks, every message on its own slice.
    task definitions_in_one_beat(input bit [47:0] first_root, input bit [47:0] root, input int second_bank,
                                 input int messages, input string what);
      sidx_beat first;
      sidx_beat beat;
      sidx_beat beats[$];
      bit [47:0] second_root;
      sidx_key_t third;
      sidx_key_t fourth;
      bit [3:0] others;
      bit [3:0] slices;

      // banks and slices
      others = 4'b1111 & ~(4'b0001 << root_bank(root)) & ~(4'b0001 << second_bank);
      slices = 4'b0001 << slice_of(root);
      second_root = grid_root_on(second_bank, slices);
      slices |= 4'b0001 << slice_of(second_root);
      third = series_for(others, slices);
      slices |= 4'b0001 << slice_of(third.root);
      fourth = series_for(others & ~(4'b0001 << root_bank(third.root)), slices);
      slices |= 4'b0001 << slice_of(fourth.root);
      if (slices != 4'b1111 || root_bank(second_root) != 2'(second_bank)
          || ((4'b0001 << root_bank(root)) | (4'b0001 << second_bank) | (4'b0001 << root_bank(third.root))
              | (4'b0001 << root_bank(fourth.root))) != 4'b1111) begin
        fail($sformatf("%s: the messages do not take four banks and four slices", what));
      end

      first = lone_beat({what, ", definition in flight"}, ROOT_DEF, make_key(first_root, 0, 0, 0), 8, 1'b1);
      beat = new_beat(what, 1, 1'b1);
      message(beat, 0, ROOT_DEF, make_key(root, 0, 0, 0));
      message(beat, 1, ROOT_DEF, make_key(second_root, 0, 0, 0));
      if (messages > 2) begin
        message(beat, 2, LOOKUP, third);
      end
      if (messages > 3) begin
        message(beat, 3, LOOKUP, fourth);
      end
      send(beat);
      beats.push_back(first);
      beats.push_back(beat);
      for (int i = 0; i < 4; i++) begin
        beats.push_back(lone_beat($sformatf("%s, lookup %0d behind", what, i), LOOKUP, series_for(others), 1, 1'b1));
      end
      quiesce(8);

      expect_reason(first, 0, "root present");
      expect_reason(beat, 0, "root present");
      expect_reason(beat, 1, "root present");
      if (beat.accept_cycle - first.accept_cycle != 2) begin
        fail($sformatf("%s: the beat was accepted %0d cycles behind the definition in flight", what,
                       beat.accept_cycle - first.accept_cycle));
      end
      expect_stage_latency(beats, what);
    endtask

    // Below the hold level the claim of a stored root in flight leaves definitions of other roots and the
    // messages behind them at the latency of the stage table.
    task definitions_beside_stash(input bit [47:0] roots[$], input int defined, input int count);
      bit [31:0] conflicts;
      int bank;
      bank = int'(root_bank(roots[0]));
      reg_read(REG_CONFLICTS, conflicts);
      for (int distance = 1; distance <= 4; distance++) begin
        definition_pair(roots[(3 * distance) % defined], "root present", (bank + 1 + (distance - 1) % 3) % 4, distance,
                        $sformatf("stored roots of two banks %0d apart, stash of %0d", distance, count));
      end
      expect_conflicts(conflicts, $sformatf("stored roots of two banks, stash of %0d", count));
      for (int messages = 2; messages <= 4; messages++) begin
        definitions_in_one_beat(roots[(messages + 5) % defined], roots[(messages + 8) % defined],
                                (bank + messages - 1) % 4,
                                messages, $sformatf("definitions of two banks in a beat of %0d, stash of %0d", messages, count));
      end
      expect_conflicts(conflicts, $sformatf("definitions of two banks in one beat, stash of %0d", count));
    endtask

    // A new root of the collision, which goes to the stash and walks, with a stored root of a second bank distance
    // cycles behind it. The walk ends before the next case, since its steps would hold the collision's bank.
    task new_root_beside_definition(input bit [47:0] roots[$], inout int defined, input int distance,
                                    inout bit [31:0] conflicts);
      int bank;
      bank = int'(root_bank(roots[0]));
      reg_expect(REG_STASH, defined - 2, "STASH ahead of a new root beside a definition");
      definition_pair(roots[defined], "root inserted", (bank + 1 + (distance - 1) % 3) % 4, distance,
                      $sformatf("new root and a stored root %0d apart, stash of %0d", distance, defined - 2));
      defined++;
      quiesce(96);
      reg_expect(REG_STASH, defined - 2, "STASH after a new root beside a definition");
      expect_conflicts(conflicts, $sformatf("new root and a stored root %0d apart", distance));
    endtask

    // After a clear, new roots of a collision at 5 to 2 roots below the hold level in the stash, each with a
    // stored root of a second bank 1 to 4 cycles behind it. The claim stays below the level while the new root
    // walks. A last new root one below the level brings the claim to it, and the stored root behind it waits for
    // its walk.
    task new_roots_beside_definitions();
      sidx_beat beat;
      sidx_key_t key;
      bit [47:0] roots[$];
      bit [31:0] conflicts;
      int defined;

      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      wait_ready("CLEAR ahead of the new roots beside definitions");
      grid_forget();
      setup_grid(16, 1, 1);
      colliding_roots(HOLD_LEVEL + 2, roots);
      defined = 0;
      collision_fill(roots, defined, HOLD_LEVEL - 5);
      reg_read(REG_CONFLICTS, conflicts);

      new_root_beside_definition(roots, defined, 1, conflicts);
      new_root_beside_definition(roots, defined, 2, conflicts);
      new_root_beside_definition(roots, defined, 3, conflicts);
      new_root_beside_definition(roots, defined, 4, conflicts);

      // every root still placed
      for (int i = 0; i < defined; i += 4) begin
        beat = new_beat($sformatf("new collision roots again %0d", i));
        for (int s = 0; s < 4 && i + s < defined; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      for (int i = 0; i < defined; i++) begin
        key = make_key(roots[i], 13000 + i, 6000 + i, i[0]);
        beat = new_beat($sformatf("new collision root use %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
      end
      quiesce(40);
      check_counters("after the new roots beside definitions");
      reg_expect(REG_STASH, HOLD_LEVEL - 1, "STASH after the new roots beside definitions");

      definition_behind_walk(roots, defined, 1);
    endtask

    // CLEAR, then the grid again
    task clear_with_grid(string what);
      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      wait_ready({"CLEAR ahead of ", what});
      grid_forget();
      setup_grid(16, 1, 1);
    endtask

    // Roots of one collision in beats of four until the stash holds count. Their walks take turns on the
    // collision's bank, some 2.5 cycles a step, and end up to 40 cycles a root after the last result (836 at 22
    // roots). The wait of 44 cycles a root lets them end, because a step still under way would take the bank from
    // the new root of the case that follows.
    task collision_burst(input bit [47:0] roots[$], inout int defined, input int count);
      sidx_beat beat;
      for (int i = 0; i < count + 2; i += 4) begin
        beat = new_beat($sformatf("collision burst %0d", i), (i == 0) ? 8 : 0);
        for (int s = 0; s < 4 && i + s < count + 2; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      defined = count + 2;
      quiesce(44 * count);
      reg_expect(REG_STASH, count, "STASH after a collision burst");
    endtask

    // Beats queued behind a held one issue after it in order, one a cycle, so each comes a cycle after the one
    // ahead of it or at the latency of the stage table, whichever is later.
    function void expect_behind(sidx_beat held, sidx_beat beats[$]);
      foreach (beats[i]) begin
        longint ahead;
        longint due;
        ahead = (i == 0) ? held.result_cycle : beats[i - 1].result_cycle;
        due = beats[i].accept_cycle + stage_latency(beats[i]);
        due = (ahead + 1 > due) ? ahead + 1 : due;
        if (beats[i].result_cycle != due) begin
          fail($sformatf("beat %s: latency %0d edges, %0d behind %s", beats[i].label,
                         beats[i].result_cycle - beats[i].accept_cycle, due - beats[i].accept_cycle, held.label));
        end
      end
    endfunction

    function string latency_range(sidx_beat beats[$]);
      longint shortest;
      longint longest;
      shortest = 1 << 30;
      longest = 0;
      foreach (beats[i]) begin
        shortest = (beats[i].result_cycle - beats[i].accept_cycle < shortest)
                   ? beats[i].result_cycle - beats[i].accept_cycle : shortest;
        longest = (beats[i].result_cycle - beats[i].accept_cycle > longest)
                  ? beats[i].result_cycle - beats[i].accept_cycle : longest;
      end
      return $sformatf("%0d to %0d", shortest, longest);
    endfunction

    // A new root of the collision one below the hold level, which brings the claim to the level, with a
    // stored root of a second bank distance cycles behind it and six lookups of the other banks behind both. The
    // stored root must wait until the walk has given up, which takes at least a cycle for each of its 16 steps.
    // With lane 1 the new root is the second message of a beat behind a lookup of a third bank on another slice,
    // so that its decision comes on lane 1.
    task definition_behind_walk(input bit [47:0] roots[$], inout int defined, input int distance, input int lane = 0);
      sidx_beat first;
      sidx_beat second;
      sidx_beat lookups[$];
      bit [31:0] conflicts;
      bit [3:0] others;
      int bank;
      int second_bank;
      int third_bank;
      string what;

      bank = int'(root_bank(roots[0]));
      second_bank = (bank + 1 + (distance - 1) % 3) % 4;
      others = 4'b1111 & ~(4'b0001 << bank) & ~(4'b0001 << second_bank);
      third_bank = ((second_bank + 1) % 4 == bank) ? (second_bank + 2) % 4 : (second_bank + 1) % 4;
      what = (lane == 0) ? $sformatf("new root and a stored root %0d apart, stash of %0d", distance, HOLD_LEVEL - 1)
                         : $sformatf("new root on lane 1 and a stored root %0d apart, stash of %0d", distance, HOLD_LEVEL - 1);
      reg_expect(REG_STASH, HOLD_LEVEL - 1, {what, ", STASH ahead"});
      reg_read(REG_CONFLICTS, conflicts);

      // lookup of a third bank off the new root's slice
      first = new_beat({what, ", collision root"}, 8, 1'b1);
      if (lane == 1) begin
        message(first, 0, LOOKUP, series_for(4'b0001 << third_bank, 4'b0001 << (model.roots % 4)));
      end
      message(first, lane, ROOT_DEF, make_key(roots[defined], 0, 0, 0));
      send(first);
      second = lone_beat({what, ", root of the second bank"}, ROOT_DEF,
                         make_key(grid_root_on(second_bank), 0, 0, 0), distance - 1);
      for (int i = 0; i < 6; i++) begin
        lookups.push_back(lone_beat($sformatf("%s, lookup %0d", what, i), LOOKUP, series_for(others), 1));
      end
      defined++;
      quiesce(8);

      expect_reason(first, lane, "root inserted");
      if (lane == 1) begin
        expect_reason(first, 0, "series present");
      end
      expect_reason(second, 0, "root present");
      if (second.accept_cycle - first.accept_cycle != distance) begin
        fail($sformatf("%s: the second definition was accepted %0d cycles behind the first", what,
                       second.accept_cycle - first.accept_cycle));
      end
      if (first.result_cycle - first.accept_cycle != stage_latency(first)) begin
        fail($sformatf("beat %s: latency %0d edges, the stage table gives %0d", first.label,
                       first.result_cycle - first.accept_cycle, stage_latency(first)));
      end
      if (second.result_cycle - second.accept_cycle < STAGES + WALK_STEPS) begin
        fail($sformatf("beat %s: latency %0d edges, the walk of %0d steps must end first (at least %0d)",
                       second.label, second.result_cycle - second.accept_cycle, WALK_STEPS, STAGES + WALK_STEPS));
      end
      expect_behind(second, lookups);
      note($sformatf("%s: collision root %0d edges, root of the second bank %0d, lookups behind it %s", what,
                     first.result_cycle - first.accept_cycle, second.result_cycle - second.accept_cycle,
                     latency_range(lookups)));
      reg_expect(REG_STASH, HOLD_LEVEL, {what, ", STASH after"});
      expect_conflicts(conflicts, what);
    endtask

    task definition_behind_walk_after_clear(input int distance, input int lane = 0);
      bit [47:0] roots[$];
      int defined;
      clear_with_grid($sformatf("a stored root %0d behind a walk", distance));
      colliding_roots(HOLD_LEVEL + 2, roots);
      defined = 0;
      collision_burst(roots, defined, HOLD_LEVEL - 1);
      definition_behind_walk(roots, defined, distance, lane);
    endtask

    // One below the hold level, a new root of the collision and, distance cycles behind it, two new roots of a
    // second collision on another bank, one a cycle, whose two slots are taken. The first of them must wait for
    // the walk and then takes the last entry (at two lanes the level is one below the stash size). The second
    // must wait for that root's walk too, and is then refused.
    task collision_behind_walk(input int distance);
      sidx_beat first;
      sidx_beat taken;
      sidx_beat refused;
      sidx_beat beat;
      bit [47:0] roots[$];
      bit [47:0] others[$];
      int defined;
      int bank;
      int other_bank;
      int row0;
      int row1;
      string what;

      clear_with_grid("a second collision behind a walk");
      colliding_roots(HOLD_LEVEL + 2, roots);
      bank = int'(root_bank(roots[0]));
      other_bank = (bank + 2) % 4;
      row0 = free_row(other_bank, 0);
      row1 = free_row(other_bank, 1);
      others.push_back(root_at(other_bank, row0, row1));
      others.push_back(root_at(other_bank, row0, row1));
      others.push_back(root_at(other_bank, row0, row1));
      others.push_back(root_at(other_bank, row0, row1));
      single("second collision in the table", ROOT_DEF, make_key(others[0], 0, 0, 0), 8);
      single("second collision in the table", ROOT_DEF, make_key(others[1], 0, 0, 0), 2);
      defined = 0;
      collision_burst(roots, defined, HOLD_LEVEL - 1);

      what = $sformatf("new root and a second collision %0d apart, stash of %0d", distance, HOLD_LEVEL - 1);
      first = lone_beat({what, ", collision root"}, ROOT_DEF, make_key(roots[defined], 0, 0, 0), 8, 1'b1);
      taken = lone_beat({what, ", first root of the second collision"}, ROOT_DEF, make_key(others[2], 0, 0, 0),
                        distance - 1);
      refused = lone_beat({what, ", second root of the second collision"}, ROOT_DEF, make_key(others[3], 0, 0, 0));
      defined++;
      quiesce(8);

      expect_reason(first, 0, "root inserted");
      expect_reason(taken, 0, "root inserted");
      expect_reason(refused, 0, "stash full");
      if (taken.accept_cycle - first.accept_cycle != distance || refused.accept_cycle - taken.accept_cycle != 1) begin
        fail($sformatf("%s: the roots of the second collision were accepted %0d and %0d cycles behind the first",
                       what, taken.accept_cycle - first.accept_cycle, refused.accept_cycle - first.accept_cycle));
      end
      if (first.result_cycle - first.accept_cycle != stage_latency(first)) begin
        fail($sformatf("beat %s: latency %0d edges, the stage table gives %0d", first.label,
                       first.result_cycle - first.accept_cycle, stage_latency(first)));
      end
      if (taken.result_cycle - taken.accept_cycle < STAGES + WALK_STEPS) begin
        fail($sformatf("beat %s: latency %0d edges, the walk of %0d steps must end first (at least %0d)",
                       taken.label, taken.result_cycle - taken.accept_cycle, WALK_STEPS, STAGES + WALK_STEPS));
      end
      if (refused.result_cycle - taken.result_cycle < WALK_STEPS) begin
        fail($sformatf("beat %s: refused %0d edges after the root ahead of it, before that root's walk of %0d steps could end",
                       refused.label, refused.result_cycle - taken.result_cycle, WALK_STEPS));
      end
      note($sformatf("%s: collision root %0d edges, roots of the second collision %0d and %0d", what,
                     first.result_cycle - first.accept_cycle, taken.result_cycle - taken.accept_cycle,
                     refused.result_cycle - refused.accept_cycle));
      reg_expect(REG_STASH, STASH_DEPTH, {what, ", STASH after"});

      // both collisions found again
      for (int i = 0; i < defined; i += 4) begin
        beat = new_beat($sformatf("collision behind a walk again %0d", i));
        for (int s = 0; s < 4 && i + s < defined; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      beat = new_beat("second collision again");
      for (int s = 0; s < 4; s++) begin
        message(beat, s, ROOT_DEF, make_key(others[s], 0, 0, 0));
      end
      send(beat);
      quiesce(8);
      expect_reason(beat, 2, "root present");
      expect_reason(beat, 3, "stash full");
      check_counters("after a second collision behind a walk");
    endtask

    // After a clear for each, a collision filled to one below the hold level, then a new root of it with a stored
    // root of a second bank 2 to 6 cycles behind, the roots of a second collision 2 and 6 cycles behind, and
    // last the new root on lane 1 with the stored root 1 and 6 cycles behind. At 6 the stored root reaches
    // issue in the cycle after the new root's decision.
    task definitions_behind_walks();
      for (int distance = 2; distance <= 6; distance++) begin
        definition_behind_walk_after_clear(distance);
      end
      collision_behind_walk(2);
      collision_behind_walk(6);
      definition_behind_walk_after_clear(1, 1);
      definition_behind_walk_after_clear(6, 1);
    endtask

    // A new root of the collision walks two below the hold level while its own root bank is looked up every other
    // cycle. The lookups wait for the bank cycles of the engine's steps, and those waits count in CONFLICTS.
    task lookups_on_walking_bank(input bit [47:0] roots[$], inout int defined);
      sidx_beat beat;
      sidx_beat lookups[$];
      bit [31:0] conflicts;
      bit [31:0] now;
      int bank;
      int latency;
      int shortest;
      int longest;
      bank = int'(root_bank(roots[0]));
      reg_expect(REG_STASH, defined - 2, "STASH ahead of the lookups on the walking bank");
      reg_read(REG_CONFLICTS, conflicts);

      // first lookup clear of the root's own bank hold and write
      beat = lone_beat($sformatf("new collision root beside a stash of %0d", defined - 2), ROOT_DEF,
                       make_key(roots[defined], 0, 0, 0), 8);
      defined++;
      for (int i = 0; i < 60; i++) begin
        lookups.push_back(lone_beat($sformatf("lookup %0d of the walking bank", i), LOOKUP, series_on_bank(bank),
                                    (i == 0) ? 8 : 1));
      end
      quiesce(8);
      expect_reason(beat, 0, "root inserted");

      shortest = 1 << 30;
      longest = 0;
      foreach (lookups[i]) begin
        latency = int'(lookups[i].result_cycle - lookups[i].accept_cycle);
        shortest = (latency < shortest) ? latency : shortest;
        longest = (latency > longest) ? latency : longest;
      end
      reg_read(REG_CONFLICTS, now);
      note($sformatf("lookups on the walking bank: %0d to %0d edges, CONFLICTS %0d to %0d", shortest, longest,
                     conflicts, now));
      if (now == conflicts) begin
        fail("CONFLICTS did not move over lookups of the root bank given to the relocation engine");
      end
    endtask

    // Roots of a walk that ends at its second step. The walker finds the resident in way 0 and the second root in
    // way 1, and the resident moves on into its empty way 1 slot.
    function void freeing_walk_roots(input int bank, inout bit [47:0] residents[$], inout bit [47:0] blockers[$],
                                     inout bit [47:0] seconds[$], inout bit [47:0] walkers[$]);
      int row_a;
      int row_b;
      int row_c;
      row_a = free_row(bank, 0);
      row_b = free_row(bank, 1);
      row_c = free_row(bank, 0);
      residents.push_back(root_at(bank, row_a, free_row(bank, 1)));
      blockers.push_back(root_at(bank, row_c, free_row(bank, 1)));
      seconds.push_back(root_at(bank, row_c, row_b));
      walkers.push_back(root_at(bank, row_a, row_b));
    endfunction

    // a lone root definition that must take the normal latency
    function sidx_beat timed_root(string label, bit [47:0] root, int gap);
      sidx_beat beat;
      beat = lone_beat(label, ROOT_DEF, make_key(root, 0, 0, 0), gap, 1'b1);
      beat.timed = 1'b1;
      return beat;
    endfunction

    // Walks that free their stash entries, one at a time, then new roots alone, in pairs on two banks one to four
    // cycles apart and four in one beat. The stash is empty again, so none of them may wait at the issue. There are
    // HOLD_LEVEL walks, so that a claim that kept the freed entries would reach the level and hold the new roots.
    task roots_after_freeing_walks(inout bit [47:0] placed[$]);
      sidx_beat beat;
      sidx_beat walks[$];
      bit [47:0] residents[$];
      bit [47:0] blockers[$];
      bit [47:0] seconds[$];
      bit [47:0] walkers[$];
      bit [47:0] fresh[$];
      sidx_beat timed[$];
      int both_taken;
      int latency;
      int shortest;
      int longest;

      for (int i = 0; i < HOLD_LEVEL; i++) begin
        freeing_walk_roots(i % 4, residents, blockers, seconds, walkers);
      end
      for (int i = 0; i < 16; i++) begin
        fresh.push_back(roomy_root(i % 4));
      end

      // residents and blockers in way 0, then the second roots in way 1
      foreach (residents[i]) begin
        single($sformatf("freeing walk resident %0d", i), ROOT_DEF, make_key(residents[i], 0, 0, 0));
        single($sformatf("freeing walk blocker %0d", i), ROOT_DEF, make_key(blockers[i], 0, 0, 0));
      end
      quiesce(4);
      foreach (seconds[i]) begin
        single($sformatf("freeing walk second %0d", i), ROOT_DEF, make_key(seconds[i], 0, 0, 0));
      end
      quiesce(4);

      // walkers one at a time
      both_taken = model.both_taken;
      foreach (walkers[i]) begin
        walks.push_back(lone_beat($sformatf("freeing walk %0d", i), ROOT_DEF, make_key(walkers[i], 0, 0, 0), 24));
      end
      quiesce(24);
      foreach (walks[i]) begin
        expect_reason(walks[i], 0, "root inserted");
      end
      if (model.both_taken - both_taken != HOLD_LEVEL || model.stash.size() != 0) begin
        fail($sformatf("%0d of the freeing walks found both slots taken, %0d roots stay in the stash",
                       model.both_taken - both_taken, model.stash.size()));
      end
      foreach (residents[i]) begin
        if (model.slot_root[i % 4][1][root_row(residents[i], 1)] != residents[i]) begin
          fail($sformatf("freeing walk %0d did not end in the resident's way 1 slot", i));
        end
      end
      reg_expect(REG_STASH, 0, "STASH after the freeing walks");

      // new roots alone, in pairs and in one beat
      normal_latency = STAGES;
      for (int i = 0; i < 4; i++) begin
        timed.push_back(timed_root($sformatf("root alone after the freeing walks %0d", i), fresh[i], 8));
      end
      for (int distance = 1; distance <= 4; distance++) begin
        timed.push_back(timed_root($sformatf("first root of a pair %0d apart after the freeing walks", distance),
                                   fresh[2 * distance + 2], 8));
        timed.push_back(timed_root($sformatf("second root of a pair %0d apart after the freeing walks", distance),
                                   fresh[2 * distance + 3], distance - 1));
      end
      beat = new_beat("four roots in one beat after the freeing walks", 8, 1'b1);
      for (int s = 0; s < 4; s++) begin
        message(beat, s, ROOT_DEF, make_key(fresh[12 + s], 0, 0, 0));
      end
      send(beat);
      quiesce(8);

      shortest = 1 << 30;
      longest = 0;
      foreach (timed[i]) begin
        latency = int'(timed[i].result_cycle - timed[i].accept_cycle);
        shortest = (latency < shortest) ? latency : shortest;
        longest = (latency > longest) ? latency : longest;
      end
      note($sformatf("roots after %0d freeing walks: alone and in pairs %0d to %0d edges, four in one beat %0d",
                     walks.size(), shortest, longest, int'(beat.result_cycle - beat.accept_cycle)));

      foreach (residents[i]) begin
        placed.push_back(residents[i]);
        placed.push_back(blockers[i]);
        placed.push_back(seconds[i]);
        placed.push_back(walkers[i]);
      end
      foreach (fresh[i]) begin
        placed.push_back(fresh[i]);
      end
    endtask

    // roots on the same two slots: two in the table, a full stash, two refused
    task test_stash();
      sidx_beat beat;
      sidx_beat last;
      int checked;
      bit [47:0] roots[$];
      bit [47:0] raced[$];
      bit [47:0] opening[$];
      sidx_key_t key;
      bit [31:0] data;
      int defined;

      setup_grid(16, 1, 1);
      colliding_roots(STASH_DEPTH + 4, roots);
      for (int k = 0; k < 16; k++) begin
        opening.push_back(roomy_root(k % 4));
      end

      // roots at the full rate of each bank, the banks in one order in every beat, which keeps the most root
      // definitions between issue and decision
      for (int b = 0; b < 4; b++) begin
        beat = new_beat($sformatf("roots at the full rate of each bank %0d", b), (b == 0) ? 8 : (BEAT_CYCLES == 1) ? 1 : 0);
        for (int s = 0; s < 4; s++) begin
          message(beat, s, ROOT_DEF, make_key(opening[4 * b + s], 0, 0, 0));
        end
        send(beat);
      end
      quiesce(8);

      // walks that free their stash entries, then new roots
      roots_after_freeing_walks(raced);

      // relocation against a definition in flight, and halfway, when the walks have freed their stash entries,
      // nothing holds the issue stage
      for (int distance = 0; distance < 24; distance++) begin
        relocation_race(distance, raced);
        if (distance == 11) begin
          quiesce(300);
          roots_beside_lookups("after half the relocation races");
        end
      end

      // insert against an insert in flight
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 2; way++) begin
          for (int distance = 1; distance <= 6; distance++) begin
            if (way == 0) begin
              slot_race_way0(bank, distance, raced);
            end else begin
              slot_race_way1(bank, distance, raced);
            end
          end
        end
      end

      // slot races at the full rate of a bank, so that every bypass entry takes part
      for (int bank = 0; bank < 4; bank++) begin
        bit [47:0] firsts[$];
        bit [47:0] seconds[$];
        int row;
        for (int k = 0; k < 12; k++) begin
          row = free_row(bank, 0);
          firsts.push_back(root_at(bank, row, free_row(bank, 1)));
          seconds.push_back(root_at(bank, row, free_row(bank, 1)));
          raced.push_back(firsts[k]);
          raced.push_back(seconds[k]);
        end
        for (int k = 0; k < 12; k += 2) begin
          if ((k / 2) % 2 == 0) begin
            single("slot race burst", ROOT_DEF, make_key(firsts[k], 0, 0, 0), (k == 0) ? 8 : 0);
            single("slot race burst", ROOT_DEF, make_key(seconds[k], 0, 0, 0));
            single("slot race burst", ROOT_DEF, make_key(firsts[k + 1], 0, 0, 0));
            single("slot race burst", ROOT_DEF, make_key(seconds[k + 1], 0, 0, 0));
          end else begin
            single("slot race burst", ROOT_DEF, make_key(firsts[k], 0, 0, 0));
            single("slot race burst", ROOT_DEF, make_key(firsts[k + 1], 0, 0, 0));
            single("slot race burst", ROOT_DEF, make_key(seconds[k], 0, 0, 0));
            single("slot race burst", ROOT_DEF, make_key(seconds[k + 1], 0, 0, 0));
          end
        end
        quiesce(8);
      end

      // the same for way 1 slots, where each second root finds both slots taken and walks from the stash
      for (int bank = 0; bank < 4; bank++) begin
        bit [47:0] firsts[$];
        bit [47:0] seconds[$];
        bit [47:0] blockers[$];
        int row;
        for (int k = 0; k < 8; k++) begin
          blockers.push_back(root_at(bank, free_row(bank, 0), free_row(bank, 1)));
          blockers.push_back(root_at(bank, free_row(bank, 0), free_row(bank, 1)));
          row = free_row(bank, 1);
          firsts.push_back(root_at(bank, int'(root_row(blockers[2 * k], 0)), row));
          seconds.push_back(root_at(bank, int'(root_row(blockers[2 * k + 1], 0)), row));
        end
        foreach (blockers[k]) begin
          single("way 1 race blocker", ROOT_DEF, make_key(blockers[k], 0, 0, 0));
          raced.push_back(blockers[k]);
        end
        quiesce(4);
        for (int k = 0; k < 8; k++) begin
          single("way 1 race burst", ROOT_DEF, make_key(firsts[k], 0, 0, 0));
          single("way 1 race burst", ROOT_DEF, make_key(seconds[k], 0, 0, 0));
          raced.push_back(firsts[k]);
          raced.push_back(seconds[k]);
        end
        quiesce(8);
      end

      // four stash entries at once, and lookups on the other banks beside one walk
      stash_at_once(raced);
      walk_beside_lookups(raced);

      for (int i = 0; i < raced.size(); i += 4) begin
        beat = new_beat($sformatf("raced roots again %0d", i), 2);
        for (int s = 0; s < 4 && i + s < raced.size(); s++) begin
          message(beat, s, ROOT_DEF, make_key(raced[i + s], 0, 0, 0));
        end
        send(beat);
      end
      foreach (raced[i]) begin
        key = make_key(raced[i], 16000 + i, 5000 + i, i[0]);
        beat = new_beat($sformatf("raced root use %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
      end
      quiesce(40);
      reg_expect(REG_STASH, 32'(model.stash.size()), "STASH after the relocation races");
      check_counters("after the relocation races");

      // root definitions beside lookups of other banks once the walks have ended, which the stash hold must let pass
      normal_latency = STAGES;
      if (model.stash.size() > 4) begin
        fail($sformatf("%0d roots stay in the stash after the relocation races", model.stash.size()));
      end
      roots_beside_lookups("after the walks");

      // The opening roots are defined again at the full rate of each bank, so that the most definitions are in
      // flight once more with no clear before the stash fills. A flight count that loses any of them keeps the
      // stash hold on after the walks have given up, and the colliding roots behind them then get no result.
      for (int b = 0; b < 4; b++) begin
        beat = new_beat($sformatf("opening roots again %0d", b), (b == 0) ? 8 : (BEAT_CYCLES == 1) ? 1 : 0);
        for (int s = 0; s < 4; s++) begin
          message(beat, s, ROOT_DEF, make_key(opening[4 * b + s], 0, 0, 0));
        end
        send(beat);
      end
      quiesce(8);

      // colliding roots that stay in the stash, with four more entering at once beside them
      checked = raced.size();
      for (int i = 0; i < 10; i++) begin
        single($sformatf("colliding root %0d", i), ROOT_DEF, make_key(roots[i], 0, 0, 0));
        if (i == 5 || i == 9) begin
          quiesce(300);
          stash_at_once(raced);
        end
      end

      // the rest at full rate, so that walks and new roots meet, the last two in a beat of their own
      for (int i = 10; i < roots.size() - 2; i += 4) begin
        beat = new_beat($sformatf("colliding roots %0d", i));
        for (int s = 0; s < 4 && i + s < roots.size() - 2; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      last = new_beat("last colliding roots");
      message(last, 0, ROOT_DEF, make_key(roots[$ - 1], 0, 0, 0));
      message(last, 1, ROOT_DEF, make_key(roots[$], 0, 0, 0));
      send(last);
      // these wait while the walks hold the issue stage
      for (int i = 0; i < 16; i++) begin
        beat = lookup_beat($sformatf("lookups beside the walks %0d", i), 10, 1'b0);
        beat.bounded = 1'b0;
        send(beat);
      end
      quiesce(400);
      expect_reason(last, 0, "stash full");
      expect_reason(last, 1, "stash full");
      reg_expect(REG_STASH, 32'(model.stash.size()), "STASH with the colliding roots");
      if (model.stash.size() != STASH_DEPTH) begin
        fail($sformatf("model holds %0d roots in the stash, expected %0d", model.stash.size(), STASH_DEPTH));
      end

      // every placed root found again, in the stash or the table
      for (int i = 0; i < roots.size(); i += 4) begin
        beat = new_beat($sformatf("colliding roots again %0d", i));
        for (int s = 0; s < 4 && i + s < roots.size(); s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[roots.size() - 1 - i - s], 0, 0, 0));
        end
        send(beat);
      end
      for (int i = 0; i < roots.size() - 2; i++) begin
        key = make_key(roots[i], 15000 + i, 3000 + i, i[0]);
        beat = new_beat($sformatf("colliding root use %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
      end
      for (int i = checked; i < raced.size(); i++) begin
        key = make_key(raced[i], 16500 + i, 5000 + i, i[0]);
        beat = new_beat($sformatf("root beside the colliding roots %0d", i));
        message(beat, 0, ROOT_DEF, key);
        message(beat, 1, EXPIRY_DEF, key);
        message(beat, 2, SERIES_DEF, key);
        message(beat, 3, LOOKUP, key);
        send(beat);
      end

      // other slots still take roots
      for (int i = 0; i < 8; i++) begin
        single("root beside a full stash", ROOT_DEF, make_key(roomy_root(), 0, 0, 0));
      end
      quiesce(200);
      check_counters("with a full stash");
      reg_expect(REG_STASH, STASH_DEPTH, "STASH stays full");

      // given-up walks hold nothing, and the stash answers on every lane, behind lookups of other banks and slices
      normal_latency = STAGES;
      for (int i = 0; i < roots.size() - 2; i++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int uid;
          int banks_used;
          int slices_used;
          sidx_key_t beside;
          void'(model.find_root(roots[i], uid));
          banks_used = 1 << int'(root_bank(roots[i]));
          slices_used = 1 << (uid % 4);
          beat = new_beat($sformatf("lookup beside a full stash %0d on lane %0d", i, lane), 8, 1'b1);
          beat.timed = 1'b1;
          for (int k = 0; k < lane; k++) begin
            do begin
              beside = grid_series[random.below(grid_series.size())];
            end while (banks_used[root_bank(beside.root)] || slices_used[grid_uid_of(beside) % 4]);
            banks_used |= 1 << int'(root_bank(beside.root));
            slices_used |= 1 << (grid_uid_of(beside) % 4);
            message(beat, k, LOOKUP, beside);
          end
          message(beat, lane, LOOKUP, make_key(roots[i], 15000 + i, 3000 + i, i[0]));
          send(beat);
        end
      end
      for (int i = 0; i < 4; i++) begin
        timed_lookup($sformatf("grid lookup beside a full stash %0d", i), grid_series[i], 8);
      end
      quiesce();
      reg_expect(REG_STASH, STASH_DEPTH, "STASH after the lookups beside a full stash");

      // a collision filled one root at a time from a clear, with lookups of other banks beside it
      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      wait_ready("CLEAR ahead of the lookups beside a stash");
      grid_forget();
      setup_grid(16, 1, 1);
      colliding_roots(STASH_DEPTH + 3, roots);
      defined = 0;
      lookups_beside_stash(roots, defined, HOLD_LEVEL - 4);
      lookups_beside_stash(roots, defined, HOLD_LEVEL - 3);
      lookups_on_walking_bank(roots, defined);
      lookups_beside_stash(roots, defined, STASH_DEPTH);
      reg_expect(REG_STASH, STASH_DEPTH, "STASH after the lookups beside it");

      // every root still placed
      for (int i = 0; i < STASH_DEPTH + 2; i += 4) begin
        beat = new_beat($sformatf("collision roots again %0d", i));
        for (int s = 0; s < 4 && i + s < STASH_DEPTH + 2; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      for (int i = 0; i < STASH_DEPTH + 2; i++) begin
        key = make_key(roots[i], 14000 + i, 7000 + i, i[0]);
        beat = new_beat($sformatf("collision root use %0d", i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
      end
      quiesce(40);
      check_counters("after the lookups beside a stash");
      reg_expect(REG_STASH, STASH_DEPTH, "STASH after the collision roots were used");

      new_roots_beside_definitions();
      definitions_behind_walks();
    endtask

    // faults at the positions the table formats give
    task test_errors();
      sidx_beat beat;
      bit [47:0] root;
      sidx_key_t key;
      sidx_key_t other;
      sidx_key_t keys[8];
      bit [31:0] counter;
      bit [47:0] roots[$];
      int corrected;
      int uncorrected;
      int uid;
      int bank;
      int way;
      int row;
      int slice;
      int slot;
      int slot_bank[$];
      int slot_row[$];
      bit clash;

      // roots whose slots are all apart, so each sits in way 0
      while (roots.size() < 16) begin
        bit [47:0] root;
        root = fresh_root(grid_bank(roots.size()));
        clash = 1'b0;
        foreach (roots[i]) begin
          if (root_bank(roots[i]) == root_bank(root)
              && (root_row(roots[i], 0) == root_row(root, 0) || root_row(roots[i], 1) == root_row(root, 1))) begin
            clash = 1'b1;
          end
        end
        if (!clash) begin
          roots.push_back(root);
        end
      end
      for (int u = 0; u < 16; u += 4) begin
        beat = new_beat("error roots");
        for (int s = 0; s < 4; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[u + s], 0, 0, 0));
        end
        send(beat);
      end
      for (int u = 0; u < 16; u++) begin
        beat = new_beat("error expiries");
        message(beat, 0, EXPIRY_DEF, make_key(roots[u], 22000, 0, 0));
        message(beat, 1, EXPIRY_DEF, make_key(roots[u], 22001, 0, 0));
        send(beat);
      end
      for (int u = 0; u < 8; u++) begin
        keys[u] = make_key(roots[u], 22000 + (u % 2), 1_000_000 + 1000 * u, u[0]);
        single("error series", SERIES_DEF, keys[u]);
        single("error series", SERIES_DEF, make_key(roots[u], 22001, 2_000_000 + 1000 * u, 1'b0));
      end
      quiesce();
      if (model.both_taken != 0) begin
        fail("a root of the error run found both slots taken");
      end

      // normal latency of a lone lookup
      beat = lone_beat("clean lookup", LOOKUP, keys[0], 0, 1'b1);
      quiesce();
      normal_latency = int'(beat.result_cycle - beat.accept_cycle);
      note($sformatf("lone lookup latency %0d edges", normal_latency));
      corrected = 0;
      uncorrected = 0;

      // stuck bits in both root slots of one root: once per message
      void'(model.root_place(keys[1].root, bank, way, row));
      fault_add_stuck(macro_root(bank, 0), row, secded_position(ROOT_VALID_BIT), 1'b0);
      fault_add_stuck(macro_root(bank, 1), int'(root_row(keys[1].root, 1)), secded_position(ROOT_VALID_BIT), 1'b1);
      for (int i = 0; i < 3; i++) begin
        timed_lookup("root stuck", keys[1], 20);
      end
      timed_lookup("root stuck", keys[1], 20);
      timed_lookup("root stuck", keys[1], 0);
      quiesce();
      corrected += 5;
      check_counters("root stuck bits", corrected, uncorrected);
      fault_clear();
      single("after root stuck", LOOKUP, keys[1], 0, 1'b1);
      quiesce(40);
      reg_read(REG_CORRECTED, counter);
      if (counter != corrected && counter != corrected + 1) begin
        fail($sformatf("CORRECTED %0d after the first clean read, expected %0d or %0d", counter, corrected, corrected + 1));
      end
      corrected = int'(counter);
      single("after root stuck", LOOKUP, keys[1], 0, 1'b1);
      quiesce();
      check_counters("root read after the write-back", corrected, uncorrected);

      // single flip in a root word, written back
      void'(model.root_place(keys[2].root, bank, way, row));
      fault_add_flip(macro_root(bank, way), row, secded_position(3));
      wait_cycles(4);
      timed_lookup("root flip", keys[2], 0);
      quiesce(40);
      corrected += 1;
      check_counters("root flip", corrected, uncorrected);
      timed_lookup("root flip", keys[2], 0);
      quiesce();
      check_counters("root flip written back", corrected, uncorrected);

      // steady lookups of a flipped root word
      void'(model.root_place(keys[0].root, bank, way, row));
      fault_add_flip(macro_root(bank, way), row, secded_position(11));
      wait_cycles(4);
      for (int i = 0; i < 24; i++) begin
        timed_lookup($sformatf("steady root lookup %0d", i), keys[0], (i == 0) ? 4 : 0);
      end
      quiesce(40);
      corrected += 24;
      check_counters("lookups of a flipped root word in every cycle", corrected, uncorrected);
      timed_lookup("after the steady lookups", keys[0], 0);
      quiesce();
      check_counters("root word written back after the steady lookups", corrected, uncorrected);

      // double error in a root word reads as empty
      void'(model.root_place(keys[3].root, bank, way, row));
      fault_add_flip(macro_root(bank, way), row, secded_position(0));
      fault_add_flip(macro_root(bank, way), row, secded_position(1));
      wait_cycles(4);
      model.forget_root(keys[3].root);
      timed_lookup("root double", keys[3], 0);
      timed_lookup("root double", keys[3], 20);
      quiesce();
      uncorrected += 2;
      check_counters("root double error", corrected, uncorrected);
      single("root over double error", ROOT_DEF, keys[3], 0, 1'b0);
      single("root over double error", EXPIRY_DEF, keys[3], 0, 1'b0);
      single("root over double error", SERIES_DEF, keys[3], 20, 1'b0);
      single("root over double error", LOOKUP, keys[3], 20, 1'b0);
      quiesce();

      // the expiry definition one cycle behind reads the row before the root write lands
      uncorrected += 2;
      check_counters("root rewritten over a double error", corrected, uncorrected);

      // stuck bit in a strike entry
      void'(model.series_place(keys[4], slice, bank, way, row, slot));
      fault_add_stuck(macro_strike(slice, bank, way), row, 64 * slot + secded_position(ENTRY_VALID_BIT), 1'b0);
      for (int i = 0; i < 4; i++) begin
        timed_lookup("strike stuck", keys[4], (i < 2) ? 20 : 0);
      end
      quiesce();
      corrected += 4;
      check_counters("strike stuck bit", corrected, uncorrected);
      fault_clear();
      single("after strike stuck", LOOKUP, keys[4], 0, 1'b1);
      quiesce(40);
      reg_read(REG_CORRECTED, counter);
      if (counter != corrected && counter != corrected + 1) begin
        fail($sformatf("CORRECTED %0d after the first clean strike read, expected %0d or %0d", counter, corrected, corrected + 1));
      end
      corrected = int'(counter);
      single("after strike stuck", LOOKUP, keys[4], 0, 1'b1);
      quiesce();
      check_counters("strike read after the write-back", corrected, uncorrected);

      // single flip in a strike entry
      void'(model.series_place(keys[5], slice, bank, way, row, slot));
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(20));
      wait_cycles(4);
      timed_lookup("strike flip", keys[5], 0);
      quiesce(40);
      corrected += 1;
      timed_lookup("strike flip", keys[5], 0);
      quiesce();
      check_counters("strike flip", corrected, uncorrected);

      // a write-back must not undo an insert into the same row
      key = make_key(roots[8], 22000, 5_000_000, 1'b0);
      single("write-back row", SERIES_DEF, key, 0, 1'b0);
      quiesce(4);
      void'(model.series_place(key, slice, bank, way, row, slot));
      other = key;
      do begin
        other.strike = 27'(5_000_001 + random.below(1 << 24));
      end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) != strike_row(key, 0));
      if (way != 0) begin
        fail("write-back test key was not placed in way 0");
      end
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(30));
      wait_cycles(4);
      timed_lookup("write-back lookup", key, 0);
      single("insert behind a write-back", SERIES_DEF, other, 0, 1'b1);
      single("after the write-back", LOOKUP, other, 20, 1'b1);
      single("after the write-back", LOOKUP, key, 20, 1'b1);
      quiesce();
      corrected += 2;
      check_counters("insert into a row with a pending write-back", corrected, uncorrected);

      // double error in a strike entry reads as empty, and the next insert takes the entry again
      void'(model.series_place(keys[6], slice, bank, way, row, slot));
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + 5);
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + 40);
      wait_cycles(4);
      model.forget_entry(slice, bank, way, row, slot);
      timed_lookup("strike double", keys[6], 0);
      timed_lookup("strike double", keys[6], 0);
      quiesce();
      uncorrected += 2;
      check_counters("strike double error", corrected, uncorrected);
      single("series over double error", SERIES_DEF, keys[6], 0, 1'b1);
      quiesce();
      single("series over double error", LOOKUP, keys[6], 0, 1'b1);
      quiesce();
      uncorrected += 1;
      check_counters("series rewritten over a double error", corrected, uncorrected);

      // steady lookups of a flipped strike entry
      for (int s = 0; s < 4; s++) begin
        bit [31:0] corrected_before;
        key = make_key(roots[12 + s], 22001, 6_000_000 + 1000 * s, 1'b1);
        single($sformatf("steady strike row %0d", s), SERIES_DEF, key, 0, 1'b0);
        quiesce(4);
        void'(model.series_place(key, slice, bank, way, row, slot));
        other = key;
        do begin
          other.strike = 27'(6_100_000 + random.below(1 << 24));
        end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) != strike_row(key, 0));
        fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(s[0] ? 35 : 15));
        wait_cycles(4);
        reg_read(REG_CORRECTED, corrected_before);
        for (int i = 0; i < 12; i++) begin
          timed_lookup($sformatf("steady strike lookup %0d.%0d", s, i), key, (i == 0) ? 4 : 0);
        end
        single($sformatf("insert beside a waiting write-back %0d", s), SERIES_DEF, other, 0, 1'b1);

        // keep the bank busy past the insert's write, so that a write-back that was not dropped lands after it
        for (int i = 0; i < 8; i++) begin
          single($sformatf("strike lookup behind the insert %0d.%0d", s, i), LOOKUP, key, 0, 1'b1);
        end
        timed_lookup($sformatf("after the insert beside a waiting write-back %0d", s), other, 12);
        timed_lookup($sformatf("after the insert beside a waiting write-back %0d", s), key, 0);
        quiesce();

        // 12 reads before the insert, its own read and the reads behind it until its write lands
        reg_read(REG_CORRECTED, counter);
        note($sformatf("slice %0d: CORRECTED moved by %0d over the steady strike reads", s, counter - corrected_before));
        if (counter - corrected_before != 12 + 1 + STRIKE_WRITE - 1) begin
          fail($sformatf("slice %0d: CORRECTED moved by %0d over 12 steady reads, an insert and 8 reads behind it",
                         s, counter - corrected_before));
        end
        corrected = int'(counter);
      end
      check_counters("inserts into strike rows whose write-backs wait", corrected, uncorrected);

      // per slice, an insert just before reads that correct its row, so that only its bypass entry can drop their write-backs
      for (int s = 0; s < 4; s++) begin
        bit [31:0] corrected_before;
        key = make_key(roots[12 + s], 22000, 6_500_000 + 1000 * s, 1'b0);
        single($sformatf("insert before reads %0d", s), SERIES_DEF, key, 0, 1'b0);
        quiesce(4);
        void'(model.series_place(key, slice, bank, way, row, slot));
        other = key;
        do begin
          other.strike = 27'(6_600_000 + random.below(1 << 24));
        end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) != strike_row(key, 0));
        fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(s[0] ? 15 : 35));
        wait_cycles(4);
        reg_read(REG_CORRECTED, corrected_before);
        single($sformatf("insert before reads %0d", s), SERIES_DEF, other, 4, 1'b1);
        for (int i = 0; i < 8; i++) begin
          single($sformatf("read behind the insert %0d.%0d", s, i), LOOKUP, key, 0, 1'b1);
        end
        timed_lookup($sformatf("inserted before reads %0d", s), other, 12);
        timed_lookup($sformatf("inserted before reads %0d", s), key, 0);
        quiesce();
        reg_read(REG_CORRECTED, counter);
        note($sformatf("slice %0d: CORRECTED moved by %0d over an insert and the reads behind it", s, counter - corrected_before));
        if (counter - corrected_before != STRIKE_WRITE) begin
          fail($sformatf("slice %0d: CORRECTED moved by %0d over an insert and 8 reads behind it", s, counter - corrected_before));
        end
        corrected = int'(counter);
      end
      check_counters("reads behind inserts into flipped strike rows", corrected, uncorrected);

      // per slice, an insert into other rows of the bank does not drop a waiting write-back
      for (int s = 0; s < 4; s++) begin
        key = make_key(roots[12 + s], 22000, 6_500_000 + 1000 * s, 1'b0);
        void'(model.series_place(key, slice, bank, way, row, slot));
        other = key;
        do begin
          other.strike = 27'(6_700_000 + random.below(1 << 24));
        end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) == strike_row(key, 0)
                   || strike_row(other, 1) == strike_row(key, 1) || strike_row(other, 2) == strike_row(key, 2)
                   || strike_row(other, 3) == strike_row(key, 3));
        fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(s[0] ? 35 : 15));
        wait_cycles(4);
        timed_lookup($sformatf("write-back beside an insert %0d", s), key, 4);
        single($sformatf("insert beside a write-back %0d", s), SERIES_DEF, other, 0, 1'b1);
        for (int i = 0; i < 6; i++) begin
          single($sformatf("read behind the insert beside a write-back %0d.%0d", s, i), LOOKUP, other, 0, 1'b1);
        end
        quiesce(40);
        corrected += 1;
        timed_lookup($sformatf("after the write-back beside an insert %0d", s), key, 0);
        timed_lookup($sformatf("after the write-back beside an insert %0d", s), other, 0);
        quiesce();
        reg_expect(REG_CORRECTED, 32'(corrected), $sformatf("write-back beside an insert into other rows of its bank in slice %0d", s));
        reg_read(REG_CORRECTED, counter);
        corrected = int'(counter);
      end
      check_counters("write-backs beside inserts", corrected, uncorrected);

      // double error in entry 1
      key = make_key(roots[10], 22000, 7_000_000, 1'b0);
      single("entry 0", SERIES_DEF, key, 0, 1'b0);
      other = key;
      do begin
        other.strike = 27'(7_000_001 + random.below(1 << 24));
      end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) != strike_row(key, 0));
      single("entry 1", SERIES_DEF, other, 8, 1'b0);
      quiesce(4);
      void'(model.series_place(other, slice, bank, way, row, slot));
      if (way != 0 || slot != 1) begin
        fail($sformatf("entry 1 test key was placed in way %0d entry %0d", way, slot));
      end
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + 9);
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + 33);
      wait_cycles(4);
      model.forget_entry(slice, bank, way, row, slot);
      timed_lookup("entry 1 double", other, 0);
      timed_lookup("entry 0 beside entry 1 double", key, 8);
      quiesce();
      uncorrected += 2;
      check_counters("double error in entry 1", corrected, uncorrected);
      single("series over entry 1 double error", SERIES_DEF, other, 0, 1'b1);
      quiesce();
      timed_lookup("entry 1 rewritten", other, 0);
      timed_lookup("entry 0 after entry 1 rewritten", key, 8);
      quiesce();
      uncorrected += 1;
      check_counters("entry 1 rewritten over a double error", corrected, uncorrected);

      // parity error in an expiry field
      void'(model.find_root(keys[7].root, uid));
      begin
        int field;
        field = model.find_field(uid, keys[7].expiry);
        fault_add_flip(macro_expiry(uid % 4, (uid >> 2) % 4), uid >> 4, 16 * field + 3);
        wait_cycles(4);
        model.spoil_field(uid, field);
      end
      timed_lookup("expiry parity", keys[7], 0);
      key = make_key(keys[7].root, 22000 + 22001 - keys[7].expiry, 2_000_000 + 7000, 1'b0);
      timed_lookup("expiry parity", key, 20);
      single("expiry over parity error", EXPIRY_DEF, keys[7], 20);
      single("expiry over parity error", SERIES_DEF, keys[7], 0);
      single("expiry over parity error", LOOKUP, keys[7], 0);
      quiesce();
      check_counters("expiry parity error", corrected, uncorrected);
      fault_clear();

      // flips in every root macro
      begin
        bit [47:0] blockers[$];
        sidx_key_t probes[$];
        int rows[$];
        int banks[$];
        int ways[$];
        int pair_row;
        for (int b = 0; b < 4; b++) begin
          for (int w = 0; w < 2; w++) begin
            do begin
              pair_row = random.below(ROOT_ROWS);
            end while (model.slot_used[b][w][pair_row] || model.slot_used[b][w][255 - pair_row]
                       || claimed_slot.exists(512 * b + 256 * w + pair_row)
                       || claimed_slot.exists(512 * b + 256 * w + 255 - pair_row));
            for (int half = 0; half < 2; half++) begin
              row = half ? 255 - pair_row : pair_row;
              claimed_slot[512 * b + 256 * w + row] = 1'b1;
              if (w == 0) begin
                root = root_at(b, row, free_row(b, 1));
              end else begin
                blockers.push_back(root_at(b, free_row(b, 0), free_row(b, 1)));
                root = root_at(b, int'(root_row(blockers[$], 0)), row);
              end
              probes.push_back(make_key(root, 23000 + 2 * w + half, 8_000_000 + 100 * b, half[0]));
              rows.push_back(row);
              banks.push_back(b);
              ways.push_back(w);
            end
          end
        end
        foreach (blockers[i]) begin
          single("sweep blocker", ROOT_DEF, make_key(blockers[i], 0, 0, 0), 2);
        end
        quiesce(4);
        foreach (probes[i]) begin
          single("sweep root", ROOT_DEF, probes[i], 2);
        end
        quiesce(4);
        foreach (probes[i]) begin
          beat = new_beat("sweep probe definitions", 2);
          message(beat, 0, EXPIRY_DEF, probes[i]);
          message(beat, 1, SERIES_DEF, probes[i]);
          send(beat);
        end
        quiesce();
        foreach (probes[i]) begin
          if (!model.root_place(probes[i].root, bank, way, row) || bank != banks[i] || way != ways[i] || row != rows[i]) begin
            fail($sformatf("sweep root %s is not in bank %0d way %0d row %0d", root_text(probes[i].root), banks[i], ways[i], rows[i]));
          end
        end
        // every codeword position, at the two rows of each macro in turn
        for (int position = 0; position < 64; position++) begin
          for (int i = position % 2; i < probes.size(); i += 2) begin
            fault_add_flip(macro_root(banks[i], ways[i]), rows[i], position);
          end
          wait_cycles(4);
          for (int pass = 0; pass < 2; pass++) begin
            for (int w = 0; w < 2; w++) begin
              for (int b = 0; b < 4; b++) begin
                timed_lookup($sformatf("root sweep position %0d bank %0d way %0d pass %0d", position, b, w, pass),
                             probes[4 * b + 2 * w + position % 2], 0);
              end
            end
            quiesce(pass ? 4 : 40);
          end
          corrected += 8;
          if (position % 16 == 15) begin
            reg_expect(REG_CORRECTED, 32'(corrected), $sformatf("flips up to codeword position %0d in every root macro", position));
          end
        end
        check_counters("after a flip in every root macro", corrected, uncorrected);
      end

      // per slice, a read two cycles behind an insert into another row of its bank, whose write-back must not be dropped
      for (int s = 0; s < 4; s++) begin
        key = make_key(roots[12 + s], 22001, 6_000_000 + 1000 * s, 1'b1);
        void'(model.series_place(key, slice, bank, way, row, slot));
        if (way != 0) begin
          fail($sformatf("slice %0d: the key read behind an insert is in way %0d, not way 0", s, way));
        end
        other = key;
        do begin
          other.strike = 27'(6_800_000 + random.below(1 << 24));
        end while (strike_bank(other) != strike_bank(key) || strike_row(other, 0) == strike_row(key, 0)
                   || model.entry[slice][bank][0][strike_row(other, 0)][0].valid);
        fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(20));
        wait_cycles(4);
        reg_read(REG_CORRECTED, counter);
        single($sformatf("insert two cycles before a read of its bank %0d", s), SERIES_DEF, other, 4, 1'b1);
        single($sformatf("read two cycles behind an insert into another row %0d", s), LOOKUP, key, 1, 1'b1);
        quiesce();
        timed_lookup($sformatf("after a read behind an insert into another row %0d", s), key, 0);
        quiesce();
        reg_expect(REG_CORRECTED, counter + 1, $sformatf("read two cycles behind an insert into another row of its bank in slice %0d", s));
      end
      reg_read(REG_CORRECTED, counter);
      check_counters("reads behind inserts into other rows", int'(counter), uncorrected);

      // in every root bank, a new root defined into an empty way 0 slot that holds a flipped bit, and a lookup of it
      // 2 to 5 cycles behind, which may read the flipped empty word before the definition's write lands. The
      // write-back of that word must be dropped, since the slot was written after the read, so the root is still
      // there: defined again, it is answered as present with its ID.
      for (int distance = 2; distance <= 5; distance++) begin
        for (int b = 0; b < 4; b++) begin
          root = roomy_root(b);
          fault_add_flip(macro_root(b, 0), int'(root_row(root, 0)), secded_position(random.below(57)));
          wait_cycles(4);
          single($sformatf("root into a flipped empty slot, bank %0d", b), ROOT_DEF, make_key(root, 0, 0, 0), 4);
          single($sformatf("lookup %0d behind a root into a flipped empty slot", distance), LOOKUP,
                 make_key(root, 23500, 7_000_000, 1'b0), distance - 1);
          quiesce(8);
          beat = lone_beat($sformatf("root defined again after a write-back %0d behind, bank %0d", distance, b), ROOT_DEF,
                           make_key(root, 0, 0, 0), 4);
          quiesce(4);
          expect_reason(beat, 0, "root present");
        end
      end
      reg_read(REG_CORRECTED, counter);
      check_counters("roots defined into flipped empty slots", int'(counter), uncorrected);
    endtask

    task test_bist();
      sidx_beat beat;
      int pause;
      bit [31:0] status;
      bit clear_seen;
      bit [47:0] roots[$];
      bit [47:0] walk_roots[$];
      longint ack_cycle;
      int kind;
      sidx_key_t key;

      setup_grid(64, 2, 2);

      // mid-traffic start while walks hold the issue stage
      for (int b = 0; b < 130; b++) begin
        beat = new_beat($sformatf("bist traffic %0d", b));
        for (int s = 0; s < 4; s++) begin
          key = grid_series[random.below(grid_series.size())];
          kind = random.below(8);
          if (kind == 7) begin
            key.strike = 27'(random.below(1 << 26));
            message(beat, s, SERIES_DEF, key);
          end else begin
            message(beat, s, LOOKUP, key);
          end
        end
        send(beat);
      end
      colliding_roots(HOLD_LEVEL + 2, walk_roots);
      for (int i = 0; i < walk_roots.size(); i += 4) begin
        beat = new_beat($sformatf("bist colliding roots %0d", i));
        for (int s = 0; s < 4 && i + s < walk_roots.size(); s++) begin
          message(beat, s, ROOT_DEF, make_key(walk_roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      for (int b = 0; b < 266; b++) begin
        beat = new_beat($sformatf("bist traffic behind the walks %0d", b));
        for (int s = 0; s < 4; s++) begin
          message(beat, s, LOOKUP, grid_series[random.below(grid_series.size())]);
        end
        send(beat);
      end
      wait_accepted(accepted_beats + 130 + (walk_roots.size() + 3) / 4);
      reg_write(REG_CONTROL, BIST_START);
      ack_cycle = cycle;
      clear_due = 1'b1;
      first_accept_after = 0;
      reg_read(REG_STATUS, status);
      if ((status & (STATUS_READY | STATUS_BIST_BUSY)) != STATUS_BIST_BUSY) begin
        fail($sformatf("STATUS %08h during BIST, expected BIST_BUSY without READY", status));
      end
      wait_ready_watch("first BIST run", clear_seen);
      if (!clear_seen) begin
        fail("STATUS.CLEAR_BUSY never read high during the clear after the first BIST run");
      end
      reg_expect(REG_STATUS, STATUS_READY | STATUS_BIST_DONE, "after a passing BIST run");
      quiesce();
      if (first_accept_after - ack_cycle < MARCH_CYCLES) begin
        fail($sformatf("a beat was accepted %0d cycles after BIST_START, before March C- could finish",
                       first_accept_after - ack_cycle));
      end

      // tables are empty afterwards
      for (int i = 0; i < 8; i++) begin
        single("after BIST", LOOKUP, grid_series[random.below(grid_series.size())]);
      end
      foreach (walk_roots[i]) begin
        single("colliding root after BIST", ROOT_DEF, make_key(walk_roots[i], 0, 0, 0));
      end
      quiesce();
      reg_expect(REG_ROOTS, 32'(model.roots), "ROOTS after BIST");
      reg_expect(REG_SERIES_NEXT, 0, "SERIES_NEXT after BIST");

      // stuck bits in one slice macro and one composer macro, BIST and CLEAR written together
      fault_add_stuck(macro_strike(2, 1, 3), 77, 5, 1'b1);
      fault_add_stuck(macro_root(3, 0), 200, 9, 1'b0);
      fault_add_stuck(macro_expiry(0, 1), 40, 201, 1'b1);
      fault_add_stuck(macro_expiry(3, 3), 7, 12, 1'b0);
      single("before failing BIST", ROOT_DEF, make_key(fresh_root(), 0, 0, 0));
      quiesce();
      reg_write(REG_CONTROL, BIST_START | CLEAR);
      ack_cycle = cycle;
      clear_due = 1'b1;
      reg_expect(REG_STATUS, STATUS_BIST_BUSY, "STATUS while the second BIST run is under way");

      // late BIST start and clear ignored
      wait_cycles(1600);
      reg_write(REG_CONTROL, BIST_START);
      reg_write(REG_CONTROL, CLEAR);
      wait_ready_watch("second BIST run", clear_seen);
      if (cycle - ack_cycle > MARCH_CYCLES + CLEAR_CYCLES + 600) begin
        fail($sformatf("READY rose %0d cycles after the second BIST_START, as if a later BIST_START or CLEAR had acted",
                       cycle - ack_cycle));
      end
      if (!clear_seen) begin
        fail("STATUS.CLEAR_BUSY never read high during the clear after the second BIST run");
      end
      reg_expect(REG_STATUS, STATUS_READY | STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_FAIL_COMPOSER | (STATUS_FAIL_COMPOSER << 1)
                 | (STATUS_FAIL_COMPOSER << 3) | (STATUS_FAIL_COMPOSER << 4),
                 "after a BIST run with faults in the composer and slice 2");

      // Reload of 1,024 roots gives IDs from 0, with the stuck bits still in place, and the 1,025th is refused.
      // The reload pauses where the allocator's queue holds every ID but the last, and goes on with two roots
      // taken in one cycle, which leave room in the queue for more IDs than are left.
      single("after failing BIST", LOOKUP, grid_series[0]);
      pause = UNDERLYINGS - ROOT_QUEUE_DEPTH - 1;
      for (int i = 0; i < UNDERLYINGS; i++) begin
        roots.push_back(fresh_root((i == pause || i == pause + 1) ? i - pause : -1));
      end
      for (int i = 0; i < pause; i += 4) begin
        beat = new_beat($sformatf("reload %0d", i));
        for (int s = 0; s < 4 && i + s < pause; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end

      // the pause also lets the walks end, whose steps would hold a bank
      quiesce(300);
      for (int i = pause; i < UNDERLYINGS; i += (i == pause) ? 2 : 4) begin
        beat = new_beat($sformatf("reload %0d", i));
        for (int s = 0; s < ((i == pause) ? 2 : 4) && i + s < UNDERLYINGS; s++) begin
          message(beat, s, ROOT_DEF, make_key(roots[i + s], 0, 0, 0));
        end
        send(beat);
      end
      beat = lone_beat("root 1025 after the reload", ROOT_DEF, make_key(fresh_root(), 0, 0, 0), 4);
      quiesce();
      expect_reason(beat, 0, "underlying IDs exhausted");
      reg_expect(REG_ROOTS, 1024, "ROOTS after the reload");
      reg_expect(REG_STATUS, STATUS_READY | STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_FAIL_COMPOSER | (STATUS_FAIL_COMPOSER << 1)
                 | (STATUS_FAIL_COMPOSER << 3) | (STATUS_FAIL_COMPOSER << 4),
                 "STATUS holds the BIST result");
      fault_clear();
    endtask

    // core reset, from the fall of rst_n to the edge at which it acts
    task core_reset_begin();
      vif.rst_n = 1'b0;
      while (!core_in_reset) begin
        @(clock_tick);
      end
    endtask

    // release between two edges, then wait until the core runs again
    task core_reset_end();
      #(period_ns * 0.4);
      vif.rst_n = 1'b1;
      repeat (RESET_EDGE) @(clock_tick);
      if (core_in_reset) begin
        fail($sformatf("the bench still holds the core in reset %0d edges after rst_n rose", RESET_EDGE));
      end
    endtask

    // an access held across the last core reset is done before it when acknowledged before the reset acted
    function bit held_done_before(string what, realtime acknowledged);
      if (acknowledged < core_reset_from) begin
        return 1'b1;
      end
      if (acknowledged < core_reset_until) begin
        fail($sformatf("%s acknowledged at %0.3f ns, during the core reset (%0.3f to %0.3f ns)", what, acknowledged,
                       core_reset_from, core_reset_until));
      end
      return 1'b0;
    endfunction

    function void check_held_read(string what, realtime acknowledged, bit [31:0] value, bit [31:0] earlier,
                                  bit [31:0] later);
      bit done_before;
      done_before = held_done_before(what, acknowledged);
      if (done_before && value != earlier) begin
        fail($sformatf("%s acknowledged before the core reset returned %0d, expected %0d", what, value, earlier));
      end else if (!done_before && value != later) begin
        fail($sformatf("%s acknowledged after the core reset returned %0d, expected %0d", what, value, later));
      end
    endfunction

    // a time kept 20 ps clear of the edges of both clocks, so that no edge samples rst_n as it moves
    function realtime off_edges(realtime at);
      realtime clk_half;
      realtime reg_half;
      clk_half = real'(longint'(period_ns * 500.0)) / 1000.0;
      reg_half = reg_period_ns / 2.0;
      for (int i = 0; i < 4; i++) begin
        realtime clk_phase;
        realtime reg_phase;
        clk_phase = at - clk_half * $floor(at / clk_half);
        reg_phase = (at - reg_phase_ns) - reg_half * $floor((at - reg_phase_ns) / reg_half);
        if (clk_phase < 0.02 || clk_phase > clk_half - 0.02 || reg_phase < 0.02 || reg_phase > reg_half - 0.02) begin
          at += 0.045;
        end
      end
      return at;
    endfunction

    // Five roots, then a ROOTS read with rst_n falling at offset from the request and held low for edges.
    // A read acknowledged before the reset acts returns 5, any other is acknowledged after it and returns 0.
    task read_across_reset(input int edges, input realtime offset, input realtime latency);
      sidx_beat beat;
      bit [31:0] roots_before;
      bit [31:0] data;
      realtime request;
      realtime fall;
      bit done;

      beat = new_beat($sformatf("roots ahead of a %0d-edge reset", edges));
      for (int s = 0; s < 4; s++) begin
        message(beat, s, ROOT_DEF, make_key(fresh_root(), 0, 0, 0));
      end
      send(beat);
      single($sformatf("fifth root ahead of a %0d-edge reset", edges), ROOT_DEF, make_key(fresh_root(), 0, 0, 0));
      quiesce(2);
      roots_before = 32'(model.roots);

      @(negedge vif.reg_clk);
      request = $realtime + 2 * reg_period_ns;
      fall = off_edges(request + offset);
      done = 1'b0;
      fork
        begin
          bit [31:0] value;
          #(request - reg_period_ns / 4 - $realtime);
          reg_read(REG_ROOTS, value);
          data = value;
          done = 1'b1;
        end
      join_none
      #(fall - $realtime);
      vif.rst_n = 1'b0;
      repeat (edges) @(clock_tick);
      core_reset_end();
      while (!done) begin
        @(reg_tick);
      end
      note($sformatf("%0d-edge reset, rst_n at %0.3f ns from the request, acts %0.3f ns after it: ROOTS %0d acknowledged %0.3f ns after the request (latency %0.3f ns)",
                     edges, fall - request, core_reset_from - request, data, reg_ack_time - request, latency));
      check_held_read($sformatf("ROOTS read with a %0d-edge reset acting %0.3f ns after its request", edges,
                                core_reset_from - request), reg_ack_time, data, roots_before, 0);
    endtask

    // rst_n falling at every point of the read's crossing, from a clk period ahead of the request to one after
    // reg_ack would rise, in steps of a clk period and 137 ps so that the fall turns against both clocks
    task reset_sweep(input int edges, input realtime latency);
      realtime offset;
      offset = -period_ns;
      while (offset < latency + period_ns && !finished) begin
        read_across_reset(edges, offset, latency);
        offset += period_ns + 0.137;
      end
    endtask

    function void grid_forget();
      grid_root.delete();
      grid_expiry.delete();
      grid_series.delete();
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 4; b++) begin
          combo_series[s][b].delete();
        end
      end
    endfunction

    task test_resets();
      bit [31:0] data;
      bit [31:0] roots_before;
      longint release_cycle;
      longint accepted_before;
      longint stalls_before;
      bit access_done;
      bit [31:0] access_data;
      realtime access_end;
      realtime request;
      realtime latency;

      setup_grid(16, 2, 2);

      // core reset in mid-traffic, acting while a ROOTS read crosses into the core
      for (int b = 0; b < 200; b++) begin
        send(lookup_beat($sformatf("before core reset %0d", b), 10, 1'b0));
      end
      wait_accepted(accepted_beats + 60);
      @(clock_tick);
      #(period_ns * 0.3);
      accepted_before = accepted_beats;
      roots_before = 32'(model.roots);
      vif.rst_n = 1'b0;
      repeat (RESET_EDGE - 10) @(clock_tick);
      access_done = 1'b0;
      fork
        begin
          bit [31:0] value;
          reg_read(REG_ROOTS, value);
          access_data = value;
          access_end = reg_ack_time;
          access_done = 1'b1;
        end
      join_none
      core_reset_begin();
      note($sformatf("%0d beats taken in the edges before the core reset took effect", accepted_beats - accepted_before));
      pending.delete();
      if (!offering || accepted_now) begin
        send(lookup_beat("offered across core reset", 0, 1'b0));
      end
      repeat (24) @(clock_tick);
      core_reset_end();
      release_cycle = core_run_cycle;
      first_accept_after = 0;
      while (!access_done) begin
        @(clock_tick);
      end
      check_held_read("ROOTS read across the core reset", access_end, access_data, roots_before, 0);
      reg_read(REG_STATUS, data);
      if ((data & (STATUS_READY | STATUS_CLEAR_BUSY)) != STATUS_CLEAR_BUSY) begin
        fail($sformatf("STATUS %08h while the tables clear after a core reset, expected CLEAR_BUSY without READY", data));
      end
      quiesce();
      if (first_accept_after == 0) begin
        fail("the beat offered across the core reset was not taken after the reset ended");
      end else if (first_accept_after - release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("beat offered across the reset accepted %0d cycles after it, before the clear could finish",
                       first_accept_after - release_cycle));
      end
      check_counters("after core reset");

      // CLEAR held across a core reset that acts about 3 ns after the request, as the core takes the write
      grid_forget();
      setup_grid(16, 2, 2);
      access_done = 1'b0;
      @(negedge vif.reg_clk);
      request = $realtime + 4 * reg_period_ns;
      fork
        begin
          bit [31:0] value;
          #(request - reg_period_ns / 4 - $realtime);
          reg_write(REG_CONTROL, CLEAR);
          access_end = reg_ack_time;
          reg_read(REG_ROOTS, value);
          access_data = value;
          access_done = 1'b1;
        end
      join_none
      #(off_edges(request + 3.0 - (RESET_EDGE - 0.5) * period_ns) - $realtime);
      core_reset_begin();
      repeat (40) @(clock_tick);
      core_reset_end();
      release_cycle = core_run_cycle;
      first_accept_after = 0;
      single("offered as the core reset ends", LOOKUP, grid_series[0]);
      while (!access_done) begin
        @(clock_tick);
      end
      if (held_done_before("CLEAR written across the core reset", access_end)) begin
        note("CLEAR acknowledged before the core reset acted");
      end
      if (access_data != 0) begin
        fail($sformatf("ROOTS read right after the CLEAR held across the core reset returned %0d", access_data));
      end
      wait_ready("after the CLEAR held across the core reset");
      quiesce();
      if (first_accept_after - release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("beat accepted %0d cycles after the core reset, before the clear could finish",
                       first_accept_after - release_cycle));
      end
      check_counters("after the CLEAR held across the core reset");

      // a read issued while the core is in reset
      grid_forget();
      setup_grid(16, 2, 2);
      access_done = 1'b0;
      @(clock_tick);
      #(period_ns * 0.6);
      core_reset_begin();
      fork
        begin
          bit [31:0] value;
          #(period_ns * 2.3);
          reg_read(REG_ROOTS, value);
          access_data = value;
          access_end = reg_ack_time;
          access_done = 1'b1;
        end
      join_none
      repeat (80) @(clock_tick);
      core_reset_end();
      while (!access_done) begin
        @(clock_tick);
      end
      if (access_data != 0 || access_end < core_reset_until) begin
        fail($sformatf("ROOTS read held during the core reset returned %0d, acknowledged at %0.3f ns, reset ended at %0.3f ns",
                       access_data, access_end, core_reset_until));
      end
      wait_ready("after the third core reset");
      grid_forget();
      setup_grid(16, 2, 2);

      // register port reset in mid-access, traffic runs on
      for (int b = 0; b < 300; b++) begin
        send(lookup_beat($sformatf("across port reset %0d", b), 10, 1'b1));
      end
      wait_accepted(accepted_beats + 40);
      accepted_before = accepted_beats;
      stalls_before = stall_cycles;
      @(negedge vif.reg_clk);
      vif.reg_addr = REG_LOOKUPS;
      vif.reg_we = 1'b0;
      vif.reg_req = 1'b1;
      @(reg_tick);
      #(reg_period_ns * 0.3);
      vif.reg_rst_n = 1'b0;
      vif.reg_req = 1'b0;
      repeat (6) @(reg_tick);
      #(reg_period_ns * 0.2);
      vif.reg_rst_n = 1'b1;
      reg_expect(REG_ID, ID_VALUE, "first access after the register port reset");
      reg_expect(REG_STATUS, STATUS_READY, "second access after the register port reset");
      if (stall_cycles != stalls_before) begin
        fail($sformatf("beat_ready dropped for %0d cycles around the register port reset", stall_cycles - stalls_before));
      end
      if (accepted_beats - accepted_before < 20) begin
        fail("traffic stopped during the register port reset");
      end
      quiesce();
      check_counters("after the register port reset");

      // core reset during a BIST run, then a BIST run that passes
      reg_write(REG_CONTROL, BIST_START);
      wait_cycles(1200);
      core_reset_begin();
      repeat (20) @(clock_tick);
      core_reset_end();
      wait_ready("after a core reset during a BIST run");
      reg_write(REG_CONTROL, BIST_START);
      clear_due = 1'b1;
      wait_ready("BIST run after a core reset during one");
      reg_expect(REG_STATUS, STATUS_READY | STATUS_BIST_DONE, "BIST run after a core reset during one");
      single("after the BIST runs", LOOKUP, grid_series[0]);
      quiesce();
      check_counters("after a core reset during a BIST run");

      // ROOTS reads across the shortest legal reset and a long one
      reg_read(REG_ROOTS, data);
      latency = reg_ack_time - reg_request_time;
      reset_sweep(3, latency);
      reset_sweep(40, latency);
    endtask

    task test_regs();
      sidx_beat beat;
      sidx_key_t key;
      bit [31:0] data;
      bit [31:0] conflicts;
      bit [31:0] lookups;
      bit [15:0] unmapped[$];
      int uid;

      // identity and reset values
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(16'h0003, ID_VALUE, "ID at byte address 3");
      reg_expect(REG_STATUS, STATUS_READY, "STATUS after reset");
      reg_expect(REG_CONTROL, 0, "CONTROL reads 0");
      for (bit [15:0] address = REG_ROOTS; address <= REG_NONASCII; address += 4) begin
        reg_expect(address, 0, "register after reset");
      end
      unmapped = '{16'h001C, 16'h0040, 16'h0044, 16'h0080, 16'h0100, 16'h1000, 16'h1008, 16'h8004, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 0, "unmapped address");
      end

      // traffic that moves every counter but the error ones
      setup_grid(16, 2, 2);
      for (int b = 0; b < 40; b++) begin
        send(lookup_beat($sformatf("regs lookups %0d", b), 25, 1'b0));
      end
      key = grid_series[3];
      key.root[23] = 1'b1;
      beat = new_beat("regs odd messages", 4);
      message(beat, 0, LOOKUP, key);
      message(beat, 1, SERIES_DEF, key);
      message(beat, 2, EXPIRY_DEF, make_key(fresh_root(), 20000, 0, 0));
      message(beat, 3, SERIES_DEF, grid_series[5]);
      send(beat);
      key = grid_series[6];
      key.expiry = 0;
      beat = new_beat("regs expiry zero");
      message(beat, 0, LOOKUP, key);
      message(beat, 1, EXPIRY_DEF, key);
      message(beat, 2, SERIES_DEF, key);
      message(beat, 3, ROOT_DEF, grid_series[7]);
      send(beat);
      quiesce();
      check_counters("after register traffic");

      // composer answers take no ID
      begin
        bit [31:0] next;
        bit [31:0] returned;
        reg_read(REG_SERIES_NEXT, next);
        reg_read(REG_SERIES_RETURNED, returned);
        beat = new_beat("series answered by the composer", 4);
        key = grid_series[8];
        key.root = fresh_root();
        message(beat, 0, SERIES_DEF, key);
        key = grid_series[9];
        key.expiry = 0;
        message(beat, 1, SERIES_DEF, key);
        key = grid_series[10];
        key.root[7] = 1'b1;
        message(beat, 2, SERIES_DEF, key);
        message(beat, 3, SERIES_DEF, grid_series[11]);
        send(beat);
        beat = new_beat("series answered by the composer, alone", 4);
        key = grid_series[12];
        key.root = fresh_root();
        message(beat, 0, SERIES_DEF, key);
        send(beat);
        quiesce();
        expect_reason(beat, 0, "root absent");
        reg_expect(REG_SERIES_NEXT, next + ((returned == 0) ? 1 : 0),
                   "SERIES_NEXT after series definitions answered by the composer and one present series");
        reg_expect(REG_SERIES_RETURNED, (returned == 0) ? 1 : returned,
                   "SERIES_RETURNED after series definitions answered by the composer and one present series");
        check_counters("after series definitions answered by the composer");
      end

      // conflicts of each wait point, one beat at a time
      reg_read(REG_CONFLICTS, conflicts);
      beat = new_beat("root bank conflict", 4);
      message(beat, 0, LOOKUP, combo_series[0][0][0]);
      message(beat, 1, LOOKUP, combo_series[1][0][0]);
      send(beat);
      quiesce();
      conflicts += 1;
      reg_expect(REG_CONFLICTS, conflicts, "one root bank conflict");
      beat = new_beat("expiry macro conflict", 4);
      message(beat, 0, LOOKUP, grid_key(0, 0, 111, 1'b0));
      message(beat, 1, LOOKUP, grid_key(0, 1, 222, 1'b0));
      send(beat);
      quiesce();
      conflicts += 1;
      reg_expect(REG_CONFLICTS, conflicts, "one expiry macro conflict");
      // one key more than the slice has ports, in one issue cycle
      beat = new_beat("slice port conflict", 4);
      begin
        int banks_used[int];
        for (int i = 0; i <= PORTS; i++) begin
          do begin
            key = grid_key(4 * i, 0, random.below(1 << 26), 1'b0);
          end while (banks_used.exists(int'(strike_bank(key))));
          banks_used[int'(strike_bank(key))] = 1;
          message(beat, i, LOOKUP, key);
        end
      end
      send(beat);
      quiesce();
      conflicts += 1;
      reg_expect(REG_CONFLICTS, conflicts, "one slice port conflict");

      // A backlog of slice 0 at the crossbar, LANES lookups a cycle on different root banks, expiry macros and
      // strike banks, of which the slice takes PORTS. Every cycle counts one wait until the last keys go.
      for (int b = 0; b < 24; b++) begin
        beat = new_beat("slice 0 backlog", (b == 0) ? 4 : 0);
        for (int i = 0; i < LANES; i++) begin
          do begin
            key = grid_key(4 * i, 0, random.below(1 << 26), 1'b0);
          end while (int'(strike_bank(key)) != i);
          message(beat, i, LOOKUP, key);
        end
        send(beat);
      end
      quiesce();
      conflicts += (24 * LANES + PORTS - 1) / PORTS - 1;
      reg_expect(REG_CONFLICTS, conflicts, $sformatf("a backlog of %0d keys of one slice at the crossbar", 24 * LANES));

      // write reservations, root hold and strike unit hold
      for (int distance = 1; distance <= ROOT_WRITE + 1; distance++) begin
        sidx_key_t lookup_key;
        sidx_key_t definition;
        sidx_key_t follower;
        for (int table_kind = 0; table_kind < 4; table_kind++) begin
          lookup_key = combo_series[1][table_kind][0];
          definition = lookup_key;
          follower = lookup_key;
          if (table_kind == 0) begin
            definition = make_key(fresh_root(int'(root_bank(lookup_key.root))), 0, 0, 0);
          end else if (table_kind == 1) begin
            definition.expiry = 15'(12000 + distance);
          end else begin
            do begin
              definition.strike = 27'(random.below(1 << 26));
            end while (strike_bank(definition) != strike_bank(lookup_key));
            do begin
              follower.strike = 27'(random.below(1 << 26));
            end while (strike_bank(follower) != strike_bank(lookup_key));
          end
          beat = new_beat($sformatf("reservation %0d at %0d", table_kind, distance), 20);
          message(beat, 0, (table_kind == 0) ? ROOT_DEF : (table_kind == 1) ? EXPIRY_DEF : SERIES_DEF, definition);
          send(beat);
          for (int b = 1; b < distance; b++) begin
            send(new_beat("empty"));
          end
          single($sformatf("behind reservation %0d at %0d", table_kind, distance), (table_kind == 3) ? SERIES_DEF : LOOKUP,
                 follower);
          quiesce();
          if (table_kind == 0 && (distance == ROOT_HOLD || distance == ROOT_WRITE)) begin
            conflicts += 1;
          end else if (table_kind == 1 && distance == EXPIRY_WRITE) begin
            conflicts += 1;
          end else if (table_kind >= 2 && distance == STRIKE_WRITE) begin
            conflicts += 1;
          end else if (table_kind == 3 && distance <= STRIKE_HOLD) begin
            conflicts += STRIKE_HOLD + 1 - distance;
          end
          reg_expect(REG_CONFLICTS, conflicts, $sformatf("%s, %s %0d cycles behind its definition",
                                                         (table_kind == 0) ? "root write" : (table_kind == 1) ? "expiry write" :
                                                         (table_kind == 2) ? "strike write" : "strike unit",
                                                         (table_kind == 3) ? "series definition" : "lookup", distance));
          reg_read(REG_CONFLICTS, conflicts);
        end
      end

      // writes to read-only and unmapped registers change nothing
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_ROOTS, 0);
      reg_write(REG_SERIES_NEXT, 0);
      reg_write(REG_LOOKUPS, 0);
      reg_write(REG_CONFLICTS, 0);
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'h7);
      end
      reg_expect(REG_ID, ID_VALUE, "ID after writes");
      reg_expect(REG_STATUS, STATUS_READY, "STATUS after writes");
      reg_expect(REG_CONFLICTS, conflicts, "CONFLICTS after writes");
      check_counters("after writes to read-only and unmapped registers");

      // counters clear, tables stay
      reg_write(16'h0006, COUNTERS_CLEAR);
      model.clear_counters();
      for (bit [15:0] address = REG_LOOKUPS; address <= REG_NONASCII; address += 4) begin
        reg_expect(address, 0, "counter after COUNTERS_CLEAR");
      end
      single("after COUNTERS_CLEAR", LOOKUP, grid_series[0]);
      quiesce();
      check_counters("after COUNTERS_CLEAR");
      reg_expect(REG_ROOTS, 32'(model.roots), "ROOTS after COUNTERS_CLEAR");

      // clear, with a BIST start written during it
      reg_read(REG_LOOKUPS, lookups);
      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      reg_read(REG_STATUS, data);
      if ((data & (STATUS_READY | STATUS_CLEAR_BUSY)) != STATUS_CLEAR_BUSY) begin
        fail($sformatf("STATUS %08h during the clear, expected CLEAR_BUSY without READY", data));
      end
      reg_write(REG_CONTROL, BIST_START);
      wait_ready("clear");
      reg_expect(REG_STATUS, STATUS_READY, "BIST_START during a clear is ignored");
      reg_expect(REG_ROOTS, 0, "ROOTS after CLEAR");
      reg_expect(REG_SERIES_NEXT, 0, "SERIES_NEXT after CLEAR");
      reg_expect(REG_LOOKUPS, lookups, "LOOKUPS survive CLEAR");
      single("after CLEAR", LOOKUP, grid_series[0]);
      single("after CLEAR", ROOT_DEF, grid_series[9]);
      quiesce();
      check_counters("after CLEAR");

      // CLEAR with roots in flight, walks under way
      begin
        bit [47:0] cleared_roots[$];
        int banks[4];
        colliding_roots(16, cleared_roots);
        for (int i = 0; i < 16; i += 4) begin
          beat = new_beat($sformatf("colliding roots across CLEAR %0d", i), (i == 0) ? 4 : 0);
          for (int s = 0; s < 4; s++) begin
            message(beat, s, ROOT_DEF, make_key(cleared_roots[i + s], 0, 0, 0));
          end
          send(beat);
        end
        for (int b = 0; b < 60; b++) begin
          beat = new_beat($sformatf("roots across CLEAR %0d", b));
          for (int i = 0; i < 4; i++) begin
            banks[i] = i;
          end
          shuffle4(banks);
          for (int s = 0; s < 4; s++) begin
            cleared_roots.push_back(fresh_root(banks[s]));
            message(beat, s, ROOT_DEF, make_key(cleared_roots[$], 0, 0, 0));
          end
          send(beat);
        end
        wait_accepted(accepted_beats + 6);
        reg_write(REG_CONTROL, CLEAR);
        clear_due = 1'b1;
        wait_ready("CLEAR with root definitions in flight");
        quiesce();
        for (int i = 0; i < 8; i++) begin
          key = make_key(cleared_roots[i], 17000 + i, 300 + i, 1'b0);
          beat = new_beat($sformatf("root defined before CLEAR %0d", i), 2);
          message(beat, 0, ROOT_DEF, key);
          message(beat, 1, EXPIRY_DEF, key);
          message(beat, 2, SERIES_DEF, key);
          message(beat, 3, LOOKUP, key);
          send(beat);
        end
        quiesce();
        check_counters("after a CLEAR with root definitions in flight");
      end

      // CLEAR behind series definitions that wait for one strike unit, so that the drain takes hundreds of cycles
      begin
        bit [47:0] root;
        longint accepted_before;
        root = fresh_root();
        key = make_key(root, 19000, 0, 1'b0);
        beat = new_beat("backlog root", 4);
        message(beat, 0, ROOT_DEF, key);
        message(beat, 1, EXPIRY_DEF, key);
        send(beat);
        quiesce(4);
        for (int b = 0; b < 32; b++) begin
          beat = new_beat($sformatf("backlog %0d", b));
          for (int s = 0; s < 4; s++) begin
            do begin
              key.strike = 27'(random.below(1 << 27));
            end while (strike_bank(key) != 0);
            message(beat, s, SERIES_DEF, key);
          end
          send(beat);
        end
        wait_accepted(accepted_beats + 8);
        accepted_before = accepted_beats;
        reg_write(REG_CONTROL, CLEAR);
        clear_due = 1'b1;
        wait_ready("CLEAR behind a backlog of series definitions");
        quiesce();
        note($sformatf("CLEAR behind a backlog: %0d beats accepted before it", accepted_before));
        check_counters("after a CLEAR behind a backlog");
      end

      // a clear sends no message. With a stuck bit in row 0 of strike bank 0, way 0, and in field 0 of row 0 of
      // expiry macro 0 in every slice, which a read of those rows would count in CORRECTED and PARITY, a CLEAR
      // without traffic leaves both counters as they were. The bits are then released and a second CLEAR writes
      // the rows clean.
      begin
        bit [31:0] corrected_before;
        bit [31:0] parity_before;
        reg_read(REG_CORRECTED, corrected_before);
        reg_read(REG_PARITY, parity_before);
        for (int s = 0; s < 4; s++) begin
          fault_add_stuck(macro_strike(s, 0, 0), 0, secded_position(20), 1'b1);
          fault_add_stuck(macro_expiry(s, 0), 0, 0, 1'b1);
        end
        reg_write(REG_CONTROL, CLEAR);
        clear_due = 1'b1;
        wait_ready("CLEAR with stuck bits in row 0 of every slice");
        wait_cycles(40);
        reg_expect(REG_CORRECTED, corrected_before, "CORRECTED after a CLEAR without traffic");
        reg_expect(REG_PARITY, parity_before, "PARITY after a CLEAR without traffic");
        fault_clear();
        reg_write(REG_CONTROL, CLEAR);
        wait_ready("CLEAR after the stuck bits are released");
        check_counters("after a CLEAR without traffic");
      end
    endtask

    function bit candidates_empty(sidx_key_t key, int uid);
      for (int way = 0; way < 4; way++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (model.entry[uid % 4][strike_bank(key)][way][strike_row(key, way)][slot].valid) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // lookup of the given slice on another strike bank, expiry macro and root bank than key, from a grid of 16 roots
    function sidx_key_t companion_of(sidx_key_t key, int slice, int uid);
      sidx_key_t other;
      int other_uid;
      do begin
        other = grid_series[random.below(grid_series.size())];
        other_uid = grid_uid_of(other);
      end while (other_uid % 4 != slice || strike_bank(other) == strike_bank(key) || (other_uid >> 2) % 4 == (uid >> 2) % 4
                 || root_bank(other.root) == root_bank(key.root));
      return other;
    endfunction

    // a flip in each way of a full candidate set, read on one port five times, with the slice's other ports
    // taken by a companion, each read apart from the next by enough cycles for one write-back
    task four_ways(sidx_key_t keys[$], int port, inout bit [31:0] corrected);
      sidx_beat beat;
      sidx_key_t companion;
      bit [31:0] now;
      int uid;
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      void'(model.find_root(keys[0].root, uid));
      companion = companion_of(keys[0], uid % 4, uid);
      for (int w = 0; w < 4; w++) begin
        void'(model.series_place(keys[2 * w + w % 2], slice, bank, way, row, slot));
        fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(w[0] ? 35 : 15));
      end
      wait_cycles(4);
      for (int r = 0; r < 5; r++) begin
        beat = new_beat($sformatf("sweep four ways port %0d read %0d", port, r), 0, 1'b1);
        on_port(beat, port, LOOKUP, keys[0], companion);
        send(beat);
        quiesce(12);
      end
      reg_read(REG_CORRECTED, now);
      note($sformatf("slice %0d bank %0d port %0d: five reads of four flipped ways corrected %0d times", uid % 4,
                     strike_bank(keys[0]), port, now - corrected));
      if (now - corrected < 1 || now - corrected > 4) begin
        fail($sformatf("slice %0d bank %0d port %0d: five reads of four flipped ways corrected %0d times", uid % 4,
                       strike_bank(keys[0]), port, now - corrected));
      end
      corrected = now;
      for (int k = 0; k < 8; k++) begin
        single($sformatf("sweep four ways written back, port %0d", port), LOOKUP, keys[k], 0, 1'b1);
      end
      quiesce(4);
      reg_expect(REG_CORRECTED, corrected, $sformatf("slice %0d bank %0d after four flipped ways were written back, port %0d",
                                                     uid % 4, strike_bank(keys[0]), port));
    endtask

    // full candidate sets with flips
    task candidate_sweep(output int corrections);
      bit [90:0] basis[$];
      bit [47:0] roots[$];
      sidx_key_t base;
      sidx_key_t key;
      sidx_key_t keys[$];
      sidx_beat last;
      int expiries[int];
      int uid;
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      bit [31:0] corrected;

      strike_kernel(basis);
      for (int i = 0; i < 16; i++) begin
        roots.push_back(fresh_root());
        single("sweep root", ROOT_DEF, make_key(roots[i], 0, 0, 0), 1);
      end
      quiesce(4);
      reg_read(REG_CORRECTED, corrected);
      foreach (roots[i]) begin
        void'(model.find_root(roots[i], uid));
        do begin
          base = make_key(roots[i], 1 + random.below(32000), random.below(1 << 27), random.below(2));
        end while (int'(strike_bank(base)) != (uid / 4) % 4 || !candidates_empty(base, uid));
        keys.delete();
        expiries.delete();
        keys.push_back(base);
        expiries[int'(base.expiry)] = 1;
        for (int combination = 1; combination < (1 << basis.size()) && keys.size() < 9; combination++) begin
          key = base;
          for (int j = 0; j < basis.size(); j++) begin
            if (combination[j]) begin
              key = sidx_key_t'(91'(key) ^ basis[j]);
            end
          end
          if (key.expiry != 0) begin
            keys.push_back(key);
            expiries[int'(key.expiry)] = 1;
          end
        end
        foreach (expiries[expiry]) begin
          single("sweep expiry", EXPIRY_DEF, make_key(roots[i], expiry, 0, 0));
        end
        for (int k = 0; k < 9; k++) begin
          last = lone_beat($sformatf("sweep series %0d.%0d", i, k), SERIES_DEF, keys[k], 0);
        end
        for (int k = 0; k < 9; k++) begin
          single($sformatf("sweep lookup behind the inserts %0d.%0d", i, k), LOOKUP, keys[k], 0);
        end
        quiesce(4);
        expect_reason(last, 0, "candidate entries full");
        for (int k = 0; k < 8; k++) begin
          if (!model.series_place(keys[k], slice, bank, way, row, slot) || way != k / 2 || slot != k % 2) begin
            fail($sformatf("sweep series %0d.%0d is not in way %0d entry %0d", i, k, k / 2, k % 2));
          end
        end

        // each entry's decoder sees codeword positions 21 and 42, whose syndromes complement each other;
        // one way at a time, since the specification does not say how many rows a read that corrects several ways writes back
        for (int round = 0; round < 2; round++) begin
          for (int w = 0; w < 4; w++) begin
            for (int k = 2 * w; k < 2 * w + 2; k++) begin
              void'(model.series_place(keys[k], slice, bank, way, row, slot));
              fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + secded_position(((k + round) % 2) ? 35 : 15));
            end
            wait_cycles(4);
            single($sformatf("sweep flips %0d.%0d.%0d", i, round, w), LOOKUP, keys[0], 0, 1'b1);
            quiesce(8);
            corrected++;
            single($sformatf("sweep after the write-back %0d.%0d.%0d", i, round, w), LOOKUP, keys[2 * w], 0, 1'b1);
            single($sformatf("sweep after the write-back %0d.%0d.%0d", i, round, w), LOOKUP, keys[2 * w + 1], 0, 1'b1);
            quiesce(4);
          end
        end
        reg_expect(REG_CORRECTED, corrected, $sformatf("flips in the eight candidate entries of slice %0d bank %0d", slice, bank));

        // flips in all four ways of one set a slice, read twice, on each port in turn, until every row is written back
        if (i < 4) begin
          for (int round = 0; round < 2; round++) begin
            four_ways(keys, round % PORTS, corrected);
          end
        end
      end
      corrections = int'(corrected);
      check_counters("after the candidate sweep", corrections);
    endtask

    // series definitions until target IDs are in use, free of bank conflicts
    task fill_series(int target);
      sidx_beat beat;
      sidx_key_t key;
      int remaining;
      int banks[4];
      int slots[4];
      int uid;
      int macro;
      int tries;
      remaining = target - model.series_inserted;
      while (remaining > 0 && !finished) begin
        history_clear();
        for (int b = 0; b < (remaining + 3) / 4; b++) begin
          int first;
          beat = new_beat($sformatf("fill %0d", b));
          for (int i = 0; i < 4; i++) begin
            banks[i] = i;
            slots[i] = i;
          end
          shuffle4(banks);
          shuffle4(slots);
          first = history_open(BEAT_CYCLES);
          for (int s = 0; s < 4; s++) begin
            if (4 * b + s >= remaining) begin
              continue;
            end
            uid = s + 4 * ((banks[s] - s + 8) % 4);
            macro = (uid >> 2) % 4;
            tries = 0;
            do begin
              key = grid_key(uid, random.below(4), random.below(1 << 27), random.below(2));
              tries++;
            end while (!history_allows(s, int'(strike_bank(key)), macro, 1'b1, first + slots[s] / LANES) && tries < 100);
            message(beat, slots[s], SERIES_DEF, key);
            history_mark(s, int'(strike_bank(key)), -1, first + slots[s] / LANES);
          end
          send(beat);
        end
        quiesce();
        remaining = target - model.series_inserted;
      end
    endtask

    // lone beats of four and of two lookups on distinct root banks and slices, 17 and 16 edges
    task lookups_beside_full_ids(string what);
      sidx_beat beat;
      for (int i = 0; i < 8; i++) begin
        beat = lookup_beat($sformatf("lookup beat %0d %s", i, what), 0, 1'b1, (i % 2 == 0) ? 4 : LANES);
        beat.gap = 20;
        send(beat);
      end
      quiesce(8);
    endtask

    task test_full();
      sidx_beat beat;
      sidx_beat row_full;
      sidx_beat marks[$];
      sidx_key_t key;
      sidx_key_t base;
      sidx_key_t keys[$];
      bit [90:0] basis[$];
      bit [47:0] row_root;
      bit [47:0] set_root;
      bit [31:0] next;
      bit [31:0] returned;
      int expiries[int];
      int banks[4];
      int first_id;
      int corrections;

      setup_grid(16, 4, 1);
      row_root = fresh_root();
      set_root = fresh_root();
      beat = new_beat("full roots");
      message(beat, 0, ROOT_DEF, make_key(row_root, 0, 0, 0));
      message(beat, 1, ROOT_DEF, make_key(set_root, 0, 0, 0));
      send(beat);

      // sixteen expiries fill a row, the 17th is refused
      for (int i = 0; i < 16; i += 4) begin
        beat = new_beat("expiry row");
        for (int s = 0; s < 4; s++) begin
          message(beat, s, EXPIRY_DEF, make_key(row_root, 100 + 3 * (i + s), 0, 0));
        end
        send(beat);
      end
      beat = new_beat("expiry 17");
      row_full = beat;
      message(beat, 0, EXPIRY_DEF, make_key(row_root, 999, 0, 0));
      message(beat, 1, EXPIRY_DEF, make_key(row_root, 100 + 3 * 9, 0, 0));
      message(beat, 2, SERIES_DEF, make_key(row_root, 999, 5, 0));
      message(beat, 3, SERIES_DEF, make_key(row_root, 100 + 3 * 15, 5, 0));
      send(beat);
      quiesce();

      // nine series sharing all eight candidate entries
      strike_kernel(basis);
      base = make_key(set_root, 4321, 777_000, 1'b0);
      keys.push_back(base);
      for (int combination = 1; combination < (1 << basis.size()) && keys.size() < 9; combination++) begin
        key = base;
        for (int i = 0; i < basis.size(); i++) begin
          if (combination[i]) begin
            key = sidx_key_t'(91'(key) ^ basis[i]);
          end
        end
        if (key.expiry != 0 && (expiries.size() < 15 || expiries.exists(int'(key.expiry)))) begin
          keys.push_back(key);
          expiries[int'(key.expiry)] = 1;
        end
      end
      expiries[int'(base.expiry)] = 1;
      foreach (expiries[expiry]) begin
        single("set expiry", EXPIRY_DEF, make_key(set_root, expiry, 0, 0));
      end
      foreach (keys[i]) begin
        if (strike_bank(keys[i]) != strike_bank(base) || strike_row(keys[i], 3) != strike_row(base, 3)) begin
          fail("strike kernel gave a key with other candidate rows");
        end
      end
      for (int i = 0; i < 9; i++) begin
        marks.push_back(lone_beat($sformatf("set series %0d", i), SERIES_DEF, keys[i], 0));
      end
      single("set series again", SERIES_DEF, keys[4], 0);
      single("set lookup", LOOKUP, keys[8], 0);
      single("set lookup", LOOKUP, keys[7], 0);
      quiesce();
      expect_reason(marks[7], 0, "series inserted");
      expect_reason(marks[8], 0, "candidate entries full");
      expect_reason(row_full, 0, "expiry row full");
      candidate_sweep(corrections);

      // returned IDs are handed out first
      reg_read(REG_SERIES_NEXT, next);
      reg_read(REG_SERIES_RETURNED, returned);
      check_series("before returns");
      for (int i = 0; i < 3; i++) begin
        single("present series", SERIES_DEF, grid_series[i], 20);
      end
      quiesce();
      check_series("after lone returns");
      beat = new_beat("three present series");
      for (int s = 0; s < 3; s++) begin
        message(beat, s, SERIES_DEF, combo_series[s][s][0]);
      end
      send(beat);
      quiesce();
      check_series("after three returns in one beat");

      // burst of present series
      for (int b = 0; b < 8; b++) begin
        beat = new_beat($sformatf("present series burst %0d", b));
        for (int i = 0; i < 4; i++) begin
          banks[i] = i;
        end
        shuffle4(banks);
        for (int s = 0; s < 4; s++) begin
          message(beat, s, SERIES_DEF, combo_series[s][banks[s]][random.below(combo_series[s][banks[s]].size())]);
        end
        send(beat);
      end
      quiesce();
      check_series("after a burst of 32 present series");

      // One present series a cycle takes the oldest returned ID and returns one, so the store stays deep while
      // its write position goes around all 64 entries, and each ID handed out has passed through the store.
      for (int b = 0; b < 80; b++) begin
        single($sformatf("present series through the store %0d", b), SERIES_DEF,
               combo_series[b % 4][(b / 4) % 4][random.below(combo_series[b % 4][(b / 4) % 4].size())]);
      end
      quiesce();
      check_series("after 80 present series one a cycle");
      reg_read(REG_SERIES_NEXT, next);
      reg_read(REG_SERIES_RETURNED, returned);
      if (returned == 0) begin
        fail("SERIES_RETURNED is 0 after definitions of present series");
      end
      first_id = model.ids_used;
      for (int i = 0; i < int'(returned) + 1; i++) begin
        key = grid_series[i];
        key.strike = 27'(90_000_000 + i);
        single("reuse", SERIES_DEF, key, 20);
      end
      quiesce();
      reg_expect(REG_SERIES_NEXT, next + 1, "SERIES_NEXT after the returned IDs were used");
      reg_expect(REG_SERIES_RETURNED, 0, "SERIES_RETURNED after the returned IDs were used");
      check_series("after reuse");

      // every series ID taken but one, then every one, with lookups beside each
      fill_series(SERIES_IDS - 1);
      reg_expect(REG_SERIES_NEXT, SERIES_IDS - 1, "SERIES_NEXT with one ID left");
      reg_expect(REG_SERIES_RETURNED, 0, "SERIES_RETURNED with one ID left");
      lookups_beside_full_ids("with one series ID left");
      fill_series(SERIES_IDS);
      reg_expect(REG_SERIES_NEXT, SERIES_IDS, "SERIES_NEXT with every ID taken");
      reg_expect(REG_SERIES_RETURNED, 0, "SERIES_RETURNED with every ID taken");
      lookups_beside_full_ids("with every series ID taken");
      key = grid_series[1];
      key.strike = 27'(120_000_000);
      beat = lone_beat("series 16385", SERIES_DEF, key, 10);
      single("present series when full", SERIES_DEF, grid_series[2], 10);
      single("lookup when full", LOOKUP, grid_series[2], 10);
      quiesce();
      expect_reason(beat, 0, "series IDs exhausted");
      check_counters("with every series ID taken", corrections);
    endtask

    task test_random();
      sidx_beat beat;
      sidx_key_t key;
      bit [47:0] roots[$];
      int expiries[$];
      int strikes[$];
      int offsets[4];
      int style;
      int kind;

      driver_noise = 1'b1;
      for (int i = 0; i < 20; i++) begin
        roots.push_back(fresh_root());
      end
      roots.push_back(root_of("A"));
      roots.push_back({8'h20, 8'h20, 8'h20, 8'h20, 8'h42, 8'h01});
      for (int i = 0; i < 3; i++) begin
        key.root = fresh_root();
        key.root[8 * random.below(6) + 7] = 1'b1;
        roots.push_back(key.root);
      end
      for (int i = 0; i < 5; i++) begin
        expiries.push_back(1 + random.below(32767));
      end
      expiries.push_back(0);
      expiries.push_back(32767);
      for (int i = 0; i < 6; i++) begin
        strikes.push_back(random.below(1 << 27));
      end
      strikes.push_back(0);

      // then more records at random offsets, and every one-bit expiry
      for (int b = 0; b < 2600; b++) begin
        if (b == 2000) begin
          for (int i = 0; i < 15; i++) begin
            expiries.push_back(1 << i);
          end
        end
        beat = new_beat($sformatf("random %0d", b));
        style = random.below(10);
        beat.gap = (style < 6) ? 0 : (style < 9) ? 1 + random.below(4) : 12;
        for (int i = 0; i < 4; i++) begin
          offsets[i] = 16 * i;
        end
        if (random.chance(25)) begin
          shuffle4(offsets);
        end
        for (int s = 0; s < 4; s++) begin
          if (random.chance(15)) begin
            continue;
          end
          kind = random.below(20);
          key = make_key(roots[random.below(roots.size())], expiries[random.below(expiries.size())],
                         strikes[random.below(strikes.size())], random.below(2));
          put_record(beat, s, random.chance((b < 2000) ? 10 : 50) ? random.below(64) : offsets[s],
                     (kind < 9) ? LOOKUP : (kind < 12) ? ROOT_DEF : (kind < 15) ? EXPIRY_DEF : SERIES_DEF,
                     key, 16'(random.next()), 16'(random.next()), 4'(random.next()), 16'(random.next()));
        end
        send(beat);
      end
      quiesce();
      driver_noise = 1'b0;
      check_counters("after random traffic");
    endtask

    // scrub run
    function int strike_place(int slice, int bank, int way, int row);
      return ((4 * slice + bank) * 4 + way) * 256 + row;
    endfunction

    // eight keys of one root that share the strike bank and all four rows, on rows that no other set uses
    function void candidate_set(input bit [47:0] root, input int uid, input int bank, output sidx_key_t keys[$]);
      bit [90:0] basis[$];
      sidx_key_t base;
      sidx_key_t key;
      bit apart;
      strike_kernel(basis);
      do begin
        base = make_key(root, 1 + random.below(32000), random.below(1 << 27), random.below(2));
        apart = int'(strike_bank(base)) == bank && candidates_empty(base, uid);
        for (int way = 0; way < 4; way++) begin
          if (claimed_strike.exists(strike_place(uid % 4, bank, way, int'(strike_row(base, way))))) begin
            apart = 1'b0;
          end
        end
      end while (!apart);
      for (int way = 0; way < 4; way++) begin
        claimed_strike[strike_place(uid % 4, bank, way, int'(strike_row(base, way)))] = 1'b1;
      end
      keys.delete();
      keys.push_back(base);
      for (int combination = 1; combination < (1 << basis.size()) && keys.size() < 8; combination++) begin
        key = base;
        for (int j = 0; j < basis.size(); j++) begin
          if (combination[j]) begin
            key = sidx_key_t'(91'(key) ^ basis[j]);
          end
        end
        if (key.expiry != 0) begin
          keys.push_back(key);
        end
      end
    endfunction

    // expiries of sets first to last and their first count series, four sets a beat
    task define_sets(int first, int last, int count);
      sidx_beat beat;
      int expiries[64][$];
      bit known;
      for (int i = first; i <= last; i++) begin
        foreach (scrub_key[i][k]) begin
          known = 1'b0;
          foreach (expiries[i][e]) begin
            known |= expiries[i][e] == int'(scrub_key[i][k].expiry);
          end
          if (!known) begin
            expiries[i].push_back(int'(scrub_key[i][k].expiry));
          end
        end
      end
      for (int group = first; group <= last; group += 4) begin
        for (int e = 0; e < 8; e++) begin
          beat = new_beat("set expiries");
          for (int i = group; i < group + 4 && i <= last; i++) begin
            if (e < expiries[i].size()) begin
              message(beat, i - group, EXPIRY_DEF, make_key(scrub_key[i][0].root, expiries[i][e], 0, 0));
            end
          end
          if (beat.msg_valid != 0) begin
            send(beat);
          end
        end
        for (int k = 0; k < count; k++) begin
          beat = new_beat($sformatf("set series %0d", k));
          for (int i = group; i < group + 4 && i <= last; i++) begin
            message(beat, i - group, SERIES_DEF, scrub_key[i][k]);
          end
          send(beat);
        end
      end
      quiesce(4);
    endtask

    function void flip_entry(sidx_key_t key, int position);
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      if (!model.series_place(key, slice, bank, way, row, slot)) begin
        fail($sformatf("series %s has no known entry", key_text(key)));
        return;
      end
      fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + position);
    endfunction

    // Every sweep set read once, each beside a set of the same slice on the opposite bank that holds no flips,
    // on the other port or, with one port, in the other issue cycle of the beat. A slice is read in every
    // fourth cycle or pair of cycles, so one corrected row at a time waits for its write-back.
    function void read_sweep_sets(string what, int position, int first_key, int entry = -1, int group = 0);
      sidx_beat beat;
      sidx_key_t keys[4];
      int slices[$];
      int slot_of[$];
      int slice;
      int bank;
      for (int j = 0; j < 8; j++) begin
        beat = new_beat($sformatf("%s position %0d", what, position), 1);
        slices.delete();
        for (int n = 0; n < 2; n++) begin
          slice = j % 2 + 2 * n;
          bank = (j / 2 + n) % 4;
          keys[2 * n + position / 4 % 2] =
            scrub_key[48 * group + slice + 4 * bank][(entry < 0) ? (first_key + j) % 8 : 2 * ((position + slice + bank) % 4) + entry];
          keys[2 * n + 1 - position / 4 % 2] = scrub_key[16 + slice + 4 * ((bank + 2) % 4)][j % 8];
          slices.push_back(slice);
          slices.push_back(slice);
        end
        spread(slices, slot_of);
        for (int k = 0; k < 4; k++) begin
          message(beat, slot_of[k], LOOKUP, keys[k]);
        end
        send(beat);
      end
    endfunction

    // A flip at each codeword position in one entry of one way of sets 0 to 15 and in the other entry of the same
    // way of sets 48 to 63, each set read once through the key of its flipped entry and once after the
    // write-back, so CORRECTED moves by exactly one for each of the 32 first reads. The way turns with the slice
    // and bank, so that the sets of one bank see every position in every way, and the entries with the position.
    task strike_sweep();
      bit [31:0] corrected;
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      int entry;
      reg_read(REG_CORRECTED, corrected);
      for (int position = 0; position < 64; position++) begin
        entry = (position / 4) % 2;
        for (int i = 0; i < 64; i++) begin
          foreach (scrub_key[i][k]) begin
            void'(model.series_place(scrub_key[i][k], slice, bank, way, row, slot));
            if ((i < 16 || i >= 48) && way == (position + slice + bank) % 4 && slot == ((i < 16) ? entry : 1 - entry)) begin
              fault_add_flip(macro_strike(slice, bank, way), row, 64 * slot + position);
            end
          end
        end
        wait_cycles(4);
        read_sweep_sets("flipped", position, position, entry, 0);
        read_sweep_sets("flipped", position, position, 1 - entry, 1);
        read_sweep_sets("written back", position, position + 4, -1, 0);
        read_sweep_sets("written back", position, position + 4, -1, 1);
        quiesce(4);
        corrected_step(corrected, 32, $sformatf("flips at strike codeword position %0d", position));
      end
    endtask

    // an insert, and distance cycles behind it a read of a flipped entry of the same bank, each on the given port
    task insert_then_read(int slice, sidx_key_t insert, sidx_key_t read, int distance, int insert_port, int read_port);
      sidx_beat beat;
      sidx_key_t companion;
      companion = scrub_key[slice + 4 * ((int'(strike_bank(read)) + 1) % 4)][0];
      beat = new_beat($sformatf("insert on port %0d", insert_port), 8);
      on_port(beat, insert_port, SERIES_DEF, insert, companion);
      send(beat);
      beat = new_beat($sformatf("read %0d behind on port %0d", distance, read_port), distance - 1);
      on_port(beat, read_port, LOOKUP, read, companion);
      send(beat);
    endtask

    // Sets 16 to 31 take the flips, and sets 32 to 47 share their slices and banks on other rows. Each insert
    // issues 1 to 4 cycles ahead of the read of a flipped entry, and its write lands after that read.
    task writeback_beside_inserts();
      sidx_beat beat;
      bit [31:0] corrected;
      int distance;
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      reg_read(REG_CORRECTED, corrected);
      for (int round = 0; round < 4; round++) begin
        for (int w = 0; w < 4; w++) begin
          for (int g = 0; g < 2; g++) begin
            beat = new_beat($sformatf("way %0d entry 0 of round %0d", w, round));
            for (int s = 0; s < 4; s++) begin
              message(beat, s, SERIES_DEF, scrub_key[16 + 16 * g + 4 * round + s][2 * w]);
            end
            send(beat);
          end
          quiesce(4);
          for (int s = 0; s < 4; s++) begin
            for (int g = 0; g < 2; g++) begin
              void'(model.series_place(scrub_key[16 + 16 * g + 4 * round + s][2 * w], slice, bank, way, row, slot));
              if (way != w || slot != 0) begin
                fail($sformatf("set %0d key %0d is in way %0d entry %0d", 16 + 16 * g + 4 * round + s, 2 * w, way, slot));
              end
            end
          end

          // an insert into another row of the bank leaves the write-back alone
          for (int s = 0; s < 4; s++) begin
            flip_entry(scrub_key[16 + 4 * round + s][2 * w], secded_position(12 + random.below(28)));
          end
          wait_cycles(4);
          for (int s = 0; s < 4; s++) begin
            distance = 1 + (s + w + round) % 4;
            insert_then_read(s, scrub_key[32 + 4 * round + s][2 * w + 1], scrub_key[16 + 4 * round + s][2 * w], distance,
                             (s + w) % PORTS, (s / 2 + round) % PORTS);
          end
          beat = new_beat("after the write-back beside an insert", 12);
          for (int s = 0; s < 4; s++) begin
            message(beat, s, LOOKUP, scrub_key[16 + 4 * round + s][2 * w]);
          end
          send(beat);
          quiesce(8);
          corrected_step(corrected, 4, $sformatf("flipped entries in way %0d of bank %0d written back beside inserts into other rows", w, round));

          // An insert into the same row reads the flip as well, and its write carries the corrected row, so
          // the reads after it find the row clean whether or not the write-back was dropped.
          for (int s = 0; s < 4; s++) begin
            flip_entry(scrub_key[16 + 4 * round + s][2 * w], secded_position(random.below(57)));
          end
          wait_cycles(4);
          for (int s = 0; s < 4; s++) begin
            distance = 1 + (s + w + round + 2) % 4;
            insert_then_read(s, scrub_key[16 + 4 * round + s][2 * w + 1], scrub_key[16 + 4 * round + s][2 * w], distance,
                             (s / 2 + w) % PORTS, (s + round) % PORTS);
          end
          for (int k = 0; k < 2; k++) begin
            beat = new_beat("after an insert into the corrected row", (k == 0) ? 12 : 0);
            for (int s = 0; s < 4; s++) begin
              message(beat, s, LOOKUP, scrub_key[16 + 4 * round + s][2 * w + k]);
            end
            send(beat);
          end
          quiesce(8);
          corrected_step(corrected, 8, $sformatf("inserts into corrected rows of way %0d in bank %0d", w, round));
        end
      end
    endtask

    // a corrected row waits for its bank while lookups of other rows, LANES slices at a time, keep the bank busy
    task writeback_under_reads();
      sidx_beat beat;
      bit [31:0] corrected;
      sidx_key_t key;
      sidx_key_t misses[16][$];
      for (int i = 0; i < 16; i++) begin
        while (misses[i].size() < 8) begin
          key = scrub_key[i][0];
          key.strike = 27'(random.below(1 << 27));
          if (strike_bank(key) == strike_bank(scrub_key[i][0]) && !claimed_strike.exists(strike_place(i % 4, i / 4, 0, int'(strike_row(key, 0))))
              && !claimed_strike.exists(strike_place(i % 4, i / 4, 1, int'(strike_row(key, 1))))
              && !claimed_strike.exists(strike_place(i % 4, i / 4, 2, int'(strike_row(key, 2))))
              && !claimed_strike.exists(strike_place(i % 4, i / 4, 3, int'(strike_row(key, 3))))) begin
            misses[i].push_back(key);
          end
        end
      end
      reg_read(REG_CORRECTED, corrected);
      for (int bank = 0; bank < 4; bank++) begin
        for (int w = 0; w < 4; w++) begin
          for (int first = 0; first < 4; first += LANES) begin
            int last;
            last = (first + LANES < 4) ? first + LANES : 4;
            for (int s = first; s < last; s++) begin
              flip_entry(scrub_key[s + 4 * bank][2 * w], secded_position(12 + random.below(28)));
            end
            wait_cycles(4);
            beat = new_beat($sformatf("flipped way %0d of bank %0d", w, bank));
            for (int s = first; s < last; s++) begin
              message(beat, s - first, LOOKUP, scrub_key[s + 4 * bank][2 * w]);
            end
            send(beat);
            for (int b = 0; b < 8; b++) begin
              beat = new_beat("other rows of the bank");
              for (int s = first; s < last; s++) begin
                message(beat, s - first, LOOKUP, misses[s + 4 * bank][b]);
              end
              send(beat);
            end
            for (int k = 0; k < 2; k++) begin
              beat = new_beat("after the waiting write-back", (k == 0) ? 12 : 0);
              for (int s = first; s < last; s++) begin
                message(beat, s - first, LOOKUP, scrub_key[s + 4 * bank][2 * w + k]);
              end
              send(beat);
            end
            quiesce(8);
            corrected_step(corrected, last - first, $sformatf("write-backs of way %0d in bank %0d behind reads of other rows",
                                                              w, bank));
          end
        end
      end
    endtask

    // key of the given root on the given strike bank whose way 0 row is row, with its way 0 entries empty
    function sidx_key_t row_twin(bit [47:0] root, int slice, int bank, int row, int entry = 0);
      sidx_key_t key;
      key = make_key(root, 0, 0, 0);
      foreach (scrub_key[i]) begin
        if (scrub_key[i].size() > 0 && scrub_key[i][0].root == root) begin
          key = scrub_key[i][0];
        end
      end
      for (int tries = 0; tries < 100000; tries++) begin
        key.strike = 27'(random.below(1 << 27));
        key.put = random.below(2);
        if (int'(strike_bank(key)) == bank && int'(strike_row(key, 0)) == row && !model.entry[slice][bank][0][row][entry].valid) begin
          for (int way = 0; way < 4; way++) begin
            claimed_strike[strike_place(slice, bank, way, int'(strike_row(key, way)))] = 1'b1;
          end
          return key;
        end
      end
      fail($sformatf("no key of slice %0d reaches row %0d of way 0 in bank %0d", slice, row, bank));
      return key;
    endfunction

    // A corrected way 0 row of bank 0 waits while its bank reads every cycle, and a series definition into the
    // same row of way 0 in bank 1 is decided meanwhile, on port 0 in slices 0 and 1 and on port 1 in slices 2
    // and 3. That row is another, so the write-back must land. With one port a slice the series definition takes
    // a cycle of its own, and a series definition into another row of bank 0 five cycles ahead holds bank 0 for
    // its write in that cycle, so that the write-back still waits.
    task writeback_beside_other_bank();
      sidx_beat beat;
      bit [31:0] corrected;
      sidx_key_t misses[4][$];
      sidx_key_t twins[4];
      sidx_key_t holds[4];
      int ahead;
      int behind;
      ahead = (PORTS < 2) ? 4 : 1;
      behind = (PORTS < 2) ? 6 : 7;
      reg_read(REG_CORRECTED, corrected);
      for (int s = 0; s < 4; s++) begin
        twins[s] = row_twin(scrub_key[s + 4 * (2 * (s % 2) + 1)][0].root, s, 1, int'(strike_row(scrub_key[s][0], 0)));
        misses[s].push_back(stray_key(s, 0, 2 * (s % 2)));
        for (int b = 1; b < ahead + behind; b++) begin
          misses[s].push_back(stray_key(s, 0, 2 * (s % 2)));
        end
      end
      for (int s = 0; s < 4 && PORTS < 2; s++) begin
        holds[s] = stray_key(s, 0, 2 * (s % 2));
        for (int way = 0; way < 4; way++) begin
          claimed_strike[strike_place(s, 0, way, int'(strike_row(holds[s], way)))] = 1'b1;
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
          flip_entry(scrub_key[s][0], secded_position(12 + random.below(28)));
        end
        wait_cycles(4);
        beat = new_beat($sformatf("flipped row beside bank 1, slices %0d and %0d", 2 * pair, 2 * pair + 1));
        message(beat, 0, LOOKUP, scrub_key[2 * pair][0]);
        message(beat, 1, LOOKUP, scrub_key[2 * pair + 1][0]);
        send(beat);
        if (PORTS < 2) begin
          beat = new_beat("bank 0 held for the series definitions into bank 1");
          message(beat, 0, SERIES_DEF, holds[2 * pair]);
          message(beat, 1, SERIES_DEF, holds[2 * pair + 1]);
          send(beat);
        end
        for (int b = 0; b < ahead + behind; b++) begin
          if (PORTS < 2 && b == ahead) begin
            beat = new_beat("series definitions into bank 1");
            message(beat, 0, SERIES_DEF, twins[2 * pair]);
            message(beat, 1, SERIES_DEF, twins[2 * pair + 1]);
            send(beat);
          end
          beat = new_beat("other rows of bank 0");
          for (int k = 0; k < 2; k++) begin
            message(beat, 2 * k + ((PORTS > 1 && b == 1) ? 1 - pair : 0), LOOKUP, misses[2 * pair + k][b]);
            if (PORTS > 1 && b == 1) begin
              message(beat, 2 * k + pair, SERIES_DEF, twins[2 * pair + k]);
            end
          end
          send(beat);
        end
        beat = new_beat("after the write-back beside bank 1", 12);
        message(beat, 0, LOOKUP, scrub_key[2 * pair][1]);
        message(beat, 1, LOOKUP, scrub_key[2 * pair + 1][1]);
        send(beat);
        quiesce(8);
        corrected_step(corrected, 2, $sformatf("write-backs in slices %0d and %0d beside an insert into bank 1", 2 * pair,
                                               2 * pair + 1));
      end

      // the other entry of the row flipped, with a series definition into the row of bank 1 decided just ahead of
      // its read, whose bypass entry must not keep the write-back from being taken
      for (int s = 0; s < 4; s++) begin
        twins[s] = row_twin(scrub_key[s + 4 * (2 * (s % 2) + 1)][0].root, s, 1, int'(strike_row(scrub_key[s][1], 0)), 1);
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
          flip_entry(scrub_key[s][1], secded_position(12 + random.below(28)));
        end
        wait_cycles(4);
        beat = new_beat("series definitions into bank 1 ahead of a read");
        message(beat, 0, SERIES_DEF, twins[2 * pair]);
        message(beat, 1, SERIES_DEF, twins[2 * pair + 1]);
        send(beat);
        beat = new_beat($sformatf("flipped row behind bank 1, slices %0d and %0d", 2 * pair, 2 * pair + 1));
        message(beat, 0, LOOKUP, scrub_key[2 * pair][1]);
        message(beat, 1, LOOKUP, scrub_key[2 * pair + 1][1]);
        send(beat);
        beat = new_beat("after the write-back behind bank 1", 12);
        message(beat, 0, LOOKUP, scrub_key[2 * pair][0]);
        message(beat, 1, LOOKUP, scrub_key[2 * pair + 1][0]);
        send(beat);
        quiesce(8);
        corrected_step(corrected, 2, $sformatf("write-backs in slices %0d and %0d behind an insert into bank 1", 2 * pair,
                                               2 * pair + 1));
      end
    endtask

    // key of the root and expiry of base on strike bank bank whose rows in ways 0 and 1 are those of full_key and
    // whose row in way 2 is row, so that a series definition of it, with ways 0 and 1 full, takes way 2 of row.
    function sidx_key_t way2_twin(sidx_key_t base, sidx_key_t full_key, int bank, int row);
      bit [90:0] masks[$];
      bit [63:0] target;
      bit [90:0] value;
      sidx_key_t key;
      for (int j = 0; j < 26; j++) begin
        masks.push_back(STRIKE_MASK[j]);
      end
      target = '0;
      target[1:0] = 2'(bank);
      target[9:2] = strike_row(full_key, 0);
      target[17:10] = strike_row(full_key, 1);
      target[25:18] = 8'(row);
      value = 91'(base);
      if (!solve_masks(masks, 28, target, value)) begin
        fail($sformatf("no strike and put of %s reach bank %0d with way 2 row %0d", key_text(base), bank, row));
      end
      key = sidx_key_t'(value);
      if (int'(strike_bank(key)) != bank || strike_row(key, 0) != strike_row(full_key, 0)
          || strike_row(key, 1) != strike_row(full_key, 1) || int'(strike_row(key, 2)) != row) begin
        fail($sformatf("key %s misses the rows it was solved for", key_text(key)));
      end
      return key;
    endfunction

    // a flipped entry in way 2 of a full set, read 1 to 4 cycles behind a series definition into the same row of
    // way 2 in another bank of the slice. The definition's ways 0 and 1 are the rows of the full set of that bank,
    // so it inserts into way 2. That row is another, so the corrected row must be taken and written back, and the
    // read after it must find the row clean: CORRECTED moves by one for each slice. Every slice sees every
    // distance, each with the flipped set of another bank.
    task writeback_beside_same_row();
      sidx_beat beat;
      bit [31:0] corrected;
      sidx_key_t flipped[4];
      sidx_key_t twins[4];
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      int other;
      reg_read(REG_CORRECTED, corrected);
      for (int distance = 1; distance <= 4; distance++) begin
        for (int s = 0; s < 4; s++) begin
          flipped[s] = scrub_key[s + 4 * ((distance + s) % 4)][4];
          other = (distance + s + 1) % 4;
          void'(model.series_place(flipped[s], slice, bank, way, row, slot));
          if (way != 2) begin
            fail($sformatf("series %s of a full set is in way %0d", key_text(flipped[s]), way));
          end
          twins[s] = way2_twin(scrub_key[s + 4 * other][0], scrub_key[s + 4 * other][0], other, row);
          if (model.entry[s][other][2][row][0].valid && model.entry[s][other][2][row][1].valid) begin
            fail($sformatf("row %0d of way 2 in bank %0d of slice %0d is full", row, other, s));
          end
          flip_entry(flipped[s], secded_position(12 + random.below(28)));
        end
        wait_cycles(4);
        for (int s = 0; s < 4; s++) begin
          insert_then_read(s, twins[s], flipped[s], distance, 0, 0);
        end
        beat = new_beat($sformatf("after the write-back beside way 2 of another bank, %0d behind", distance), 12);
        for (int s = 0; s < 4; s++) begin
          message(beat, s, LOOKUP, flipped[s]);
        end
        send(beat);
        quiesce(8);
        for (int s = 0; s < 4; s++) begin
          void'(model.series_place(twins[s], slice, bank, way, row, slot));
          if (way != 2) begin
            fail($sformatf("series %s went to way %0d, the case was built for way 2", key_text(twins[s]), way));
          end
        end
        corrected_step(corrected, 4, $sformatf("write-backs of way 2 rows %0d cycles behind inserts into the same row of another bank",
                                               distance));
      end
    endtask

    // reads on one port that alternate between two sets of a bank, so that a stale row cannot pass, each beside a
    // read of the slice on the other port or in the other issue cycle of the beat
    task alternate_rows();
      sidx_beat beat;
      sidx_key_t keys[4];
      int slices[$];
      int slot_of[$];
      int slice;
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int k = 0; k < 8; k++) begin
            for (int half = 0; half < 2; half++) begin
              beat = new_beat($sformatf("alternate rows port %0d bank %0d key %0d", port % PORTS, bank, k));
              slices.delete();
              for (int n = 0; n < 2; n++) begin
                slice = half + 2 * n;
                keys[2 * n + (port ? 0 : 1)] = scrub_key[slice + 4 * ((bank + 1) % 4)][k];
                keys[2 * n + port] = scrub_key[(k[0] ? 16 : 0) + slice + 4 * bank][k];
                slices.push_back(slice);
                slices.push_back(slice);
              end
              spread(slices, slot_of);
              for (int m = 0; m < 4; m++) begin
                message(beat, slot_of[m], LOOKUP, keys[m]);
              end
              send(beat);
            end
          end
        end
      end
      quiesce();
    endtask

    // root words in both ways of every bank, each with an expiry and a series so that a lookup shows the root and its ID
    task root_sweep();
      sidx_beat beat;
      sidx_key_t probes[8];
      bit [47:0] blocker;
      bit [31:0] corrected;
      int bank;
      int way;
      int row;
      int positions[$];
      for (int b = 0; b < 4; b++) begin
        probes[2 * b] = make_key(root_at(b, free_row(b, 0), free_row(b, 1)), 24000 + b, 9_000_000 + b, 1'b0);
        blocker = root_at(b, free_row(b, 0), free_row(b, 1));
        probes[2 * b + 1] = make_key(root_at(b, int'(root_row(blocker, 0)), free_row(b, 1)), 24100 + b, 9_100_000 + b, 1'b1);
        single("root sweep blocker", ROOT_DEF, make_key(blocker, 0, 0, 0), 2);
      end
      quiesce(4);
      foreach (probes[i]) begin
        beat = new_beat("root sweep probe", 2);
        message(beat, 0, ROOT_DEF, probes[i]);
        message(beat, 1, EXPIRY_DEF, probes[i]);
        message(beat, 2, SERIES_DEF, probes[i]);
        send(beat);
      end
      quiesce();
      foreach (probes[i]) begin
        if (!model.root_place(probes[i].root, bank, way, row) || bank != i / 2 || way != i % 2) begin
          fail($sformatf("root sweep probe %s is not in bank %0d way %0d", root_text(probes[i].root), i / 2, i % 2));
        end
      end

      // each check bit position, the overall parity, and data bits in the root, ID and valid fields
      positions = '{0, 1, 2, 4, 8, 16, 32, 3, 21, 42, 63, 62, 47, 55, 58, 59, 60, 61};
      reg_read(REG_CORRECTED, corrected);
      foreach (positions[p]) begin
        foreach (probes[i]) begin
          void'(model.root_place(probes[i].root, bank, way, row));
          fault_add_flip(macro_root(bank, way), row, positions[p]);
        end
        wait_cycles(4);
        for (int pass = 0; pass < 2; pass++) begin
          for (int w = 0; w < 2; w++) begin
            beat = new_beat($sformatf("root position %0d way %0d pass %0d", positions[p], w, pass), 12);
            for (int b = 0; b < 4; b++) begin
              message(beat, b, LOOKUP, probes[2 * b + w]);
            end
            send(beat);
          end
        end
        quiesce(4);
        corrected += 8;
        reg_expect(REG_CORRECTED, corrected, $sformatf("flips at root codeword position %0d, each read once before its write-back and once after", positions[p]));
      end
    endtask

    // a lookup on strike bank bank of slice slice, from the root of the slice's set on root bank root_bank, on rows of no set
    function sidx_key_t stray_key(int slice, int bank, int root_bank);
      sidx_key_t key;
      bit apart;
      do begin
        key = scrub_key[slice + 4 * root_bank][0];
        key.strike = 27'(random.below(1 << 27));
        apart = int'(strike_bank(key)) == bank;
        for (int way = 0; way < 4; way++) begin
          if (claimed_strike.exists(strike_place(slice, bank, way, int'(strike_row(key, way))))) begin
            apart = 1'b0;
          end
        end
      end while (!apart);
      return key;
    endfunction

    // A corrected row waits while its bank reads every cycle, and a series definition into another row of the bank
    // displaces it. A second flip lands in the entry before the row is read back, and the read back finds a double
    // error, so the write-back is dropped and the entry stays unreadable. Slices are taken LANES at a time, so
    // that each reads in every cycle.
    task writeback_double_on_reread(inout bit [31:0] corrected, inout bit [31:0] uncorrected);
      sidx_beat beat;
      sidx_beat first;
      sidx_key_t targets[4];
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      for (int c = 0; c < 2; c++) begin
        for (int lead = 0; lead < 4; lead += LANES) begin
          int last;
          last = (lead + LANES < 4) ? lead + LANES : 4;
          for (int s = lead; s < last; s++) begin
            targets[s] = scrub_key[s + 4 * ((s + c) % 4)][2 + 4 * c];
            flip_entry(targets[s], secded_position(20));
          end
          wait_cycles(4);
          first = new_beat($sformatf("flipped entries before a read back %0d", c), 8);
          for (int s = lead; s < last; s++) begin
            message(first, s - lead, LOOKUP, targets[s]);
          end
          send(first);
          for (int j = 1; j < 48; j++) begin
            beat = new_beat($sformatf("bank kept busy %0d", j));
            for (int s = lead; s < last; s++) begin
              message(beat, s - lead, (j == 6) ? SERIES_DEF : LOOKUP, stray_key(s, (s + c) % 4, (s + j) % 4));
            end
            send(beat);
          end
          while (first.result_cycle == 0) begin
            @(clock_tick);
          end
          for (int s = lead; s < last; s++) begin
            flip_entry(targets[s], secded_position(45));
          end
          quiesce(8);
          for (int s = lead; s < last; s++) begin
            void'(model.series_place(targets[s], slice, bank, way, row, slot));
            model.forget_entry(slice, bank, way, row, slot);
          end
          for (int k = 0; k < 2; k++) begin
            beat = new_beat($sformatf("entries after a read back with a double error %0d", c), 4);
            for (int s = lead; s < last; s++) begin
              message(beat, s - lead, LOOKUP, targets[s]);
            end
            send(beat);
          end
          quiesce(8);
          corrected += last - lead;
          uncorrected += 2 * (last - lead);
          reg_expect(REG_CORRECTED, corrected, $sformatf("reads before a read back with a double error %0d", c));
          reg_expect(REG_UNCORRECTED, uncorrected, $sformatf("reads after a read back with a double error %0d", c));
        end
      end
    endtask

    // Sets 48 to 63 filled one entry at a time, each insert read one to four cycles behind it while its bypass
    // entry covers the entry. The ports of insert and reads turn with the slice, bank and entry, so that every
    // pair of ports meets every entry and distance in some slice of each bank.
    task inserts_beside_reads();
      sidx_beat beat;
      int set;
      int insert_port;
      int read_port;
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      for (int c = 0; c < 8; c++) begin
        for (int n = 0; n < 16; n++) begin
          set = 48 + n;
          slice = n % 4;
          bank = n / 4;
          insert_port = (slice + bank + c) % PORTS;
          beat = new_beat($sformatf("insert into entry %0d of set %0d", c, set), 1, 1'b1);
          on_port(beat, insert_port, SERIES_DEF, scrub_key[set][c], scrub_key[slice + 4 * ((bank + 1) % 4)][c]);
          send(beat);
          for (int d = 1; d <= 4; d++) begin
            read_port = (slice / 2 + bank + d) % PORTS;
            beat = new_beat($sformatf("read %0d behind the insert into entry %0d of set %0d", d, c, set), 0, 1'b1);
            on_port(beat, read_port, LOOKUP, scrub_key[set][c], scrub_key[slice + 4 * ((bank + 1) % 4)][(c + d) % 8]);
            send(beat);
          end
        end
      end
      quiesce();
      for (int n = 48; n < 64; n++) begin
        for (int k = 0; k < 8; k++) begin
          if (!model.series_place(scrub_key[n][k], slice, bank, way, row, slot) || way != k / 2 || slot != k % 2) begin
            fail($sformatf("set %0d key %0d is not in way %0d entry %0d", n, k, k / 2, k % 2));
          end
        end
      end
      check_counters("after the inserts beside reads");
    endtask

    // a double error in one entry of every way of every slice and bank, each way in a group of sixteen sets,
    // read once through the entry's key, which then misses
    task double_error_sweep(inout bit [31:0] uncorrected);
      int slice;
      int bank;
      int way;
      int row;
      int slot;
      for (int w = 0; w < 4; w++) begin
        for (int n = 16 * w; n < 16 * w + 16; n++) begin
          flip_entry(scrub_key[n][2 * w], 5);
          flip_entry(scrub_key[n][2 * w], 40);
          if (!model.series_place(scrub_key[n][2 * w], slice, bank, way, row, slot) || way != w) begin
            fail($sformatf("set %0d key %0d is not in way %0d", n, 2 * w, w));
          end
          model.forget_entry(slice, bank, way, row, slot);
        end
        wait_cycles(4);
        for (int n = 16 * w; n < 16 * w + 16; n++) begin
          single($sformatf("double error in way %0d of set %0d", w, n), LOOKUP, scrub_key[n][2 * w]);
        end
        quiesce(8);
        uncorrected += 16;
        reg_expect(REG_UNCORRECTED, uncorrected, $sformatf("double errors in way %0d of every slice and bank", w));
      end
    endtask

    task test_scrub();
      bit [47:0] roots[$];
      int uid;
      bit [31:0] corrected;
      bit [31:0] uncorrected;

      // root n in slice n % 4, expiry macro (n / 4) % 4 and root bank (n / 4) % 4, and its set on strike bank (n / 4) % 4,
      // so that two messages of one slice on different banks issue in one cycle
      for (int i = 0; i < 64; i += 4) begin
        sidx_beat beat;
        beat = new_beat("scrub roots", 2);
        for (int s = 0; s < 4; s++) begin
          roots.push_back(roomy_root((i / 4) % 4));
          message(beat, s, ROOT_DEF, make_key(roots[$], 0, 0, 0));
        end
        send(beat);
      end
      quiesce(4);
      for (int i = 0; i < 64; i++) begin
        void'(model.find_root(roots[i], uid));
        if (uid != i) begin
          fail($sformatf("scrub root %0d got underlying ID %0d", i, uid));
        end
        candidate_set(roots[i], uid, (i / 4) % 4, scrub_key[i]);
      end
      define_sets(0, 15, 8);
      define_sets(16, 63, 0);
      check_counters("after the scrub sets");

      inserts_beside_reads();

      strike_sweep();
      writeback_beside_inserts();
      writeback_under_reads();
      writeback_beside_other_bank();
      writeback_beside_same_row();
      alternate_rows();
      root_sweep();
      reg_read(REG_CORRECTED, corrected);
      uncorrected = 0;
      writeback_double_on_reread(corrected, uncorrected);
      double_error_sweep(uncorrected);
      check_counters("after the scrub run", int'(corrected), int'(uncorrected));
    endtask

    // stash hold

    // a stored root of the bank off the given slices, from the grid or from the collision
    function bit [47:0] stored_root_on(int bank, bit [47:0] collision[$], bit [3:0] slices = 4'b0000);
      bit [47:0] choices[$];
      foreach (grid_root[i]) begin
        if (int'(root_bank(grid_root[i])) == bank && !slices[slice_of(grid_root[i])]) begin
          choices.push_back(grid_root[i]);
        end
      end
      foreach (collision[i]) begin
        if (int'(root_bank(collision[i])) == bank && !slices[slice_of(collision[i])]) begin
          choices.push_back(collision[i]);
        end
      end
      if (choices.size() == 0) begin
        fail($sformatf("no stored root on bank %0d off slices %b", bank, slices));
        return grid_root[0];
      end
      return choices[random.below(choices.size())];
    endfunction

    // Beats offered back to back must each be taken one edge after the one before, with beat_ready low only in
    // the cycle after a beat of more than LANES messages.
    function void expect_back_to_back(sidx_beat beats[$], longint stalls, string what);
      foreach (beats[i]) begin
        if (i > 0 && beats[i].accept_cycle != beats[i - 1].accept_cycle + 1 + (beats[i - 1].issue_cycles() - 1)) begin
          fail($sformatf("beat %s: taken %0d edges after the beat ahead of it", beats[i].label,
                         beats[i].accept_cycle - beats[i - 1].accept_cycle));
        end
      end
      if (stall_cycles != stalls) begin
        fail($sformatf("%s: beat_ready low for %0d cycles", what, stall_cycles - stalls));
      end
    endfunction

    // The collision's bank takes the role given by its rank, and the other banks follow it in turn.
    function int bank_role(bit [47:0] collision_root, int rank, int role);
      return (int'(root_bank(collision_root)) + 4 - rank + role) % 4;
    endfunction

    // Stored roots defined one a beat, alternating between banks A and B, then a stored root of bank C and eight
    // lookups of bank D, back to back. The definitions ahead of C bring the stash and the claim to 15, the hold
    // level of a 16-entry stash. Every beat takes the 16 edges of the stage table.
    task stored_roots_beside_stash(input bit [47:0] roots[$], input int defined, input int level, input int rank,
                                   inout bit [31:0] conflicts);
      sidx_beat beats[$];
      sidx_beat beat;
      bit [47:0] collision[$];
      longint stalls;
      int ahead;
      string what;

      collision = roots[0:defined - 1];
      ahead = 15 - level;
      what = $sformatf("%0d stored roots of two banks and one of a third beside a stash of %0d", ahead, level);
      reg_expect(REG_STASH, level, {what, ", STASH ahead"});
      stalls = stall_cycles;
      for (int i = 0; i < ahead; i++) begin
        beats.push_back(lone_beat($sformatf("%s, root %0d", what, i), ROOT_DEF,
                                  make_key(stored_root_on(bank_role(roots[0], rank, i % 2), collision), 0, 0, 0),
                                  (i == 0) ? 8 : 0, 1'b1));
      end
      beat = lone_beat({what, ", root of bank C"}, ROOT_DEF,
                       make_key(stored_root_on(bank_role(roots[0], rank, 2), collision), 0, 0, 0), 0, 1'b1);
      beats.push_back(beat);
      for (int i = 0; i < 8; i++) begin
        beats.push_back(lone_beat($sformatf("%s, lookup %0d of bank D", what, i), LOOKUP,
                                  series_on_bank(bank_role(roots[0], rank, 3)), 0, 1'b1));
      end
      quiesce(8);

      foreach (beats[i]) begin
        expect_reason(beats[i], 0, (i <= ahead) ? "root present" : "series present");
      end
      note($sformatf("%s: root of bank C %0d edges, lookups behind it %s, beat_ready low for %0d cycles", what,
                     beat.result_cycle - beat.accept_cycle, latency_range(beats[ahead + 1:ahead + 8]),
                     stall_cycles - stalls));
      expect_back_to_back(beats, stalls, what);
      expect_stage_latency(beats, what);
      expect_conflicts(conflicts, what);
      reg_expect(REG_STASH, level, {what, ", STASH after"});
    endtask

    // Beats of two stored roots on two banks, the pairs alternating between banks A and B and banks C and D,
    // then lookups in the same turn, so that no bank takes a message in the cycle after a root definition or
    // when its write lands. The two messages of a beat go to different slices.
    task stored_pairs_beside_stash(input bit [47:0] roots[$], input int defined, input int level,
                                   inout bit [31:0] conflicts);
      sidx_beat beats[$];
      sidx_beat beat;
      bit [47:0] collision[$];
      bit [47:0] first;
      sidx_key_t key;
      longint stalls;
      string what;

      collision = roots[0:defined - 1];
      what = $sformatf("pairs of stored roots at the full rate of both lanes beside a stash of %0d", level);
      reg_expect(REG_STASH, level, {what, ", STASH ahead"});
      stalls = stall_cycles;
      for (int i = 0; i < 16; i++) begin
        beat = new_beat($sformatf("%s, beat %0d", what, i), (i == 0) ? 8 : 0, 1'b1);
        if (i < 8) begin
          first = stored_root_on(bank_role(roots[0], 0, 2 * (i % 2)), collision);
          message(beat, 0, ROOT_DEF, make_key(first, 0, 0, 0));
          message(beat, 1, ROOT_DEF, make_key(stored_root_on(bank_role(roots[0], 0, 2 * (i % 2) + 1), collision,
                                                              4'b0001 << slice_of(first)), 0, 0, 0));
        end else begin
          key = series_for(4'b0001 << bank_role(roots[0], 0, 2 * (i % 2)));
          message(beat, 0, LOOKUP, key);
          message(beat, 1, LOOKUP, series_for(4'b0001 << bank_role(roots[0], 0, 2 * (i % 2) + 1),
                                              4'b0001 << slice_of(key.root)));
        end
        send(beat);
        beats.push_back(beat);
      end
      quiesce(8);

      foreach (beats[i]) begin
        expect_reason(beats[i], 0, (i < 8) ? "root present" : "series present");
        expect_reason(beats[i], 1, (i < 8) ? "root present" : "series present");
      end
      note($sformatf("%s: root pairs %s edges, lookups behind them %s, beat_ready low for %0d cycles", what,
                     latency_range(beats[0:7]), latency_range(beats[8:15]), stall_cycles - stalls));
      expect_back_to_back(beats, stalls, what);
      expect_stage_latency(beats, what);
      expect_conflicts(conflicts, what);
      reg_expect(REG_STASH, level, {what, ", STASH after"});
    endtask

    // Two new roots in one beat beside a stash one short of full, whose roots have all given up their walks. Each
    // finds both its slots taken, and its walk, run alone, ends at its second step in a free slot. The first
    // takes the last entry and the second must wait for its walk, so both are inserted and the stash is back
    // one short of full.
    task new_pair_beside_stash(input int bank_x, input int bank_y, input string what);
      sidx_beat beat;
      sidx_beat again;
      sidx_beat uses[$];
      bit [47:0] residents[$];
      bit [47:0] blockers[$];
      bit [47:0] seconds[$];
      bit [47:0] walkers[$];
      sidx_key_t key;
      int both_taken;

      // residents and blockers in way 0, second roots in way 1
      freeing_walk_roots(bank_x, residents, blockers, seconds, walkers);
      freeing_walk_roots(bank_y, residents, blockers, seconds, walkers);
      foreach (residents[i]) begin
        single({what, ", resident"}, ROOT_DEF, make_key(residents[i], 0, 0, 0), 8);
        single({what, ", blocker"}, ROOT_DEF, make_key(blockers[i], 0, 0, 0));
      end
      quiesce(4);
      foreach (seconds[i]) begin
        single({what, ", second root"}, ROOT_DEF, make_key(seconds[i], 0, 0, 0));
      end
      quiesce(24);
      foreach (seconds[i]) begin
        if (model.slot_root[root_bank(seconds[i])][1][root_row(seconds[i], 1)] != seconds[i]) begin
          fail($sformatf("%s: second root %0d is not in its way 1 slot", what, i));
        end
      end
      reg_expect(REG_STASH, STASH_DEPTH - 1, {what, ", STASH ahead"});
      check_counters({what, ", ahead"});

      both_taken = model.both_taken;
      beat = new_beat(what, 8);
      message(beat, 0, ROOT_DEF, make_key(walkers[0], 0, 0, 0));
      message(beat, 1, ROOT_DEF, make_key(walkers[1], 0, 0, 0));
      send(beat);
      quiesce(200);
      expect_reason(beat, 0, "root inserted");
      expect_reason(beat, 1, "root inserted");
      if (model.both_taken - both_taken != 2 || model.stash.size() != STASH_DEPTH - 1) begin
        fail($sformatf("%s: %0d of the two roots found both slots taken, %0d roots stay in the stash", what,
                       model.both_taken - both_taken, model.stash.size()));
      end
      note($sformatf("%s: answered %0d edges after the beat was taken", what, beat.result_cycle - beat.accept_cycle));
      reg_expect(REG_STASH, STASH_DEPTH - 1, {what, ", STASH after the walks"});
      check_counters({what, ", after the walks"});

      // both found again, and used through an expiry, a series and a lookup
      again = new_beat({what, ", roots again"}, 8);
      message(again, 0, ROOT_DEF, make_key(walkers[1], 0, 0, 0));
      message(again, 1, ROOT_DEF, make_key(walkers[0], 0, 0, 0));
      send(again);
      foreach (walkers[i]) begin
        key = make_key(walkers[i], 12000 + i, 4000 + i, i[0]);
        beat = new_beat($sformatf("%s, root use %0d", what, i));
        message(beat, 0, EXPIRY_DEF, key);
        message(beat, 1, SERIES_DEF, key);
        message(beat, 2, LOOKUP, key);
        send(beat);
        uses.push_back(beat);
      end
      quiesce(8);
      expect_reason(again, 0, "root present");
      expect_reason(again, 1, "root present");
      foreach (uses[i]) begin
        expect_reason(uses[i], 1, "series inserted");
        expect_reason(uses[i], 2, "series present");
      end
      reg_expect(REG_STASH, STASH_DEPTH - 1, {what, ", STASH after the roots were used"});
      check_counters({what, ", after the roots were used"});
    endtask

    task roots_beside_stash();
      bit [47:0] roots[$];
      bit [31:0] conflicts;
      int defined;
      int bank;

      // beside a stash of 10 to 12 given-up roots
      setup_grid(12, 1, 1);
      colliding_roots(14, roots);
      defined = 0;
      collision_fill(roots, defined, 10);
      reg_read(REG_CONFLICTS, conflicts);
      stored_roots_beside_stash(roots, defined, 10, 0, conflicts);
      collision_fill(roots, defined, 11);
      stored_roots_beside_stash(roots, defined, 11, 1, conflicts);
      collision_fill(roots, defined, 12);
      stored_roots_beside_stash(roots, defined, 12, 2, conflicts);
      stored_pairs_beside_stash(roots, defined, 12, conflicts);
      check_counters("beside a stash of 12");

      // beside a stash one short of full
      reg_write(REG_CONTROL, CLEAR);
      clear_due = 1'b1;
      wait_ready("CLEAR ahead of new roots beside a stash one short of full");
      grid_forget();
      colliding_roots(STASH_DEPTH + 1, roots);
      defined = 0;
      collision_fill(roots, defined, STASH_DEPTH - 1);
      bank = int'(root_bank(roots[0]));
      new_pair_beside_stash((bank + 1) % 4, (bank + 2) % 4, "new roots of two banks beside a stash one short of full");
      new_pair_beside_stash((bank + 3) % 4, (bank + 3) % 4, "new roots of one bank beside a stash one short of full");
      new_pair_beside_stash((bank + 2) % 4, (bank + 1) % 4, "new roots of two banks again beside a stash one short of full");
    endtask

    // end of a run
    function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      note($sformatf("%0d beats accepted, %0d result beats, largest latency %0d edges, %0d register accesses",
                     accepted_beats, result_beats, latency_max, reg_accesses));
      note($sformatf("checked %0d lookups (%0d hits), %0d refused definitions, %0d non-ASCII messages",
                     model.lookups, model.hits, model.refused, model.nonascii));
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0 && outstanding.size() == 0) begin
        $display("BENCH PASS");
      end else begin
        if (outstanding.size() != 0) begin
          $display("BENCH FAIL %s: %0d beats never answered", test_name, outstanding.size());
        end
        $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
      end
      $finish(0);
    endfunction

    task run();
      longint release_cycle;

      // quiet inputs
      cycle = 0;
      errors = 0;
      checking = 1'b0;
      finished = 1'b0;
      offering = 1'b0;
      accepted_now = 1'b0;
      driver_noise = 1'b0;
      clear_due = 1'b0;
      accepted_beats = 0;
      first_accept_after = 0;
      result_beats = 0;
      last_progress = 0;
      latency_max = 0;
      bounded_latency_max = 0;
      normal_latency = 0;
      stall_cycles = 0;
      pace_cycle = -1;
      rst_low_history.delete();
      core_in_reset = 1'b0;
      core_run_cycle = 0;
      core_reset_from = 0;
      core_reset_until = 0;
      reg_reset_edges = 0;
      reg_ack_seen = 1'b0;
      reg_req_seen = 1'b0;
      reg_accesses = 0;
      next_seq = 16'h0;
      vif.beat_valid = 1'b0;
      vif.beat_data = '0;
      vif.beat_msg_valid = '0;
      vif.beat_msg_offset = '0;
      vif.beat_msg_type = '0;
      vif.reg_req = 1'b0;
      vif.reg_we = 1'b0;
      vif.reg_addr = '0;
      vif.reg_wdata = '0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      vif.rst_n = 1'b1;
      vif.reg_rst_n = 1'b1;

      // both resets from time zero
      #0.1;
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      while (!core_in_reset) begin
        @(clock_tick);
      end
      checking = 1'b1;
      repeat (8) @(clock_tick);
      #(period_ns * 0.4);
      vif.rst_n = 1'b1;
      repeat (2) @(reg_tick);
      #(reg_period_ns * 0.3);
      vif.reg_rst_n = 1'b1;
      while (core_in_reset) begin
        @(clock_tick);
      end
      release_cycle = core_run_cycle;
      while (!beat_ready_now && cycle - release_cycle < 4000) begin
        @(clock_tick);
      end
      if (!beat_ready_now) begin
        fail("beat_ready never rose after reset");
        finish_run();
      end else if (cycle - release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("beat_ready rose %0d cycles after reset, before a clear of 256 rows could finish",
                       cycle - release_cycle));
      end

      case (test_name)
        "workload": test_workload();
        "forwarding": test_forwarding();
        "one_bank": test_one_bank();
        "roots": test_roots();
        "stash": test_stash();
        "errors": test_errors();
        "bist": test_bist();
        "resets": test_resets();
        "regs": test_regs();
        "full": test_full();
        "random": test_random();
        "scrub": test_scrub();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      quiesce(8);
      finish_run();
    endtask
  endclass

endpackage
