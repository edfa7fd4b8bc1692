// Input register beside the port edge for both broadcast lanes
module slice_input (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pd0_valid,
  input  logic [rsc_pkg::SD_WIDTH-1:0]  pd0_data,
  input  logic                          pd1_valid,
  input  logic [rsc_pkg::SD_WIDTH-1:0]  pd1_data,

  output logic                          lane0_valid,
  output rsc_pkg::slice_desc_t          lane0_data,
  output logic                          lane1_valid,
  output rsc_pkg::slice_desc_t          lane1_data
);

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= pd0_valid;
      lane1_valid <= pd1_valid;
    end
  end

  // The data registers load every cycle, so the late broadcast drives only
  // flip-flop inputs and no enable.
  always_ff @(posedge clk) begin
    lane0_data <= rsc_pkg::slice_desc_t'(pd0_data);
    lane1_data <= rsc_pkg::slice_desc_t'(pd1_data);
  end

endmodule
