// Output register of one slice at its spine tap
module top_merge_tap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [195:0] in_word,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [195:0] out_word
);

  logic load;
  logic valid_next;
  logic word_clk;

  assign load = in_valid & in_ready;
  assign valid_next = (out_valid & ~out_ready) | load;

  // The ready to the slice leaves a flop, so the tap takes at most one block
  // every two cycles, about three times the mean rate of a busy slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      out_valid <= valid_next;
      in_ready <= ~valid_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= in_word;
  end

endmodule
