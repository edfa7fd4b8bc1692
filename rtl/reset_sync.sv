// Reset synchronizers for clk and reg_clk, with the early and logic stages
module reset_sync (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        scan_en,

  output logic                        core_early_rst_n,
  output logic                        ingress_rst_n,
  output logic [1:0]                  band_rst_n,
  output logic                        root_rst_n,
  output logic                        bridge_rst_n,
  output logic                        fanout_rst_n,
  output logic                        slices_running,
  output logic [rsc_pkg::SLICES-1:0]  slice_rst_n,
  output logic                        reg_early_rst_n,
  output logic                        reg_sync_rst_n
);

  // A reset that the synchronizer sees at one edge only is stretched to two.
  // Each stage then stays in reset for at least two edges, so a register
  // that leaves reset one stage early never loads from logic that has not
  // yet been reset.

  // core
  logic core_seen_n;
  logic core_held_n;
  logic core_sync_rst_n;

  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_seen_n)
  );

  always_ff @(posedge clk) begin
    core_held_n <= core_seen_n;
    core_sync_rst_n <= core_early_rst_n;
    slices_running <= core_sync_rst_n;
  end

  assign core_early_rst_n = core_seen_n & core_held_n;

  // logic resets
  // The ingress, each band of merge nodes, the root node, the bridge and the
  // fan-out take the core reset from copies of their own, as one register
  // cannot reach the whole top logic in a cycle. Each copy loads through its
  // own clock gate whenever it differs from core_early_rst_n, which keeps
  // synthesis from merging the copies. The gate is open all through the
  // reset, not only while the copy differs: a copy whose enable came from
  // its own unknown value kept that value in a four-state simulation, and
  // with it the logic that it resets (check_reset_x).
  localparam int AREAS = 6;

  logic [AREAS-1:0] area_rst_n;

  for (genvar a = 0; a < AREAS; a++) begin : g_area_reset
    logic reset_clk;
    logic running;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!(running && core_early_rst_n)),
      .test_enable (scan_en),
      .gated_clk   (reset_clk)
    );

    always_ff @(posedge reset_clk) begin
      running <= core_early_rst_n;
    end

    assign area_rst_n[a] = running;
  end

  assign {fanout_rst_n, bridge_rst_n, root_rst_n, band_rst_n, ingress_rst_n} = area_rst_n;

  // slice resets
  // Each slice takes its reset from a register of its own beside its pins,
  // because one register cannot reach all eight within their input budget.
  // A copy loads through a clock gate of its own whenever it differs from
  // core_sync_rst_n, which keeps synthesis from merging the copies, and all
  // through the reset, as the copies above. It holds the reset inverted, so
  // the flip-flop's inverted output drives the slice.
  for (genvar s = 0; s < rsc_pkg::SLICES; s++) begin : g_slice_reset
    logic reset_clk;
    logic stopped;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stopped || !core_sync_rst_n),
      .test_enable (scan_en),
      .gated_clk   (reset_clk)
    );

    always_ff @(posedge reset_clk) begin
      stopped <= !core_sync_rst_n;
    end

    assign slice_rst_n[s] = !stopped;
  end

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
