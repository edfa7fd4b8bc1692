// Input queue and issue stage (S0) of the slice. The queue is written
// straight from the broadcast, up to two descriptors a cycle, through one
// data select for the even and one for the odd entries. Every entry compares
// its index with the operations in flight and with the entry behind it, so the
// issue decision only picks those flags with a one-hot head. At each advance
// S0 takes up to two operations in order, decides which of them need a read
// of their bank and which bank conflicts hold lane 1 back, and places a
// waiting flush into lane 1 when its bank is free.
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

  input  logic                  flush_pending,
  input  index_t                flush_index,
  input  logic                  flush_forced,
  output logic                  flush_issued,

  output logic [1:0]            s0_live,
  output slice_op_t [1:0]       s0_op,
  output logic [1:0]            read_enable,
  output logic [1:0][ROW_BITS-1:0] read_row
);

  localparam int TAIL_BITS = $clog2(QUEUE_DEPTH);

  logic [TAIL_BITS-1:0]   tail;
  logic [QUEUE_BITS-1:0]  count;
  logic [QUEUE_DEPTH-1:0] head;      // one-hot
  slice_desc_t [QUEUE_DEPTH-1:0] entry;

  // queue write
  logic [TAIL_BITS-1:0]   tail_next;
  logic [TAIL_BITS-1:0]   tail_after_two;
  logic [1:0]             arrivals;
  logic [QUEUE_DEPTH-1:0] entry_write;
  slice_desc_t            even_data;
  slice_desc_t            odd_data;

  // the queue is not a power of two deep, so the tail wraps by compare
  assign tail_next = tail == TAIL_BITS'(QUEUE_DEPTH - 1) ? '0 : tail + TAIL_BITS'(1);
  assign tail_after_two = tail_next == TAIL_BITS'(QUEUE_DEPTH - 1) ? '0 : tail_next + TAIL_BITS'(1);
  assign arrivals = 2'(pd0_valid) + 2'(pd1_valid);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_write[i] = (TAIL_BITS'(i) == tail && arrivals != 2'd0)
                    || (TAIL_BITS'(i) == tail_next && arrivals == 2'd2);
    end
  end

  // the first arrival goes to the tail entry, lane 1 of a pair behind it
  assign even_data = (tail[0] || !pd0_valid) ? pd1_data : pd0_data;
  assign odd_data = (tail[0] && pd0_valid) ? pd0_data : pd1_data;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    slice_desc_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= i % 2 == 0 ? even_data : odd_data;
    end

    assign entry[i] = stored;
  end

  // indexes of the operations issued at the last four advances (S0 to S3),
  // kept here beside the queue
  logic [7:0]   flight_live;
  index_t [7:0] flight_index;

  // flags of every entry
  index_t [QUEUE_DEPTH-1:0] index;
  logic [QUEUE_DEPTH-1:0]   bank;
  logic [QUEUE_DEPTH-1:0]   in_flight;
  logic [QUEUE_DEPTH-1:0]   same_behind;
  logic [QUEUE_DEPTH-1:0]   conflict_behind;

  // An operation already in S0 to S3 will be in the scoreboard at the
  // entry's own S3, so the entry needs no read of its row.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      index[i] = {entry[i].bank, entry[i].row};
      bank[i] = entry[i].bank;
      in_flight[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        in_flight[i] |= flight_live[k] && flight_index[k] == index[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic rows_equal;
      logic banks_equal;
      rows_equal = entry[(i+1) % QUEUE_DEPTH].row == entry[i].row;
      banks_equal = entry[(i+1) % QUEUE_DEPTH].bank == entry[i].bank;
      same_behind[i] = banks_equal && rows_equal;
      conflict_behind[i] = banks_equal && !rows_equal;
    end
  end

  // queue head
  // The two head entries are one even and one odd entry, so each comes out
  // of a four-way select and the lanes swap when the head is odd.
  localparam int HALF = QUEUE_DEPTH / 2;

  logic [QUEUE_DEPTH-1:0] head1;
  logic [HALF-1:0]        even_pick;
  logic [HALF-1:0]        odd_pick;
  logic                   head_odd;
  slice_desc_t            even_head;
  slice_desc_t            odd_head;
  slice_desc_t            head0_desc;
  slice_desc_t            head1_desc;

  assign head1 = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};

  always_comb begin
    head_odd = 1'b0;
    even_head = '0;
    odd_head = '0;
    for (int k = 0; k < HALF; k++) begin
      even_pick[k] = head[2*k] || head1[2*k];
      odd_pick[k] = head[2*k+1] || head1[2*k+1];
      head_odd |= head[2*k+1];
      even_head |= entry[2*k] & {SD_WIDTH{even_pick[k]}};
      odd_head |= entry[2*k+1] & {SD_WIDTH{odd_pick[k]}};
    end
    head0_desc = head_odd ? odd_head : even_head;
    head1_desc = head_odd ? even_head : odd_head;
  end

  // issue
  logic present0;
  logic present1;
  logic read0;
  logic read1;
  logic bank0;
  logic flush_bank;
  logic flush_blocks0;
  logic pair_conflict;
  logic take0;
  logic take1;
  logic take_flush;
  logic [1:0] taken;

  assign present0 = count != '0;
  assign present1 = count > QUEUE_BITS'(1);
  assign read0 = (head & in_flight) == '0;
  assign read1 = (head1 & in_flight) == '0 && (head & same_behind) == '0;
  assign bank0 = (head & bank) != '0;
  assign flush_bank = flush_index[INDEX_BITS-1];
  assign flush_blocks0 = read0 && bank0 == flush_bank;
  assign pair_conflict = (head & conflict_behind) != '0;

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
    lane1_op.desc = head1_desc;
    if (take_flush) begin
      {lane1_op.desc.bank, lane1_op.desc.row} = flush_index;
    end
  end

  assign lane0_reads = take0 && read0;
  assign lane1_reads = take_flush || (take1 && read1);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = (lane0_reads && bank0 == 1'(b))
                  || (lane1_reads && lane1_op.desc.bank == 1'(b));
      bank_row[b] = (lane0_reads && bank0 == 1'(b)) ? head0_desc.row : lane1_op.desc.row;
    end
  end

  // queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= QUEUE_DEPTH'(1);
      tail <= '0;
      count <= '0;
      pd_credit <= '0;
    end else begin
      case (taken)
        2'd1: head <= head1;
        2'd2: head <= {head[QUEUE_DEPTH-3:0], head[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
        default: ;
      endcase
      case (arrivals)
        2'd1: tail <= tail_next;
        2'd2: tail <= tail_after_two;
        default: ;
      endcase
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
    s0_op[0] <= '{flush: 1'b0, desc: head0_desc};
    s0_op[1] <= lane1_op;
    read_row <= bank_row;
    flight_index[7:2] <= flight_index[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_live <= '0;
      s0_read <= '0;
      flight_live[7:2] <= '0;
    end else if (advance) begin
      s0_live <= {take1 || take_flush, take0};
      s0_read <= bank_read;
      flight_live[7:2] <= flight_live[5:0];
    end
  end

  assign flight_live[1:0] = s0_live;
  for (genvar k = 0; k < 2; k++) begin : g_flight
    assign flight_index[k] = {s0_op[k].desc.bank, s0_op[k].desc.row};
  end

  assign read_enable = s0_read & {2{advance}};

endmodule
