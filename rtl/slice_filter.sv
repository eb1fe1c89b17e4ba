// Tap-and-clip array of the slice, with every decision of the five standards'
// filters made inside it. A segment presented with in_valid at edge 1 leaves
// at edge 6 (out_valid high in the cycle after edge 6), five cycles later, and
// each lane takes one line through sums, decisions, tap sums and clip at
// edges 2 to 5, lines 2 and 3 one cycle behind lines 0 and 1. With LINES = 2
// two lanes serve both line pairs, so a segment may issue only every second
// cycle, while LINES = 4 takes a segment every cycle. HEVC and VVC decide once
// a segment from lines 0 and 3 at edges 2 and 3 (VVC 4:2:0 chroma once a line
// pair).
//
// The segment flags that the first stage needs (CTB boundary, VVC large
// block, long filter lengths) are decoded from the next_* ports, which carry
// std, chroma, len_p and len_q one cycle ahead of in_valid, and registered,
// so that the first stage starts from registers.
module slice_filter #(
  parameter int LINES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [2:0] std,
  input  logic       chroma,
  input  logic [2:0] bs,
  input  logic [2:0] len_p,
  input  logic [2:0] len_q,
  input  logic [2:0] next_std,
  input  logic       next_chroma,
  input  logic [2:0] next_len_p,
  input  logic [2:0] next_len_q,
  input  logic [9:0] t0,
  input  logic [9:0] t1,
  input  logic [9:0] t2,
  input  logic [9:0] line [4][16],
  output logic       out_valid,
  output logic [9:0] out_line [4][16]
);

  if (LINES != 2 && LINES != 4) begin : lines_check
    $fatal(1, "slice_filter supports LINES = 2 or 4");
  end

  localparam int LANES = LINES == 4 ? 4 : 2;

  logic [159:0] in_row [4];

  for (genvar i = 0; i < 4; i++) begin : pack
    for (genvar k = 0; k < 16; k++) begin : sample
      assign in_row[i][10*k +: 10] = line[i][k];
    end
  end

  // Valid pipeline, edges 2 to 6
  logic [6:2] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:2], in_valid};
    end
  end

  assign out_valid = valid[6];

  if (LINES == 2) begin : issue_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid && valid[2]));
      end
    end
  end

  // Copies for the second line pair, edge 2
  logic [2:0]   std_2;
  logic         chroma_2;
  logic [2:0]   bs_2;
  logic [2:0]   len_p_2;
  logic [2:0]   len_q_2;
  logic [159:0] row_2 [2];

  always_ff @(posedge clk) begin
    std_2 <= std;
    chroma_2 <= chroma;
    bs_2 <= bs;
    len_p_2 <= len_p;
    len_q_2 <= len_q;
    row_2[0] <= in_row[2];
    row_2[1] <= in_row[3];
  end

  // Segment flags
  typedef struct packed {
    logic       boundary;
    logic       large_p;
    logic       large_q;
    logic       seven_p;
    logic       seven_q;
    logic [2:0] length_p;
    logic [2:0] length_q;
    logic [4:0] form_p;
    logic [4:0] form_q;
  } flags_t;

  // VVC long filter lengths, the shorter side taken as three, one-hot 7, 5, 3,
  // and the refMiddle form of each side
  function automatic logic [2:0] long_length(input logic [2:0] length);
    return {length == 3'd7, length == 3'd5, length != 3'd7 && length != 3'd5};
  endfunction

  function automatic logic [4:0] middle_form(input logic [2:0] near, input logic [2:0] far);
    logic seven;
    logic three;
    logic mixed;
    seven = near[2] && !far[1];
    three = near[0] && far[2];
    mixed = (near[0] || far[0]) && !seven && !three;
    return {seven, !seven && !three && !mixed && !(near[1] && far[1]), near[1] && far[1], mixed, three};
  endfunction

  function automatic flags_t decode(input logic [2:0] std_in, input logic chroma_in,
                                    input logic [2:0] len_p_in, input logic [2:0] len_q_in);
    logic vvc_luma;
    vvc_luma = std_in == dbf_pkg::STD_VVC && !chroma_in;
    decode.boundary = std_in == dbf_pkg::STD_VVC && chroma_in && len_p_in < 3'd3 && len_q_in >= 3'd3;
    decode.large_p = vvc_luma && len_p_in > 3'd3;
    decode.large_q = vvc_luma && len_q_in > 3'd3;
    decode.seven_p = len_p_in == 3'd7;
    decode.seven_q = len_q_in == 3'd7;
    decode.length_p = long_length(len_p_in);
    decode.length_q = long_length(len_q_in);
    decode.form_p = middle_form(decode.length_p, decode.length_q);
    decode.form_q = middle_form(decode.length_q, decode.length_p);
  endfunction

  flags_t flags;
  flags_t flags_2;

  always_ff @(posedge clk) begin
    flags <= decode(next_std, next_chroma, next_len_p, next_len_q);
  end

  always_ff @(posedge clk) begin
    flags_2 <= flags;
  end

  // Gradients of all four lines, edge 2. Lines 1 and 2 serve chroma only
  // and have no large-block terms.
  logic [10:0] dp [4];
  logic [10:0] dq [4];
  logic [10:0] flat [4];
  logic [9:0]  step [4];
  logic [11:0] dp_long_base [4];
  logic [10:0] dp_long_ones [4];
  logic [1:0]  dp_long_bits [4];
  logic [11:0] dq_long_base [4];
  logic [10:0] dq_long_ones [4];
  logic [1:0]  dq_long_bits [4];
  logic [11:0] flat_long_p_base [4];
  logic [10:0] flat_long_p_far [4];
  logic [10:0] flat_long_p_end [4];
  logic [3:0]  flat_long_p_bits [4];
  logic [11:0] flat_long_q_base [4];
  logic [10:0] flat_long_q_far [4];
  logic [10:0] flat_long_q_end [4];
  logic [3:0]  flat_long_q_bits [4];

  for (genvar k = 0; k < 4; k++) begin : gradient
    localparam bit OUTER = k == 0 || k == 3;

    logic [10:0]  dp_next;
    logic [10:0]  dq_next;
    logic [10:0]  flat_next;
    logic [9:0]   step_next;
    logic [11:0]  dp_long_base_next;
    logic [10:0]  dp_long_ones_next;
    logic [1:0]   dp_long_bits_next;
    logic [11:0]  dq_long_base_next;
    logic [10:0]  dq_long_ones_next;
    logic [1:0]   dq_long_bits_next;
    logic [11:0]  flat_long_p_base_next;
    logic [10:0]  flat_long_p_far_next;
    logic [10:0]  flat_long_p_end_next;
    logic [3:0]   flat_long_p_bits_next;
    logic [11:0]  flat_long_q_base_next;
    logic [10:0]  flat_long_q_far_next;
    logic [10:0]  flat_long_q_end_next;
    logic [3:0]   flat_long_q_bits_next;

    slice_filter_gradient u_gradient (
      .line             (in_row[k]),
      .large_p          (OUTER && flags.large_p),
      .large_q          (OUTER && flags.large_q),
      .seven_p          (OUTER && flags.seven_p),
      .seven_q          (OUTER && flags.seven_q),
      .boundary         (flags.boundary),
      .dp               (dp_next),
      .dq               (dq_next),
      .flat             (flat_next),
      .step             (step_next),
      .dp_long_base     (dp_long_base_next),
      .dp_long_ones     (dp_long_ones_next),
      .dp_long_bits     (dp_long_bits_next),
      .dq_long_base     (dq_long_base_next),
      .dq_long_ones     (dq_long_ones_next),
      .dq_long_bits     (dq_long_bits_next),
      .flat_long_p_base (flat_long_p_base_next),
      .flat_long_p_far  (flat_long_p_far_next),
      .flat_long_p_end  (flat_long_p_end_next),
      .flat_long_p_bits (flat_long_p_bits_next),
      .flat_long_q_base (flat_long_q_base_next),
      .flat_long_q_far  (flat_long_q_far_next),
      .flat_long_q_end  (flat_long_q_end_next),
      .flat_long_q_bits (flat_long_q_bits_next)
    );

    always_ff @(posedge clk) begin
      dp[k] <= dp_next;
      dq[k] <= dq_next;
      flat[k] <= flat_next;
      step[k] <= step_next;
      dp_long_base[k] <= dp_long_base_next;
      dp_long_ones[k] <= dp_long_ones_next;
      dp_long_bits[k] <= dp_long_bits_next;
      dq_long_base[k] <= dq_long_base_next;
      dq_long_ones[k] <= dq_long_ones_next;
      dq_long_bits[k] <= dq_long_bits_next;
      flat_long_p_base[k] <= flat_long_p_base_next;
      flat_long_p_far[k] <= flat_long_p_far_next;
      flat_long_p_end[k] <= flat_long_p_end_next;
      flat_long_p_bits[k] <= flat_long_p_bits_next;
      flat_long_q_base[k] <= flat_long_q_base_next;
      flat_long_q_far[k] <= flat_long_q_far_next;
      flat_long_q_end[k] <= flat_long_q_end_next;
      flat_long_q_bits[k] <= flat_long_q_bits_next;
    end
  end

  // Segment decision of HEVC and VVC, edge 3 (t0 beta, t1 tC). Every
  // compare is the sign of one sum, to keep it one adder deep.
  logic signed [15:0] beta;
  logic signed [15:0] tc;
  logic               short_on;
  logic               long_on;
  logic               side_p;
  logic               side_q;
  logic [3:0]         sample_on;
  logic [1:0]         sample_long_on;
  logic [1:0]         pair_on;

  assign beta = $signed({6'd0, t0});
  assign tc = $signed({6'd0, t1});

  assign short_on = $signed(16'(dp[0]) + 16'(dq[0]) + 16'(dp[3]) + 16'(dq[3])) - beta < 0;
  // Twice each large-block term
  logic [12:0] dp_long_twice [4];
  logic [12:0] dq_long_twice [4];
  logic [13:0] flat_long_twice [4];

  for (genvar k = 0; k < 4; k += 3) begin : long_terms
    assign dp_long_twice[k] = 13'(dp_long_base[k]) + 13'(dp_long_ones[k]) + 13'(dp_long_bits[k][0]) + 13'(dp_long_bits[k][1]);
    assign dq_long_twice[k] = 13'(dq_long_base[k]) + 13'(dq_long_ones[k]) + 13'(dq_long_bits[k][0]) + 13'(dq_long_bits[k][1]);
    assign flat_long_twice[k] = 14'(flat_long_p_base[k]) + 14'(flat_long_p_far[k]) + 14'(flat_long_p_end[k])
      + 14'(flat_long_p_bits[k][0]) + 14'(flat_long_p_bits[k][1]) + 14'(flat_long_p_bits[k][2]) + 14'(flat_long_p_bits[k][3])
      + 14'(flat_long_q_base[k]) + 14'(flat_long_q_far[k]) + 14'(flat_long_q_end[k])
      + 14'(flat_long_q_bits[k][0]) + 14'(flat_long_q_bits[k][1]) + 14'(flat_long_q_bits[k][2]) + 14'(flat_long_q_bits[k][3]);
  end

  assign long_on = $signed(17'(dp_long_twice[0]) + 17'(dq_long_twice[0]) + 17'(dp_long_twice[3]) + 17'(dq_long_twice[3])) - 17'(beta <<< 1) < 0;
  assign pair_on[0] = $signed(16'(dp[0]) + 16'(dq[0]) + 16'(dp[1]) + 16'(dq[1])) - beta < 0;
  assign pair_on[1] = $signed(16'(dp[2]) + 16'(dq[2]) + 16'(dp[3]) + 16'(dq[3])) - beta < 0;

  // dp < ((beta + (beta >> 1)) >> 3) as 8 * dp + 7 < beta + (beta >> 1)
  assign side_p = $signed({4'b0000, dp[0], 3'b111}) + $signed({4'b0000, dp[3], 3'b000}) - 18'(beta) - 18'(beta >>> 1) < 0;
  assign side_q = $signed({4'b0000, dq[0], 3'b111}) + $signed({4'b0000, dq[3], 3'b000}) - 18'(beta) - 18'(beta >>> 1) < 0;

  // dSam of each line, ITU-T H.266 clause 8.8.3.6.6
  for (genvar k = 0; k < 4; k++) begin : sample_decision
    logic step_on;

    assign step_on = $signed({5'd0, step[k], 1'b0}) - tc - (tc <<< 2) < 0;
    assign sample_on[k] = step_on
      && $signed({4'd0, dp[k], 1'b0}) + $signed({4'd0, dq[k], 1'b0}) - (beta >>> 2) < 0
      && $signed({5'd0, flat[k]}) - (beta >>> 3) < 0;

    // Large blocks bound the flatness by (3 * beta) >> 5, as 32 * flat + 31 < 3 * beta
    // with the doubled flatness sums
    if (k == 0 || k == 3) begin : outer_line
      assign sample_long_on[k / 3] = step_on
        && $signed({3'd0, dp_long_twice[k]}) + $signed({3'd0, dq_long_twice[k]}) - (beta >>> 4) < 0
        && $signed({5'd0, flat_long_twice[k], 4'b0000}) + 23'sd31 - 23'(beta) - 23'(beta <<< 1) < 0;
    end
  end

  logic       normal_next;
  logic       strong_next;
  logic       long_next;
  logic [1:0] chroma_long_next;
  logic [1:0] chroma_style_next;
  logic       second_p_next;
  logic       second_q_next;

  always_comb begin
    normal_next = 1'b0;
    strong_next = 1'b0;
    long_next = 1'b0;
    chroma_long_next = 2'b00;
    chroma_style_next = 2'b00;
    second_p_next = 1'b0;
    second_q_next = 1'b0;

    if (std_2 == dbf_pkg::STD_HEVC && !chroma_2) begin
      strong_next = bs_2 != 3'd0 && short_on && sample_on[0] && sample_on[3];
      normal_next = bs_2 != 3'd0 && short_on && !(sample_on[0] && sample_on[3]);
      second_p_next = side_p;
      second_q_next = side_q;
    end

    if (std_2 == dbf_pkg::STD_HEVC && chroma_2) begin
      chroma_style_next = {2{bs_2 == 3'd2}};
    end

    if (std_2 == dbf_pkg::STD_VVC && !chroma_2) begin
      long_next = bs_2 != 3'd0 && (len_p_2 > 3'd3 || len_q_2 > 3'd3) && long_on && sample_long_on[0] && sample_long_on[1];
      strong_next = bs_2 != 3'd0 && !long_next && short_on && sample_on[0] && sample_on[3] && len_p_2 >= 3'd3 && len_q_2 >= 3'd3;
      normal_next = bs_2 != 3'd0 && !long_next && short_on && !strong_next;
      second_p_next = side_p && len_p_2 > 3'd1 && len_q_2 > 3'd1;
      second_q_next = side_q && len_p_2 > 3'd1 && len_q_2 > 3'd1;
    end

    if (std_2 == dbf_pkg::STD_VVC && chroma_2) begin
      chroma_long_next[0] = bs_2 != 3'd0 && len_q_2 >= 3'd3 && pair_on[0] && sample_on[0] && sample_on[1];
      chroma_long_next[1] = bs_2 != 3'd0 && len_q_2 >= 3'd3 && pair_on[1] && sample_on[2] && sample_on[3];
      chroma_style_next[0] = bs_2 != 3'd0 && !chroma_long_next[0];
      chroma_style_next[1] = bs_2 != 3'd0 && !chroma_long_next[1];
    end
  end

  // Segment decision, edge 3, and the decision each lane sees in its tap
  // stage: lines 0 and 1 at edge 3, lines 2 and 3 at edge 4 (their chroma
  // pair has its own decision)
  logic [6:0] first_pair;
  logic [6:0] second_pair;

  assign first_pair = {normal_next, strong_next, long_next, chroma_long_next[0], chroma_style_next[0], second_p_next, second_q_next};

  always_ff @(posedge clk) begin
    second_pair <= {normal_next, strong_next, long_next, chroma_long_next[1], chroma_style_next[1], second_p_next, second_q_next};
  end

  // The long filter bit steers most taps of both sides, so each side of a
  // lane has its own copy of it to keep the load small
  logic [6:0] tap_decision [LANES];
  logic [1:0] tap_long [LANES];

  if (LINES == 4) begin : decision_four
    always_ff @(posedge clk) begin
      tap_decision[0] <= first_pair;
      tap_decision[1] <= first_pair;
      tap_decision[2] <= second_pair;
      tap_decision[3] <= second_pair;
      tap_long[0] <= {2{first_pair[4]}};
      tap_long[1] <= {2{first_pair[4]}};
      tap_long[2] <= {2{second_pair[4]}};
      tap_long[3] <= {2{second_pair[4]}};
    end
  end else begin : decision_two
    always_ff @(posedge clk) begin
      tap_decision[0] <= valid[2] ? first_pair : second_pair;
      tap_decision[1] <= valid[2] ? first_pair : second_pair;
      tap_long[0] <= {2{valid[2] ? first_pair[4] : second_pair[4]}};
      tap_long[1] <= {2{valid[2] ? first_pair[4] : second_pair[4]}};
    end
  end

  // Thresholds for lines 2 and 3, edge 3
  logic [9:0] t0_3;
  logic [9:0] t1_3;
  logic [9:0] t2_3;

  always_ff @(posedge clk) begin
    t0_3 <= t0;
    t1_3 <= t1;
    t2_3 <= t2;
  end

  // Lanes
  logic [159:0] filtered [LANES];

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [159:0] lane_line;
    logic         slot;
    flags_t       lane_flags;

    if (LINES == 4) begin : fixed
      assign slot = k >= 2;
      assign lane_line = k >= 2 ? row_2[k-2] : in_row[k];
      assign lane_flags = k >= 2 ? flags_2 : flags;
    end else begin : shared
      assign slot = valid[2];
      assign lane_line = valid[2] ? row_2[k] : in_row[k];
      assign lane_flags = valid[2] ? flags_2 : flags;
    end

    slice_filter_lane u_lane (
      .clk                (clk),
      .line               (lane_line),
      .slot               (slot),
      .std                (slot ? std_2 : std),
      .chroma             (slot ? chroma_2 : chroma),
      .bs                 (slot ? bs_2 : bs),
      .len_p              (slot ? len_p_2 : len_p),
      .boundary           (lane_flags.boundary),
      .length_p           (lane_flags.length_p),
      .length_q           (lane_flags.length_q),
      .form_p             (lane_flags.form_p),
      .form_q             (lane_flags.form_q),
      .t0_early           (t0),
      .t1_early           (t1),
      .t2_early           (t2),
      .t0_late            (t0_3),
      .t1_late            (t1_3),
      .t2_late            (t2_3),
      .seg_normal         (tap_decision[k][6]),
      .seg_strong         (tap_decision[k][5]),
      .seg_long_p         (tap_long[k][0]),
      .seg_long_q         (tap_long[k][1]),
      .seg_chroma_long    (tap_decision[k][3]),
      .seg_chroma_style   (tap_decision[k][2]),
      .seg_second_p       (tap_decision[k][1]),
      .seg_second_q       (tap_decision[k][0]),
      .filtered           (filtered[k])
    );
  end

  // Output, edge 6. With two lanes lines 0 and 1 are held from edge 5 while
  // the lanes clip lines 2 and 3; with four lanes they wait one register.
  logic [159:0] out_row [4];

  if (LINES == 4) begin : output_four
    logic [159:0] row_5 [2];

    always_ff @(posedge clk) begin
      row_5[0] <= filtered[0];
      row_5[1] <= filtered[1];
      out_row[0] <= row_5[0];
      out_row[1] <= row_5[1];
      out_row[2] <= filtered[2];
      out_row[3] <= filtered[3];
    end
  end else begin : output_two
    always_ff @(posedge clk) begin
      if (valid[4]) begin
        out_row[0] <= filtered[0];
        out_row[1] <= filtered[1];
      end
      out_row[2] <= filtered[0];
      out_row[3] <= filtered[1];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : unpack
    for (genvar k = 0; k < 16; k++) begin : sample
      assign out_line[i][k] = out_row[i][10*k +: 10];
    end
  end

endmodule
