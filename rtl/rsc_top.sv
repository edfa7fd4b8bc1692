// Port list of the engine; the body is filled by the top units
module rsc_top (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  input  logic                          pd0_valid,
  input  logic [rsc_pkg::PD_WIDTH-1:0]  pd0_data,
  output logic                          pd0_ready,
  input  logic                          pd1_valid,
  input  logic [rsc_pkg::PD_WIDTH-1:0]  pd1_data,
  output logic                          pd1_ready,

  output logic                          cd0_valid,
  output logic [rsc_pkg::CD_WIDTH-1:0]  cd0_data,
  input  logic                          cd0_ready,
  output logic                          cd1_valid,
  output logic [rsc_pkg::CD_WIDTH-1:0]  cd1_data,
  input  logic                          cd1_ready,

  input  logic                          csr_req,
  input  logic                          csr_we,
  input  logic [15:0]                   csr_addr,
  input  logic [31:0]                   csr_wdata,
  output logic [31:0]                   csr_rdata,
  output logic                          csr_ack,

  input  logic                          scan_en,
  input  logic [rsc_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [rsc_pkg::SCAN_CHAINS-1:0] scan_out
);

endmodule
