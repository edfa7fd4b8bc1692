// Output side of the slice. Each advance hands over up to four descriptors
// in fixed places (lane 0 closed and passed, lane 1 closed and passed). The
// cd0 and cd1 registers take up to two a cycle, in order, from the oldest
// stored row or straight from the advance; what is left waits in one of two
// rows. The pipeline advances only while a row will be free for the advance
// after the current one.
module slice_egress
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  advance,

  input  logic [ROW_SLOTS-1:0]  emit_valid,
  input  coalesced_desc_t [ROW_SLOTS-1:0] emit_desc,

  output logic                  cd0_valid,
  output coalesced_desc_t       cd0_data,
  input  logic                  cd0_ready,
  output logic                  cd1_valid,
  output coalesced_desc_t       cd1_data,
  input  logic                  cd1_ready,

  output logic [1:0]            emitted_events
);

  coalesced_desc_t [ROW_SLOTS-1:0] row_data [EGRESS_ROWS];
  logic [ROW_SLOTS-1:0]            row_mask [EGRESS_ROWS];
  logic                            head;
  logic [1:0]                      rows;

  // output handshake
  logic taken0;
  logic taken1;
  logic keep0;
  logic shift;
  logic [1:0] remaining;

  assign taken0 = cd0_valid && cd0_ready;
  assign taken1 = cd1_valid && cd0_ready && cd1_ready;
  assign keep0 = cd0_valid && !taken0;
  assign shift = taken0 && cd1_valid && !taken1;
  assign emitted_events = 2'(taken0) + 2'(taken1);

  always_comb begin
    if (keep0) begin
      remaining = cd1_valid ? 2'd2 : 2'd1;
    end else begin
      remaining = shift ? 2'd1 : 2'd0;
    end
  end

  // next two descriptors of the oldest row
  logic                            incoming;
  logic                            from_store;
  logic [ROW_SLOTS-1:0]            source_mask;
  coalesced_desc_t [ROW_SLOTS-1:0] source_desc;
  logic [ROW_SLOTS-1:0]            first;
  logic [ROW_SLOTS-1:0]            second;
  logic                            fill_first;
  logic                            fill_second;
  logic [ROW_SLOTS-1:0]            left_mask;
  coalesced_desc_t                 first_desc;
  coalesced_desc_t                 second_desc;

  assign incoming = advance && emit_valid != '0;
  assign from_store = rows != 2'd0;
  assign source_mask = from_store ? row_mask[head] : (incoming ? emit_valid : '0);
  assign source_desc = from_store ? row_data[head] : emit_desc;

  always_comb begin
    logic found_first;
    logic found_second;
    found_first = 1'b0;
    found_second = 1'b0;
    first = '0;
    second = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      if (source_mask[s] && found_first && !found_second) begin
        second[s] = 1'b1;
        found_second = 1'b1;
      end
      if (source_mask[s] && !found_first) begin
        first[s] = 1'b1;
        found_first = 1'b1;
      end
    end
    fill_first = found_first && remaining != 2'd2;
    fill_second = found_second && remaining == 2'd0;
    left_mask = source_mask & ~(first & {ROW_SLOTS{fill_first}})
                            & ~(second & {ROW_SLOTS{fill_second}});

    first_desc = '0;
    second_desc = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      first_desc |= source_desc[s] & {SCD_WIDTH{first[s]}};
      second_desc |= source_desc[s] & {SCD_WIDTH{second[s]}};
    end
  end

  // cd registers
  logic cd0_load;
  logic cd1_load;
  logic cd0_clk;
  logic cd1_clk;

  assign cd0_load = !keep0;
  assign cd1_load = remaining != 2'd2;

  clock_gate u_cd0_gate (
    .clk         (clk),
    .enable      (cd0_load),
    .test_enable (scan_en),
    .gated_clk   (cd0_clk)
  );

  clock_gate u_cd1_gate (
    .clk         (clk),
    .enable      (cd1_load),
    .test_enable (scan_en),
    .gated_clk   (cd1_clk)
  );

  always_ff @(posedge cd0_clk) begin
    cd0_data <= shift ? cd1_data : first_desc;
  end

  always_ff @(posedge cd1_clk) begin
    cd1_data <= remaining == 2'd1 ? first_desc : second_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd0_valid <= 1'b0;
      cd1_valid <= 1'b0;
    end else begin
      cd0_valid <= keep0 || shift || fill_first;
      cd1_valid <= remaining == 2'd2
                || (remaining == 2'd1 && fill_first)
                || (remaining == 2'd0 && fill_second);
    end
  end

  // stored rows
  logic                 head_done;
  logic [ROW_SLOTS-1:0] store_mask;
  logic                 store;
  logic                 tail;
  logic [1:0]           rows_next;

  assign head_done = from_store && left_mask == '0;
  assign store_mask = from_store ? emit_valid : left_mask;
  assign store = incoming && store_mask != '0;
  assign tail = head ^ rows[0];
  assign rows_next = rows - 2'(head_done) + 2'(store);

  for (genvar r = 0; r < EGRESS_ROWS; r++) begin : g_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (store && tail == 1'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    coalesced_desc_t [ROW_SLOTS-1:0] stored;

    always_ff @(posedge row_clk) begin
      stored <= emit_desc;
    end

    assign row_data[r] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_mask[r] <= '0;
      end else if (store && tail == 1'(r)) begin
        row_mask[r] <= store_mask;
      end else if (from_store && head == 1'(r)) begin
        row_mask[r] <= left_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      rows <= '0;
      advance <= 1'b0;
    end else begin
      head <= head ^ head_done;
      rows <= rows_next;
      advance <= rows_next <= 2'd1;
    end
  end

endmodule
