module sidx_top_xbar
  import sidx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             key_valid,
  input  logic [7*LANES-1:0]           key_tag,
  input  logic [2*LANES-1:0]           key_type,
  input  logic [LANES-1:0]             key_pass,
  input  logic [LANES-1:0]             key_hit,
  input  logic [14*LANES-1:0]          key_id,
  input  logic [10*LANES-1:0]          key_uid,
  input  logic [15*LANES-1:0]          key_expiry,
  input  logic [27*LANES-1:0]          key_strike,
  input  logic [LANES-1:0]             key_put,
  input  logic [2*LANES-1:0]           key_sbank,
  input  logic [32*LANES-1:0]          key_srow,
  output logic [2:0]                   key_credit,

  input  logic [3:0][1:0]              req_credit,
  output logic [3:0][PORTS-1:0]        req_valid,
  output logic [3:0][PORTS-1:0][6:0]   req_tag,
  output logic [3:0][PORTS-1:0][1:0]   req_type,
  output logic [3:0][PORTS-1:0]        req_pass,
  output logic [3:0][PORTS-1:0]        req_hit,
  output logic [3:0][PORTS-1:0][13:0]  req_id,
  output logic [3:0][PORTS-1:0][9:0]   req_uid,
  output logic [3:0][PORTS-1:0][14:0]  req_expiry,
  output logic [3:0][PORTS-1:0][26:0]  req_strike,
  output logic [3:0][PORTS-1:0]        req_put,
  output logic [3:0][PORTS-1:0][1:0]   req_sbank,
  output logic [3:0][PORTS-1:0][31:0]  req_srow,

  input  logic [LANES-1:0][13:0]       series_option,
  input  logic [LANES-1:0]             series_available,
  output logic [LANES:0]               series_used,
  input  logic [3:0]                   series_resolved,

  output logic                         conflict,
  output logic                         empty
);

  localparam int SLICES = 4;
  localparam int ROWS = (XBAR_FIFO_DEPTH + LANES - 1) / LANES;
  localparam int ENTRIES = ROWS * LANES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(SLICE_FIFO_DEPTH + 1);
  localparam int SOURCES = 2 * LANES;

  // series definitions between this register and their result are capped, so
  // the allocator's return fifo (64 entries) can take every id that comes back
  localparam int SERIES_LIMIT = 48;
  localparam int OUTSTANDING_BITS = $clog2(SERIES_LIMIT + 1);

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
  } message_t;

  typedef struct packed {
    logic [1:0] slice;
    logic [1:0] kind;
    logic       pass;
  } meta_t;

  localparam int MESSAGE_BITS = $bits(message_t);
  localparam int META_BITS = $bits(meta_t);

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] value, input int amount);
    return (value << amount) | (value >> (ENTRIES - amount));
  endfunction

  function automatic logic [LANES-1:0] rotate_bank(input logic [LANES-1:0] value, input int amount);
    return (value << (amount % LANES)) | (value >> (LANES - amount % LANES));
  endfunction

  // thermometer counts
  function automatic logic [LANES-1:0] count_up(input logic [LANES-1:0] value, input logic step);
    return step ? {value[LANES-2:0], 1'b1} : value;
  endfunction

  function automatic logic is_count(input logic [LANES-1:0] value, input int number);
    if (number == 0) begin
      return ~value[0];
    end else if (number >= LANES) begin
      return value[LANES-1];
    end else begin
      return value[number-1] & ~value[number];
    end
  endfunction

  function automatic logic [LANES-1:0] count_add(input logic [LANES-1:0] first, input logic [LANES-1:0] second);
    logic [LANES-1:0] sum;
    for (int j = 0; j < LANES; j++) begin
      sum[j] = first[j] | second[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (first[i] & second[j - i - 1]);
      end
    end
    return sum;
  endfunction

  // incoming lanes
  message_t [LANES-1:0]          lane;
  meta_t [LANES-1:0]             lane_meta;
  logic [LANES-1:0][LANES-1:0]   lane_rank;
  logic [LANES-1:0]              lane_count;

  always_comb begin
    lane_count = '0;
    for (int l = 0; l < LANES; l++) begin
      lane[l].tag = key_tag[7*l +: 7];
      lane[l].kind = key_type[2*l +: 2];
      lane[l].pass = key_pass[l];
      lane[l].hit = key_hit[l];
      lane[l].id = key_id[14*l +: 14];
      lane[l].uid = key_uid[10*l +: 10];
      lane[l].expiry = key_expiry[15*l +: 15];
      lane[l].strike = key_strike[27*l +: 27];
      lane[l].put = key_put[l];
      lane[l].sbank = key_sbank[2*l +: 2];
      lane[l].srow = key_srow[32*l +: 32];
      lane_meta[l].slice = key_uid[10*l +: 2];
      lane_meta[l].kind = key_type[2*l +: 2];
      lane_meta[l].pass = key_pass[l];
      for (int r = 0; r < LANES; r++) begin
        lane_rank[l][r] = key_valid[l] & is_count(lane_count, r);
      end
      lane_count = count_up(lane_count, key_valid[l]);
    end
  end

  // fifo state
  message_t                      entry [ENTRIES];
  logic [ENTRIES-1:0]            write_pointer;
  logic [COUNT_BITS-1:0]         count;
  logic [LANES-1:0]              read_bank;
  logic [LANES-1:0][ROWS-1:0]    head_row;
  meta_t [LANES-1:0]             head_meta;

  // fifo banks
  logic [LANES-1:0][ROWS-1:0]    write_row;
  logic [LANES-1:0]              write_bank;
  message_t [LANES-1:0]          bank_head;
  meta_t [LANES-1:0]             bank_second;
  message_t [LANES-1:0]          bank_data;
  logic [LANES-1:0]              bank_write;
  logic [ENTRIES-1:0]            entry_write;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      write_bank[b] = 1'b0;
      bank_head[b] = '0;
      bank_second[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        write_row[b][r] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          write_row[b][r] = write_row[b][r] | write_pointer[(r*LANES + b - k + ENTRIES) % ENTRIES];
        end
        write_bank[b] = write_bank[b] | write_pointer[r*LANES + b];
        bank_head[b] = bank_head[b] | ({MESSAGE_BITS{head_row[b][r]}} & entry[r*LANES + b]);
        bank_second[b].slice = bank_second[b].slice | ({2{head_row[b][(r + ROWS - 1) % ROWS]}} & entry[r*LANES + b].uid[1:0]);
        bank_second[b].kind = bank_second[b].kind | ({2{head_row[b][(r + ROWS - 1) % ROWS]}} & entry[r*LANES + b].kind);
        bank_second[b].pass = bank_second[b].pass | (head_row[b][(r + ROWS - 1) % ROWS] & entry[r*LANES + b].pass);
      end
    end

    for (int b = 0; b < LANES; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        logic lane_here;
        lane_here = 1'b0;
        for (int r = 0; r < LANES; r++) begin
          lane_here = lane_here | (lane_rank[l][r] & write_bank[(b - r + LANES) % LANES]);
        end
        bank_write[b] = bank_write[b] | lane_here;
        bank_data[b] = bank_data[b] | ({MESSAGE_BITS{lane_here}} & lane[l]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = bank_write[e % LANES] & write_row[e % LANES][e / LANES];
    end
  end

  // every arriving message is written, even one that bypasses the fifo, so the
  // entry clock enables do not wait for the issue decision
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic     entry_clock;
    message_t stored;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= bank_data[e % LANES];
    end

    assign entry[e] = stored;
  end

  // queue as it stands
  logic [2*LANES-1:0]            level;
  logic [2*LANES-1:0]            fifo_holds;
  logic [2*LANES-1:0][LANES-1:0] lane_at;
  meta_t [2*LANES-1:0]           queue_meta;

  always_comb begin
    for (int q = 0; q < 2*LANES; q++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_at[q][l] = 1'b0;
        for (int j = 0; j <= q; j++) begin
          if (q - j < LANES) begin
            lane_at[q][l] = lane_at[q][l] | (level[j] & lane_rank[l][q - j]);
          end
        end
      end
      queue_meta[q] = '0;
      if (q < LANES) begin
        queue_meta[q] = {META_BITS{fifo_holds[q]}} & head_meta[q];
      end else begin
        for (int b = 0; b < LANES; b++) begin
          queue_meta[q] = queue_meta[q] | ({META_BITS{fifo_holds[q] & read_bank[(b - (q - LANES) + LANES) % LANES]}} & bank_second[b]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        queue_meta[q] = queue_meta[q] | ({META_BITS{lane_at[q][l]}} & lane_meta[l]);
      end
    end
  end

  // fifo window from registers
  logic [LANES-1:0][SLICES-1:0]  window_slice;
  logic [LANES-1:0]              window_series;
  logic [LANES-1:0]              window_define;
  logic [SLICES-1:0][LANES-1:0]  window_slice_count;
  logic [LANES-1:0]              window_series_count;
  logic [LANES-1:0]              window_define_count;

  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      for (int n = 0; n < SLICES; n++) begin
        window_slice[f][n] = fifo_holds[f] & (head_meta[f].slice == 2'(n));
      end
      window_series[f] = fifo_holds[f] & (head_meta[f].kind == TYPE_SERIES);
      window_define[f] = window_series[f] & ~head_meta[f].pass;
    end
    for (int n = 0; n < SLICES; n++) begin
      window_slice_count[n] = '0;
      for (int f = 0; f < LANES; f++) begin
        window_slice_count[n] = count_up(window_slice_count[n], window_slice[f][n]);
      end
    end
    window_series_count = '0;
    window_define_count = '0;
    for (int f = 0; f < LANES; f++) begin
      window_series_count = count_up(window_series_count, window_series[f]);
      window_define_count = count_up(window_define_count, window_define[f]);
    end
  end

  // issue sources
  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0][SLICES-1:0] source_slice;
  logic [SOURCES-1:0]            source_series;
  logic [SOURCES-1:0]            source_define;
  logic [SOURCES-1:0]            source_in_window;
  logic [SOURCES-1:0][LANES-1:0] same_before;
  logic [SOURCES-1:0][LANES-1:0] series_before;
  logic [SOURCES-1:0][LANES-1:0] define_before;
  logic [LANES-1:0]              lane_in_window;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_in_window[l] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        for (int r = 0; r < LANES - j; r++) begin
          lane_in_window[l] = lane_in_window[l] | (level[j] & lane_rank[l][r]);
        end
      end
    end
    for (int f = 0; f < LANES; f++) begin
      source_valid[f] = fifo_holds[f];
      source_slice[f] = window_slice[f];
      source_series[f] = window_series[f];
      source_define[f] = window_define[f];
      source_in_window[f] = fifo_holds[f];
    end
    for (int l = 0; l < LANES; l++) begin
      source_valid[LANES + l] = key_valid[l];
      for (int n = 0; n < SLICES; n++) begin
        source_slice[LANES + l][n] = key_valid[l] & (lane_meta[l].slice == 2'(n));
      end
      source_series[LANES + l] = key_valid[l] & (lane_meta[l].kind == TYPE_SERIES);
      source_define[LANES + l] = source_series[LANES + l] & ~lane_meta[l].pass;
      source_in_window[LANES + l] = lane_in_window[l];
    end

    // ranks among earlier sources
    for (int f = 0; f < LANES; f++) begin
      same_before[f] = '0;
      series_before[f] = '0;
      define_before[f] = '0;
      for (int g = 0; g < f; g++) begin
        same_before[f] = count_up(same_before[f], |(source_slice[g] & source_slice[f]));
        series_before[f] = count_up(series_before[f], source_series[g]);
        define_before[f] = count_up(define_before[f], source_define[g]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [LANES-1:0] lane_same;
      logic [LANES-1:0] lane_series;
      logic [LANES-1:0] lane_define;
      logic [LANES-1:0] window_same;
      lane_same = '0;
      lane_series = '0;
      lane_define = '0;
      for (int m = 0; m < l; m++) begin
        lane_same = count_up(lane_same, |(source_slice[LANES + m] & source_slice[LANES + l]));
        lane_series = count_up(lane_series, source_series[LANES + m]);
        lane_define = count_up(lane_define, source_define[LANES + m]);
      end
      window_same = '0;
      for (int n = 0; n < SLICES; n++) begin
        window_same = window_same | ({LANES{source_slice[LANES + l][n]}} & window_slice_count[n]);
      end
      same_before[LANES + l] = count_add(window_same, lane_same);
      series_before[LANES + l] = count_add(window_series_count, lane_series);
      define_before[LANES + l] = count_add(window_define_count, lane_define);
    end
  end

  // credits and series room
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][PORTS-1:0]  credit_above;
  logic [OUTSTANDING_BITS-1:0]   outstanding;
  logic [LANES-1:0]              room_above;

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      for (int j = 0; j < PORTS; j++) begin
        credit_above[n][j] = credit[n] > CREDIT_BITS'(j);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      room_above[j] = outstanding < OUTSTANDING_BITS'(SERIES_LIMIT - j);
    end
  end

  // in-order issue decision
  logic [SOURCES-1:0][LANES-1:0] port_rank;
  logic [SOURCES-1:0][LANES-1:0] series_rank;
  logic [SOURCES-1:0][LANES-1:0] define_rank;
  logic [SOURCES-1:0]            port_free;
  logic [SOURCES-1:0]            credit_free;
  logic [SOURCES-1:0]            go;
  logic [SOURCES-1:0]            taken;
  logic [LANES-1:0]              window_taken;
  logic                          window_clear;
  logic [LANES-1:0]              lanes_taken;
  logic [LANES-1:0]              position_taken;
  logic [LANES:0]                take_count;
  logic [LANES:0]                series_taken;
  logic [LANES:0]                used_count;
  logic [LANES:0]                used_above;
  logic                          conflict_next;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic room_free;
      for (int j = 0; j < LANES; j++) begin
        port_rank[i][j] = is_count(same_before[i], j);
        series_rank[i][j] = source_series[i] & is_count(series_before[i], j);
        define_rank[i][j] = source_define[i] & is_count(define_before[i], j);
      end
      port_free[i] = ~same_before[i][PORTS-1];
      credit_free[i] = 1'b0;
      for (int n = 0; n < SLICES; n++) begin
        for (int j = 0; j < PORTS; j++) begin
          credit_free[i] = credit_free[i] | (source_slice[i][n] & port_rank[i][j] & credit_above[n][j]);
        end
      end
      room_free = ~source_series[i];
      for (int j = 0; j < LANES; j++) begin
        room_free = room_free | (series_rank[i][j] & room_above[j]);
      end
      go[i] = port_free[i] & credit_free[i] & room_free;
    end

    // window first, then lanes
    for (int f = 0; f < LANES; f++) begin
      if (f == 0) begin
        window_taken[f] = source_valid[f] & go[f];
      end else begin
        window_taken[f] = window_taken[f-1] & source_valid[f] & go[f];
      end
      taken[f] = window_taken[f];
    end
    window_clear = 1'b1;
    for (int f = 0; f < LANES; f++) begin
      window_clear = window_clear & (~source_valid[f] | go[f]);
    end
    window_clear = window_clear & ~fifo_holds[LANES-1];
    for (int l = 0; l < LANES; l++) begin
      logic lanes_clear;
      lanes_clear = window_clear;
      for (int m = 0; m < l; m++) begin
        lanes_clear = lanes_clear & (~key_valid[m] | (go[LANES + m] & lane_in_window[m]));
      end
      taken[LANES + l] = lanes_clear & key_valid[l] & lane_in_window[l] & go[LANES + l];
    end

    // a wait for a port or a credit is a conflict, one for series room is not
    conflict_next = 1'b0;
    for (int f = 0; f < LANES; f++) begin
      logic reached;
      reached = (f == 0) ? 1'b1 : window_taken[f-1];
      conflict_next = conflict_next | (reached & source_valid[f] & ~(port_free[f] & credit_free[f]));
    end
    for (int l = 0; l < LANES; l++) begin
      logic reached;
      reached = window_clear;
      for (int m = 0; m < l; m++) begin
        reached = reached & (~key_valid[m] | taken[LANES + m]);
      end
      conflict_next = conflict_next | (reached & key_valid[l] & lane_in_window[l] & ~(port_free[LANES + l] & credit_free[LANES + l]));
    end

    // counts of this cycle
    lanes_taken = '0;
    for (int l = 0; l < LANES; l++) begin
      lanes_taken = count_up(lanes_taken, taken[LANES + l]);
    end
    for (int p = 0; p < LANES; p++) begin
      position_taken[p] = window_taken[p];
      for (int j = 0; j <= p; j++) begin
        position_taken[p] = position_taken[p] | (level[j] & lanes_taken[p - j]);
      end
    end
    take_count[0] = ~position_taken[0];
    for (int k = 1; k < LANES; k++) begin
      take_count[k] = position_taken[k-1] & ~position_taken[k];
    end
    take_count[LANES] = position_taken[LANES-1];

    used_above[0] = 1'b1;
    series_taken[0] = 1'b1;
    for (int j = 1; j <= LANES; j++) begin
      used_above[j] = 1'b0;
      series_taken[j] = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        used_above[j] = used_above[j] | (define_rank[i][j-1] & taken[i]);
        series_taken[j] = series_taken[j] | (series_rank[i][j-1] & taken[i]);
      end
      used_above[j] = used_above[j] & series_available[j-1];
    end
    for (int u = 0; u < LANES; u++) begin
      used_count[u] = used_above[u] & ~used_above[u+1];
    end
    used_count[LANES] = used_above[LANES];
  end

  assign series_used = used_count;

  // slice port selection
  logic [SLICES-1:0][PORTS-1:0][SOURCES-1:0] port_select;
  logic [SLICES-1:0][PORTS-1:0][SOURCES-1:0] port_source;
  logic [SLICES-1:0][PORTS-1:0][LANES-1:0]   port_option;
  logic [SLICES-1:0][PORTS-1:0]  port_define;
  logic [SLICES-1:0][PORTS-1:0]  port_granted;
  logic [SLICES-1:0][PORTS-1:0]  port_valid;
  logic [SLICES-1:0][PORTS-1:0][13:0] port_series;
  message_t [SOURCES-1:0]        source;
  message_t [SLICES-1:0][PORTS-1:0] port_message;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      source[b] = bank_head[b];
      source[LANES + b] = lane[b];
    end
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        port_valid[n][k] = 1'b0;
        port_define[n][k] = 1'b0;
        port_option[n][k] = '0;
        port_message[n][k] = '0;
        port_series[n][k] = '0;
        for (int i = 0; i < SOURCES; i++) begin
          port_select[n][k][i] = source_slice[i][n] & port_rank[i][k] & source_in_window[i];
          port_valid[n][k] = port_valid[n][k] | (port_select[n][k][i] & taken[i]);
          port_define[n][k] = port_define[n][k] | (port_select[n][k][i] & source_define[i]);
          port_option[n][k] = port_option[n][k] | ({LANES{port_select[n][k][i]}} & define_rank[i]);
        end

        // window entry to bank
        for (int b = 0; b < LANES; b++) begin
          port_source[n][k][b] = 1'b0;
          for (int f = 0; f < LANES; f++) begin
            port_source[n][k][b] = port_source[n][k][b] | (port_select[n][k][f] & read_bank[(b - f + LANES) % LANES]);
          end
          port_source[n][k][LANES + b] = port_select[n][k][LANES + b];
        end
        for (int i = 0; i < SOURCES; i++) begin
          port_message[n][k] = port_message[n][k] | ({MESSAGE_BITS{port_source[n][k][i]}} & source[i]);
        end
        port_granted[n][k] = |(port_option[n][k] & series_available);
        for (int j = 0; j < LANES; j++) begin
          port_series[n][k] = port_series[n][k] | ({14{port_option[n][k][j]}} & series_option[j]);
        end
      end
    end
  end

  // next state per count
  logic [LANES-1:0]              read_bank_next;
  logic [LANES-1:0][ROWS-1:0]    head_row_next;
  meta_t [LANES-1:0]             head_meta_next;
  logic [ENTRIES-1:0]            write_pointer_next;
  logic [COUNT_BITS-1:0]         count_arrived;
  logic [COUNT_BITS-1:0]         count_next;
  logic [2*LANES-1:0]            level_next;
  logic [2*LANES-1:0]            fifo_holds_next;
  logic                          empty_next;
  logic [2:0]                    key_credit_next;
  logic [OUTSTANDING_BITS-1:0]   outstanding_base;
  logic [OUTSTANDING_BITS-1:0]   outstanding_next;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_base;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_next;

  always_comb begin
    write_pointer_next = '0;
    for (int k = 0; k <= LANES; k++) begin
      if (is_count(lane_count, k)) begin
        write_pointer_next = write_pointer_next | rotate(write_pointer, k);
      end
    end

    read_bank_next = '0;
    head_meta_next = '0;
    count_next = '0;
    level_next = '0;
    fifo_holds_next = '0;
    empty_next = 1'b0;
    key_credit_next = '0;
    count_arrived = '0;
    for (int j = 0; j <= LANES; j++) begin
      count_arrived = count_arrived | ({COUNT_BITS{is_count(lane_count, j)}} & (count + COUNT_BITS'(j)));
    end
    for (int k = 0; k <= LANES; k++) begin
      logic [COUNT_BITS-1:0] remaining;
      remaining = count_arrived - COUNT_BITS'(k);
      read_bank_next = read_bank_next | ({LANES{take_count[k]}} & rotate_bank(read_bank, k));
      for (int p = 0; p < LANES; p++) begin
        head_meta_next[p] = head_meta_next[p] | ({META_BITS{take_count[k]}} & queue_meta[p + k]);
      end
      count_next = count_next | ({COUNT_BITS{take_count[k]}} & remaining);
      empty_next = empty_next | (take_count[k] & (remaining == '0));
      for (int j = 0; j < 2*LANES; j++) begin
        level_next[j] = level_next[j] | (take_count[k] & (remaining == COUNT_BITS'(j)));
        fifo_holds_next[j] = fifo_holds_next[j] | (take_count[k] & (remaining > COUNT_BITS'(j)));
      end
      key_credit_next = key_credit_next | ({3{take_count[k]}} & 3'(k));
    end
    for (int b = 0; b < LANES; b++) begin
      head_row_next[b] = head_row[b];
      for (int j = 0; j < LANES; j++) begin
        if (read_bank[j] && position_taken[(b - j + LANES) % LANES]) begin
          head_row_next[b] = {head_row[b][ROWS-2:0], head_row[b][ROWS-1]};
        end
      end
    end

    outstanding_base = outstanding - OUTSTANDING_BITS'(series_resolved);
    outstanding_next = '0;
    for (int j = 0; j <= LANES; j++) begin
      logic series_exact;
      series_exact = (j == LANES) ? series_taken[j] : (series_taken[j] & ~series_taken[j+1]);
      outstanding_next = outstanding_next | ({OUTSTANDING_BITS{series_exact}} & (outstanding_base + OUTSTANDING_BITS'(j)));
    end

    for (int n = 0; n < SLICES; n++) begin
      credit_base[n] = credit[n] + CREDIT_BITS'(req_credit[n]);
      credit_next[n] = {CREDIT_BITS{~port_valid[n][0]}} & credit_base[n];
      for (int k = 0; k < PORTS; k++) begin
        logic sent_exact;
        sent_exact = (k == PORTS - 1) ? port_valid[n][k] : (port_valid[n][k] & ~port_valid[n][k+1]);
        credit_next[n] = credit_next[n] | ({CREDIT_BITS{sent_exact}} & (credit_base[n] - CREDIT_BITS'(k + 1)));
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_bank <= LANES'(1);
      for (int b = 0; b < LANES; b++) begin
        head_row[b] <= ROWS'(1);
      end
      write_pointer <= ENTRIES'(1);
      count <= '0;
      level <= (2*LANES)'(1);
      fifo_holds <= '0;
      outstanding <= '0;
      key_credit <= '0;
      req_valid <= '0;
      conflict <= 1'b0;
      empty <= 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        credit[n] <= CREDIT_BITS'(SLICE_FIFO_DEPTH);
      end
    end else begin
      read_bank <= read_bank_next;
      head_row <= head_row_next;
      write_pointer <= write_pointer_next;
      count <= count_next;
      level <= level_next;
      fifo_holds <= fifo_holds_next;
      outstanding <= outstanding_next;
      key_credit <= key_credit_next;
      req_valid <= port_valid;
      conflict <= conflict_next;
      empty <= empty_next;
      credit <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    head_meta <= head_meta_next;
  end

  // crossbar register
  always_ff @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        req_tag[n][k] <= port_message[n][k].tag;
        req_type[n][k] <= port_message[n][k].kind;
        req_uid[n][k] <= port_message[n][k].uid;
        req_expiry[n][k] <= port_message[n][k].expiry;
        req_strike[n][k] <= port_message[n][k].strike;
        req_put[n][k] <= port_message[n][k].put;
        req_sbank[n][k] <= port_message[n][k].sbank;
        req_srow[n][k] <= port_message[n][k].srow;
        if (port_define[n][k] && port_granted[n][k]) begin
          req_pass[n][k] <= 1'b0;
          req_hit[n][k] <= port_message[n][k].hit;
          req_id[n][k] <= port_series[n][k];
        end else if (port_define[n][k]) begin
          req_pass[n][k] <= 1'b1;
          req_hit[n][k] <= 1'b0;
          req_id[n][k] <= '0;
        end else begin
          req_pass[n][k] <= port_message[n][k].pass;
          req_hit[n][k] <= port_message[n][k].hit;
          req_id[n][k] <= port_message[n][k].id;
        end
      end
    end
  end

endmodule
