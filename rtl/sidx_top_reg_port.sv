module sidx_top_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reset_notice,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic core_resetting;
  logic acknowledge_sync;
  logic start;
  logic finish;
  logic done_next;

  sidx_sync u_notice_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reset_notice),
    .q     (core_resetting)
  );

  // an acknowledge caught before the core reset acted is flushed, so that only one raised
  // after the reset can complete a request still held across it
  sidx_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (rst_n && !core_resetting),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // four-phase towards the core
  assign start = reg_req & ~request & ~reg_ack & ~acknowledge_sync;
  assign finish = request & acknowledge_sync & ~core_resetting;
  assign done_next = (reg_ack | finish) & reg_req;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      reg_ack <= done_next;
    end
  end

  // loaded whenever no request is outstanding, so the value taken with the
  // rising request is held until the core is done with it
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // the core holds read_data until its next access, which needs the request to
  // fall, and this acknowledge has passed two flops here
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

endmodule
