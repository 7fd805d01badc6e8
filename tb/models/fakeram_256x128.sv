module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic [127:0] word;
  string name;
  int seen_generation;
  bit faulty;
  bit started;
  bit warned;
  int flip_row;
  int flip_bit;

  initial begin
    sidx_fault_pkg::fault_table::add_model(sidx_fault_pkg::fault_table::strip_name($sformatf("%m")));
  end

  always @(posedge clk) begin
    // faults are rescanned only when the table changed
    if (seen_generation != sidx_fault_pkg::generation) begin
      if (name.len() == 0) begin
        name = sidx_fault_pkg::fault_table::strip_name($sformatf("%m"));
      end
      seen_generation = sidx_fault_pkg::generation;
      faulty = sidx_fault_pkg::fault_table::touches(name);
    end

    // planted flips before the access
    if (faulty) begin
      while (sidx_fault_pkg::fault_table::take_flip(name, flip_row, flip_bit)) begin
        if (flip_row >= 0 && flip_row < 256 && flip_bit >= 0 && flip_bit < 128) begin
          memory[flip_row][flip_bit] = !memory[flip_row][flip_bit];
        end
      end
    end

    // read before write
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      started = 1'b1;
      word = memory[addr_in];
      if (faulty) begin
        word = 128'(sidx_fault_pkg::fault_table::stuck_word(name, int'(addr_in), 256'(word)));
      end
      rd_out <= word;
      if (we_in) begin
        word = wd_in;
        if (faulty) begin
          word = 128'(sidx_fault_pkg::fault_table::stuck_word(name, int'(addr_in), 256'(word)));
        end
        memory[addr_in] = word;
      end
    end else if (ce_in === 1'b0) begin
      started = 1'b1;
      rd_out <= 'x;
    end else begin
      // an unknown access may have written anywhere
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] = 'x;
        end
        if (started && !warned) begin
          $display("%m: unknown access at %0t, contents lost (ce_in %b, we_in %b, addr_in %h)", $time, ce_in, we_in, addr_in);
          warned = 1'b1;
        end
      end
    end
  end

endmodule
