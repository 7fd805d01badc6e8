module sidx_composer_root_queue
  import sidx_pkg::*;
  import sidx_composer_pkg::*;
#(
  parameter int TAKE_BITS = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   flush,

  input  logic [3:0]             push_valid,
  input  logic [39:0]            push_id,
  input  logic [TAKE_BITS-1:0]   taken,

  output logic [LANES-1:0]       head_ready,
  output logic [LANES-1:0][9:0]  head_id,
  output logic [LANES-1:0][CHECK_BITS-1:0] head_check
);

  localparam int COUNT_BITS = $clog2(ROOT_QUEUE_DEPTH + 1);
  localparam int WINDOW = 2 * LANES;

  // The allocator pushes consecutive ids in order from push 0, so the queue
  // is its first id and a count. The ids taken at the last edge come off the
  // head here, which keeps the update off the insert decision.
  logic [9:0]                  base;
  logic [COUNT_BITS-1:0]       count;
  logic [9:0]                  base_now;
  logic [COUNT_BITS-1:0]       count_now;
  logic [WINDOW-1:0][9:0]      window;
  logic [WINDOW-1:0][CHECK_BITS-1:0] window_check;
  logic [3:0]                  pushed;

  // Pushes are registered at the pins and counted from the next cycle, as
  // they would be once written into a queue.
  assign base_now = base + 10'(taken);
  assign count_now = count + COUNT_BITS'($countones(pushed)) - COUNT_BITS'(taken);

  always_ff @(posedge clk) begin
    if (flush) begin
      base <= '0;
      count <= '0;
      pushed <= '0;
    end else begin
      base <= base_now;
      count <= count_now;
      pushed <= push_valid;
    end
  end

  // ids from the head on, for any number taken at the last edge, and the
  // check bits of their part of the root word
  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    logic [9:0]  id;
    logic [63:0] code;

    assign id = flush ? 10'(i) : base_now + 10'(i);

    sidx_secded_enc u_enc (
      .data ({4'b0, 1'b0, id, 42'b0}),
      .code (code)
    );

    always_ff @(posedge clk) begin
      window[i] <= id;
      window_check[i] <= code_check(code);
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      head_ready[n] = count_now > COUNT_BITS'(n);
      head_id[n] = window[32'(taken) + n];
      head_check[n] = window_check[32'(taken) + n];
    end
  end

`ifndef SYNTHESIS
  // the state is arbitrary until a reset has been held, so the checks start after one
  int unsigned flush_cycles = 0;
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    flush_cycles <= flush ? flush_cycles + 1 : 0;
    if (flush_cycles >= 4) begin
      checking <= 1'b1;
    end
  end

  // pushes continue the ids already queued
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (checking && !flush && push_valid[p]) begin
        assert (push_id[10*p +: 10] == base_now + 10'(count_now) + 10'(p)) else $error("root id pushed out of order");
      end
    end
  end
`endif

endmodule
