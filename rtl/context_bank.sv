// Eight register files side by side: one context row per address.
// Context bit i lies in macro i mod 8, column i / 8, so the used columns
// and their pins are spread evenly over the eight macros of the bank.
module context_bank (
  input  logic                            clk,
  input  logic                            read_enable,
  input  logic [rsc_pkg::ROW_BITS-1:0]    read_row,
  output logic [rsc_pkg::CTX_WIDTH-1:0]   read_data,
  input  logic                            write_enable,
  input  logic [rsc_pkg::ROW_BITS-1:0]    write_row,
  input  logic [rsc_pkg::CTX_WIDTH-1:0]   write_data
);

  localparam int MACROS = rsc_pkg::MACROS_PER_BANK;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    // the spare columns of the last macros are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] macro_write;
    logic [63:0] macro_mask;

    for (genvar c = 0; c < 64; c++) begin : g_column
      if (c * MACROS + m < rsc_pkg::CTX_WIDTH) begin : g_used
        assign macro_write[c] = write_data[c*MACROS + m];
        assign macro_mask[c] = 1'b1;
        assign read_data[c*MACROS + m] = macro_read[c];
      end else begin : g_spare
        assign macro_write[c] = 1'b0;
        assign macro_mask[c] = 1'b0;
      end
    end

    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (macro_read),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (macro_write),
      .write_mask    (macro_mask)
    );
  end

endmodule
