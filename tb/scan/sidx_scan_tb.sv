`include "sidx_level_package.svh"

module sidx_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"
  `include "sidx_level_ports.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int OVERLAP = 64;
  localparam int SHIFT = 2 * LONGEST + OVERLAP;

  `SIDX_LEVEL dut (.*);

  logic observed [CHAINS][SHIFT];

  // shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

`ifdef SIDX_TOP
  // the register port's chain shifts on the same clock
  assign reg_clk = clk;

  initial reg_rst_n = 1'b1;
`endif

  // a distinct pseudo-random sequence for every chain
  function automatic bit pattern(int chain, int cycle);
    int unsigned state;
    state = (chain + 1) * 32'h9e3779b1 ^ (cycle + 1) * 32'h85ebca77;
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 12;
    state *= 32'h297a2d39;
    state ^= state >> 15;
    return state[7];
  endfunction

  function automatic bit carries(int output_chain, int input_chain, int delay, bit flip);
    for (int cycle = delay; cycle < SHIFT; cycle++) begin
      if (observed[output_chain][cycle] !== (pattern(input_chain, cycle - delay) ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // delay and inversion at which a chain's output repeats an input sequence, or -1
  function automatic int arrival(int output_chain, int input_chain, output bit flip);
    for (int delay = 1; delay <= SHIFT - OVERLAP; delay++) begin
      if ($isunknown(observed[output_chain][delay])) begin
        continue;
      end
      flip = observed[output_chain][delay] ^ pattern(input_chain, 0);
      if (carries(output_chain, input_chain, delay, flip)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic judge();
    int passed = 0;
    int failed = 0;
    int shortest = SHIFT;
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit flip;
      int length;
      string problem;

      length = arrival(chain, chain, flip);
      if (length < 0) begin
        int unknown = 0;
        for (int cycle = SHIFT - OVERLAP; cycle < SHIFT; cycle++) begin
          unknown += $isunknown(observed[chain][cycle]);
        end
        problem = $sformatf("the sequence of scan_in[%0d] never reaches scan_out[%0d] (unknown in %0d of its last %0d cycles)",
                            chain, chain, unknown, OVERLAP);
        for (int other = 0; other < CHAINS; other++) begin
          int delay;
          bit other_flip;
          if (other == chain) begin
            continue;
          end
          delay = arrival(chain, other, other_flip);
          if (delay >= 0) begin
            problem = {problem, $sformatf(", which carries scan_in[%0d] after %0d cycles", other, delay)};
            break;
          end
        end
      end else if (END[chain] != chain) begin
        problem = END[chain] < 0 ? "the netlist trace found no end" : $sformatf("the netlist trace ends at scan_out[%0d]", END[chain]);
      end else if (length != LENGTH[chain]) begin
        problem = $sformatf("%0d cycles, but the netlist chain holds %0d flops", length, LENGTH[chain]);
      end else if (flip != INVERT[chain]) begin
        problem = $sformatf("inversion %0d, but the netlist chain gives %0d", flip, INVERT[chain]);
      end

      if (length >= 0) begin
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end
      if (problem.len() == 0) begin
        passed++;
        $display("chain %3d  length %3d  inversion %0d  pass", chain, length, flip);
      end else begin
        failed++;
        $display("chain %3d  length %3d  inversion %0s  FAIL: %s", chain, length, length < 0 ? "-" : $sformatf("%0d", flip), problem);
        $error("scan chain %0d: %s", chain, problem);
      end
    end

    if (UNCHAINED != 0) begin
      failed++;
      $display("FAIL: %0d flops of the netlist are on no chain", UNCHAINED);
      $error("%0d flops are on no chain", UNCHAINED);
    end

    $display("scan %s: %0d chains, length %0d to %0d, %0d shift cycles", `SIDX_LEVEL_NAME, CHAINS, shortest, longest, SHIFT);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // shift mode, with scan_en holding the synchronized resets off and the clock gates open
  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;

    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    judge();
    $finish;
  end

endmodule
