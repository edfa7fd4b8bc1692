// Bad input for scripts/check_reset_stages: the handshake outputs are cleared
// from the first synchronizer stage of each reset.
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

  logic core_first;
  logic reg_first;

  always_ff @(posedge clk) begin
    core_first <= rst_n;
    core_sync_rst_n <= core_first;
    slice_rst_n <= core_sync_rst_n;
  end

  assign core_early_rst_n = core_first;

  always_ff @(posedge reg_clk) begin
    reg_first <= reg_rst_n;
    reg_sync_rst_n <= reg_first;
  end

  assign reg_early_rst_n = reg_first;

endmodule
