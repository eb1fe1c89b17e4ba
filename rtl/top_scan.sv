// Scan ports of the top and of the slice chains
module top_scan (
  input  logic            clk,
  input  logic [33:0]     scan_in,
  output logic [33:0]     scan_out,
  output logic [7:0][3:0] slice_scan_in,
  input  logic [7:0][3:0] slice_scan_out
);

  // Top chains 0 and 1, stitched by the flow
  assign scan_out[1:0] = 2'b00;

  // Chain 2 + 4s + c is chain c of slice s
  assign slice_scan_in = scan_in[33:2];

  // Each slice chain leaves through two registers, one beside the slice's
  // scan pins and one beside its scan_out pin at the east edge. The run
  // between them crosses up to 900 um of die, and after the slice's own
  // scan_out arc too little of the cycle is left to cover it in one. In
  // shift they are two more stages of the chain, so they have no reset.
  logic [7:0][3:0] chain_exit;
  logic [7:0][3:0] chain_end;

  always_ff @(posedge clk) begin
    chain_exit <= slice_scan_out;
    chain_end <= chain_exit;
  end

  assign scan_out[33:2] = chain_end;

endmodule
