// Block of flat_timing_top.v: its input passes sixteen hold buffers to a flop, longer than one cycle
module flat_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [16:0] delayed;
  wire data_n;

  assign delayed[0] = data_in;
  HB4xp67_ASAP7_75t_R delay_1 (.Y(delayed[1]), .A(delayed[0]));
  HB4xp67_ASAP7_75t_R delay_2 (.Y(delayed[2]), .A(delayed[1]));
  HB4xp67_ASAP7_75t_R delay_3 (.Y(delayed[3]), .A(delayed[2]));
  HB4xp67_ASAP7_75t_R delay_4 (.Y(delayed[4]), .A(delayed[3]));
  HB4xp67_ASAP7_75t_R delay_5 (.Y(delayed[5]), .A(delayed[4]));
  HB4xp67_ASAP7_75t_R delay_6 (.Y(delayed[6]), .A(delayed[5]));
  HB4xp67_ASAP7_75t_R delay_7 (.Y(delayed[7]), .A(delayed[6]));
  HB4xp67_ASAP7_75t_R delay_8 (.Y(delayed[8]), .A(delayed[7]));
  HB4xp67_ASAP7_75t_R delay_9 (.Y(delayed[9]), .A(delayed[8]));
  HB4xp67_ASAP7_75t_R delay_10 (.Y(delayed[10]), .A(delayed[9]));
  HB4xp67_ASAP7_75t_R delay_11 (.Y(delayed[11]), .A(delayed[10]));
  HB4xp67_ASAP7_75t_R delay_12 (.Y(delayed[12]), .A(delayed[11]));
  HB4xp67_ASAP7_75t_R delay_13 (.Y(delayed[13]), .A(delayed[12]));
  HB4xp67_ASAP7_75t_R delay_14 (.Y(delayed[14]), .A(delayed[13]));
  HB4xp67_ASAP7_75t_R delay_15 (.Y(delayed[15]), .A(delayed[14]));
  HB4xp67_ASAP7_75t_R delay_16 (.Y(delayed[16]), .A(delayed[15]));
  DFFHQNx1_ASAP7_75t_R capture_reg (.QN(data_n), .D(delayed[16]), .CLK(clk));
  INVx1_ASAP7_75t_R output_inverter (.Y(data_out), .A(data_n));
endmodule
