// Scan ports of the top and of the slice chains
module top_scan (
  input  logic [33:0]     scan_in,
  output logic [33:0]     scan_out,
  output logic [7:0][3:0] slice_scan_in,
  input  logic [7:0][3:0] slice_scan_out
);

  // Top chains 0 and 1, stitched by the flow
  assign scan_out[1:0] = 2'b00;

  // Chain 2 + 4s + c is chain c of slice s
  assign slice_scan_in = scan_in[33:2];
  assign scan_out[33:2] = slice_scan_out;

endmodule
