// One flop behind one clock buffer and one behind twelve, far beyond the skew limit
module clock_unbalanced (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [12:0] late_clk;
  wire near_q_n, far_d;

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_R clock_buffer_1 (.Y(late_clk[1]), .A(late_clk[0]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.Y(late_clk[2]), .A(late_clk[1]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.Y(late_clk[3]), .A(late_clk[2]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.Y(late_clk[4]), .A(late_clk[3]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.Y(late_clk[5]), .A(late_clk[4]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.Y(late_clk[6]), .A(late_clk[5]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.Y(late_clk[7]), .A(late_clk[6]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.Y(late_clk[8]), .A(late_clk[7]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.Y(late_clk[9]), .A(late_clk[8]));
  BUFx2_ASAP7_75t_R clock_buffer_10 (.Y(late_clk[10]), .A(late_clk[9]));
  BUFx2_ASAP7_75t_R clock_buffer_11 (.Y(late_clk[11]), .A(late_clk[10]));
  BUFx2_ASAP7_75t_R clock_buffer_12 (.Y(late_clk[12]), .A(late_clk[11]));

  DFFHQNx1_ASAP7_75t_R near_reg (.QN(near_q_n), .D(data_in), .CLK(late_clk[1]));
  INVx1_ASAP7_75t_R near_inverter (.Y(far_d), .A(near_q_n));
  DFFHQNx1_ASAP7_75t_R far_reg (.QN(data_out), .D(far_d), .CLK(late_clk[12]));
endmodule
