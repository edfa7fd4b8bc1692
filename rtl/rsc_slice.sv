// Port list of one slice; the body is filled by the slice units
module rsc_slice (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pd0_valid,
  input  logic [rsc_pkg::SD_WIDTH-1:0]  pd0_data,
  input  logic                          pd1_valid,
  input  logic [rsc_pkg::SD_WIDTH-1:0]  pd1_data,
  output logic [1:0]                    pd_credit,

  output logic                          cd0_valid,
  output logic [rsc_pkg::SCD_WIDTH-1:0] cd0_data,
  input  logic                          cd0_ready,
  output logic                          cd1_valid,
  output logic [rsc_pkg::SCD_WIDTH-1:0] cd1_data,
  input  logic                          cd1_ready,

  input  logic                          cfg_req,
  input  logic                          cfg_we,
  input  logic [9:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,

  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
