// Two-flop synchroniser, no reset
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
