module sidx_top_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             request_we,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  output logic             bist_request,
  output logic             clear_request,

  input  logic             status_ready,
  input  logic             status_clear_busy,
  input  logic             status_bist_busy,
  input  logic             status_bist_done,
  input  logic [4:0]       status_fail,
  input  logic [10:0]      roots,
  input  logic [14:0]      series_next,
  input  logic [6:0]       series_returned,
  input  logic [sidx_pkg::STASH_COUNT_BITS-1:0] stat_stash,

  input  logic [2:0]       lookup_count,
  input  logic [2:0]       hit_count,
  input  logic [2:0]       refused_count,
  input  logic             composer_conflict,
  input  logic             xbar_conflict,
  input  logic [3:0]       slice_conflict,
  input  logic [2:0]       composer_corrected,
  input  logic [2:0]       composer_uncorrected,
  input  logic [2:0]       composer_nonascii,
  input  logic [3:0][1:0]  slice_corrected,
  input  logic [3:0][1:0]  slice_uncorrected,
  input  logic [3:0][1:0]  slice_parity
);

  localparam logic [31:0] ID_VALUE = 32'h5349_4458;

  localparam logic [13:0] ADDR_ID = 14'h00;
  localparam logic [13:0] ADDR_CONTROL = 14'h01;
  localparam logic [13:0] ADDR_STATUS = 14'h02;
  localparam logic [13:0] ADDR_ROOTS = 14'h03;
  localparam logic [13:0] ADDR_SERIES_NEXT = 14'h04;
  localparam logic [13:0] ADDR_SERIES_RETURNED = 14'h05;
  localparam logic [13:0] ADDR_STASH = 14'h06;
  localparam logic [13:0] ADDR_LOOKUPS = 14'h08;
  localparam logic [13:0] ADDR_HITS = 14'h09;
  localparam logic [13:0] ADDR_CONFLICTS = 14'h0A;
  localparam logic [13:0] ADDR_CORRECTED = 14'h0B;
  localparam logic [13:0] ADDR_UNCORRECTED = 14'h0C;
  localparam logic [13:0] ADDR_PARITY = 14'h0D;
  localparam logic [13:0] ADDR_REFUSED = 14'h0E;
  localparam logic [13:0] ADDR_NONASCII = 14'h0F;

  localparam int COUNTERS = 8;
  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int CONFLICTS = 2;
  localparam int CORRECTED = 3;
  localparam int UNCORRECTED = 4;
  localparam int PARITY = 5;
  localparam int REFUSED = 6;
  localparam int NONASCII = 7;

  // request crossing
  logic request_sync;
  logic access;
  logic write_control;
  logic counters_clear;

  sidx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // address and data were loaded on reg_clk before the request rose and stay
  // still until the acknowledge returns, so they are used unsynchronized
  assign access = request_sync & ~acknowledge;
  assign write_control = access & request_we & (request_addr[15:2] == ADDR_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      bist_request <= 1'b0;
      clear_request <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      bist_request <= write_control & request_wdata[0];
      clear_request <= write_control & request_wdata[1];
      counters_clear <= write_control & request_wdata[2];
    end
  end

  // counter events
  logic [COUNTERS-1:0][4:0]  event_sum;
  logic [COUNTERS-1:0][4:0]  event_count;
  logic [COUNTERS-1:0][31:0] counter;
  logic [2:0]                lookup_event;
  logic [2:0]                hit_event;
  logic [2:0]                refused_event;
  logic                      composer_conflict_event;
  logic                      xbar_conflict_event;
  logic [3:0]                slice_conflict_event;
  logic [2:0]                composer_corrected_event;
  logic [2:0]                composer_uncorrected_event;
  logic [2:0]                composer_nonascii_event;
  logic [3:0][1:0]           slice_corrected_event;
  logic [3:0][1:0]           slice_uncorrected_event;
  logic [3:0][1:0]           slice_parity_event;


  always_ff @(posedge clk) begin
    if (!rst_n || counters_clear) begin
      lookup_event <= '0;
      hit_event <= '0;
      refused_event <= '0;
      composer_conflict_event <= 1'b0;
      xbar_conflict_event <= 1'b0;
      slice_conflict_event <= '0;
      composer_corrected_event <= '0;
      composer_uncorrected_event <= '0;
      composer_nonascii_event <= '0;
      slice_corrected_event <= '0;
      slice_uncorrected_event <= '0;
      slice_parity_event <= '0;
    end else begin
      lookup_event <= lookup_count;
      hit_event <= hit_count;
      refused_event <= refused_count;
      composer_conflict_event <= composer_conflict;
      xbar_conflict_event <= xbar_conflict;
      slice_conflict_event <= slice_conflict;
      composer_corrected_event <= composer_corrected;
      composer_uncorrected_event <= composer_uncorrected;
      composer_nonascii_event <= composer_nonascii;
      slice_corrected_event <= slice_corrected;
      slice_uncorrected_event <= slice_uncorrected;
      slice_parity_event <= slice_parity;
    end
  end

  always_comb begin
    event_sum = '0;
    event_sum[LOOKUPS] = 5'(lookup_event);
    event_sum[HITS] = 5'(hit_event);
    event_sum[REFUSED] = 5'(refused_event);
    event_sum[NONASCII] = 5'(composer_nonascii_event);
    event_sum[CONFLICTS] = 5'(composer_conflict_event) + 5'(xbar_conflict_event);
    event_sum[CORRECTED] = 5'(composer_corrected_event);
    event_sum[UNCORRECTED] = 5'(composer_uncorrected_event);
    for (int n = 0; n < 4; n++) begin
      event_sum[CONFLICTS] = event_sum[CONFLICTS] + 5'(slice_conflict_event[n]);
      event_sum[CORRECTED] = event_sum[CORRECTED] + 5'(slice_corrected_event[n]);
      event_sum[UNCORRECTED] = event_sum[UNCORRECTED] + 5'(slice_uncorrected_event[n]);
      event_sum[PARITY] = event_sum[PARITY] + 5'(slice_parity_event[n]);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n || counters_clear) begin
      event_count <= '0;
      counter <= '0;
    end else begin
      event_count <= event_sum;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + 32'(event_count[i]);
      end
    end
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [sidx_pkg::STASH_COUNT_BITS-1:0] stash;
  logic [sidx_pkg::STASH_COUNT_BITS-1:0] stash_arrived;
  logic [14:0] series_next_sampled;
  logic [6:0]  series_returned_sampled;

  // the stash count comes from the far end of the spine, through a second flop
  always_ff @(posedge clk) begin
    stash_arrived <= stat_stash;
    stash <= stash_arrived;
    series_next_sampled <= series_next;
    series_returned_sampled <= series_returned;
  end

  always_comb begin
    status_word = {22'b0, status_fail, |status_fail, status_bist_done, status_bist_busy, status_clear_busy, status_ready};
    case (request_addr[15:2])
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_STATUS:          read_value = status_word;
      ADDR_ROOTS:           read_value = 32'(roots);
      ADDR_SERIES_NEXT:     read_value = 32'(series_next_sampled);
      ADDR_SERIES_RETURNED: read_value = 32'(series_returned_sampled);
      ADDR_STASH:           read_value = 32'(stash);
      ADDR_LOOKUPS:         read_value = counter[LOOKUPS];
      ADDR_HITS:            read_value = counter[HITS];
      ADDR_CONFLICTS:       read_value = counter[CONFLICTS];
      ADDR_CORRECTED:       read_value = counter[CORRECTED];
      ADDR_UNCORRECTED:     read_value = counter[UNCORRECTED];
      ADDR_PARITY:          read_value = counter[PARITY];
      ADDR_REFUSED:         read_value = counter[REFUSED];
      ADDR_NONASCII:        read_value = counter[NONASCII];
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= request_we ? '0 : read_value;
    end
  end

endmodule
