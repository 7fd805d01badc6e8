module sidx_slice_access
  import sidx_pkg::*;
  import sidx_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             clearing,
  input  logic [7:0]       clear_address,

  input  logic [PORTS-1:0] head_valid,
  input  message_t         head [PORTS],
  input  logic [PORTS-1:0] issue,

  input  logic [PORTS-1:0] expiry_slot,
  input  logic [3:0]       expiry_write_macro [PORTS],
  input  logic [5:0]       expiry_write_address [PORTS],

  input  logic [PORTS-1:0] strike_slot,
  input  logic [PORTS-1:0] strike_write,
  input  logic [3:0]       strike_write_bank [PORTS],
  input  logic [3:0]       strike_write_way [PORTS],
  input  logic [31:0]      strike_write_rows [PORTS],

  input  logic             scrub_write,
  input  logic             scrub_read,
  input  logic [3:0]       scrub_bank,
  input  logic [3:0]       scrub_way,
  input  logic [7:0]       scrub_row,

  output logic [3:0]       expiry_request,
  output logic [3:0]       expiry_clear,
  output logic [5:0]       expiry_address [4],

  output logic [15:0]      strike_ce,
  output logic [15:0]      strike_we,
  output logic [7:0]       strike_address [16]
);

  logic [3:0]   expiry_read_next;
  logic [3:0]   expiry_load;
  logic [3:0]   expiry_slot_here;
  logic [5:0]   expiry_address_next [4];

  logic [15:0]  strike_read_next;
  logic [15:0]  strike_write_next;
  logic [15:0]  strike_load;
  logic [7:0]   strike_address_next [16];

  // Addresses load in a definition's write slot whether or not it inserts,
  // and so does the write data beside each macro. Only ce and we carry the
  // insert decision. Nothing else uses a macro or bank in a reserved slot.

  // expiry macros
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [5:0] read_row;
      read_row = '0;
      expiry_read_next[m] = 1'b0;
      expiry_slot_here[m] = 1'b0;
      expiry_address_next[m] = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (head[p].reads_expiry && head[p].macro_select[m]) begin
          read_row = head[p].uid[9:4];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (issue[p] && head[p].reads_expiry && head[p].macro_select[m]) begin
          expiry_read_next[m] = 1'b1;
        end
        if (expiry_slot[p] && expiry_write_macro[p][m]) begin
          expiry_slot_here[m] = 1'b1;
          expiry_address_next[m] = expiry_address_next[m] | expiry_write_address[p];
        end
      end
      if (!expiry_slot_here[m]) begin
        expiry_address_next[m] = read_row;
      end
      expiry_load[m] = expiry_read_next[m] || expiry_slot_here[m];
    end
  end

  // the enable registers stand beside the expiry macros, which add their inserts
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      expiry_clear[m] = clearing && (clear_address[7:6] == 2'b00);
      expiry_request[m] = clearing ? expiry_clear[m] : expiry_read_next[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (clearing) begin
        expiry_address[m] <= clear_address[5:0];
      end else if (expiry_load[m]) begin
        expiry_address[m] <= expiry_address_next[m];
      end
    end
  end

  // strike macros, the scrub takes a bank that no head asks for
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic        slot_here;
      logic        read_here;
      logic [31:0] slot_rows;
      logic [31:0] read_rows;
      slot_here = 1'b0;
      read_here = 1'b0;
      slot_rows = '0;
      read_rows = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (head_valid[p] && head[p].reads_strike && head[p].bank_select[b]) begin
          read_here = 1'b1;
          read_rows = head[p].srow;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (strike_slot[p] && strike_write_bank[p][b]) begin
          slot_here = 1'b1;
          slot_rows = slot_rows | strike_write_rows[p];
        end
      end
      for (int w = 0; w < 4; w++) begin
        logic scrub_here;
        scrub_here = scrub_bank[b] && scrub_way[w];
        strike_read_next[4*b + w] = scrub_read && scrub_here;
        strike_write_next[4*b + w] = scrub_write && scrub_here;
        for (int p = 0; p < PORTS; p++) begin
          if (issue[p] && head[p].reads_strike && head[p].bank_select[b]) begin
            strike_read_next[4*b + w] = 1'b1;
          end
          if (strike_write[p] && strike_write_bank[p][b] && strike_write_way[p][w]) begin
            strike_write_next[4*b + w] = 1'b1;
          end
        end
        if (slot_here) begin
          strike_address_next[4*b + w] = slot_rows[8*w +: 8];
        end else if (read_here) begin
          strike_address_next[4*b + w] = read_rows[8*w +: 8];
        end else begin
          strike_address_next[4*b + w] = scrub_row;
        end
        strike_load[4*b + w] = strike_read_next[4*b + w] || slot_here || (scrub_write && scrub_here);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strike_ce <= '0;
      strike_we <= '0;
    end else if (clearing) begin
      strike_ce <= '1;
      strike_we <= '1;
    end else begin
      strike_ce <= strike_read_next | strike_write_next;
      strike_we <= strike_write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (clearing) begin
        strike_address[i] <= clear_address;
      end else if (strike_load[i]) begin
        strike_address[i] <= strike_address_next[i];
      end
    end
  end

endmodule
