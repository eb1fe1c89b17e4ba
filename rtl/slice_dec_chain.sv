// Shift chain of side records for slice_dec, one clock gate for the chain
module slice_dec_chain #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] shift_in,
  output logic [WIDTH-1:0] shift_out
);

  logic             chain_clock;
  logic [WIDTH-1:0] entry [DEPTH];

  clock_gate u_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (test_en),
    .gclk    (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    entry[0] <= shift_in;
    for (int i = 1; i < DEPTH; i++) begin
      entry[i] <= entry[i - 1];
    end
  end

  assign shift_out = entry[DEPTH - 1];

endmodule
