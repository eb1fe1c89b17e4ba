// Reset synchroniser and the registered reset branches of the cluster
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] slice_rst_n,
  output logic       top_rst_n
);

  logic sync_rst_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  // One flop a branch, all at the same depth, so the slices and the top logic
  // see the pin rise three edges later, on the same edge
  always_ff @(posedge clk) begin
    slice_rst_n <= {8{sync_rst_n}};
    top_rst_n <= sync_rst_n;
  end

endmodule
