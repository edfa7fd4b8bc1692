// The stitched netlist of scan_chains_good.v with the clock gate's test enable tied low
module scan_block (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk, a0, a1, a2, a0_hold, b0, b0_inverted, b1, a1_d, a2_d, read_bit, tie;
  wire [63:0] read_data;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(data_in), .SE(tie), .CLK(clk));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie));
  fakeregfile_128x64 u_macro (.rdata_out(read_data), .raddr_in({tie, tie, tie, tie, tie, tie, tie}),
    .rclk(clk), .ren_in(data_in), .waddr_in({tie, tie, tie, tie, tie, tie, tie}), .wclk(clk),
    .wdata_in(64'h0), .wen_in(tie), .wmask_in(64'h0));
  assign read_bit = read_data[0];

  // chain 0: three flops, a hold buffer and a gated clock
  SDFHx1_ASAP7_75t_R a0_reg (.QN(a0), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  HB1xp67_ASAP7_75t_R a0_hold_buffer (.Y(a0_hold), .A(a0));
  NAND2xp5_ASAP7_75t_L a1_logic (.Y(a1_d), .A(a0), .B(data_in));
  SDFHx2_ASAP7_75t_L a1_reg (.QN(a1), .D(a1_d), .SE(scan_en), .SI(a0_hold), .CLK(gated_clk));
  AND2x2_ASAP7_75t_SL a2_logic (.Y(a2_d), .A(a1), .B(read_bit));
  SDFHx1_ASAP7_75t_SL a2_reg (.QN(a2), .D(a2_d), .SE(scan_en), .SI(a1), .CLK(clk));
  BUFx2_ASAP7_75t_R out0_buffer (.Y(scan_out[0]), .A(a2));
  BUFx2_ASAP7_75t_R data_buffer (.Y(data_out), .A(a2));

  // chain 1: two flops with an inverter between them
  SDFHx1_ASAP7_75t_R b0_reg (.QN(b0), .D(a2), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  INVx1_ASAP7_75t_R b0_inverter (.Y(b0_inverted), .A(b0));
  SDFHx1_ASAP7_75t_R b1_reg (.QN(b1), .D(b0), .SE(scan_en), .SI(b0_inverted), .CLK(clk));
  assign scan_out[1] = b1;
endmodule

module scan_level (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data_in;
  output data_out;
  wire [1:0] block_out;
  wire block_data, t0, t1, t2;

  scan_block u_block (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(block_out),
    .data_in(data_in), .data_out(block_data));

  // chain 0 leaves the block into a flop of the level
  SDFHx1_ASAP7_75t_R t0_reg (.QN(t0), .D(block_data), .SE(scan_en), .SI(block_out[0]), .CLK(clk));
  assign scan_out[0] = t0;
  assign scan_out[1] = block_out[1];

  // chain 2: the level's own two flops
  SDFHx1_ASAP7_75t_R t1_reg (.QN(t1), .D(t0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R t2_reg (.QN(t2), .D(t1), .SE(scan_en), .SI(t1), .CLK(clk));
  BUFx2_ASAP7_75t_R out2_buffer (.Y(scan_out[2]), .A(t2));
  assign data_out = t2;
endmodule
