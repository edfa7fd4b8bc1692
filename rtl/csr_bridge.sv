// Register bridge from reg_clk to clk with a four-phase level handshake.
// The register side holds the request level and its address and data, the
// core side samples them once it sees the level, runs the access through the
// configuration fan-out and raises the acknowledge level with the read data.
// Each side samples the other's data only while the other's level is high.
module csr_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_early_rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes are not decoded, so address bits 1:0 are not read
  input  logic [15:0] csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  // register side
  logic        request_pending;
  logic        request_level;
  logic        request_dropped;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] response_data;
  logic        acknowledge_seen;
  logic        core_running_seen;
  logic [1:0]  settle;
  logic        request_start;
  logic        request_finish;

  sync_cell u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  sync_cell u_core_running_sync (
    .clk (reg_clk),
    .d   (core_running),
    .q   (core_running_seen)
  );

  // An access that the core finishes just as a register-side reset drops the
  // request can still raise the acknowledge two reg_clk edges later. We hold
  // off new requests for two cycles after reset so that it is seen first.
  assign request_start = request_pending && !request_level && !acknowledge_seen
                         && core_running_seen && settle[1];
  assign request_finish = request_level && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pending <= 1'b0;
      request_level <= 1'b0;
      request_dropped <= 1'b0;
      settle <= '0;
    end else begin
      request_pending <= csr_req;
      settle <= {settle[0], 1'b1};

      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_finish) begin
        request_level <= 1'b0;
      end

      if (request_start) begin
        request_dropped <= !csr_req;
      end else if (!csr_req) begin
        request_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      request_write <= csr_we;
      request_addr <= csr_addr[15:2];
      request_wdata <= csr_wdata;
    end
  end

  // The answer goes out only if the master has held its request at every
  // edge from the one that took it. A master that is reset with reg_rst_n
  // drops the request at once. After a one-cycle reset its next request is
  // already up at the following edge, which the early reset stage does not
  // yet cover, so a single low sample must block the answer.
  logic answer;

  assign answer = request_finish && csr_req && !request_dropped;

  always_ff @(posedge reg_clk) begin
    if (!reg_early_rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= answer;
      csr_rdata <= answer ? response_data : '0;
    end
  end

  // core side
  logic request_seen;
  logic busy;
  logic abandoned;
  logic capture;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign capture = request_seen && !busy && !acknowledge_level;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // A request that falls while its access runs was dropped by a register-side
  // reset. The access still completes, but only a request that stayed up the
  // whole time gets the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= capture;

      if (capture) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
      end

      if (capture) begin
        abandoned <= 1'b0;
      end else if (busy && !request_seen) begin
        abandoned <= 1'b1;
      end

      if (busy && response_valid && request_seen && !abandoned) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && response_valid) begin
      response_data <= response_rdata;
    end
  end

endmodule
