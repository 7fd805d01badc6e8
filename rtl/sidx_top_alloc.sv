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
  localparam int QUEUE_BITS = $clog2(ROOT_QUEUE_DEPTH + 1);
  localparam int RETURNS = 4 * PORTS;
  localparam int RETURN_DEPTH = 64;
  localparam int RETURN_ROWS = RETURN_DEPTH / RETURNS;
  localparam int WAITING_BITS = $clog2(RETURN_DEPTH + 1);

  function automatic logic [RETURN_DEPTH-1:0] rotate(input logic [RETURN_DEPTH-1:0] value, input int amount);
    return (value << amount) | (value >> (RETURN_DEPTH - amount));
  endfunction

  function automatic logic [RETURNS-1:0] rotate_bank(input logic [RETURNS-1:0] value, input int amount);
    return (value << (amount % RETURNS)) | (value >> (RETURNS - amount % RETURNS));
  endfunction

  // underlying id pushes; the enable and the count of ids taken arrive a
  // cycle late from across the spine, which only holds back pushes
  logic [10:0]            pushed;
  logic [QUEUE_BITS-1:0]  queued;
  logic [2:0]             push_count;
  logic                   push_allowed;
  logic [2:0]             root_taken;

  always_comb begin
    push_count = 3'd4;
    if (QUEUE_BITS'(ROOT_QUEUE_DEPTH) - queued < QUEUE_BITS'(push_count)) begin
      push_count = 3'(QUEUE_BITS'(ROOT_QUEUE_DEPTH) - queued);
    end
    if (11'(ROOT_IDS) - pushed < 11'(push_count)) begin
      push_count = 3'(11'(ROOT_IDS) - pushed);
    end
    if (!push_allowed) begin
      push_count = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_allowed <= 1'b0;
      root_taken <= '0;
      pushed <= '0;
      queued <= '0;
      roots <= '0;
      alloc_root_valid <= '0;
      alloc_root_last <= 1'b0;
    end else begin
      push_allowed <= push_enable;
      root_taken <= alloc_root_taken;
      pushed <= pushed + 11'(push_count);
      queued <= queued + QUEUE_BITS'(push_count) - QUEUE_BITS'(root_taken);
      roots <= roots + 11'(root_taken);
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

  // the offers for every count the crossbar may use are built a cycle ahead,
  // and the count it used picks one set at the start of the next cycle, with
  // the rest of the state registered as it stood before the pick; returned ids
  // go ahead of new ones, and the store holds those not on offer, so it holds
  // any only while all four offers are returned ids
  localparam int ITEM_BITS = 15;

  logic [LANES:0][LANES-1:0][13:0]  offer;
  logic [LANES:0][LANES-1:0]        offer_available;
  logic [LANES:0][LANES:0]          offer_returned;
  logic [LANES:0][LANES:0]          offer_moved;
  logic [LANES:0][LANES:0]          offer_counted;
  logic [14:0]                      series_before;
  logic [WAITING_BITS-1:0]          stored_before;
  logic [RETURNS-1:0]               read_bank_before;
  logic [RETURNS-1:0][RETURN_ROWS-1:0] head_row_before;

  // state after the pick
  logic [LANES:0]                   returned;
  logic [LANES:0]                   moved;
  logic [LANES:0]                   counted;
  logic [WAITING_BITS-1:0]          stored;
  logic [LANES:0]                   stored_shown;
  logic [RETURNS-1:0]               read_bank;
  logic [RETURNS-1:0][RETURN_ROWS-1:0] head_row;
  logic [2*LANES-1:0][ITEM_BITS-1:0] counter_item;
  logic [14:4]                      series_high_plus;

  assign series_high_plus = series_before[14:4] + 1'b1;

  always_comb begin
    series_option = '0;
    series_available = '0;
    returned = '0;
    moved = '0;
    counted = '0;
    for (int u = 0; u <= LANES; u++) begin
      series_option = series_option | ({LANES*14{series_used[u]}} & offer[u]);
      series_available = series_available | ({LANES{series_used[u]}} & offer_available[u]);
      returned = returned | ({LANES+1{series_used[u]}} & offer_returned[u]);
      moved = moved | ({LANES+1{series_used[u]}} & offer_moved[u]);
      counted = counted | ({LANES+1{series_used[u]}} & offer_counted[u]);
    end

    series_next = '0;
    stored = '0;
    read_bank = '0;
    for (int k = 0; k <= LANES; k++) begin
      series_next = series_next | ({15{counted[k]}} & (series_before + 15'(k)));
      stored = stored | ({WAITING_BITS{moved[k]}} & (stored_before - WAITING_BITS'(k)));
      read_bank = read_bank | ({RETURNS{moved[k]}} & rotate_bank(read_bank_before, k));
    end
    for (int b = 0; b < RETURNS; b++) begin
      logic advance;
      advance = 1'b0;
      for (int j = 0; j < RETURNS; j++) begin
        for (int k = 0; k <= LANES; k++) begin
          if ((b - j + RETURNS) % RETURNS < k) begin
            advance = advance | (read_bank_before[j] & moved[k]);
          end
        end
      end
      head_row[b] = advance ? {head_row_before[b][RETURN_ROWS-2:0], head_row_before[b][RETURN_ROWS-1]} : head_row_before[b];
    end
    for (int y = 0; y < LANES; y++) begin
      stored_shown[y] = stored == WAITING_BITS'(y);
    end
    stored_shown[LANES] = stored >= WAITING_BITS'(LANES);

    // new ids after those counted at the pick, the high bits taking only the
    // carry; they run out at 16,384, the first value with bit 14 set
    for (int k = 0; k < 2*LANES; k++) begin
      logic [4:0] low;
      low = '0;
      for (int c = 0; c <= LANES; c++) begin
        low = low | ({5{counted[c]}} & (5'(series_before[3:0]) + 5'(c + k)));
      end
      counter_item[k][3:0] = low[3:0];
      counter_item[k][14:4] = low[4] ? series_high_plus : series_before[14:4];
      counter_item[k][14] = ~counter_item[k][14];
    end
  end

  always_comb begin
    series_returned = 7'(stored);
    for (int r = 0; r <= LANES; r++) begin
      series_returned = series_returned + ({7{returned[r]}} & 7'(r));
    end
  end

  // store banks
  logic [13:0]                          entry [RETURN_DEPTH];
  logic [RETURN_DEPTH-1:0]              write_pointer;
  logic [RETURNS-1:0][RETURN_ROWS-1:0]  write_row;
  logic [RETURNS-1:0]                   write_bank;
  logic [RETURNS-1:0][13:0]             bank_second;
  logic [LANES-1:0][13:0]               beyond;
  logic [RETURNS-1:0][13:0]             bank_data;
  logic [RETURNS-1:0]                   bank_write;
  logic [RETURN_DEPTH-1:0]              entry_write;
  logic [RETURNS-1:0][13:0]             waiting;
  logic [RETURNS-1:0][13:0]             waiting_next;
  logic [LANES-1:0][13:0]               store_head;

  always_comb begin
    for (int b = 0; b < RETURNS; b++) begin
      write_bank[b] = 1'b0;
      bank_second[b] = '0;
      for (int r = 0; r < RETURN_ROWS; r++) begin
        write_row[b][r] = 1'b0;
        for (int k = 0; k < RETURNS; k++) begin
          write_row[b][r] = write_row[b][r] | write_pointer[(r*RETURNS + b - k + RETURN_DEPTH) % RETURN_DEPTH];
        end
        write_bank[b] = write_bank[b] | write_pointer[r*RETURNS + b];
        bank_second[b] = bank_second[b] | ({14{head_row_before[b][(r + RETURN_ROWS - 1) % RETURN_ROWS]}} & entry[r*RETURNS + b]);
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

    // the first store items for the next cycle: those held now past the ids
    // moved, those behind them in the store's second row, then the returns
    // written now
    for (int x = 0; x < LANES; x++) begin
      beyond[x] = '0;
      for (int b = 0; b < RETURNS; b++) begin
        beyond[x] = beyond[x] | ({14{read_bank_before[(b - x + RETURNS) % RETURNS]}} & bank_second[b]);
      end
    end
    for (int x = 0; x < RETURNS; x++) begin
      logic [13:0] item;
      item = '0;
      for (int k = 0; k <= LANES; k++) begin
        item = item | ({14{moved[k]}} & ((x + k < RETURNS) ? waiting[(x + k) % RETURNS] : beyond[(x + k) % RETURNS]));
      end
      waiting_next[x] = (stored > WAITING_BITS'(x)) ? item : '0;
      for (int z = 0; z <= x; z++) begin
        if (stored == WAITING_BITS'(z)) begin
          waiting_next[x] = arriving[x - z];
        end
      end
    end

    // the store as it stood before the pick, past the ids moved
    for (int i = 0; i < LANES; i++) begin
      store_head[i] = '0;
      for (int k = 0; k <= LANES; k++) begin
        store_head[i] = store_head[i] | ({14{moved[k]}} & waiting[i + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    waiting <= waiting_next;
  end

  // every return is written, also one that goes on offer at once
  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [13:0] stored_id;

    sidx_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_id <= bank_data[e % RETURNS];
    end

    assign entry[e] = stored_id;
  end

  // offers for the next cycle, one set for each count used in this one: the
  // returned ids left in front, the store, the returns that arrive now and new
  // ids, in this order; new ids used past the returned ones leave the store
  // empty, and the returns that arrive now go ahead of the new ids unused
  logic [LANES:0][LANES-1:0][ITEM_BITS-1:0] offer_next;
  logic [LANES:0][LANES:0]                  offer_returned_next;
  logic [LANES:0][LANES:0]                  offer_moved_next;
  logic [LANES:0][LANES:0]                  offer_counted_next;
  logic [RETURN_DEPTH-1:0]                  write_pointer_next;
  logic [WAITING_BITS-1:0]                  stored_arrived;

  always_comb begin
    for (int u = 0; u <= LANES; u++) begin
      for (int j = 0; j < LANES; j++) begin
        logic [LANES-1:0]   from_front;
        logic [LANES-1:0]   from_store;
        logic [RETURNS-1:0] from_arriving;
        logic [2*LANES-1:0] from_counter;
        from_front = '0;
        from_store = '0;
        from_arriving = '0;
        from_counter = '0;
        for (int r = 0; r <= LANES; r++) begin
          for (int y = 0; y <= LANES; y++) begin
            for (int z = 0; z <= RETURNS; z++) begin
              logic here;
              here = returned[r] & stored_shown[y] & arriving_count[z];
              if (u > r) begin
                if (j < z) begin
                  from_arriving[j] = from_arriving[j] | here;
                end else begin
                  from_counter[u - r + j - z] = from_counter[u - r + j - z] | here;
                end
              end else if (u + j < r) begin
                from_front[u + j] = from_front[u + j] | here;
              end else if (u + j - r < y) begin
                from_store[u + j - r] = from_store[u + j - r] | here;
              end else if (u + j - r - y < z) begin
                from_arriving[u + j - r - y] = from_arriving[u + j - r - y] | here;
              end else begin
                from_counter[u + j - r - y - z] = from_counter[u + j - r - y - z] | here;
              end
            end
          end
        end
        offer_next[u][j] = '0;
        for (int i = 0; i < LANES; i++) begin
          offer_next[u][j] = offer_next[u][j] | ({ITEM_BITS{from_front[i]}} & {1'b1, series_option[i]});
          offer_next[u][j] = offer_next[u][j] | ({ITEM_BITS{from_store[i]}} & {1'b1, store_head[i]});
        end
        for (int i = 0; i < RETURNS; i++) begin
          offer_next[u][j] = offer_next[u][j] | ({ITEM_BITS{from_arriving[i]}} & {1'b1, arriving[i]});
        end
        for (int i = 0; i < 2*LANES; i++) begin
          offer_next[u][j] = offer_next[u][j] | ({ITEM_BITS{from_counter[i]}} & counter_item[i]);
        end
      end

      // returned ids on offer, those moved up from the store and the returns,
      // and new ids used
      offer_returned_next[u] = '0;
      offer_moved_next[u] = '0;
      offer_counted_next[u] = '0;
      for (int r = 0; r <= LANES; r++) begin
        for (int y = 0; y <= LANES; y++) begin
          for (int z = 0; z <= RETURNS; z++) begin
            int front;
            int shown;
            front = (u <= r) ? r - u : 0;
            shown = (front + y + z > LANES) ? LANES : front + y + z;
            offer_returned_next[u][shown] = offer_returned_next[u][shown] | (returned[r] & stored_shown[y] & arriving_count[z]);
            offer_moved_next[u][shown - front] = offer_moved_next[u][shown - front] | (returned[r] & stored_shown[y] & arriving_count[z]);
          end
        end
        offer_counted_next[u][(u > r) ? u - r : 0] = offer_counted_next[u][(u > r) ? u - r : 0] | returned[r];
      end
    end

    write_pointer_next = '0;
    stored_arrived = '0;
    for (int m = 0; m <= RETURNS; m++) begin
      write_pointer_next = write_pointer_next | ({RETURN_DEPTH{arriving_count[m]}} & rotate(write_pointer, m));
      stored_arrived = stored_arrived | ({WAITING_BITS{arriving_count[m]}} & (stored + WAITING_BITS'(m)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int u = 0; u <= LANES; u++) begin
        for (int j = 0; j < LANES; j++) begin
          offer[u][j] <= 14'(j);
        end
        offer_returned[u] <= (LANES + 1)'(1);
        offer_moved[u] <= (LANES + 1)'(1);
        offer_counted[u] <= (LANES + 1)'(1);
      end
      offer_available <= '1;
      series_before <= '0;
      stored_before <= '0;
      read_bank_before <= RETURNS'(1);
      for (int b = 0; b < RETURNS; b++) begin
        head_row_before[b] <= RETURN_ROWS'(1);
      end
      write_pointer <= RETURN_DEPTH'(1);
    end else begin
      for (int u = 0; u <= LANES; u++) begin
        for (int j = 0; j < LANES; j++) begin
          offer[u][j] <= offer_next[u][j][13:0];
          offer_available[u][j] <= offer_next[u][j][14];
        end
      end
      offer_returned <= offer_returned_next;
      offer_moved <= offer_moved_next;
      offer_counted <= offer_counted_next;
      series_before <= series_next;
      stored_before <= stored_arrived;
      read_bank_before <= read_bank;
      head_row_before <= head_row;
      write_pointer <= write_pointer_next;
    end
  end

endmodule
