module sidx_composer_beat_fifo
  import sidx_composer_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  scan_en,

  input  logic                  push,
  input  beat_t                 push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output beat_t                 head,
  output logic [COUNT_BITS-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int STORE_BITS = $clog2(DEPTH);

  logic [STORE-1:0]      write_select;
  logic [STORE-1:0]      read_select;
  logic [STORE_BITS-1:0] stored;
  logic                  free;
  logic                  refill;
  logic                  keep;
  beat_t                 entry [STORE];
  beat_t                 stored_head;
  beat_t                 head_next;

  // The head beat stands in a register of its own, so that issue reads
  // registers only. It is refilled from the store, or straight from stage 2
  // when the store is empty. Every beat from stage 2 is written into the
  // store, also one that goes to the head at once, so the entry clock
  // enables wait for no issue decision.
  assign free = !head_valid || pop;
  assign refill = free && stored != '0;
  assign keep = push && !(free && stored == '0);

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic  entry_clock;
    beat_t value;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  always_comb begin
    stored_head = '0;
    for (int e = 0; e < STORE; e++) begin
      if (read_select[e]) begin
        stored_head = stored_head | entry[e];
      end
    end
  end

  assign head_next = stored != '0 ? stored_head : push_data;

  // The head register loads through its enable, not behind a clock gate. A
  // gate's clock pin stood 230 ps ahead of the registers behind it, and the
  // enable from issue missed it, also with the register split over eight gates.
  always_ff @(posedge clk) begin
    if (free) begin
      head <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      write_select <= STORE'(1);
      read_select <= STORE'(1);
      stored <= '0;
    end else begin
      if (free) begin
        head_valid <= stored != '0 || push;
      end
      if (keep) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end
      if (refill) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      stored <= stored + STORE_BITS'(keep) - STORE_BITS'(refill);
    end
  end

  assign count = COUNT_BITS'(head_valid) + COUNT_BITS'(stored);

endmodule
