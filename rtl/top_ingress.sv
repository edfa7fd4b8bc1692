// Input register, four-entry queue and steering to the slices' broadcast.
// Every captured descriptor is written to the queue at the next edge, and the
// steering stage sends the two oldest of queue and input register when their
// slices hold credits, so an empty queue costs no cycle. pd_ready promises
// room for two arrivals, which holds while queue and input register together
// keep at most two descriptors after an edge.
module top_ingress (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   early_rst_n,
  input  logic                                   scan_en,
  input  logic                                   slices_running,

  input  logic                                   pd0_valid,
  input  logic [rsc_pkg::PD_WIDTH-1:0]           pd0_data,
  output logic                                   pd0_ready,
  input  logic                                   pd1_valid,
  input  logic [rsc_pkg::PD_WIDTH-1:0]           pd1_data,
  output logic                                   pd1_ready,

  input  logic [rsc_pkg::SLICES-1:0][1:0]        pd_credit,
  output logic [rsc_pkg::SLICES-1:0]             slice_valid0,
  output logic [rsc_pkg::SD_WIDTH-1:0]           slice_data0,
  output logic [rsc_pkg::SLICES-1:0]             slice_valid1,
  output logic [rsc_pkg::SD_WIDTH-1:0]           slice_data1,

  output logic [1:0]                             accepted
);

  import rsc_pkg::*;

  localparam int DEPTH = 4;
  localparam int CREDITS = QUEUE_DEPTH;

  typedef struct packed {
    logic [2:0]  slice;
    slice_desc_t desc;
  } steered_t;

  // Reserved bits and the unused hash bits of the parser descriptor are not read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic steered_t steer(parser_desc_t parsed);
    steered_t steered;
    steered.slice = parsed.rss_hash[2:0];
    steered.desc = {parsed.rss_hash[3], parsed.rss_hash[10:4], parsed.l4_ok, parsed[322:0]};
    return steered;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // input register
  logic       ready;
  logic [1:0] arrived;
  steered_t   arrival [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= {pd1_valid & ready, pd0_valid & ready};
    end
  end

  always_ff @(posedge clk) begin
    arrival[0] <= steer(pd0_data);
    arrival[1] <= steer(pd1_data);
  end

  assign pd0_ready = ready;
  assign pd1_ready = ready;
  assign accepted = 2'(arrived[0]) + 2'(arrived[1]);

  // queue
  // Arrivals are written even when they are sent at the same edge, and the
  // head then steps past them. The ready rule leaves room for that.
  logic [1:0] head;
  logic [2:0] queued;
  logic [1:0] tail;
  steered_t   queue [DEPTH];

  assign tail = head + queued[1:0];

  for (genvar j = 0; j < DEPTH; j++) begin : g_queue
    logic     write_first;
    logic     write_second;
    logic     entry_clk;
    steered_t stored;

    assign write_first = arrived[0] && tail == 2'(j);
    assign write_second = arrived[1] && tail + 2'(arrived[0]) == 2'(j);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_first ? arrival[0] : arrival[1];
    end

    assign queue[j] = stored;
  end

  // two oldest candidates
  // Both are one-hot AND-OR selects over the queue entries and the input
  // register, which keeps the wide broadcast path to two cell levels.
  logic                    first_valid;
  logic                    second_valid;
  logic [DEPTH-1:0]        first_from_queue;
  logic [DEPTH-1:0]        second_from_queue;
  logic                    first_from_lane0;
  logic                    first_from_lane1;
  logic                    second_from_lane0;
  logic                    second_from_lane1;
  logic [$bits(steered_t)-1:0] first_bits;
  logic [$bits(steered_t)-1:0] second_bits;
  steered_t                first;
  steered_t                second;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      first_from_queue[j] = queued != 3'd0 && head == 2'(j);
      second_from_queue[j] = queued >= 3'd2 && head + 2'd1 == 2'(j);
    end

    first_from_lane0 = queued == 3'd0 && arrived[0];
    first_from_lane1 = queued == 3'd0 && !arrived[0];
    second_from_lane0 = queued == 3'd1 && arrived[0];
    second_from_lane1 = (queued == 3'd1 && !arrived[0]) || queued == 3'd0;

    first_bits = ({$bits(steered_t){first_from_lane0}} & arrival[0])
               | ({$bits(steered_t){first_from_lane1}} & arrival[1]);
    second_bits = ({$bits(steered_t){second_from_lane0}} & arrival[0])
                | ({$bits(steered_t){second_from_lane1}} & arrival[1]);

    for (int j = 0; j < DEPTH; j++) begin
      first_bits = first_bits | ({$bits(steered_t){first_from_queue[j]}} & queue[j]);
      second_bits = second_bits | ({$bits(steered_t){second_from_queue[j]}} & queue[j]);
    end

    first = first_bits;
    second = second_bits;
    first_valid = queued != 3'd0 || arrived != 2'b00;
    second_valid = queued >= 3'd2 || (queued == 3'd1 && arrived != 2'b00) || arrived == 2'b11;
  end

  // credit check
  logic [SLICES-1:0] credit_one;
  logic [SLICES-1:0] credit_two;
  logic [SLICES-1:0] first_target;
  logic [SLICES-1:0] second_target;
  logic              same_target;
  logic              send_first;
  logic              send_second;

  assign first_target = SLICES'(1) << first.slice;
  assign second_target = SLICES'(1) << second.slice;
  assign same_target = first.slice == second.slice;

  assign send_first = first_valid && (first_target & credit_one) != '0;
  assign send_second = send_first && second_valid
                       && (second_target & (same_target ? credit_two : credit_one)) != '0;

  // credit counters
  // The flags hold credit >= 1 and credit >= 2 as registers, so the send
  // decision never waits for the counter arithmetic.
  logic [SLICES-1:0][3:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {SLICES{4'(CREDITS)}};
      credit_one <= '1;
      credit_two <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [3:0] restored;
        logic [3:0] spent;
        logic [3:0] remaining;

        restored = credit[s] + (slices_running ? 4'(pd_credit[s]) : 4'd0);
        spent = 4'(send_first & first_target[s]) + 4'(send_second & second_target[s]);
        remaining = restored - spent;
        credit[s] <= remaining;
        credit_one[s] <= remaining >= 4'd1;
        credit_two[s] <= remaining >= 4'd2;
      end
    end
  end

  // queue pointers and ready
  logic [1:0] sent;
  logic [2:0] queued_next;
  logic [2:0] incoming;

  assign sent = 2'(send_first) + 2'(send_second);
  assign queued_next = queued + 3'(arrived[0]) + 3'(arrived[1]) - 3'(sent);
  assign incoming = 3'(pd0_valid & ready) + 3'(pd1_valid & ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      queued <= '0;
    end else begin
      head <= head + sent;
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (queued_next + incoming) <= 3'd2;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid0 <= '0;
      slice_valid1 <= '0;
    end else begin
      slice_valid0 <= send_first ? first_target : '0;
      slice_valid1 <= send_second ? second_target : '0;
    end
  end

  always_ff @(posedge clk) begin
    slice_data0 <= first.desc;
    slice_data1 <= second.desc;
  end

endmodule
