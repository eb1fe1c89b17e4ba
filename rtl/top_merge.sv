// Merge chain of one slice row. Each slice's output is held in its tap
// register. Stage 1 merges taps 0 and 1 with equal weights and stage 2 adds
// tap 2 at one part in three. The last stage, which adds tap 3 at one part in
// four, holds the write-channel registers and sits in top_fbw. Stage 1 is a
// plain register whose ready comes from stage 2's flops over one hop, and
// stages 2 and 3 are skid buffers, so no ready path crosses more than two hops.
module top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  input  logic [3:0]        slice_valid,
  output logic [3:0]        slice_ready,
  input  logic [3:0][159:0] slice_data,
  input  logic [3:0][35:0]  slice_addr,

  output logic              chain_valid,
  input  logic              chain_ready,
  output logic [195:0]      chain_word,

  output logic              tap_valid,
  input  logic              tap_ready,
  output logic [195:0]      tap_word
);

  // Slice taps
  logic [3:0]        held_valid;
  logic [3:0]        held_ready;
  logic [3:0][195:0] held_word;

  for (genvar s = 0; s < 4; s++) begin : g_tap
    top_merge_tap u_tap (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .in_valid  (slice_valid[s]),
      .in_ready  (slice_ready[s]),
      .in_word   ({slice_addr[s], slice_data[s]}),
      .out_valid (held_valid[s]),
      .out_ready (held_ready[s]),
      .out_word  (held_word[s])
    );
  end

  // Chain stages
  logic         stage1_valid;
  logic         stage1_ready;
  logic [195:0] stage1_word;

  top_merge_stage #(
    .THROUGH_WEIGHT (1),
    .SPARE          (1'b0)
  ) u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .through_valid (held_valid[0]),
    .through_ready (held_ready[0]),
    .through_word  (held_word[0]),
    .local_valid   (held_valid[1]),
    .local_ready   (held_ready[1]),
    .local_word    (held_word[1]),
    .out_valid     (stage1_valid),
    .out_ready     (stage1_ready),
    .out_word      (stage1_word)
  );

  top_merge_stage #(
    .THROUGH_WEIGHT (2),
    .SPARE          (1'b1)
  ) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .through_valid (stage1_valid),
    .through_ready (stage1_ready),
    .through_word  (stage1_word),
    .local_valid   (held_valid[2]),
    .local_ready   (held_ready[2]),
    .local_word    (held_word[2]),
    .out_valid     (chain_valid),
    .out_ready     (chain_ready),
    .out_word      (chain_word)
  );

  // Tap 3 joins in top_fbw
  assign tap_valid = held_valid[3];
  assign held_ready[3] = tap_ready;
  assign tap_word = held_word[3];

endmodule
