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
  input  logic [11:0] t0_flat_bias,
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

  // Assertions judge nothing until the module has seen reset, since a
  // simulation may start from any state (the gate-level runs start from
  // random states). Nothing but the assertions reads this flag, so synthesis
  // drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  if (LINES == 2) begin : issue_check
    always_ff @(posedge clk) begin
      if (rst_n && assert_armed) begin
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

  flags_t next_flags;
  flags_t flags;
  flags_t flags_2;
  flags_t line_flags [4];

  assign next_flags = decode(next_std, next_chroma, next_len_p, next_len_q);

  always_ff @(posedge clk) begin
    flags <= next_flags;
    flags_2 <= flags;
  end

  // Yosys merges registers that load the same value, and keep is the only
  // way to hold the copies apart. Each copy below drives a small share of a
  // large load, so it must stay a register of its own.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      line_flags[k] <= next_flags;
    end
  end

  // Gradients of all four lines, edge 2. Lines 1 and 2 serve chroma only
  // and have no large-block terms.
  logic [10:0] dp [4];
  logic [10:0] dq [4];
  logic [9:0]  flat_p [4];
  logic [9:0]  flat_q [4];
  logic [9:0]  step [4];
  logic [4:0]  signs [4];
  logic [11:0] dp_long_base [4];
  logic [10:0] dp_long_ones [4];
  logic [3:0]  dp_long_bits [4];
  logic [11:0] dq_long_base [4];
  logic [10:0] dq_long_ones [4];
  logic [3:0]  dq_long_bits [4];
  logic [11:0] flat_long_p_base [4];
  logic [10:0] flat_long_p_far [4];
  logic [10:0] flat_long_p_end [4];
  logic        flat_long_p_far_sign [4];
  logic        flat_long_p_round [4];
  logic [11:0] flat_long_q_base [4];
  logic [10:0] flat_long_q_far [4];
  logic [10:0] flat_long_q_end [4];
  logic        flat_long_q_far_sign [4];
  logic        flat_long_q_round [4];

  for (genvar k = 0; k < 4; k++) begin : gradient
    localparam bit OUTER = k == 0 || k == 3;

    logic [10:0]  dp_next;
    logic [10:0]  dq_next;
    logic [9:0]   flat_p_next;
    logic [9:0]   flat_q_next;
    logic [9:0]   step_next;
    logic [4:0]   signs_next;
    logic [11:0]  dp_long_base_next;
    logic [10:0]  dp_long_ones_next;
    logic [3:0]   dp_long_bits_next;
    logic [11:0]  dq_long_base_next;
    logic [10:0]  dq_long_ones_next;
    logic [3:0]   dq_long_bits_next;
    logic [11:0]  flat_long_p_base_next;
    logic [10:0]  flat_long_p_far_next;
    logic [10:0]  flat_long_p_end_next;
    logic         flat_long_p_far_sign_next;
    logic         flat_long_p_round_next;
    logic [11:0]  flat_long_q_base_next;
    logic [10:0]  flat_long_q_far_next;
    logic [10:0]  flat_long_q_end_next;
    logic         flat_long_q_far_sign_next;
    logic         flat_long_q_round_next;

    slice_filter_gradient u_gradient (
      .line                 (in_row[k]),
      .large_p              (OUTER && line_flags[k].large_p),
      .large_q              (OUTER && line_flags[k].large_q),
      .seven_p              (OUTER && line_flags[k].seven_p),
      .seven_q              (OUTER && line_flags[k].seven_q),
      .boundary             (line_flags[k].boundary),
      .dp                   (dp_next),
      .dq                   (dq_next),
      .flat_p               (flat_p_next),
      .flat_q               (flat_q_next),
      .step                 (step_next),
      .signs                (signs_next),
      .dp_long_base         (dp_long_base_next),
      .dp_long_ones         (dp_long_ones_next),
      .dp_long_bits         (dp_long_bits_next),
      .dq_long_base         (dq_long_base_next),
      .dq_long_ones         (dq_long_ones_next),
      .dq_long_bits         (dq_long_bits_next),
      .flat_long_p_base     (flat_long_p_base_next),
      .flat_long_p_far      (flat_long_p_far_next),
      .flat_long_p_end      (flat_long_p_end_next),
      .flat_long_p_far_sign (flat_long_p_far_sign_next),
      .flat_long_p_round    (flat_long_p_round_next),
      .flat_long_q_base     (flat_long_q_base_next),
      .flat_long_q_far      (flat_long_q_far_next),
      .flat_long_q_end      (flat_long_q_end_next),
      .flat_long_q_far_sign (flat_long_q_far_sign_next),
      .flat_long_q_round    (flat_long_q_round_next)
    );

    always_ff @(posedge clk) begin
      dp[k] <= dp_next;
      dq[k] <= dq_next;
      flat_p[k] <= flat_p_next;
      flat_q[k] <= flat_q_next;
      step[k] <= step_next;
      signs[k] <= signs_next;
      dp_long_base[k] <= dp_long_base_next;
      dp_long_ones[k] <= dp_long_ones_next;
      dp_long_bits[k] <= dp_long_bits_next;
      dq_long_base[k] <= dq_long_base_next;
      dq_long_ones[k] <= dq_long_ones_next;
      dq_long_bits[k] <= dq_long_bits_next;
      flat_long_p_base[k] <= flat_long_p_base_next;
      flat_long_p_far[k] <= flat_long_p_far_next;
      flat_long_p_end[k] <= flat_long_p_end_next;
      flat_long_p_far_sign[k] <= flat_long_p_far_sign_next;
      flat_long_p_round[k] <= flat_long_p_round_next;
      flat_long_q_base[k] <= flat_long_q_base_next;
      flat_long_q_far[k] <= flat_long_q_far_next;
      flat_long_q_end[k] <= flat_long_q_end_next;
      flat_long_q_far_sign[k] <= flat_long_q_far_sign_next;
      flat_long_q_round[k] <= flat_long_q_round_next;
    end
  end

  // Decision qualifiers, edge 2: standard, plane, bS and lengths decoded a
  // cycle early and gated with the segment's valid, so that the decision
  // stage meets them as one AND term
  logic qualify_normal_flat;
  logic qualify_normal_busy;
  logic qualify_second;
  logic qualify_hevc_style;
  logic qualify_vvc_chroma;
  logic qualify_vvc_chroma_long;
  logic [2:0] qualify_long_p;
  logic [2:0] qualify_long_q;

  always_ff @(posedge clk) begin
    logic hevc;
    logic vvc;
    logic filtered_edge;
    logic chroma_edge;
    logic long_edge;
    hevc = in_valid && std == dbf_pkg::STD_HEVC;
    vvc = in_valid && std == dbf_pkg::STD_VVC;
    filtered_edge = bs != 3'd0;
    // VVC chroma filters bS 1 only between chroma transforms of 8 or more
    chroma_edge = bs > 3'd1 || (bs == 3'd1 && len_p >= 3'd3 && len_q >= 3'd3);
    long_edge = len_p > 3'd3 || len_q > 3'd3;
    // Normal filter qualifiers for segments whose outer lines pass the
    // sample decision (flat) and for the rest (busy)
    qualify_normal_flat <= vvc && !chroma && filtered_edge && !(len_p >= 3'd3 && len_q >= 3'd3);
    qualify_normal_busy <= (hevc || vvc) && !chroma && filtered_edge;
    qualify_second <= (hevc && !chroma) || (vvc && !chroma && len_p > 3'd1 && len_q > 3'd1);
    qualify_hevc_style <= hevc && chroma && bs == 3'd2;
    qualify_vvc_chroma <= vvc && chroma && chroma_edge;
    qualify_vvc_chroma_long <= vvc && chroma && chroma_edge && len_q >= 3'd3;
    qualify_long_p <= {3{vvc && !chroma && filtered_edge && long_edge}} & flags.length_p;
    qualify_long_q <= {3{vvc && !chroma && filtered_edge && long_edge}} & flags.length_q;
  end

  // The strong qualifier has one copy for each place that takes the
  // decision (every lane's first pair and the second pair register), so that
  // the last gate of each decision is a gate of its own and drives only that
  // copy's registers. The long qualifier goes further and has one copy for
  // every allow register, four in each lane and one for the second pair.
  localparam int TAKERS = LANES + 1;

  logic qualify_strong [TAKERS];
  logic qualify_allow_p [LANES][2];
  logic qualify_allow_q [LANES][2];
  logic qualify_allow_second;

  (* keep *)
  always_ff @(posedge clk) begin
    logic hevc_luma;
    logic vvc_strong;
    logic vvc_long;
    hevc_luma = in_valid && std == dbf_pkg::STD_HEVC && !chroma && bs != 3'd0;
    vvc_strong = in_valid && std == dbf_pkg::STD_VVC && !chroma && bs != 3'd0 && len_p >= 3'd3 && len_q >= 3'd3;
    vvc_long = in_valid && std == dbf_pkg::STD_VVC && !chroma && bs != 3'd0 && (len_p > 3'd3 || len_q > 3'd3);
    for (int j = 0; j < TAKERS; j++) begin
      qualify_strong[j] <= hevc_luma || vvc_strong;
    end
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 2; i++) begin
        qualify_allow_p[k][i] <= vvc_long;
        qualify_allow_q[k][i] <= vvc_long;
      end
    end
    qualify_allow_second <= vvc_long;
  end

  // Segment decision of HEVC and VVC, edge 3 (t0 beta, t1 tC). Every
  // compare is the sign of one sum of register terms, with the gradient
  // signs as carries, so that each is one carry-save tree and one adder.
  // Each operand is shifted on its own, since a shifted sum would be a
  // second adder in front of the compare
  function automatic logic signed [19:0] term(input logic [11:0] value, input int shift);
    return $signed({8'd0, value}) <<< shift;
  endfunction

  function automatic logic signed [19:0] bits(input logic [3:0] value, input int shift);
    return term(12'(value[0]), shift) + term(12'(value[1]), shift) + term(12'(value[2]), shift) + term(12'(value[3]), shift);
  endfunction

  // dp + dq of a line
  function automatic logic signed [19:0] activity(input int k, input int shift);
    return term(12'(dp[k]), shift) + term(12'(signs[k][0]), shift) + term(12'(dq[k]), shift) + term(12'(signs[k][1]), shift);
  endfunction

  // Large-block terms are cut to the bits that can still pass a compare. A
  // term at or above the cut exceeds the largest threshold by itself (beta is
  // at most 1023), so its high bits only clear the decision, and the final
  // adder of each compare is a few bits shorter.
  function automatic logic [11:0] low(input logic [11:0] value, input int width);
    return value & 12'((1 << width) - 1);
  endfunction

  function automatic logic high(input logic [11:0] value, input int width);
    return |(value >> width);
  endfunction

  // Twice dpq of a large-block line
  function automatic logic signed [19:0] long_activity_low(input int k, input int width);
    return term(low(dp_long_base[k], width), 0) + term(low(12'(dp_long_ones[k]), width), 0) + bits(dp_long_bits[k], 0)
      + term(low(dq_long_base[k], width), 0) + term(low(12'(dq_long_ones[k]), width), 0) + bits(dq_long_bits[k], 0);
  endfunction

  function automatic logic long_activity_high(input int k, input int width);
    return high(dp_long_base[k], width) || high(12'(dp_long_ones[k]), width) || high(dq_long_base[k], width)
      || high(12'(dq_long_ones[k]), width);
  endfunction

  function automatic logic long_flatness_high(input int k, input int width);
    return high(flat_long_p_base[k], width) || high(12'(flat_long_p_far[k]), width) || high(12'(flat_long_p_end[k]), width)
      || high(flat_long_q_base[k], width) || high(12'(flat_long_q_far[k]), width) || high(12'(flat_long_q_end[k]), width);
  endfunction

  // Each sum is only as wide as its range, so that the sign is the top bit
  // of a short adder
  logic signed [19:0] beta;
  logic signed [14:0] short_sum;
  logic signed [15:0] long_sum;
  logic               long_high;
  logic signed [16:0] side_p_sum;
  logic signed [16:0] side_q_sum;
  logic signed [14:0] pair_sum [2];
  logic               short_on;
  logic               side_p;
  logic               side_q;
  logic [3:0]         sample_on;
  logic [1:0]         sample_long_on;
  logic [1:0]         pair_on;

  assign beta = term(12'(t0), 0);

  assign short_sum = activity(0, 0) + activity(3, 0) - beta;
  assign long_sum = long_activity_low(0, 11) + long_activity_low(3, 11) - (beta <<< 1);
  assign long_high = long_activity_high(0, 11) || long_activity_high(3, 11);
  assign pair_sum[0] = activity(0, 0) + activity(1, 0) - beta;
  assign pair_sum[1] = activity(2, 0) + activity(3, 0) - beta;
  assign short_on = short_sum[14];
  assign pair_on[0] = pair_sum[0][14];
  assign pair_on[1] = pair_sum[1][14];

  // dp < ((beta + (beta >> 1)) >> 3) as 8 * dp + 7 < beta + (beta >> 1)
  assign side_p_sum = term(12'(dp[0]), 3) + term(12'(signs[0][0]), 3) + term(12'(dp[3]), 3) + term(12'(signs[3][0]), 3)
    + 20'sd7 - beta - (beta >>> 1);
  assign side_q_sum = term(12'(dq[0]), 3) + term(12'(signs[0][1]), 3) + term(12'(dq[3]), 3) + term(12'(signs[3][1]), 3)
    + 20'sd7 - beta - (beta >>> 1);
  assign side_p = side_p_sum[16];
  assign side_q = side_q_sum[16];

  // Step compare rows. Yosys builds 5 * tC as an adder of its own ahead of
  // the compare, so the rows go through two carry-save levels by hand and
  // only the last adder is left to synthesis.
  function automatic logic [13:0] carry_sum(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [13:0] carry_out(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [13:0] tc_row;
  logic [13:0] tc_four_row;
  logic [11:0] flat_bias;

  assign tc_row = ~14'(t1);
  assign tc_four_row = ~(14'(t1) << 2);

  // 1 - ((3 * beta) >> 4), registered by slice_thresh beside t0, which the
  // flatness trees take at their last level
  assign flat_bias = t0_flat_bias;

  function automatic logic [11:0] row_sum(input logic [11:0] x, input logic [11:0] y, input logic [11:0] z);
    return x ^ y ^ z;
  endfunction

  // The low bit of a carry row is free and takes one single-bit term
  function automatic logic [11:0] row_carry(input logic [11:0] x, input logic [11:0] y, input logic [11:0] z, input logic fill);
    return {11'((x & y) | (x & z) | (y & z)), fill};
  endfunction

  // dSam of each line, ITU-T H.266 clause 8.8.3.6.6
  for (genvar k = 0; k < 4; k++) begin : sample_decision
    logic [13:0]        step_row;
    logic [13:0]        sign_row;
    logic [13:0]        first_sum;
    logic [13:0]        first_carry;
    logic [13:0]        second_sum;
    logic [13:0]        second_carry;
    logic signed [13:0] step_sum;
    logic signed [14:0] activity_sum;
    logic signed [12:0] flat_sum;
    logic               step_on;

    // 2 * |p0 - q0| - 5 * tC, the two +1 of the negated tC rows folded into
    // the sign row as 2 * sign + 2
    assign step_row = 14'({step[k], 1'b0});
    assign sign_row = 14'({signs[k][4], !signs[k][4], 1'b0});
    assign first_sum = carry_sum(step_row, sign_row, tc_row);
    assign first_carry = carry_out(step_row, sign_row, tc_row);
    assign second_sum = carry_sum(first_sum, first_carry, tc_four_row);
    assign second_carry = carry_out(first_sum, first_carry, tc_four_row);
    assign step_sum = $signed(second_sum + second_carry);
    assign activity_sum = activity(k, 1) - (beta >>> 2);
    assign flat_sum = term(12'(flat_p[k]), 0) + term(12'(signs[k][2]), 0) + term(12'(flat_q[k]), 0) + term(12'(signs[k][3]), 0)
      - (beta >>> 3);
    assign step_on = step_sum[13];
    assign sample_on[k] = step_on && activity_sum[14] && flat_sum[12];

    // Large blocks bound the flatness by (3 * beta) >> 5. With the doubled
    // flatness sum D that is 16 * D + 31 < 3 * beta, which holds exactly when
    // D + flat_bias < 0. The sum is built by hand as a carry-save tree, with
    // the sign and rounding bits in the free low bits of the carry rows and
    // the carry input, and the bias, which comes from an adder, at the last
    // level.
    if (k == 0 || k == 3) begin : outer_line
      logic signed [9:0]  long_activity_sum;
      logic [11:0]        flat_row [6];
      logic [11:0]        first_sum [2];
      logic [11:0]        first_carry [2];
      logic [11:0]        second_sum;
      logic [11:0]        second_carry;
      logic [11:0]        third_sum;
      logic [11:0]        third_carry;
      logic [11:0]        last_sum;
      logic [11:0]        last_carry;
      logic [11:0]        long_flat_sum;
      logic               long_flat_high;

      assign flat_row[0] = low(flat_long_p_base[k], 8);
      assign flat_row[1] = low(12'(flat_long_p_far[k]), 8);
      assign flat_row[2] = low(12'(flat_long_p_end[k]), 8);
      assign flat_row[3] = low(flat_long_q_base[k], 8);
      assign flat_row[4] = low(12'(flat_long_q_far[k]), 8);
      assign flat_row[5] = low(12'(flat_long_q_end[k]), 8);

      assign first_sum[0] = row_sum(flat_row[0], flat_row[1], flat_row[2]);
      assign first_carry[0] = row_carry(flat_row[0], flat_row[1], flat_row[2], flat_long_p_far_sign[k]);
      assign first_sum[1] = row_sum(flat_row[3], flat_row[4], flat_row[5]);
      assign first_carry[1] = row_carry(flat_row[3], flat_row[4], flat_row[5], flat_long_q_far_sign[k]);
      assign second_sum = row_sum(first_sum[0], first_carry[0], first_sum[1]);
      assign second_carry = row_carry(first_sum[0], first_carry[0], first_sum[1], flat_long_p_round[k]);
      assign third_sum = row_sum(second_sum, second_carry, first_carry[1]);
      assign third_carry = row_carry(second_sum, second_carry, first_carry[1], flat_long_q_round[k]);
      assign last_sum = row_sum(third_sum, third_carry, flat_bias);
      assign last_carry = row_carry(third_sum, third_carry, flat_bias, signs[k][2]);
      assign long_flat_sum = last_sum + last_carry + 12'(signs[k][3]);

      assign long_activity_sum = long_activity_low(k, 6) - (beta >>> 4);
      assign long_flat_high = long_flatness_high(k, 8) || long_activity_high(k, 6);
      assign sample_long_on[k / 3] = step_on && long_activity_sum[9] && long_flat_sum[11] && !long_flat_high;
    end
  end

  // Decisions of both line pairs. Each qualifier holds the segment's valid,
  // so every bit is low outside a segment.
  logic       strong_next [TAKERS];
  logic       normal_next;
  logic       second_p_next;
  logic       second_q_next;
  logic [1:0] chroma_long_next;
  logic [1:0] chroma_style_next;
  logic       outer_on;

  assign outer_on = sample_on[0] && sample_on[3];

  for (genvar j = 0; j < TAKERS; j++) begin : taker
    assign strong_next[j] = qualify_strong[j] && short_on && outer_on;
  end

  assign normal_next = short_on && (outer_on ? qualify_normal_flat : qualify_normal_busy);
  assign second_p_next = side_p && qualify_second;
  assign second_q_next = side_q && qualify_second;

  for (genvar j = 0; j < 2; j++) begin : chroma_pair
    assign chroma_long_next[j] = qualify_vvc_chroma_long && pair_on[j] && sample_on[2*j] && sample_on[2*j+1];
    assign chroma_style_next[j] = qualify_hevc_style || (qualify_vvc_chroma && !chroma_long_next[j]);
  end

  // Decision of the tap stage, one entry a line pair: lines 0 and 1 take it
  // at edge 3, lines 2 and 3 (their chroma pair has its own decision) at edge 4.
  // The long filter comes as its lengths, known from the segment flags, and
  // allow bits apart from the entry, so that only the allow bits wait for the
  // compares. The strong and normal bits leave the long filter out, and the
  // lanes clear them with the allow bit, so that the long compares drive the
  // allow bits alone.
  typedef struct packed {
    logic       normal;
    logic       strong_filter;
    logic [2:0] long_p;
    logic [2:0] long_q;
    logic       chroma_long;
    logic       chroma_style;
    logic       second_p;
    logic       second_q;
  } decision_t;

  decision_t first_pair [LANES];
  decision_t second_pair;

  for (genvar k = 0; k < LANES; k++) begin : first
    assign first_pair[k] = '{normal_next, strong_next[k], qualify_long_p, qualify_long_q, chroma_long_next[0],
                             chroma_style_next[0], second_p_next, second_q_next};
  end

  always_ff @(posedge clk) begin
    second_pair <= '{normal_next, strong_next[LANES], qualify_long_p, qualify_long_q, chroma_long_next[1],
                     chroma_style_next[1], second_p_next, second_q_next};
  end

  // Long filter allow bits. Each allow register has its own last gate, with
  // its own qualifier copy, so that no gate after the compares drives a
  // whole lane or both lanes, and the lane-wide driver and its buffer drop
  // out of the path.
  logic long_on;
  logic long_core;
  logic first_allowed_p [LANES][2];
  logic first_allowed_q [LANES][2];
  logic second_allowed;

  assign long_on = long_sum[15] && !long_high;
  assign long_core = long_on && sample_long_on[0] && sample_long_on[1];

  for (genvar k = 0; k < LANES; k++) begin : allow
    for (genvar i = 0; i < 2; i++) begin : copy
      assign first_allowed_p[k][i] = qualify_allow_p[k][i] && long_core;
      assign first_allowed_q[k][i] = qualify_allow_q[k][i] && long_core;
    end
  end

  always_ff @(posedge clk) begin
    second_allowed <= qualify_allow_second && long_core;
  end

  // The strong, chroma long and long decisions steer many rows of the tap
  // sums, so each lane gets one copy of them a side and sample. The bit that
  // allows the long filter has two copies a side (samples 0 to 3 and 4 to 6),
  // so that the compares behind it drive few loads. With two lanes the second
  // pair follows the first one cycle later, and since both are zero outside
  // their segment an OR picks the pair.
  decision_t lane_decision [LANES];
  logic      lane_allowed_p [LANES][2];
  logic      lane_allowed_q [LANES][2];
  decision_t tap_decision [LANES];
  logic      tap_strong_p [LANES][7];
  logic      tap_strong_q [LANES][7];
  logic      tap_chroma_long_p [LANES][7];
  logic      tap_chroma_long_q [LANES][7];
  logic      tap_long_p [LANES][3][7];
  logic      tap_long_q [LANES][3][7];
  logic      tap_long_allowed_p [LANES][2];
  logic      tap_long_allowed_q [LANES][2];

  for (genvar k = 0; k < LANES; k++) begin : decision
    if (LINES == 4) begin : fixed
      assign lane_decision[k] = k >= 2 ? second_pair : first_pair[k];

      for (genvar i = 0; i < 2; i++) begin : copy
        assign lane_allowed_p[k][i] = k >= 2 ? second_allowed : first_allowed_p[k][i];
        assign lane_allowed_q[k][i] = k >= 2 ? second_allowed : first_allowed_q[k][i];
      end
    end else begin : shared
      assign lane_decision[k] = first_pair[k] | second_pair;

      for (genvar i = 0; i < 2; i++) begin : copy
        assign lane_allowed_p[k][i] = first_allowed_p[k][i] || second_allowed;
        assign lane_allowed_q[k][i] = first_allowed_q[k][i] || second_allowed;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      tap_decision[k] <= lane_decision[k];
      for (int i = 0; i < 7; i++) begin
        tap_strong_p[k][i] <= lane_decision[k].strong_filter;
        tap_strong_q[k][i] <= lane_decision[k].strong_filter;
        tap_chroma_long_p[k][i] <= lane_decision[k].chroma_long;
        tap_chroma_long_q[k][i] <= lane_decision[k].chroma_long;
        if (i < 2) begin
          tap_long_allowed_p[k][i] <= lane_allowed_p[k][i];
          tap_long_allowed_q[k][i] <= lane_allowed_q[k][i];
        end
        for (int j = 0; j < 3; j++) begin
          tap_long_p[k][j][i] <= lane_decision[k].long_p[j];
          tap_long_q[k][j][i] <= lane_decision[k].long_q[j];
        end
      end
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

  // Line pair select of each lane with two lanes, one copy for every two
  // samples and one for the segment fields
  logic lane_slot [LANES][9];

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 9; i++) begin
        lane_slot[k][i] <= in_valid;
      end
    end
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
      assign slot = lane_slot[k][8];
      assign lane_flags = slot ? flags_2 : flags;

      for (genvar i = 0; i < 8; i++) begin : pick
        assign lane_line[20*i +: 20] = lane_slot[k][i] ? row_2[k][20*i +: 20] : in_row[k][20*i +: 20];
      end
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
      .seg_normal         (tap_decision[k].normal),
      .seg_strong_p       (tap_strong_p[k]),
      .seg_strong_q       (tap_strong_q[k]),
      .seg_long_p         (tap_long_p[k]),
      .seg_long_q         (tap_long_q[k]),
      .seg_long_allowed_p (tap_long_allowed_p[k]),
      .seg_long_allowed_q (tap_long_allowed_q[k]),
      .seg_chroma_long_p  (tap_chroma_long_p[k]),
      .seg_chroma_long_q  (tap_chroma_long_q[k]),
      .seg_chroma_style   (tap_decision[k].chroma_style),
      .seg_second_p       (tap_decision[k].second_p),
      .seg_second_q       (tap_decision[k].second_q),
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
    logic load [2][4];

    // Copies of valid[4], one for every four samples of a line
    (* keep *)
    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 4; i++) begin
          load[k][i] <= valid[3];
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : hold
      for (genvar i = 0; i < 4; i++) begin : part
        always_ff @(posedge clk) begin
          if (load[k][i]) begin
            out_row[k][40*i +: 40] <= filtered[k][40*i +: 40];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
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
