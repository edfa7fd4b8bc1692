// Egress tree node that merges two two-lane inputs onto one two-lane output.
// Descriptors wait in a four-entry queue whose first two entries are the
// registered output lanes, so lane 0 is always the oldest and each input keeps
// its order. The input readies are registered and promise room for two
// arrivals, which the queue has whenever at most two entries stay held after
// an edge. Bit WIDTH of an output descriptor is set for the odd input.
module merge_node #(
  parameter int WIDTH = 196
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             output_rst_n,
  input  logic             scan_en,

  input  logic [1:0]       even_valid,
  input  logic [WIDTH-1:0] even_data0,
  input  logic [WIDTH-1:0] even_data1,
  output logic [1:0]       even_ready,

  input  logic [1:0]       odd_valid,
  input  logic [WIDTH-1:0] odd_data0,
  input  logic [WIDTH-1:0] odd_data1,
  output logic [1:0]       odd_ready,

  output logic [1:0]       out_valid,
  output logic [WIDTH:0]   out_data0,
  output logic [WIDTH:0]   out_data1,
  input  logic [1:0]       out_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] held;
  logic [WIDTH:0]   entry [DEPTH];

  // arrivals
  logic       even_take0;
  logic       even_take1;
  logic       odd_take0;
  logic       odd_take1;
  logic [1:0] arrivals;

  assign even_take0 = even_ready[0] & even_valid[0];
  assign even_take1 = even_ready[1] & even_valid[1];
  assign odd_take0 = odd_ready[0] & odd_valid[0];
  assign odd_take1 = odd_ready[1] & odd_valid[1];

  assign arrivals = 2'(even_take0) + 2'(even_take1) + 2'(odd_take0) + 2'(odd_take1);

  // departures
  logic [1:0] departures;

  always_comb begin
    if (held[1] && out_ready[1] && out_ready[0]) begin
      departures = 2'd2;
    end else if (held[0] && out_ready[0]) begin
      departures = 2'd1;
    end else begin
      departures = 2'd0;
    end
  end

  // queue after departures
  logic [DEPTH-1:0] kept;

  always_comb begin
    unique case (departures)
      2'd1: kept = {1'b0, held[DEPTH-1:1]};
      2'd2: kept = {2'b00, held[DEPTH-1:2]};
      default: kept = held;
    endcase
  end

  // arrivals fill the first free entries
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] held_next;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      first_free[p] = !kept[p] && (p == 0 || kept[p-1]);
      second_free[p] = p > 0 && !kept[p-1] && (p == 1 || kept[p-2]);
      held_next[p] = kept[p] || (first_free[p] && arrivals != 2'd0) || (second_free[p] && arrivals == 2'd2);
      load[p] = held_next[p] && (departures != 2'd0 || !held[p]);
    end
  end

  // entry sources
  // Each entry is a one-hot AND-OR of its sources. Arrivals only come at an
  // edge with at most two entries held, since only then is a grant given, so
  // the last entry never takes the first arrival.
  logic [WIDTH:0] entry_next [DEPTH];

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      logic from_next;
      logic from_after_next;
      logic first_slot;
      logic from_even0;
      logic from_even1;
      logic from_odd0;
      logic from_odd1;

      from_next = kept[p] && departures == 2'd1;
      from_after_next = kept[p] && departures == 2'd2;
      first_slot = first_free[p] && p < DEPTH - 1;
      from_even0 = even_take0 && first_slot;
      from_even1 = even_take1 && second_free[p];
      from_odd0 = odd_take0 && (even_take0 ? second_free[p] : first_slot);
      from_odd1 = odd_take1 && second_free[p];

      entry_next[p] = ({(WIDTH+1){from_even0}} & {1'b0, even_data0})
                    | ({(WIDTH+1){from_even1}} & {1'b0, even_data1})
                    | ({(WIDTH+1){from_odd0}} & {1'b1, odd_data0})
                    | ({(WIDTH+1){from_odd1}} & {1'b1, odd_data1});

      if (p + 1 < DEPTH) begin
        entry_next[p] = entry_next[p] | ({(WIDTH+1){from_next}} & entry[p+1]);
      end

      if (p + 2 < DEPTH) begin
        entry_next[p] = entry_next[p] | ({(WIDTH+1){from_after_next}} & entry[p+2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      held[1:0] <= '0;
    end else begin
      held[1:0] <= held_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[DEPTH-1:2] <= '0;
    end else begin
      held[DEPTH-1:2] <= held_next[DEPTH-1:2];
    end
  end

  // entry storage
  for (genvar p = 0; p < DEPTH; p++) begin : g_entry
    logic           entry_clk;
    logic [WIDTH:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[p];
    end

    assign entry[p] = stored;
  end

  assign out_valid = held[1:0];
  assign out_data0 = entry[0];
  assign out_data1 = entry[1];

  // grants for the next cycle
  // An input that shows a descriptor now is taken as busy in the next cycle
  // too. One busy input gets both lanes, and two busy or two idle inputs get
  // one lane each, which splits the output evenly between them.
  logic grant_room;
  logic even_busy;
  logic odd_busy;

  assign grant_room = !held_next[2];
  assign even_busy = even_valid[0];
  assign odd_busy = odd_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_ready <= '0;
      odd_ready <= '0;
    end else if (!grant_room) begin
      even_ready <= '0;
      odd_ready <= '0;
    end else if (even_busy && !odd_busy) begin
      even_ready <= 2'b11;
      odd_ready <= 2'b00;
    end else if (odd_busy && !even_busy) begin
      even_ready <= 2'b00;
      odd_ready <= 2'b11;
    end else begin
      even_ready <= 2'b01;
      odd_ready <= 2'b01;
    end
  end

endmodule
