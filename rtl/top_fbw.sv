// Last merge stage of a row and its frame-buffer write channel
module top_fbw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [195:0] chain_word,

  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [195:0] tap_word,

  output logic         fbw_valid,
  input  logic         fbw_ready,
  output logic [35:0]  fbw_addr,
  output logic [255:0] fbw_data
);

  // Output registers
  logic [195:0] block_word;

  top_merge_stage #(
    .THROUGH_WEIGHT (3),
    .SPARE          (1'b1),
    .LATE_READY     (1'b1)
  ) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .through_valid (chain_valid),
    .through_ready (chain_ready),
    .through_word  (chain_word),
    .local_valid   (tap_valid),
    .local_ready   (tap_ready),
    .local_word    (tap_word),
    .out_valid     (fbw_valid),
    .out_ready     (fbw_ready),
    .out_word      (block_word)
  );

  // Samples to 16-bit containers, sample n = 4*i + j of the block
  assign fbw_addr = block_word[195:160];

  for (genvar n = 0; n < 16; n++) begin : g_sample
    assign fbw_data[16*n +: 16] = {block_word[10*n +: 10], 6'b000000};
  end

endmodule
