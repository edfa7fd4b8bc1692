// Adds a payload sum to a context checksum in ones' complement with one
// end-around carry; the addend is byte-swapped when it starts on an odd byte.
module checksum_fold (
  input  logic [15:0] base,
  input  logic [15:0] addend,
  input  logic        odd,
  output logic [15:0] sum
);

  logic [15:0] aligned;
  logic [16:0] total;

  assign aligned = odd ? {addend[7:0], addend[15:8]} : addend;
  assign total = {1'b0, base} + {1'b0, aligned};
  assign sum = total[15:0] + 16'(total[16]);

endmodule
