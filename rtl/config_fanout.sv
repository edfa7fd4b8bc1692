// Configuration bus to the slices and the top registers.
// An access from the bridge is registered onto the slices' cfg bus with
// cfg_req only for the addressed slice, and the answers of all slices are
// ORed into one registered response. Top registers and the codes that
// select nothing answer from here, one cycle ahead of a slice.
module config_fanout (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   access_valid,
  input  logic                                   access_write,
  input  logic [13:0]                            access_addr,
  input  logic [31:0]                            access_wdata,
  output logic                                   response_valid,
  output logic [31:0]                            response_rdata,

  input  logic [1:0]                             accepted,
  input  logic [1:0]                             delivered,

  output logic [rsc_pkg::SLICES-1:0]             cfg_req,
  output logic                                   cfg_we,
  output logic [9:0]                             cfg_addr,
  output logic [31:0]                            cfg_wdata,
  input  logic [rsc_pkg::SLICES-1:0]             cfg_ack,
  input  logic [rsc_pkg::SLICES-1:0][31:0]       cfg_rdata
);

  import rsc_pkg::*;

  localparam logic [31:0] ENGINE_ID = 32'h5253_4301;
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_SCRATCH = 10'h001;
  localparam logic [9:0] TOP_ACCEPTED = 10'h002;
  localparam logic [9:0] TOP_DELIVERED = 10'h003;

  logic [3:0] code;
  logic [9:0] word;
  logic       top_access;

  assign code = access_addr[13:10];
  assign word = access_addr[9:0];
  assign top_access = code == 4'd0;

  // slice bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_req[s] <= access_valid && code == 4'(s + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_we <= access_write;
    cfg_addr <= word;
    cfg_wdata <= access_wdata;
  end

  // top registers
  logic [31:0] scratch;
  logic [31:0] accepted_total;
  logic [31:0] delivered_total;
  logic [31:0] top_rdata;
  logic        local_valid;
  logic [31:0] local_rdata;

  always_comb begin
    unique case (word)
      TOP_ID:        top_rdata = ENGINE_ID;
      TOP_SCRATCH:   top_rdata = scratch;
      TOP_ACCEPTED:  top_rdata = accepted_total;
      TOP_DELIVERED: top_rdata = delivered_total;
      default:       top_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      accepted_total <= '0;
      delivered_total <= '0;
      local_valid <= 1'b0;
      local_rdata <= '0;
    end else begin
      if (access_valid && access_write && top_access && word == TOP_SCRATCH) begin
        scratch <= access_wdata;
      end

      accepted_total <= accepted_total + 32'(accepted);
      delivered_total <= delivered_total + 32'(delivered);
      local_valid <= access_valid && (top_access || code > 4'(SLICES));
      local_rdata <= access_valid && top_access ? top_rdata : '0;
    end
  end

  // response
  logic [31:0] slice_rdata;

  always_comb begin
    slice_rdata = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_rdata = slice_rdata | cfg_rdata[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= local_valid || cfg_ack != '0;
      response_rdata <= local_rdata | slice_rdata;
    end
  end

endmodule
