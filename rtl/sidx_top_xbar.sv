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

  // series definitions between this register and their result are capped, so
  // the allocator's return fifo (64 entries) can take every id that comes back
  localparam int SERIES_LIMIT = 48;
  localparam int OUTSTANDING_BITS = $clog2(SERIES_LIMIT + 1);

  typedef struct packed {
    logic [6:0]  tag;
    logic [1:0]  kind;
    logic [9:0]  uid;
    logic [14:0] expiry;
    logic [26:0] strike;
    logic        put;
    logic [1:0]  sbank;
    logic [31:0] srow;
  } key_t;

  typedef struct packed {
    logic        pass;
    logic        hit;
    logic [13:0] id;
  } result_t;

  typedef struct packed {
    key_t    key;
    result_t result;
  } message_t;

  localparam int KEY_BITS = $bits(key_t);
  localparam int RESULT_BITS = $bits(result_t);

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

  typedef struct packed {
    logic [1:0] slice;
    logic [1:0] kind;
    logic       pass;
  } meta_t;

  typedef struct packed {
    logic [LANES-1:0][PORTS-1:0] port;
    logic [LANES-1:0][LANES-1:0] define_rank;
    logic [LANES-1:0][LANES-1:0] series_rank;
    logic [LANES-1:0]            taken;
    logic                        conflict;
  } issue_t;

  // in-order issue of up to LANES sources; a wait for a port or a credit is a
  // conflict, one for series room is not
  function automatic issue_t issue(
    input logic [LANES-1:0]             valid,
    input logic [LANES-1:0][SLICES-1:0] slice,
    input logic [LANES-1:0]             series,
    input logic [LANES-1:0]             define,
    input logic [SLICES-1:0][PORTS-1:0] credit_above,
    input logic [LANES-1:0]             room_above
  );
    issue_t decision;
    logic   open;
    open = 1'b1;
    decision.conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] same;
      logic [LANES-1:0] series_before;
      logic [LANES-1:0] define_before;
      logic             port_free;
      logic             credit_free;
      logic             room_free;
      same = '0;
      series_before = '0;
      define_before = '0;
      for (int g = 0; g < i; g++) begin
        same = count_up(same, |(slice[g] & slice[i]));
        series_before = count_up(series_before, series[g]);
        define_before = count_up(define_before, define[g]);
      end
      for (int j = 0; j < LANES; j++) begin
        decision.series_rank[i][j] = series[i] & is_count(series_before, j);
        decision.define_rank[i][j] = define[i] & is_count(define_before, j);
      end
      for (int k = 0; k < PORTS; k++) begin
        decision.port[i][k] = is_count(same, k);
      end
      port_free = ~same[PORTS-1];
      credit_free = 1'b0;
      for (int n = 0; n < SLICES; n++) begin
        for (int k = 0; k < PORTS; k++) begin
          credit_free = credit_free | (slice[i][n] & decision.port[i][k] & credit_above[n][k]);
        end
      end
      room_free = ~series[i];
      for (int j = 0; j < LANES; j++) begin
        room_free = room_free | (decision.series_rank[i][j] & room_above[j]);
      end
      decision.taken[i] = open & valid[i] & port_free & credit_free & room_free;
      decision.conflict = decision.conflict | (open & valid[i] & ~(port_free & credit_free));
      open = open & (~valid[i] | (port_free & credit_free & room_free));
    end
    return decision;
  endfunction

  // incoming lanes
  message_t [LANES-1:0]          lane;
  meta_t [LANES-1:0]             lane_meta;
  logic [LANES-1:0][LANES-1:0]   lane_rank;
  logic [LANES-1:0]              lane_count;

  always_comb begin
    lane_count = '0;
    for (int l = 0; l < LANES; l++) begin
      lane[l].key.tag = key_tag[7*l +: 7];
      lane[l].key.kind = key_type[2*l +: 2];
      lane[l].key.uid = key_uid[10*l +: 10];
      lane[l].key.expiry = key_expiry[15*l +: 15];
      lane[l].key.strike = key_strike[27*l +: 27];
      lane[l].key.put = key_put[l];
      lane[l].key.sbank = key_sbank[2*l +: 2];
      lane[l].key.srow = key_srow[32*l +: 32];
      lane[l].result.pass = key_pass[l];
      lane[l].result.hit = key_hit[l];
      lane[l].result.id = key_id[14*l +: 14];
      lane_meta[l].slice = key_uid[10*l +: 2];
      lane_meta[l].kind = key_type[2*l +: 2];
      lane_meta[l].pass = key_pass[l];
      for (int r = 0; r < LANES; r++) begin
        lane_rank[l][r] = key_valid[l] & is_count(lane_count, r);
      end
      lane_count = count_up(lane_count, key_valid[l]);
    end
  end

  // last cycle's take is applied here, at the start of the cycle, to the
  // occupancy and queue meta registered for every take, so the window decides
  // from registers and the late decision loads only the read pointers
  logic [LANES:0]                    take_last;
  logic [COUNT_BITS-1:0]             count_before;
  logic [LANES:0][2*LANES-1:0]       holds_after;
  meta_t [2*LANES-1:0]               queue_before;
  logic [COUNT_BITS-1:0]             count;
  logic [LANES-1:0]                  read_bank;
  logic [LANES-1:0][ROWS-1:0]        head_row;
  logic [2*LANES-1:0]                level;
  logic [2*LANES-1:0]                fifo_holds;
  logic                              bypass;
  meta_t [LANES-1:0]                 window_meta;

  always_comb begin
    count = '0;
    fifo_holds = '0;
    window_meta = '0;
    for (int k = 0; k <= LANES; k++) begin
      count = count | ({COUNT_BITS{take_last[k]}} & (count_before - COUNT_BITS'(k)));
      fifo_holds = fifo_holds | ({2*LANES{take_last[k]}} & holds_after[k]);
      for (int p = 0; p < LANES; p++) begin
        window_meta[p] = window_meta[p] | ({$bits(meta_t){take_last[k]}} & queue_before[k + p]);
      end
    end
    for (int j = 0; j < 2*LANES; j++) begin
      level[j] = ((j == 0) ? 1'b1 : fifo_holds[j-1]) & ~fifo_holds[j];
    end
    bypass = ~fifo_holds[0];
  end

  assign empty = bypass;

  // fifo banks
  message_t                      entry [ENTRIES];
  logic [ENTRIES-1:0]            write_pointer;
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
        logic second;
        second = head_row[b][(r + ROWS - 1) % ROWS];
        write_row[b][r] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          write_row[b][r] = write_row[b][r] | write_pointer[(r*LANES + b - k + ENTRIES) % ENTRIES];
        end
        write_bank[b] = write_bank[b] | write_pointer[r*LANES + b];
        bank_head[b] = bank_head[b] | ({$bits(message_t){head_row[b][r]}} & entry[r*LANES + b]);
        bank_second[b].slice = bank_second[b].slice | ({2{second}} & entry[r*LANES + b].key.uid[1:0]);
        bank_second[b].kind = bank_second[b].kind | ({2{second}} & entry[r*LANES + b].key.kind);
        bank_second[b].pass = bank_second[b].pass | (second & entry[r*LANES + b].result.pass);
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
        bank_data[b] = bank_data[b] | ({$bits(message_t){lane_here}} & lane[l]);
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

  // results of the window in queue order
  result_t [LANES-1:0]           window_result;

  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      window_result[f] = '0;
      for (int b = 0; b < LANES; b++) begin
        window_result[f] = window_result[f] | ({RESULT_BITS{read_bank[(b - f + LANES) % LANES]}} & bank_head[b].result);
      end
    end
  end

  // credits and series room after last cycle's issue, picked by what it sent
  // and took
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_before;
  logic [SLICES-1:0][PORTS:0][PORTS-1:0] credit_above_after;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][PORTS-1:0]  credit_above;
  logic [OUTSTANDING_BITS-1:0]   outstanding_before;
  logic [LANES:0][LANES-1:0]     room_above_after;
  logic [LANES:0]                series_last;
  logic [OUTSTANDING_BITS-1:0]   outstanding;
  logic [LANES-1:0]              room_above;

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      logic [PORTS:0] sent;
      sent = '0;
      sent[0] = 1'b1;
      for (int k = 0; k < PORTS; k++) begin
        if (req_valid[n][k]) begin
          sent = {sent[PORTS-1:0], 1'b0};
        end
      end
      credit[n] = '0;
      credit_above[n] = '0;
      for (int c = 0; c <= PORTS; c++) begin
        credit[n] = credit[n] | ({CREDIT_BITS{sent[c]}} & (credit_before[n] - CREDIT_BITS'(c)));
        credit_above[n] = credit_above[n] | ({PORTS{sent[c]}} & credit_above_after[n][c]);
      end
    end
    outstanding = '0;
    room_above = '0;
    for (int j = 0; j <= LANES; j++) begin
      outstanding = outstanding | ({OUTSTANDING_BITS{series_last[j]}} & (outstanding_before + OUTSTANDING_BITS'(j)));
      room_above = room_above | ({LANES{series_last[j]}} & room_above_after[j]);
    end
  end

  // the arriving lanes go straight to the slice ports only when the fifo is
  // empty, every slice has credits for both its ports, the lanes' series
  // definitions have room, and no slice is asked for a third port; any other
  // case waits a cycle in the fifo for the exact window decision, which keeps
  // the decision on the arriving lanes short; a definition with no id on offer
  // is refused here as in the window, so it needs none
  logic [LANES-1:0][SLICES-1:0]  lane_slice;
  logic [LANES-1:0]              lane_series;
  logic [LANES-1:0]              lane_define;
  logic [LANES-1:0]              lane_second;
  logic [LANES-1:0][LANES-1:0]   lane_define_rank;
  logic [LANES:0]                lane_used_count;
  logic [LANES:0]                lane_series_count;
  logic                          crowded;
  logic                          ample;
  logic                          lanes_go;
  logic [LANES-1:0][SLICES-1:0]  window_slice;
  logic [LANES-1:0]              window_series;
  logic [LANES-1:0]              window_define;
  issue_t                        window_issue;

  always_comb begin
    logic [LANES-1:0] defines_before;
    logic [LANES-1:0] defines;
    logic [LANES-1:0] series;
    for (int i = 0; i < LANES; i++) begin
      for (int n = 0; n < SLICES; n++) begin
        lane_slice[i][n] = key_valid[i] & (lane_meta[i].slice == 2'(n));
        window_slice[i][n] = fifo_holds[i] & (window_meta[i].slice == 2'(n));
      end
      lane_series[i] = key_valid[i] & (lane_meta[i].kind == TYPE_SERIES);
      lane_define[i] = lane_series[i] & ~lane_meta[i].pass;
      window_series[i] = fifo_holds[i] & (window_meta[i].kind == TYPE_SERIES);
      window_define[i] = window_series[i] & ~window_meta[i].pass;
    end

    // lanes of the same slice ahead
    crowded = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] same;
      same = '0;
      for (int g = 0; g < i; g++) begin
        same = count_up(same, key_valid[g] & key_valid[i] & (lane_meta[g].slice == lane_meta[i].slice));
      end
      lane_second[i] = same[0];
      crowded = crowded | same[PORTS-1];
    end

    defines_before = '0;
    defines = '0;
    series = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_define_rank[i][j] = lane_define[i] & is_count(defines_before, j);
      end
      defines_before = count_up(defines_before, lane_define[i]);
      defines = count_up(defines, lane_define[i]);
      series = count_up(series, lane_series[i]);
    end
    for (int j = 0; j <= LANES; j++) begin
      lane_used_count[j] = is_count(defines & series_available, j);
      lane_series_count[j] = is_count(series, j);
    end

    ample = &(room_above | ~series);
    for (int n = 0; n < SLICES; n++) begin
      ample = ample & credit_above[n][PORTS-1];
    end
    lanes_go = bypass & ample & ~crowded;
  end

  // the window is decided for every take of last cycle, from the meta held
  // for it, and the take picks a decision at the end
  always_comb begin
    window_issue = '0;
    for (int k = 0; k <= LANES; k++) begin
      logic [LANES-1:0][SLICES-1:0] slice;
      logic [LANES-1:0]             series;
      logic [LANES-1:0]             define;
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < SLICES; n++) begin
          slice[i][n] = holds_after[k][i] & (queue_before[k + i].slice == 2'(n));
        end
        series[i] = holds_after[k][i] & (queue_before[k + i].kind == TYPE_SERIES);
        define[i] = series[i] & ~queue_before[k + i].pass;
      end
      window_issue = window_issue | ({$bits(issue_t){take_last[k]}} & issue(holds_after[k][LANES-1:0], slice, series, define, credit_above, room_above));
    end
  end

  logic [LANES-1:0]              position_taken;
  logic [LANES:0]                take_count;
  logic [LANES:0]                used_above;
  logic [LANES:0]                series_above;
  logic [LANES:0]                used_count;
  logic [LANES:0]                series_count;
  logic                          conflict_next;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      position_taken[p] = bypass ? (lanes_go & lane_count[p]) : window_issue.taken[p];
    end
    take_count[0] = ~position_taken[0];
    for (int k = 1; k < LANES; k++) begin
      take_count[k] = position_taken[k-1] & ~position_taken[k];
    end
    take_count[LANES] = position_taken[LANES-1];

    used_above[0] = 1'b1;
    series_above[0] = 1'b1;
    for (int j = 1; j <= LANES; j++) begin
      used_above[j] = 1'b0;
      series_above[j] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        used_above[j] = used_above[j] | (window_issue.define_rank[i][j-1] & window_issue.taken[i]);
        series_above[j] = series_above[j] | (window_issue.series_rank[i][j-1] & window_issue.taken[i]);
      end
      used_above[j] = used_above[j] & series_available[j-1];
    end
    for (int u = 0; u < LANES; u++) begin
      used_count[u] = used_above[u] & ~used_above[u+1];
      series_count[u] = series_above[u] & ~series_above[u+1];
    end
    used_count[LANES] = used_above[LANES];
    series_count[LANES] = series_above[LANES];
    if (bypass) begin
      used_count = lanes_go ? lane_used_count : (LANES + 1)'(1);
      series_count = lanes_go ? lane_series_count : (LANES + 1)'(1);
    end
    conflict_next = ~bypass & window_issue.conflict;
  end

  // series ids attached per source
  function automatic result_t attach(input result_t base, input logic define, input logic [LANES-1:0] rank,
                                     input logic [LANES-1:0][13:0] option, input logic [LANES-1:0] available);
    result_t attached;
    logic    granted;
    attached = base;
    granted = |(rank & available);
    if (define && granted) begin
      attached.id = '0;
      for (int j = 0; j < LANES; j++) begin
        attached.id = attached.id | ({14{rank[j]}} & option[j]);
      end
    end else if (define) begin
      attached.pass = 1'b1;
      attached.hit = 1'b0;
      attached.id = '0;
    end
    return attached;
  endfunction

  result_t [LANES-1:0]           lane_result;
  result_t [LANES-1:0]           window_attached;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_result[i] = attach(lane[i].result, lane_define[i], lane_define_rank[i], series_option, series_available);
      window_attached[i] = attach(window_result[i], window_define[i], window_issue.define_rank[i], series_option, series_available);
    end
  end

  // the crossbar register holds the four sources in queue order, with their
  // series ids, once beside each slice column, and the port each goes to; the
  // port multiplexers stand after it, so the late decision loads only the routes
  logic [SLICES-1:0][PORTS-1:0]  port_valid;
  logic [SLICES-1:0][PORTS-1:0][LANES-1:0] route_next;
  message_t [LANES-1:0]          source;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      key_t window_key;
      window_key = '0;
      for (int b = 0; b < LANES; b++) begin
        window_key = window_key | ({KEY_BITS{read_bank[(b - i + LANES) % LANES]}} & bank_head[b].key);
      end
      source[i].key = bypass ? lane[i].key : window_key;
      source[i].result = bypass ? lane_result[i] : window_attached[i];
    end
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        logic lane_valid;
        logic window_valid;
        lane_valid = 1'b0;
        window_valid = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          logic lane_select;
          logic window_select;
          lane_select = lane_slice[i][n] & ((k == 0) ? ~lane_second[i] : lane_second[i]);
          window_select = window_slice[i][n] & window_issue.port[i][k];
          lane_valid = lane_valid | lane_select;
          window_valid = window_valid | (window_select & window_issue.taken[i]);
          route_next[n][k][i] = bypass ? lane_select : window_select;
        end
        port_valid[n][k] = bypass ? (lanes_go & lane_valid) : window_valid;
      end
    end
  end

  // queue positions before this cycle's take: the fifo, then the arriving lanes
  meta_t [2*LANES-1:0]           queue_next;

  always_comb begin
    for (int q = 0; q < 2*LANES; q++) begin
      meta_t held;
      meta_t arriving;
      held = '0;
      if (q < LANES) begin
        held = window_meta[q];
      end else begin
        for (int b = 0; b < LANES; b++) begin
          held = held | ({$bits(meta_t){read_bank[(b - (q - LANES) + LANES) % LANES]}} & bank_second[b]);
        end
      end
      arriving = '0;
      for (int l = 0; l < LANES; l++) begin
        logic here;
        here = 1'b0;
        for (int j = 0; j <= q; j++) begin
          if (q - j < LANES) begin
            here = here | (level[j] & lane_rank[l][q - j]);
          end
        end
        arriving = arriving | ({$bits(meta_t){here}} & lane_meta[l]);
      end
      queue_next[q] = fifo_holds[q] ? held : arriving;
    end
  end

  // next state, the read side for every take
  logic [ENTRIES-1:0]            write_pointer_next;
  logic [COUNT_BITS-1:0]         count_arrived;
  logic [LANES:0][2*LANES-1:0]   holds_after_next;
  logic [LANES:0][LANES-1:0]     read_bank_after;
  logic [LANES:0][LANES-1:0]     advance_after;
  logic [LANES-1:0]              read_bank_next;
  logic [LANES-1:0][ROWS-1:0]    head_row_next;
  logic [2:0]                    key_credit_next;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [SLICES-1:0][PORTS:0][PORTS-1:0] credit_above_after_next;
  logic [OUTSTANDING_BITS-1:0]   outstanding_next;
  logic [LANES:0][LANES-1:0]     room_above_after_next;

  always_comb begin
    // occupancy after each take, built for every number of arrivals and
    // picked by the lanes
    write_pointer_next = '0;
    count_arrived = '0;
    holds_after_next = '0;
    for (int a = 0; a <= LANES; a++) begin
      logic arrived;
      arrived = is_count(lane_count, a);
      if (arrived) begin
        write_pointer_next = write_pointer_next | rotate(write_pointer, a);
        count_arrived = count_arrived | (count + COUNT_BITS'(a));
      end
      for (int k = 0; k <= LANES; k++) begin
        logic [COUNT_BITS:0] left;
        left = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(a) - (COUNT_BITS + 1)'(k);
        for (int j = 0; j < 2*LANES; j++) begin
          holds_after_next[k][j] = holds_after_next[k][j] | (arrived & (left > (COUNT_BITS + 1)'(j)));
        end
      end
    end
    for (int k = 0; k <= LANES; k++) begin
      read_bank_after[k] = rotate_bank(read_bank, k);
      for (int b = 0; b < LANES; b++) begin
        advance_after[k][b] = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if ((b - j + LANES) % LANES < k) begin
            advance_after[k][b] = advance_after[k][b] | read_bank[j];
          end
        end
      end
    end

    // the read pointers follow the take
    read_bank_next = '0;
    for (int b = 0; b < LANES; b++) begin
      logic advance;
      advance = 1'b0;
      for (int k = 0; k <= LANES; k++) begin
        advance = advance | (take_count[k] & advance_after[k][b]);
      end
      head_row_next[b] = advance ? {head_row[b][ROWS-2:0], head_row[b][ROWS-1]} : head_row[b];
    end
    for (int k = 0; k <= LANES; k++) begin
      read_bank_next = read_bank_next | ({LANES{take_count[k]}} & read_bank_after[k]);
    end
    key_credit_next = '0;
    for (int k = 0; k <= LANES; k++) begin
      key_credit_next = key_credit_next | ({3{take_count[k]}} & 3'(k));
    end
    for (int n = 0; n < SLICES; n++) begin
      credit_next[n] = credit[n] + CREDIT_BITS'(req_credit[n]);
      for (int c = 0; c <= PORTS; c++) begin
        for (int j = 0; j < PORTS; j++) begin
          credit_above_after_next[n][c][j] = credit_next[n] > CREDIT_BITS'(c + j);
        end
      end
    end
    outstanding_next = outstanding - OUTSTANDING_BITS'(series_resolved);
    for (int k = 0; k <= LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        room_above_after_next[k][j] = 7'(outstanding_next) + 7'(k) < 7'(SERIES_LIMIT - j);
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= ENTRIES'(1);
      take_last <= (LANES + 1)'(1);
      count_before <= '0;
      holds_after <= '0;
      read_bank <= LANES'(1);
      for (int b = 0; b < LANES; b++) begin
        head_row[b] <= ROWS'(1);
      end
      credit_before <= {SLICES{CREDIT_BITS'(SLICE_FIFO_DEPTH)}};
      credit_above_after <= '1;
      outstanding_before <= '0;
      room_above_after <= '1;
      series_last <= (LANES + 1)'(1);
      series_used <= (LANES + 1)'(1);
      key_credit <= '0;
      req_valid <= '0;
      conflict <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      take_last <= take_count;
      count_before <= count_arrived;
      holds_after <= holds_after_next;
      read_bank <= read_bank_next;
      head_row <= head_row_next;
      credit_before <= credit_next;
      credit_above_after <= credit_above_after_next;
      outstanding_before <= outstanding_next;
      room_above_after <= room_above_after_next;
      series_last <= series_count;
      series_used <= used_count;
      key_credit <= key_credit_next;
      req_valid <= port_valid;
      conflict <= conflict_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_before <= queue_next;
  end

  // crossbar register
  message_t [LANES-1:0]          west;
  message_t [LANES-1:0]          east;
  logic [SLICES-1:0][PORTS-1:0][LANES-1:0] route;

  always_ff @(posedge clk) begin
    west <= source;
    east <= source;
    route <= route_next;
  end

  // slice ports; slices 0 and 2 stand in the west column, 1 and 3 in the east
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        message_t picked;
        picked = '0;
        for (int i = 0; i < LANES; i++) begin
          picked = picked | ({$bits(message_t){route[n][k][i]}} & ((n % 2 == 0) ? west[i] : east[i]));
        end
        req_tag[n][k] = picked.key.tag;
        req_type[n][k] = picked.key.kind;
        req_uid[n][k] = picked.key.uid;
        req_expiry[n][k] = picked.key.expiry;
        req_strike[n][k] = picked.key.strike;
        req_put[n][k] = picked.key.put;
        req_sbank[n][k] = picked.key.sbank;
        req_srow[n][k] = picked.key.srow;
        req_pass[n][k] = picked.result.pass;
        req_hit[n][k] = picked.result.hit;
        req_id[n][k] = picked.result.id;
      end
    end
  end

endmodule
