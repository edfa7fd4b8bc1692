// Holds the expired context that waits for a flush slot and counts how long
// it has waited; after flush_wait cycles the flush is forced into the next
// advance.
module flush_arbiter
  import rsc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,

  input  logic [7:0] flush_wait,
  input  logic   expired,
  input  index_t expired_index,
  input  logic   issued,

  output logic   pending,
  output index_t pending_index,
  output logic   forced
);

  logic [7:0] waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waited <= '0;
    end else if (!pending) begin
      pending <= expired;
      waited <= '0;
    end else if (issued) begin
      pending <= 1'b0;
    end else if (waited != 8'hff) begin
      waited <= waited + 8'd1;
    end
  end

  // index is only read while pending
  always_ff @(posedge clk) begin
    if (!pending) begin
      pending_index <= expired_index;
    end
  end

  assign forced = pending & (waited >= flush_wait);

endmodule
