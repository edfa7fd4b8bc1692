// States left by the operations of the last four advances, two per advance.
// The first two advances are the S3 and S4 registers of context_update; this
// unit keeps the two after the write-back and lists all eight newest first,
// lane 1 ahead of lane 0. It also matches the S1 operations against the
// operations that will hold those places when they reach S3.
module inflight_scoreboard
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic [1:0]            s3_live,
  input  sb_entry_t [1:0]       s3_entry,
  input  logic [1:0]            s4_live,
  input  sb_entry_t [1:0]       s4_entry,

  input  logic [1:0]            s2_live,
  input  index_t [1:0]          s2_index,
  input  index_t [1:0]          s1_index,

  output sb_entry_t [SCOREBOARD_DEPTH-1:0] entry,
  output logic [1:0][SCOREBOARD_DEPTH-1:0] s1_match
);

  localparam int AGES = SCOREBOARD_ADVANCES;

  // the two advances after the write-back
  logic            tail_clk;
  sb_entry_t [1:0] written;
  sb_entry_t [1:0] oldest;
  logic [1:0]      written_live;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    written <= s4_entry;
    oldest <= written;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_live <= '0;
    end else if (advance) begin
      written_live <= s4_live;
    end
  end

  // newest first
  sb_entry_t [AGES-1:0][1:0] by_age;

  assign by_age = {oldest, written, s4_entry, s3_entry};

  for (genvar a = 0; a < AGES; a++) begin : g_age
    assign entry[2*a] = by_age[a][1];
    assign entry[2*a+1] = by_age[a][0];
  end

  // places at the S1 operations' own S3, one advance on
  index_t [AGES-1:0][1:0] next_index;
  logic [AGES-1:0][1:0]   next_live;

  assign next_index = {written[1].index, written[0].index,
                       s4_entry[1].index, s4_entry[0].index,
                       s3_entry[1].index, s3_entry[0].index,
                       s2_index[1], s2_index[0]};
  assign next_live = {written_live, s4_live, s3_live, s2_live};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int a = 0; a < AGES; a++) begin
        s1_match[l][2*a] = next_live[a][1] && next_index[a][1] == s1_index[l];
        s1_match[l][2*a+1] = next_live[a][0] && next_index[a][0] == s1_index[l];
      end
    end
  end

endmodule
