module sidx_tb;

  import sidx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  sidx_tb_if bus ();
  sidx_bench bench;

  // outputs stay out of the interface, because the simulator does not settle a path
  // from an input that the bench class writes to an interface member
  logic         beat_ready;
  logic [3:0]   res_valid;
  logic [3:0]   res_hit;
  logic [55:0]  res_id;
  logic [63:0]  res_seq;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [199:0] scan_out;

  // inputs are copied out of the interface too, because logic of a netlist that reads
  // only input pins is settled once at time zero when those pins are interface members
  logic         rst_n;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [3:0]   beat_msg_valid;
  logic [23:0]  beat_msg_offset;
  logic [7:0]   beat_msg_type;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic [199:0] scan_in;

  sidx_top dut (
    .clk             (bus.clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_msg_valid  (beat_msg_valid),
    .beat_msg_offset (beat_msg_offset),
    .beat_msg_type   (beat_msg_type),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_id          (res_id),
    .res_seq         (res_seq),
    .reg_clk         (bus.reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    bench = new(bus);
    fork
      begin
        bus.clk = 1'b0;
        forever begin
          #(bench.period_ns / 2.0);
          bus.clk = ~bus.clk;
        end
      end
      begin
        bus.reg_clk = 1'b0;
        #(bench.reg_phase_ns);
        forever begin
          #(bench.reg_period_ns / 2.0);
          bus.reg_clk = ~bus.reg_clk;
        end
      end
      bench.run();
    join_none
  end

  always begin
    rst_n = bus.rst_n;
    beat_valid = bus.beat_valid;
    beat_data = bus.beat_data;
    beat_msg_valid = bus.beat_msg_valid;
    beat_msg_offset = bus.beat_msg_offset;
    beat_msg_type = bus.beat_msg_type;
    reg_rst_n = bus.reg_rst_n;
    reg_req = bus.reg_req;
    reg_we = bus.reg_we;
    reg_addr = bus.reg_addr;
    reg_wdata = bus.reg_wdata;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
    @(bus.rst_n, bus.beat_valid, bus.beat_data, bus.beat_msg_valid, bus.beat_msg_offset, bus.beat_msg_type,
      bus.reg_rst_n, bus.reg_req, bus.reg_we, bus.reg_addr, bus.reg_wdata, bus.scan_en, bus.scan_in);
  end

  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.on_clock_fall();
    end
  end

  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.on_clock(beat_ready, res_valid, res_hit, res_id, res_seq);
    end
  end

  always @(posedge bus.reg_clk) begin
    if (bench != null) begin
      bench.on_reg_clock(reg_ack, reg_rdata);
    end
  end

endmodule
