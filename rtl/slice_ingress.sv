// Input queue and issue stage (S0) of the slice. The queue is written
// straight from the broadcast, up to two descriptors a cycle, and is kept as
// an even and an odd half so that the two head entries come out of two 4:1
// selects. At each advance S0 takes up to two operations in order, decides
// which of them need a read of their bank and which bank conflicts hold lane
// 1 back, and places a waiting flush into lane 1 when its bank is free.
module slice_ingress
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  pd0_valid,
  input  slice_desc_t           pd0_data,
  input  logic                  pd1_valid,
  input  slice_desc_t           pd1_data,
  output logic [1:0]            pd_credit,

  // operations in S1, S2 and S3, which hold back a read
  input  logic [5:0]            ahead_live,
  input  index_t [5:0]          ahead_index,

  input  logic                  flush_pending,
  input  index_t                flush_index,
  input  logic                  flush_forced,
  output logic                  flush_issued,

  output logic [1:0]            s0_live,
  output slice_op_t [1:0]       s0_op,
  output logic [1:0]            read_enable,
  output logic [1:0][ROW_BITS-1:0] read_row
);

  localparam int HALF = QUEUE_DEPTH / 2;

  logic [2:0]           head;
  logic [2:0]           tail;
  logic [QUEUE_BITS-1:0] count;
  slice_desc_t          even_entry [HALF];
  slice_desc_t          odd_entry [HALF];

  // queue write
  logic [2:0]           tail_next;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_takes_lane0;
  logic [1:0]           arrivals;

  assign tail_next = tail + 3'd1;
  assign arrivals = 2'(pd0_valid) + 2'(pd1_valid);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_write[i] = (3'(i) == tail && arrivals != 2'd0)
                     || (3'(i) == tail_next && arrivals == 2'd2);
      entry_takes_lane0[i] = 3'(i) == tail && pd0_valid;
    end
  end

  for (genvar s = 0; s < HALF; s++) begin : g_slot
    logic even_clk;
    logic odd_clk;

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (entry_write[2*s]),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (entry_write[2*s+1]),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    slice_desc_t even_stored;
    slice_desc_t odd_stored;

    always_ff @(posedge even_clk) begin
      even_stored <= entry_takes_lane0[2*s] ? pd0_data : pd1_data;
    end

    always_ff @(posedge odd_clk) begin
      odd_stored <= entry_takes_lane0[2*s+1] ? pd0_data : pd1_data;
    end

    assign even_entry[s] = even_stored;
    assign odd_entry[s] = odd_stored;
  end

  // queue head
  slice_desc_t even_head;
  slice_desc_t odd_head;
  slice_desc_t head0;
  slice_desc_t head1;
  index_t      even_index;
  index_t      odd_index;
  logic        even_ahead;
  logic        odd_ahead;
  index_t      index0;
  index_t      index1;
  logic        ahead0;
  logic        ahead1;

  assign even_head = even_entry[head[2:1] + 2'(head[0])];
  assign odd_head = odd_entry[head[2:1]];
  assign even_index = {even_head.bank, even_head.row};
  assign odd_index = {odd_head.bank, odd_head.row};

  // An operation already in S0 to S3 will be in the scoreboard at the
  // head's own S3, so the head needs no read of its row.
  always_comb begin
    even_ahead = 1'b0;
    odd_ahead = 1'b0;
    for (int k = 0; k < 2; k++) begin
      even_ahead |= s0_live[k] && {s0_op[k].desc.bank, s0_op[k].desc.row} == even_index;
      odd_ahead |= s0_live[k] && {s0_op[k].desc.bank, s0_op[k].desc.row} == odd_index;
    end
    for (int k = 0; k < 6; k++) begin
      even_ahead |= ahead_live[k] && ahead_index[k] == even_index;
      odd_ahead |= ahead_live[k] && ahead_index[k] == odd_index;
    end
  end

  assign head0 = head[0] ? odd_head : even_head;
  assign head1 = head[0] ? even_head : odd_head;
  assign index0 = head[0] ? odd_index : even_index;
  assign index1 = head[0] ? even_index : odd_index;
  assign ahead0 = head[0] ? odd_ahead : even_ahead;
  assign ahead1 = head[0] ? even_ahead : odd_ahead;

  // issue
  logic present0;
  logic present1;
  logic read0;
  logic read1;
  logic flush_bank;
  logic flush_blocks0;
  logic pair_conflict;
  logic take0;
  logic take1;
  logic take_flush;
  logic [1:0] taken;

  assign present0 = count != '0;
  assign present1 = count > QUEUE_BITS'(1);
  assign read0 = !ahead0;
  assign read1 = !ahead1 && index1 != index0;
  assign flush_bank = flush_index[INDEX_BITS-1];
  assign flush_blocks0 = read0 && head0.bank == flush_bank;
  assign pair_conflict = head1.bank == head0.bank && head1.row != head0.row;

  assign take0 = present0 && !(flush_forced && flush_blocks0);
  assign take1 = take0 && present1 && !flush_forced && !pair_conflict;
  assign take_flush = flush_pending && !take1 && !(take0 && flush_blocks0);
  assign taken = advance ? 2'(take0) + 2'(take1) : 2'd0;
  assign flush_issued = advance && take_flush;

  // read ports
  slice_op_t   lane1_op;
  logic        lane0_reads;
  logic        lane1_reads;
  logic [1:0]  bank_read;
  logic [1:0][ROW_BITS-1:0] bank_row;

  always_comb begin
    lane1_op.flush = take_flush;
    lane1_op.desc = head1;
    if (take_flush) begin
      {lane1_op.desc.bank, lane1_op.desc.row} = flush_index;
    end
  end

  assign lane0_reads = take0 && read0;
  assign lane1_reads = take_flush || (take1 && read1);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = (lane0_reads && head0.bank == 1'(b))
                  || (lane1_reads && lane1_op.desc.bank == 1'(b));
      bank_row[b] = (lane0_reads && head0.bank == 1'(b)) ? head0.row : lane1_op.desc.row;
    end
  end

  // queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      pd_credit <= '0;
    end else begin
      head <= head + 3'(taken);
      tail <= tail + 3'(arrivals);
      count <= count + QUEUE_BITS'(arrivals) - QUEUE_BITS'(taken);
      pd_credit <= taken;
    end
  end

  // S0 register
  logic s0_clk;
  logic [1:0] s0_read;

  clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_op[0] <= '{flush: 1'b0, desc: head0};
    s0_op[1] <= lane1_op;
    read_row <= bank_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_live <= '0;
      s0_read <= '0;
    end else if (advance) begin
      s0_live <= {take1 || take_flush, take0};
      s0_read <= bank_read;
    end
  end

  assign read_enable = s0_read & {2{advance}};

endmodule
