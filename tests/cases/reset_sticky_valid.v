// A valid flag that holds itself and has no reset, so it stays unknown
module reset_sticky (clk, rst_n, in_valid, in_data, out_valid, out_data, ready);
  input clk;
  input rst_n;
  input in_valid;
  input [3:0] in_data;
  output out_valid;
  output [3:0] out_data;
  output ready;
  wire ready_n, valid_d, valid_n;
  wire [3:0] data_n;

  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R ready_inverter (.Y(ready), .A(ready_n));

  OR2x2_ASAP7_75t_R valid_hold (.Y(valid_d), .A(out_valid), .B(in_valid));
  DFFHQNx1_ASAP7_75t_L valid_reg (.QN(valid_n), .D(valid_d), .CLK(clk));
  INVx1_ASAP7_75t_L valid_inverter (.Y(out_valid), .A(valid_n));

  DFFHQNx1_ASAP7_75t_SL data_reg_0 (.QN(data_n[0]), .D(in_data[0]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL data_reg_1 (.QN(data_n[1]), .D(in_data[1]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL data_reg_2 (.QN(data_n[2]), .D(in_data[2]), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL data_reg_3 (.QN(data_n[3]), .D(in_data[3]), .CLK(clk));
  assign out_data = data_n;
endmodule
