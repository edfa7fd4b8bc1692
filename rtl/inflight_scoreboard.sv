// In-flight operations by age, two per advance, lane 1 ahead of lane 0. The
// S3 and S4 records of context_update are the first two ages; this unit keeps
// the states written back at the last advance and matches the S0 operations
// against every operation that will be in the scoreboard at their own S3.
// The oldest age needs no register: merge_verdict takes it one stage early,
// while it is still in the written entries.
module inflight_scoreboard
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,

  input  index_t [1:0]          s0_index,
  input  logic [1:0]            s1_live,
  input  index_t [1:0]          s1_index,
  input  logic [1:0]            s2_live,
  input  index_t [1:0]          s2_index,
  input  logic [1:0]            s3_live,
  input  index_t [1:0]          s3_index,
  input  logic [1:0]            s4_live,
  input  sb_entry_t [1:0]       s4_entry,

  output sb_entry_t [1:0]       written,
  output logic [1:0][SCOREBOARD_DEPTH-1:0] s0_match
);

  localparam int AGES = SCOREBOARD_ADVANCES;

  // states after the write-back
  logic written_clk;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written <= s4_entry;
  end

  // ages at the S0 operations' own S3, three advances on
  index_t [AGES-1:0][1:0] later_index;
  logic [AGES-1:0][1:0]   later_live;

  assign later_index = {s4_entry[1].index, s4_entry[0].index,
                        s3_index[1], s3_index[0],
                        s2_index[1], s2_index[0],
                        s1_index[1], s1_index[0]};
  assign later_live = {s4_live, s3_live, s2_live, s1_live};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int a = 0; a < AGES; a++) begin
        s0_match[l][2*a] = later_live[a][1] && later_index[a][1] == s0_index[l];
        s0_match[l][2*a+1] = later_live[a][0] && later_index[a][0] == s0_index[l];
      end
    end
  end

endmodule
