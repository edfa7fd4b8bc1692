// Expiry timer of the slice contexts. A cycle counter advances a 2-bit
// epoch every epoch_cycles cycles, and a pointer visits one context per
// cycle. A valid context whose stamp lags the epoch by two or more is handed
// to the flush arbiter, and the pointer waits until that flush has issued.
// The valid bit and stamp at the pointer are looked up a cycle ahead, in the
// next state of the arrays, so the wide lookup ends in a register.
module timer_wheel
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [23:0]           epoch_cycles,
  input  logic [CONTEXTS-1:0]   valid_next,
  input  logic [CONTEXTS-1:0][1:0] age_next,
  input  logic                  hold,

  output logic [1:0]            epoch,
  output logic                  expired,
  output index_t                pointer
);

  // cycles of the epoch including this one, so that the epoch end is one
  // compare of two registers
  logic [23:0] cycles_done;
  logic        epoch_end;
  logic        enabled;
  logic [1:0]  distance;

  assign enabled = epoch_cycles != '0;
  assign epoch_end = cycles_done >= epoch_cycles;

  // epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_done <= 24'd1;
      epoch <= '0;
    end else if (!enabled || epoch_end) begin
      cycles_done <= 24'd1;
      if (enabled) begin
        epoch <= epoch + 2'd1;
      end
    end else begin
      cycles_done <= cycles_done + 24'd1;
    end
  end

  // pointer visit
  index_t     visit;
  logic       visit_valid;
  logic [1:0] visit_age;

  assign visit = !rst_n ? '0 : (hold ? pointer : pointer + 8'd1);

  always_ff @(posedge clk) begin
    pointer <= visit;
    visit_valid <= valid_next[visit];
    visit_age <= age_next[visit];
  end

  assign distance = epoch - visit_age;
  assign expired = enabled & visit_valid & distance >= 2'd2;

endmodule
