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

  // A reset that the synchronizer sees at one edge only is stretched to two.
  // Each stage then stays in reset for at least two edges, so a register
  // that leaves reset one stage early never loads from logic that has not
  // yet been reset.

  // core
  logic core_seen_n;
  logic core_held_n;

  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_seen_n)
  );

  always_ff @(posedge clk) begin
    core_held_n <= core_seen_n;
    core_sync_rst_n <= core_early_rst_n;
    slice_rst_n <= core_sync_rst_n;
  end

  assign core_early_rst_n = core_seen_n & core_held_n;

  // register side
  logic reg_seen_n;
  logic reg_held_n;

  sync_cell u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_seen_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_held_n <= reg_seen_n;
    reg_sync_rst_n <= reg_early_rst_n;
  end

  assign reg_early_rst_n = reg_seen_n & reg_held_n;

endmodule
