`include "sidx_level_package.svh"

module sidx_xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "sidx_level_ports.svh"

  localparam real PERIOD_NS = 0.6779;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.37;
  // the top delays its core reset 21 cycles behind the synchronizer, and a partition alone resets at its own third edge
`ifdef SIDX_TOP
  localparam int EFFECT_EDGES = 24;
`else
  localparam int EFFECT_EDGES = 3;
`endif
  localparam int REG_EFFECT_EDGES = 3;
  localparam int HELD_EDGES = 64;
  localparam int AFTER_EDGES = 1200;

  `SIDX_LEVEL dut (.*);

  // outputs by name, in the order first watched
  string names[$];
  string kind[string];
  string qualifier_of[string];
  bit undefined_while_idle[string];
  int unknown_cycles[string];
  int unknown_while_busy[string];
  int unknown_bits[string];
  int width[string];
  realtime first_unknown[string];
  int checked_cycles;

  function automatic void watch(string name, string group, string qualifier, bit allowed, int bits, int unknown, bit idle);
    if (!kind.exists(name)) begin
      names.push_back(name);
      kind[name] = group;
      qualifier_of[name] = qualifier;
      undefined_while_idle[name] = allowed;
      unknown_cycles[name] = 0;
      unknown_while_busy[name] = 0;
      width[name] = bits;
    end
    unknown_bits[name] = unknown;
    if (unknown != 0 && !(allowed && idle)) begin
      if (unknown_cycles[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
      unknown_while_busy[name] += !idle;
    end
  endfunction

  `define SIDX_CONTROL(signal) \
    watch(`"signal`", "control", "", 1'b0, $bits(signal), $countbits(signal, 1'bx, 1'bz), 1'b1);
  `define SIDX_DATA(signal, qualifier) \
    watch(`"signal`", "data", `"qualifier`", 1'b0, $bits(signal), $countbits(signal, 1'bx, 1'bz), qualifier === '0);
  `define SIDX_DATA_UNDEFINED(signal, qualifier) \
    watch(`"signal`", "data", `"qualifier`", 1'b1, $bits(signal), $countbits(signal, 1'bx, 1'bz), qualifier === '0);

  // Control outputs are the handshakes, valids, credits, BIST status and counter events. A data
  // output is defined only while its valid is high, and a scan output only while scan_en is
  // (Option series index interface, Ports).
  task automatic sample_core();
`ifdef SIDX_SLICE
    `SIDX_CONTROL(req_credit)
    `SIDX_CONTROL(rsp_valid)
    `SIDX_CONTROL(alloc_ret_valid)
    `SIDX_CONTROL(bist_done)
    `SIDX_CONTROL(bist_fail)
    `SIDX_CONTROL(bist_ready)
    `SIDX_CONTROL(stat_conflict)
    `SIDX_CONTROL(stat_corrected)
    `SIDX_CONTROL(stat_uncorrected)
    `SIDX_CONTROL(stat_parity)
    `SIDX_DATA_UNDEFINED(scan_out, scan_en)
    `SIDX_DATA_UNDEFINED(rsp_tag, rsp_valid)
    `SIDX_DATA_UNDEFINED(rsp_hit, rsp_valid)
    `SIDX_DATA_UNDEFINED(rsp_id, rsp_valid)
    `SIDX_DATA_UNDEFINED(alloc_ret_id, alloc_ret_valid)
`elsif SIDX_COMPOSER
    `SIDX_CONTROL(beat_ready)
    `SIDX_CONTROL(key_beat_valid)
    `SIDX_CONTROL(key_valid)
    `SIDX_CONTROL(alloc_root_taken)
    `SIDX_CONTROL(bist_done)
    `SIDX_CONTROL(bist_fail)
    `SIDX_CONTROL(bist_ready)
    `SIDX_CONTROL(bist_idle)
    `SIDX_CONTROL(stat_conflict)
    `SIDX_CONTROL(stat_corrected)
    `SIDX_CONTROL(stat_uncorrected)
    `SIDX_CONTROL(stat_nonascii)
    `SIDX_CONTROL(stat_stash)
    `SIDX_DATA_UNDEFINED(scan_out, scan_en)
    `SIDX_DATA_UNDEFINED(key_beat_tag, key_beat_valid)
    `SIDX_DATA_UNDEFINED(key_beat_mask, key_beat_valid)
    `SIDX_DATA_UNDEFINED(key_beat_type, key_beat_valid)
    `SIDX_DATA_UNDEFINED(key_beat_seq, key_beat_valid)
    `SIDX_DATA_UNDEFINED(key_tag, key_valid)
    `SIDX_DATA_UNDEFINED(key_type, key_valid)
    `SIDX_DATA_UNDEFINED(key_pass, key_valid)
    `SIDX_DATA_UNDEFINED(key_hit, key_valid)
    `SIDX_DATA_UNDEFINED(key_id, key_valid)
    `SIDX_DATA_UNDEFINED(key_uid, key_valid)
    `SIDX_DATA_UNDEFINED(key_expiry, key_valid)
    `SIDX_DATA_UNDEFINED(key_strike, key_valid)
    `SIDX_DATA_UNDEFINED(key_put, key_valid)
    `SIDX_DATA_UNDEFINED(key_sbank, key_valid)
    `SIDX_DATA_UNDEFINED(key_srow, key_valid)
`else
    `SIDX_CONTROL(beat_ready)
    `SIDX_CONTROL(res_valid)
    `SIDX_DATA_UNDEFINED(scan_out, scan_en)
    `SIDX_DATA_UNDEFINED(res_hit, res_valid)
    `SIDX_DATA_UNDEFINED(res_id, res_valid)
    `SIDX_DATA_UNDEFINED(res_seq, res_valid)
`endif
  endtask

  // the level's own signal that its clear after reset is done
  function automatic logic ready();
`ifdef SIDX_SLICE
    return bist_ready;
`else
    return beat_ready;
`endif
  endfunction

  // clocks from time 0, with every register unknown
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

`ifdef SIDX_TOP
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // the register port takes effect at its own third edge
  int reg_edges;

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= REG_EFFECT_EDGES) begin
      `SIDX_CONTROL(reg_ack)
      `SIDX_DATA_UNDEFINED(reg_rdata, reg_ack)
    end
  end
`endif

  int edges;
  int ready_edge = -1;
  int release_edge;

  always @(posedge clk) begin
    edges++;
  end

  always @(negedge clk) begin
    if (edges >= EFFECT_EDGES) begin
      sample_core();
      checked_cycles++;
      if (ready_edge < 0 && release_edge > 0 && ready() === 1'b1) begin
        ready_edge = edges;
      end
    end
  end

  function automatic string pad(string text, int size);
    while (text.len() < size) begin
      text = {text, " "};
    end
    return text;
  endfunction

  task automatic judge();
    int passed[string];
    int failed[string];

    passed["control"] = 0;
    passed["data"] = 0;
    failed["control"] = 0;
    failed["data"] = 0;

    foreach (names[index]) begin
      string name = names[index];
      string label = {pad(kind[name], 9), pad(name, 18)};
      string note = "";
      if (qualifier_of[name].len() != 0) begin
        note = undefined_while_idle[name] ? $sformatf(", undefined while %s is low", qualifier_of[name])
                                          : $sformatf(", unknown while %s was high in %0d of them", qualifier_of[name], unknown_while_busy[name]);
      end
      if (unknown_cycles[name] == 0) begin
        passed[kind[name]]++;
        $display("%s pass%s", label, undefined_while_idle[name] ? note : "");
      end else begin
        failed[kind[name]]++;
        $display("%s FAIL: unknown in %0d sampled cycles from %0.3f ns, %0d of %0d bits at the end%s",
                 label, unknown_cycles[name], first_unknown[name], unknown_bits[name], width[name], note);
        $error("%s output %s is unknown after the reset has taken effect", kind[name], name);
      end
    end

    if (ready_edge < 0) begin
      failed["control"]++;
      $display("FAIL: ready never rose within %0d edges of the release", AFTER_EDGES);
      $error("the level's ready output never rose after the reset");
    end else begin
      $display("ready rose %0d edges after the release", ready_edge - release_edge);
    end

    $display("xreset %s: control outputs %0d passed, %0d failed; data outputs %0d passed, %0d failed; %0d core cycles from edge %0d",
             `SIDX_LEVEL_NAME, passed["control"], failed["control"], passed["data"], failed["data"], checked_cycles, EFFECT_EDGES);
    $display("%0d passed, %0d failed", passed["control"] + passed["data"], failed["control"] + failed["data"]);
  endtask

  // both resets low from the start with the inputs idle, released after they have taken effect
  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
`ifdef SIDX_TOP
    reg_rst_n = 1'b0;
`endif

    repeat (EFFECT_EDGES + HELD_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
`ifdef SIDX_TOP
    reg_rst_n = 1'b1;
`endif
    release_edge = edges;

    repeat (AFTER_EDGES) @(posedge clk);
    @(negedge clk);
    judge();
    $finish;
  end

endmodule
