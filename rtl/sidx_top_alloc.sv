module sidx_top_alloc
  import sidx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          scan_en,
  input  logic                          push_enable,

  output logic [3:0]                    alloc_root_valid,
  output logic [39:0]                   alloc_root_id,
  output logic                          alloc_root_last,
  input  logic [2:0]                    alloc_root_taken,
  output logic [10:0]                   roots,

  output logic [LANES-1:0][13:0]        series_option,
  output logic [LANES-1:0]              series_available,
  input  logic [LANES:0]                series_used,
  input  logic [3:0][PORTS-1:0]         ret_valid,
  input  logic [3:0][PORTS-1:0][13:0]   ret_id,
  output logic [14:0]                   series_next,
  output logic [6:0]                    series_returned
);

  localparam int ROOT_IDS = 1024;
  localparam int SERIES_IDS = 16384;
  localparam int QUEUE_BITS = $clog2(ROOT_QUEUE_DEPTH + 1);
  localparam int RETURNS = 4 * PORTS;
  localparam int RETURN_DEPTH = 64;
  localparam int RETURN_ROWS = RETURN_DEPTH / RETURNS;
  localparam int WINDOW = 2 * LANES;

  function automatic logic [RETURN_DEPTH-1:0] rotate(input logic [RETURN_DEPTH-1:0] value, input int amount);
    return (value << amount) | (value >> (RETURN_DEPTH - amount));
  endfunction

  function automatic logic [RETURNS-1:0] rotate_bank(input logic [RETURNS-1:0] value, input int amount);
    return (value << (amount % RETURNS)) | (value >> (RETURNS - amount % RETURNS));
  endfunction

  // underlying id pushes
  logic [10:0]            pushed;
  logic [QUEUE_BITS-1:0]  queued;
  logic [2:0]             push_count;

  always_comb begin
    push_count = 3'd4;
    if (QUEUE_BITS'(ROOT_QUEUE_DEPTH) - queued < QUEUE_BITS'(push_count)) begin
      push_count = 3'(QUEUE_BITS'(ROOT_QUEUE_DEPTH) - queued);
    end
    if (11'(ROOT_IDS) - pushed < 11'(push_count)) begin
      push_count = 3'(11'(ROOT_IDS) - pushed);
    end
    if (!push_enable) begin
      push_count = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pushed <= '0;
      queued <= '0;
      roots <= '0;
      alloc_root_valid <= '0;
      alloc_root_last <= 1'b0;
    end else begin
      pushed <= pushed + 11'(push_count);
      queued <= queued + QUEUE_BITS'(push_count) - QUEUE_BITS'(alloc_root_taken);
      roots <= roots + 11'(alloc_root_taken);
      for (int k = 0; k < 4; k++) begin
        alloc_root_valid[k] <= push_count > 3'(k);
      end
      alloc_root_last <= (pushed + 11'(push_count)) == 11'(ROOT_IDS);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      alloc_root_id[10*k +: 10] <= 10'(pushed + 11'(k));
    end
  end

  // returns packed in order
  logic [RETURNS-1:0]             return_valid;
  logic [RETURNS-1:0][13:0]       return_id;
  logic [RETURNS-1:0][RETURNS:0]  return_rank;
  logic [RETURNS:0]               return_count;
  logic [RETURNS-1:0]             return_above;
  logic [RETURNS-1:0][13:0]       packed_id;
  logic [RETURNS-1:0][13:0]       arriving;
  logic [RETURNS-1:0]             arriving_above;
  logic [RETURNS:0]               arriving_count;

  always_comb begin
    return_valid = ret_valid;
    return_id = ret_id;
    return_count = (RETURNS + 1)'(1);
    for (int j = 0; j < RETURNS; j++) begin
      return_rank[j] = {RETURNS+1{return_valid[j]}} & return_count;
      if (return_valid[j]) begin
        return_count = {return_count[RETURNS-1:0], 1'b0};
      end
    end
    for (int i = 0; i < RETURNS; i++) begin
      return_above[i] = 1'b0;
      for (int m = i + 1; m <= RETURNS; m++) begin
        return_above[i] = return_above[i] | return_count[m];
      end
      packed_id[i] = '0;
      for (int j = 0; j < RETURNS; j++) begin
        packed_id[i] = packed_id[i] | ({14{return_rank[j][i]}} & return_id[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      arriving_count <= (RETURNS + 1)'(1);
      arriving_above <= '0;
    end else begin
      arriving_count <= return_count;
      arriving_above <= return_above;
    end
  end

  always_ff @(posedge clk) begin
    arriving <= packed_id;
  end

  // return fifo banks
  logic [13:0]                          entry [RETURN_DEPTH];
  logic [RETURNS-1:0]                   read_bank;
  logic [RETURNS-1:0][RETURN_ROWS-1:0]  head_row;
  logic [RETURN_DEPTH-1:0]              write_pointer;
  logic [6:0]                           count;
  logic [RETURNS-1:0][RETURN_ROWS-1:0]  write_row;
  logic [RETURNS-1:0]                   write_bank;
  logic [RETURNS-1:0][13:0]             bank_head;
  logic [RETURNS-1:0][13:0]             bank_data;
  logic [RETURNS-1:0]                   bank_write;
  logic [RETURN_DEPTH-1:0]              entry_write;
  logic [RETURNS-1:0][13:0]             waiting;

  always_comb begin
    for (int b = 0; b < RETURNS; b++) begin
      write_bank[b] = 1'b0;
      bank_head[b] = '0;
      for (int r = 0; r < RETURN_ROWS; r++) begin
        write_row[b][r] = 1'b0;
        for (int k = 0; k < RETURNS; k++) begin
          write_row[b][r] = write_row[b][r] | write_pointer[(r*RETURNS + b - k + RETURN_DEPTH) % RETURN_DEPTH];
        end
        write_bank[b] = write_bank[b] | write_pointer[r*RETURNS + b];
        bank_head[b] = bank_head[b] | ({14{head_row[b][r]}} & entry[r*RETURNS + b]);
      end
    end

    for (int b = 0; b < RETURNS; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int i = 0; i < RETURNS; i++) begin
        if (write_bank[(b - i + RETURNS) % RETURNS]) begin
          bank_write[b] = bank_write[b] | arriving_above[i];
          bank_data[b] = bank_data[b] | arriving[i];
        end
      end
    end
    for (int e = 0; e < RETURN_DEPTH; e++) begin
      entry_write[e] = bank_write[e % RETURNS] & write_row[e % RETURNS][e / RETURNS];
    end

    for (int q = 0; q < RETURNS; q++) begin
      waiting[q] = '0;
      for (int b = 0; b < RETURNS; b++) begin
        waiting[q] = waiting[q] | ({14{read_bank[(b - q + RETURNS) % RETURNS]}} & bank_head[b]);
      end
    end
  end

  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [13:0] stored;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= bank_data[e % RETURNS];
    end

    assign entry[e] = stored;
  end

  // the next options are built for every count that the crossbar may take, and
  // the count picks one late in the cycle
  logic [15:0]                        remaining;
  logic [WINDOW:0]                    count_is;
  logic [WINDOW:0][13:0]              counter_plus;
  logic [WINDOW-1:0][13:0]            after_fifo;
  logic [LANES:0][LANES-1:0][13:0]    after_counter;
  logic [LANES:0][LANES-1:0][13:0]    option_after;
  logic [LANES:0][LANES-1:0]          available_after;
  logic [LANES:0][LANES:0]            from_fifo;
  logic [16:0]                        total;
  logic [6:0]                         count_arrived;

  always_comb begin
    count_arrived = '0;
    for (int m = 0; m <= RETURNS; m++) begin
      count_arrived = count_arrived | ({7{arriving_count[m]}} & (count + 7'(m)));
    end
    for (int x = 0; x <= WINDOW; x++) begin
      counter_plus[x] = 14'(series_next + 15'(x));
    end

    // returns then new ids
    for (int d = 0; d < WINDOW; d++) begin
      after_fifo[d] = '0;
      if (d < RETURNS) begin
        after_fifo[d] = {14{arriving_above[d]}} & arriving[d];
      end
      for (int m = 0; m <= d && m <= RETURNS; m++) begin
        after_fifo[d] = after_fifo[d] | ({14{arriving_count[m]}} & counter_plus[d - m]);
      end
    end

    // waiting ids used up
    for (int e = 1; e <= LANES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        after_counter[e][k] = '0;
        if (k < RETURNS) begin
          after_counter[e][k] = {14{arriving_above[k]}} & arriving[k];
        end
        for (int m = 0; m <= k && m <= RETURNS; m++) begin
          after_counter[e][k] = after_counter[e][k] | ({14{arriving_count[m]}} & counter_plus[e + k - m]);
        end
      end
    end
    after_counter[0] = '0;

    for (int u = 0; u <= LANES; u++) begin
      for (int k = 0; k < LANES; k++) begin
        option_after[u][k] = '0;
        for (int j = 0; j <= WINDOW; j++) begin
          if (j >= u) begin
            if (u + k < j) begin
              option_after[u][k] = option_after[u][k] | ({14{count_is[j]}} & waiting[u + k]);
            end else begin
              option_after[u][k] = option_after[u][k] | ({14{count_is[j]}} & after_fifo[u + k - j]);
            end
          end else begin
            option_after[u][k] = option_after[u][k] | ({14{count_is[j]}} & after_counter[u - j][k]);
          end
        end
      end
      for (int a = 0; a <= LANES; a++) begin
        from_fifo[u][a] = 1'b0;
      end
      for (int j = 0; j <= WINDOW; j++) begin
        if (j >= u) begin
          from_fifo[u][u] = from_fifo[u][u] | count_is[j];
        end else begin
          from_fifo[u][j] = from_fifo[u][j] | count_is[j];
        end
      end
    end

    total = 17'(count_arrived) + 17'(remaining);
    for (int u = 0; u <= LANES; u++) begin
      for (int k = 0; k < LANES; k++) begin
        available_after[u][k] = total > 17'(u + k);
      end
    end
  end

  // next state per count
  logic [RETURNS-1:0]                   read_bank_next;
  logic [RETURNS-1:0][RETURN_ROWS-1:0]  head_row_next;
  logic [RETURN_DEPTH-1:0]              write_pointer_next;
  logic [6:0]                           count_next;
  logic [14:0]                          series_next_next;
  logic [15:0]                          remaining_next;
  logic [LANES:0]                       used_last;
  logic [LANES:0][LANES-1:0][13:0]      option_held;
  logic [LANES:0][LANES-1:0]            available_held;
  logic [LANES:0][RETURNS-1:0]          bank_after;
  logic [LANES:0][RETURNS-1:0]          advance_after;
  logic [LANES:0][6:0]                  count_after;
  logic [LANES:0][14:0]                 next_after;
  logic [LANES:0][15:0]                 remaining_after;
  logic [WINDOW:0]                      count_is_next;

  always_comb begin
    for (int u = 0; u <= LANES; u++) begin
      bank_after[u] = '0;
      count_after[u] = '0;
      next_after[u] = '0;
      remaining_after[u] = '0;
      for (int a = 0; a <= u; a++) begin
        bank_after[u] = bank_after[u] | ({RETURNS{from_fifo[u][a]}} & rotate_bank(read_bank, a));
        count_after[u] = count_after[u] | ({7{from_fifo[u][a]}} & (count_arrived - 7'(a)));
        next_after[u] = next_after[u] | ({15{from_fifo[u][a]}} & (series_next + 15'(u - a)));
        remaining_after[u] = remaining_after[u] | ({16{from_fifo[u][a]}} & (remaining - 16'(u - a)));
      end
      for (int b = 0; b < RETURNS; b++) begin
        advance_after[u][b] = 1'b0;
        for (int j = 0; j < RETURNS; j++) begin
          for (int a = 0; a <= u; a++) begin
            if ((b - j + RETURNS) % RETURNS < a) begin
              advance_after[u][b] = advance_after[u][b] | (read_bank[j] & from_fifo[u][a]);
            end
          end
        end
      end
    end

    read_bank_next = '0;
    count_next = '0;
    count_is_next = '0;
    series_next_next = '0;
    remaining_next = '0;
    for (int b = 0; b < RETURNS; b++) begin
      head_row_next[b] = head_row[b];
    end
    for (int u = 0; u <= LANES; u++) begin
      read_bank_next = read_bank_next | ({RETURNS{series_used[u]}} & bank_after[u]);
      count_next = count_next | ({7{series_used[u]}} & count_after[u]);
      for (int j = 0; j < WINDOW; j++) begin
        count_is_next[j] = count_is_next[j] | (series_used[u] & (count_after[u] == 7'(j)));
      end
      count_is_next[WINDOW] = count_is_next[WINDOW] | (series_used[u] & (count_after[u] >= 7'(WINDOW)));
      series_next_next = series_next_next | ({15{series_used[u]}} & next_after[u]);
      remaining_next = remaining_next | ({16{series_used[u]}} & remaining_after[u]);
      for (int b = 0; b < RETURNS; b++) begin
        if (series_used[u] && advance_after[u][b]) begin
          head_row_next[b] = {head_row[b][RETURN_ROWS-2:0], head_row[b][RETURN_ROWS-1]};
        end
      end
    end

    write_pointer_next = '0;
    for (int m = 0; m <= RETURNS; m++) begin
      write_pointer_next = write_pointer_next | ({RETURN_DEPTH{arriving_count[m]}} & rotate(write_pointer, m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_bank <= RETURNS'(1);
      for (int b = 0; b < RETURNS; b++) begin
        head_row[b] <= RETURN_ROWS'(1);
      end
      write_pointer <= RETURN_DEPTH'(1);
      count <= '0;
      count_is <= (WINDOW + 1)'(1);
      series_next <= '0;
      remaining <= 16'(SERIES_IDS);
      used_last <= (LANES + 1)'(1);
      available_held <= '1;
      for (int k = 0; k < LANES; k++) begin
        option_held[0][k] <= 14'(k);
      end
    end else begin
      read_bank <= read_bank_next;
      head_row <= head_row_next;
      write_pointer <= write_pointer_next;
      count <= count_next;
      count_is <= count_is_next;
      series_next <= series_next_next;
      remaining <= remaining_next;
      used_last <= series_used;
      available_held <= available_after;
      option_held <= option_after;
    end
  end

  // the last count picks the options here, at the start of the cycle, ahead of
  // the crossbar's id multiplexer
  always_comb begin
    series_option = '0;
    series_available = '0;
    for (int u = 0; u <= LANES; u++) begin
      series_option = series_option | ({LANES*14{used_last[u]}} & option_held[u]);
      series_available = series_available | ({LANES{used_last[u]}} & available_held[u]);
    end
  end

  assign series_returned = count;

endmodule
