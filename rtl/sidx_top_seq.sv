module sidx_top_seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_request,
  input  logic       clear_request,
  input  logic       rob_empty,
  input  logic       xbar_empty,
  input  logic       composer_idle,
  input  logic [4:0] partition_ready,
  input  logic [4:0] partition_done,
  input  logic [4:0] partition_fail,

  output logic       beat_hold,
  output logic       bist_mode,
  output logic       bist_start,
  output logic       bist_clear,
  output logic       top_clear,
  output logic       push_enable,

  output logic       status_ready,
  output logic       status_clear_busy,
  output logic       status_bist_busy,
  output logic       status_bist_done,
  output logic [4:0] status_fail
);

  // drained conditions must hold this long, which also lets series ids
  // returned behind the last result land
  localparam int DRAIN_CYCLES = 16;
  localparam int PUSH_CYCLES = 4;
  localparam int MODE_CYCLES = 8;
  localparam int DONE_GUARD = 16;

  typedef enum logic [2:0] {
    WAIT_READY,
    RUN,
    DRAIN,
    BIST_ENTER,
    BIST_RUN,
    BIST_EXIT,
    CLEAR
  } state_t;

  state_t     state;
  logic [4:0] timer;
  logic       bist_pending;
  logic [4:0] ready;
  logic [4:0] done;
  logic [4:0] fail;
  logic       idle;
  logic [4:0] ready_seen_low;
  logic [4:0] done_seen;
  logic [4:0] fail_seen;

  // partition inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      done <= '0;
      fail <= '0;
      idle <= 1'b0;
    end else begin
      ready <= partition_ready;
      done <= partition_done;
      fail <= partition_fail;
      idle <= rob_empty & xbar_empty & composer_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_READY;
      timer <= '0;
      bist_pending <= 1'b0;
      ready_seen_low <= '0;
      done_seen <= '0;
      fail_seen <= '0;
      beat_hold <= 1'b1;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      top_clear <= 1'b0;
      push_enable <= 1'b0;
      status_ready <= 1'b0;
      status_clear_busy <= 1'b1;
      status_bist_busy <= 1'b0;
      status_bist_done <= 1'b0;
      status_fail <= '0;
    end else begin
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      top_clear <= 1'b0;

      case (state)
        WAIT_READY: begin
          ready_seen_low <= ready_seen_low | ~ready;
          if ((&ready_seen_low) && (&ready)) begin
            state <= RUN;
            beat_hold <= 1'b0;
            push_enable <= 1'b1;
            status_ready <= 1'b1;
            status_clear_busy <= 1'b0;
            status_bist_busy <= 1'b0;
          end
        end

        RUN: begin
          if (bist_request || clear_request) begin
            state <= DRAIN;
            timer <= '0;
            bist_pending <= bist_request;
            beat_hold <= 1'b1;
            status_ready <= 1'b0;
            status_clear_busy <= ~bist_request;
            status_bist_busy <= bist_request;
            if (bist_request) begin
              status_bist_done <= 1'b0;
              status_fail <= '0;
            end
          end
        end

        DRAIN: begin
          if (!idle) begin
            timer <= '0;
          end else if (timer == 5'(DRAIN_CYCLES - 1)) begin
            state <= bist_pending ? BIST_ENTER : CLEAR;
            timer <= '0;
            bist_mode <= bist_pending;
          end else begin
            timer <= timer + 1'b1;
          end
          push_enable <= ~idle | (timer < 5'(PUSH_CYCLES));
        end

        BIST_ENTER: begin
          timer <= timer + 1'b1;
          if (timer == 5'(MODE_CYCLES - 1)) begin
            state <= BIST_RUN;
            timer <= '0;
            bist_start <= 1'b1;
            done_seen <= '0;
            fail_seen <= '0;
          end
        end

        // done and fail may still show the last run for a few cycles
        BIST_RUN: begin
          if (timer != 5'(DONE_GUARD)) begin
            timer <= timer + 1'b1;
          end else begin
            done_seen <= done_seen | done;
            fail_seen <= fail_seen | (fail & ~done_seen);
            if (&(done_seen | done)) begin
              state <= BIST_EXIT;
              timer <= '0;
              bist_mode <= 1'b0;
              status_bist_done <= 1'b1;
              status_fail <= fail_seen | (fail & ~done_seen);
            end
          end
        end

        BIST_EXIT: begin
          timer <= timer + 1'b1;
          if (timer == 5'(MODE_CYCLES - 1)) begin
            state <= CLEAR;
            timer <= '0;
            status_clear_busy <= 1'b1;
          end
        end

        CLEAR: begin
          state <= WAIT_READY;
          bist_clear <= 1'b1;
          top_clear <= 1'b1;
          ready_seen_low <= '0;
        end

        default: begin
          state <= WAIT_READY;
        end
      endcase
    end
  end

endmodule
