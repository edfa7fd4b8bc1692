// A level whose register feeds two copies of flat_block, for the flat timing check
module flat_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output [1:0] data_out;
  wire launch_n, launch;

  DFFHQNx1_ASAP7_75t_R launch_reg (.QN(launch_n), .D(data_in), .CLK(clk));
  INVx1_ASAP7_75t_R launch_inverter (.Y(launch), .A(launch_n));
  flat_block u_block_0 (.clk(clk), .data_in(launch), .data_out(data_out[0]));
  flat_block u_block_1 (.clk(clk), .data_in(launch_n), .data_out(data_out[1]));
endmodule
