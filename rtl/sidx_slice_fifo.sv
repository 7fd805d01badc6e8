module sidx_slice_fifo
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   flush,
  input  logic                   scan_en,

  input  logic [PORTS-1:0]       req_valid,
  input  logic [7*PORTS-1:0]     req_tag,
  input  logic [2*PORTS-1:0]     req_type,
  input  logic [PORTS-1:0]       req_pass,
  input  logic [PORTS-1:0]       req_hit,
  input  logic [14*PORTS-1:0]    req_id,
  input  logic [10*PORTS-1:0]    req_uid,
  input  logic [15*PORTS-1:0]    req_expiry,
  input  logic [27*PORTS-1:0]    req_strike,
  input  logic [PORTS-1:0]       req_put,
  input  logic [2*PORTS-1:0]     req_sbank,
  input  logic [32*PORTS-1:0]    req_srow,

  input  logic [1:0]             taken,
  output logic [PORTS-1:0]       head_valid,
  output message_t               head [PORTS]
);

  localparam int DEPTH = SLICE_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WIDTH = $bits(message_t);
  localparam int COPIES = 4;

  // a request's fields as the input register holds them, before its accesses are decoded
  typedef struct packed {
    logic [6:0]  tag;
    logic [1:0]  kind;
    logic        pass;
    logic        hit;
    logic [13:0] id;
    logic [9:0]  uid;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
    logic [1:0]  sbank;
    logic [31:0] srow;
  } fields_t;

  fields_t                 arriving [PORTS];
  logic [PORTS-1:0]        arriving_valid;
  fields_t                 incoming_fields [PORTS];
  message_t                incoming [PORTS];
  logic [PORTS-1:0]        incoming_valid;
  logic [1:0]              incoming_count;

  message_t                entry [DEPTH];
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_clk;
  message_t                entry_data [DEPTH];
  logic [DEPTH-1:0]        write_pointer;
  logic [DEPTH-1:0]        read_pointer [COPIES];
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]        write_at [PORTS];
  logic [DEPTH-1:0]        read_at [PORTS][COPIES];
  message_t                stored [PORTS];

  // each request port as it arrives; the input register takes it as it is
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      arriving_valid[p] = req_valid[p];
      arriving[p].tag = req_tag[7*p +: 7];
      arriving[p].kind = req_type[2*p +: 2];
      arriving[p].pass = req_pass[p];
      arriving[p].hit = req_hit[p];
      arriving[p].id = req_id[14*p +: 14];
      arriving[p].uid = req_uid[10*p +: 10];
      arriving[p].expiry = req_expiry[15*p +: 15];
      arriving[p].strike = req_strike[27*p +: 27];
      arriving[p].put = req_put[p];
      arriving[p].sbank = req_sbank[2*p +: 2];
      arriving[p].srow = req_srow[32*p +: 32];
    end
  end

  // input register, a lone message comes on port 0
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      incoming_fields[p] <= arriving[p];
    end
  end

  // The accesses of each message are decoded behind the input register,
  // which leaves the request pins a register and nothing else.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic passes;
      incoming[p] = '0;
      incoming[p].tag = incoming_fields[p].tag;
      incoming[p].kind = incoming_fields[p].kind;
      incoming[p].pass = incoming_fields[p].pass;
      incoming[p].hit = incoming_fields[p].hit;
      incoming[p].id = incoming_fields[p].id;
      incoming[p].uid = incoming_fields[p].uid;
      incoming[p].expiry = incoming_fields[p].expiry;
      incoming[p].strike = incoming_fields[p].strike;
      incoming[p].put = incoming_fields[p].put;
      incoming[p].sbank = incoming_fields[p].sbank;
      incoming[p].srow = incoming_fields[p].srow;

      // a root definition is always a pass-through message
      passes = incoming[p].pass || (incoming[p].kind == TYPE_ROOT);
      incoming[p].reads_expiry = !passes;
      incoming[p].reads_strike = !passes && (incoming[p].kind == TYPE_LOOKUP || incoming[p].kind == TYPE_SERIES);
      incoming[p].writes_expiry = !passes && (incoming[p].kind == TYPE_EXPIRY);
      incoming[p].writes_strike = !passes && (incoming[p].kind == TYPE_SERIES);
      incoming[p].macro_select = 4'b0001 << incoming[p].uid[3:2];
      incoming[p].bank_select = 4'b0001 << incoming[p].sbank;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      incoming_valid <= '0;
    end else begin
      incoming_valid <= arriving_valid;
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

  always_ff @(posedge clk) begin
    if (checking && !flush) begin
      assert ((arriving_valid & (arriving_valid + 1'b1)) == '0)
        else $error("slice request ports are not filled from port 0");
      assert (int'(count) + int'(incoming_count) <= DEPTH)
        else $error("slice fifo overflow, the credits do not match its depth");
    end
  end
`endif

  assign incoming_count = 2'($countones(incoming_valid));

  // every arriving message is written, and one that issues at once is
  // passed over by the read pointer in the same cycle
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      write_at[k] = (write_pointer << k) | (write_pointer >> (DEPTH - k));
      for (int c = 0; c < COPIES; c++) begin
        read_at[k][c] = (read_pointer[c] << k) | (read_pointer[c] >> (DEPTH - k));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = 1'b0;
      entry_data[i] = incoming[0];
      for (int k = 0; k < PORTS; k++) begin
        if (incoming_valid[k] && write_at[k][i]) begin
          entry_write[i] = 1'b1;
          entry_data[i] = incoming[k];
        end
      end
    end
  end

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    message_t value;

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_data[i];
    end

    assign entry[i] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= DEPTH'(1);
      for (int c = 0; c < COPIES; c++) begin
        read_pointer[c] <= DEPTH'(1);
      end
      count <= '0;
    end else begin
      write_pointer <= (write_pointer << incoming_count) | (write_pointer >> (DEPTH - int'(incoming_count)));
      for (int c = 0; c < COPIES; c++) begin
        read_pointer[c] <= (read_pointer[c] << taken) | (read_pointer[c] >> (DEPTH - int'(taken)));
      end
      count <= count + COUNT_BITS'(incoming_count) - COUNT_BITS'(taken);
    end
  end

  // Heads: stored entries first, then the input register. The read pointer
  // is kept in copies, each selecting a part of the message bits, since a
  // single one loads every bit of every head.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      stored[k] = '0;
      for (int b = 0; b < WIDTH; b++) begin
        for (int i = 0; i < DEPTH; i++) begin
          stored[k][b] = stored[k][b] | (read_at[k][b * COPIES / WIDTH][i] & entry[i][b]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      head[k] = stored[k];
      head_valid[k] = count > COUNT_BITS'(k);
      for (int j = 0; j <= k; j++) begin
        if (count == COUNT_BITS'(k - j)) begin
          head[k] = incoming[j];
          head_valid[k] = incoming_valid[j];
        end
      end
    end
  end

endmodule
