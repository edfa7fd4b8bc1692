// Slice registers and event counters on the configuration bus
module slice_config
  import rsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  // bits 31:24 are reserved in every register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic [1:0]  merged_events,
  input  logic [1:0]  emitted_events,
  input  logic        expired_event,

  output logic        merge_enable,
  output logic [15:0] length_limit,
  output logic [5:0]  segment_limit,
  output logic [23:0] epoch_cycles,
  output logic [7:0]  flush_wait
);

  logic [31:0] merged_total;
  logic [31:0] emitted_total;
  logic [31:0] expired_total;
  logic        write;
  logic [31:0] read_value;

  assign write = cfg_req & cfg_we;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_enable <= 1'b1;
      length_limit <= LENGTH_LIMIT_RESET;
      segment_limit <= SEGMENT_LIMIT_RESET;
      epoch_cycles <= EPOCH_CYCLES_RESET;
      flush_wait <= FLUSH_WAIT_RESET;
    end else if (write) begin
      case (cfg_addr)
        CFG_CONTROL: merge_enable <= cfg_wdata[0];
        CFG_LIMITS: begin
          length_limit <= cfg_wdata[15:0];
          segment_limit <= cfg_wdata[21:16];
        end
        CFG_EXPIRY: epoch_cycles <= cfg_wdata[23:0];
        CFG_FLUSH_WAIT: flush_wait <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_total <= '0;
      emitted_total <= '0;
      expired_total <= '0;
    end else begin
      merged_total <= merged_total + 32'(merged_events);
      emitted_total <= emitted_total + 32'(emitted_events);
      expired_total <= expired_total + 32'(expired_event);
    end
  end

  // read data
  always_comb begin
    case (cfg_addr)
      CFG_CONTROL: read_value = {31'd0, merge_enable};
      CFG_LIMITS: read_value = {10'd0, segment_limit, length_limit};
      CFG_EXPIRY: read_value = {8'd0, epoch_cycles};
      CFG_FLUSH_WAIT: read_value = {24'd0, flush_wait};
      CFG_MERGED: read_value = merged_total;
      CFG_EMITTED: read_value = emitted_total;
      CFG_EXPIRED: read_value = expired_total;
      default: read_value = '0;
    endcase
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_rdata <= (cfg_req & ~cfg_we) ? read_value : '0;
    end
  end

endmodule
