// Reset synchronizers for clk and reg_clk, with the early and logic stages
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  output logic core_early_rst_n,
  output logic core_sync_rst_n,
  output logic slice_rst_n,
  output logic reg_early_rst_n,
  output logic reg_sync_rst_n
);

  // core
  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_early_rst_n)
  );

  always_ff @(posedge clk) begin
    core_sync_rst_n <= core_early_rst_n;
    slice_rst_n <= core_sync_rst_n;
  end

  // register side
  sync_cell u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_early_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_sync_rst_n <= reg_early_rst_n;
  end

endmodule
