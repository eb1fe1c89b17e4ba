// Tap sums of one side of an edge. Every kind of filter becomes, for each
// of the seven samples next to the edge, a delta from the old sample and a
// clip bound. The averaging filters of all standards and the VVC long filter
// share one adder per sample, and the small delta filters have their own.
module slice_filter_taps #(
  parameter bit QSIDE = 1'b0
) (
  input  logic [2:0]          std,
  input  logic [9:0]          own [8],
  input  logic [9:0]          other [8],
  input  logic [12:0]         sum_own [2:7],
  input  logic [12:0]         sum_other [2:7],
  input  logic                wide16 [7],
  input  logic                wide14 [7],
  input  logic                wide8 [7],
  input  logic                wide6 [7],
  input  logic                strong_filter [7],
  input  logic                long_filter [3][7],  // one-hot 7, 5, 3
  input  logic                long_allowed [2],
  input  logic                chroma_long [7],
  input  logic                boundary,
  input  logic                chroma_style,
  input  logic                h264_normal,
  input  logic                luma_normal,
  input  logic                weak_filter,
  input  logic                narrow,
  input  logic                second,
  input  logic signed [11:0]  mid,
  input  logic [9:0]          ref_sample,
  input  logic signed [14:0]  normal,
  input  logic                above,
  input  logic                below,
  input  logic signed [12:0]  narrow_step,
  input  logic signed [9:0]   narrow_outer,
  input  logic [8:0]          tc,
  input  logic [8:0]          tc_line,
  input  logic [8:0]          tc0,
  output logic signed [11:0]  delta [7],
  output logic [10:0]         bound [7]
);

  localparam logic [10:0] NO_CLIP = 11'h7ff;

  logic signed [17:0] a [8];
  logic signed [17:0] b [8];
  logic signed [17:0] sa [8];
  logic signed [17:0] sb [8];

  for (genvar k = 0; k < 8; k++) begin : widen
    assign a[k] = $signed({8'd0, own[k]});
    assign b[k] = $signed({8'd0, other[k]});
  end

  // sa[k] and sb[k]: sums of the first k samples of each side
  assign sa[0] = 18'sd0;
  assign sa[1] = a[0];
  assign sb[0] = 18'sd0;
  assign sb[1] = b[0];

  for (genvar k = 2; k < 8; k++) begin : sums
    assign sa[k] = $signed({5'd0, sum_own[k]});
    assign sb[k] = $signed({5'd0, sum_other[k]});
  end

  // Kind of averaging filter, one-hot on this side. Every enable comes as
  // one copy a sample, so that none of them drives more than that sample's
  // rows and bound.
  logic boundary_side;
  logic length7 [7];
  logic length5 [7];
  logic length3 [7];
  logic long_any [7];
  logic strong_hevc [7];
  logic strong_vvc [7];

  assign boundary_side = boundary && !QSIDE;

  for (genvar i = 0; i < 7; i++) begin : kind
    assign length7[i] = long_filter[2][i] && long_allowed[i / 4];
    assign length5[i] = long_filter[1][i] && long_allowed[i / 4];
    assign length3[i] = long_filter[0][i] && long_allowed[i / 4];
    assign long_any[i] = length7[i] || length5[i] || length3[i];
    assign strong_hevc[i] = strong_filter[i] && std == dbf_pkg::STD_HEVC;
    assign strong_vvc[i] = strong_filter[i] && std == dbf_pkg::STD_VVC;
  end

  function automatic logic signed [17:0] pick(input logic enable, input logic signed [17:0] value);
    return enable ? value : 18'sd0;
  endfunction

  // VVC long filter weights f(i) = 59 50 41 32 23 14 5, 58 45 32 19 6 and
  // 53 32 11 for lengths 7, 5 and 3, each a sum of up to five powers of two
  // (shift of each term, -1 for none)
  localparam int WEIGHT_SEVEN [7][5] = '{
    '{5, 4, 3, 1, 0}, '{5, 4, 1, -1, -1}, '{5, 3, 0, -1, -1}, '{5, -1, -1, -1, -1},
    '{4, 2, 1, 0, -1}, '{3, 2, 1, -1, -1}, '{2, 0, -1, -1, -1}};
  localparam int WEIGHT_FIVE [7][5] = '{
    '{5, 4, 3, 1, -1}, '{5, 3, 2, 0, -1}, '{5, -1, -1, -1, -1}, '{4, 1, 0, -1, -1},
    '{2, 1, -1, -1, -1}, '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}};
  localparam int WEIGHT_THREE [7][5] = '{
    '{5, 4, 2, 0, -1}, '{5, -1, -1, -1, -1}, '{3, 0, 1, -1, -1}, '{-1, -1, -1, -1, -1},
    '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1}};

  function automatic logic signed [17:0] weight(input logic seven, input logic five, input logic three, input int shift_seven, input int shift_five, input int shift_three, input logic signed [17:0] d);
    return pick(seven && shift_seven >= 0, d <<< (shift_seven < 0 ? 0 : shift_seven))
      | pick(five && shift_five >= 0, d <<< (shift_five < 0 ? 0 : shift_five))
      | pick(three && shift_three >= 0, d <<< (shift_three < 0 ? 0 : shift_three));
  endfunction

  logic signed [17:0] mid_wide;
  logic signed [17:0] ref_wide;

  assign mid_wide = 18'(mid);
  assign ref_wide = $signed({8'd0, ref_sample});

  // Shared adder, one per sample, every filter scaled to 64 so that one
  // fixed shift ends them all. Each row is an AND-OR of one-hot choices
  // whose enables already hold the reach of the filter, so a sample that no
  // averaging filter reaches adds up to zero.
  logic signed [11:0] averaged [7];

  for (genvar i = 0; i < 7; i++) begin : sample
    localparam int OTHER16 = 7 - i;
    localparam int OTHER14 = 6 - i;
    localparam int OTHER8 = i < 3 ? 3 - i : 0;
    localparam int OTHER6 = i < 2 ? 2 - i : 0;
    localparam int INNER = i > 0 ? i - 1 : 0;
    localparam int FAR_MAIN = i == 6 ? 3 : (i == 1 || i == 5 ? 1 : (i == 3 ? 2 : 0));
    localparam int FAR_EXTRA = i == 2 ? 1 : (i == 4 || i == 5 ? 2 : -1);

    // Filters that reach this sample
    logic reach16;
    logic reach14;
    logic reach8;
    logic reach6;
    logic reach_strong;
    logic reach7;
    logic reach5;
    logic reach3;
    logic reach_long;
    logic strong_middle;
    logic strong_outer;
    logic plain;
    logic reach_any;

    assign reach16 = wide16[i];
    assign reach14 = wide14[i] && i <= 5;
    assign reach8 = (wide8[i] && i <= 2) || (chroma_long[i] && (boundary_side ? i == 0 : i <= 2));
    assign reach6 = (wide6[i] && i <= 1) || (strong_filter[i] && i == 0);
    assign reach_strong = strong_filter[i] && i <= 2;
    assign reach7 = length7[i];
    assign reach5 = length5[i] && i < 5;
    assign reach3 = length3[i] && i < 3;
    assign reach_long = reach7 || reach5 || reach3;

    // Strong filter: sample 0 is the 6-wide sum, samples 1 and 2 their own
    assign strong_middle = strong_filter[i] && i == 1;
    assign strong_outer = strong_filter[i] && i == 2;
    assign plain = reach16 || reach14 || reach8 || reach6;
    assign reach_any = plain || reach_strong || reach_long;

    logic signed [17:0] far_sample;
    logic signed [17:0] near_sum;
    logic signed [17:0] row_far;
    logic signed [17:0] row_far_extra;
    logic signed [17:0] row_near;
    logic signed [17:0] row_other;
    logic signed [17:0] row_center;
    logic signed [17:0] row_inner;
    logic signed [17:0] row_outer;
    logic signed [17:0] row_old;
    logic signed [17:0] total;

    // Far sample and own running sum, times 4 for the 16 and 14 wide filters
    // and 8 for the rest
    assign far_sample = pick(reach16, a[7] <<< 2) | pick(reach14, a[6] <<< 2) | pick(reach8 && !boundary_side, a[3] <<< 3)
      | pick(reach8 && boundary_side, a[1] <<< 3) | pick(reach6, a[2] <<< 3);
    assign near_sum = pick(reach16, sa[7] <<< 2) | pick(reach14, sa[6] <<< 2) | pick(reach8, sa[3] <<< 3) | pick(reach6, sa[2] <<< 3);

    // (i + 1) * far sample as at most two rows (7 * far is 8 * far - far)
    assign row_far = pick(plain, far_sample <<< FAR_MAIN) | pick(strong_outer, a[3] <<< 4)
      | weight(reach7, reach5, reach3, WEIGHT_SEVEN[i][0], WEIGHT_FIVE[i][0], WEIGHT_THREE[i][0], mid_wide);
    assign row_far_extra = pick(plain && FAR_EXTRA >= 0, far_sample <<< (FAR_EXTRA < 0 ? 0 : FAR_EXTRA))
      | weight(reach7, reach5, reach3, WEIGHT_SEVEN[i][4], WEIGHT_FIVE[i][4], WEIGHT_THREE[i][4], mid_wide);
    assign row_near = pick(plain, near_sum) | pick(strong_middle, sa[3] <<< 4) | pick(strong_outer, sa[3] <<< 3)
      | weight(reach7, reach5, reach3, WEIGHT_SEVEN[i][1], WEIGHT_FIVE[i][1], WEIGHT_THREE[i][1], mid_wide);
    assign row_other = pick(reach16, sb[OTHER16] <<< 2) | pick(reach14, sb[OTHER14] <<< 2) | pick(reach8, sb[OTHER8] <<< 3)
      | pick(reach6, sb[OTHER6] <<< 3) | pick(strong_middle, b[0] <<< 4) | pick(strong_outer, b[0] <<< 3)
      | weight(reach7, reach5, reach3, WEIGHT_SEVEN[i][2], WEIGHT_FIVE[i][2], WEIGHT_THREE[i][2], mid_wide);
    assign row_center = pick(reach16 || reach14, a[i] <<< 2) | pick(reach8 || reach6 || strong_outer, a[i] <<< 3)
      | weight(reach7, reach5, reach3, WEIGHT_SEVEN[i][3], WEIGHT_FIVE[i][3], WEIGHT_THREE[i][3], mid_wide);
    assign row_inner = pick(reach14, (i == 0 ? b[0] : a[INNER]) <<< 2) | pick(reach6, (i == 0 ? b[0] : a[INNER]) <<< 3)
      | pick(strong_outer, a[2] <<< 3) | pick(reach_long, ref_wide <<< 6);
    assign row_outer = pick(reach14, a[i + 1] <<< 2) | pick(reach6, a[i + 1] <<< 3);

    // Old sample times 64 with the rounding constant folded in
    assign row_old = pick(reach_any, (a[i] <<< 6) - 18'sd32);

    assign total = row_far + row_far_extra + row_near + row_other + row_center + row_inner + row_outer - row_old
      - pick(plain && i == 6, far_sample);

    assign averaged[i] = 12'(total >>> 6);
  end

  // Small delta filters next to the edge
  logic signed [13:0] a0;
  logic signed [13:0] a1;
  logic signed [13:0] a2;
  logic signed [13:0] b0;
  logic signed [13:0] b1;

  assign a0 = $signed({4'd0, own[0]});
  assign a1 = $signed({4'd0, own[1]});
  assign a2 = $signed({4'd0, own[2]});
  assign b0 = $signed({4'd0, other[0]});
  assign b1 = $signed({4'd0, other[1]});

  // Chroma style delta of H.264, HEVC and VVC: ((q0 - p0) * 4 + p1 - q1 + 4) >> 3,
  // negated exactly on the Q side
  logic signed [13:0] style_sum;
  logic signed [11:0] style_delta;

  assign style_sum = (b0 <<< 2) - (a0 <<< 2) + a1 - b1 + (QSIDE ? 14'sd3 : 14'sd4);
  assign style_delta = 12'(style_sum >>> 3);

  // H.264 bS 4 weak filter: (2 * p1 + p0 + q1 + 2) >> 2
  logic signed [13:0] weak_sum;
  logic signed [11:0] weak_delta;

  assign weak_sum = (a1 <<< 1) - (a0 <<< 1) - a0 + b1 + 14'sd2;
  assign weak_delta = 12'(weak_sum >>> 2);

  // H.264 p1: (p2 + ((p0 + q0 + 1) >> 1) - 2 * p1) >> 1, the inner rounding
  // folded into the low bit of p0 + q0
  logic signed [13:0] h264_sum;
  logic signed [11:0] h264_second;

  assign h264_sum = (a2 <<< 1) + a0 + b0 + 14'(own[0][0] ^ other[0][0]) - (a1 <<< 2);
  assign h264_second = 12'(h264_sum >>> 2);

  // HEVC and VVC p1: ((((p2 + p0 + 1) >> 1) - p1 + delta) >> 1), with delta
  // clipped to tC. N or +-16 * tC stands in for 16 * delta.
  logic signed [17:0] luma_term;
  logic signed [17:0] luma_sum;
  logic signed [11:0] luma_second;

  always_comb begin
    if (above) begin
      luma_term = $signed({5'd0, tc, 4'd0});
    end else if (below) begin
      luma_term = -$signed({5'd0, tc, 4'd0});
    end else begin
      luma_term = 18'(normal);
    end
  end

  assign luma_sum = (a[2] <<< 3) + (a[0] <<< 3) + $signed({14'd0, own[2][0] ^ own[0][0], 3'd0}) - (a[1] <<< 4) + luma_term;
  assign luma_second = 12'(luma_sum >>> 5);

  // VP9 and AV1 filter4, the outer tap taken only with high edge variance
  logic signed [13:0] outer_tap;
  logic signed [13:0] narrow_low;
  logic signed [13:0] narrow_high;
  logic signed [11:0] narrow_first;
  logic signed [11:0] narrow_second;

  assign outer_tap = second ? 14'sd0 : 14'(narrow_outer);

  always_comb begin
    if (QSIDE) begin
      narrow_low = (14'sd3 - 14'(narrow_step) - outer_tap) >>> 3;
      narrow_high = (14'sd3 - 14'(narrow_step) - outer_tap) >>> 4;
      narrow_first = narrow_low > 14'sd64 ? 12'sd64 : (narrow_low < -14'sd63 ? -12'sd63 : 12'(narrow_low));
    end else begin
      narrow_low = (14'(narrow_step) + outer_tap + 14'sd3) >>> 3;
      narrow_high = (14'(narrow_step) + outer_tap + 14'sd12) >>> 4;
      narrow_first = narrow_low > 14'sd63 ? 12'sd63 : (narrow_low < -14'sd64 ? -12'sd64 : 12'(narrow_low));
    end
    narrow_second = narrow_high > 14'sd32 ? 12'sd32 : (narrow_high < -14'sd32 ? -12'sd32 : 12'(narrow_high));
  end

  // Clip multiples of tC
  logic [10:0] tc1;
  logic [10:0] tc2;
  logic [10:0] tc3;
  logic [10:0] tc_half;
  logic [10:0] tc_five_half;
  logic [10:0] tc_three_half;
  logic [11:0] tc5;

  assign tc1 = 11'(tc);
  assign tc2 = {1'b0, tc, 1'b0};
  assign tc3 = tc1 + tc2;
  assign tc5 = 12'(tc) + {1'b0, tc, 2'b00};
  assign tc_half = 11'(tc >> 1);
  assign tc_five_half = 11'(tc5 >> 1);
  assign tc_three_half = tc3 >> 1;

  // Delta and clip bound of each sample, as one-hot AND-OR selects
  function automatic logic [11:0] take(input logic enable, input logic signed [11:0] value);
    return enable ? value : 12'd0;
  endfunction

  function automatic logic [10:0] limit(input logic enable, input logic [10:0] value);
    return enable ? value : 11'd0;
  endfunction

  logic style_first;
  logic h264_first;
  logic luma_first;
  logic clipped [7];

  assign style_first = chroma_style || h264_normal;
  assign h264_first = h264_normal && second;
  assign luma_first = luma_normal && second;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      delta[i] = averaged[i];
    end
    delta[0] = delta[0] | take(style_first, style_delta) | take(weak_filter, weak_delta)
      | take(luma_normal, 12'(normal >>> 4)) | take(narrow, narrow_first);
    delta[1] = delta[1] | take(h264_first, h264_second) | take(luma_first, luma_second)
      | take(narrow && second, narrow_second);

    // Every sample that no filter clips gets the all-ones bound
    clipped[0] = style_first || luma_normal || strong_hevc[0] || strong_vvc[0] || chroma_long[0] || long_any[0];
    clipped[1] = h264_first || luma_first || strong_hevc[1] || strong_vvc[1] || chroma_long[1] || long_any[1];
    clipped[2] = strong_hevc[2] || strong_vvc[2] || chroma_long[2] || long_any[2];
    for (int i = 3; i < 7; i++) begin
      clipped[i] = long_any[i];
    end

    bound[0] = limit(!clipped[0], NO_CLIP) | limit(style_first, 11'(tc_line)) | limit(luma_normal || chroma_long[0], tc1)
      | limit(strong_hevc[0], tc2) | limit(strong_vvc[0] || long_any[0], tc3);
    bound[1] = limit(!clipped[1], NO_CLIP) | limit(h264_first, 11'(tc0)) | limit(luma_first, tc_half)
      | limit(strong_hevc[1] || strong_vvc[1] || length3[1], tc2) | limit(chroma_long[1], tc1)
      | limit(length7[1] || length5[1], tc_five_half);
    bound[2] = limit(!clipped[2], NO_CLIP) | limit(strong_hevc[2] || length7[2] || length5[2], tc2)
      | limit(strong_vvc[2] || chroma_long[2] || length3[2], tc1);
    bound[3] = limit(!clipped[3], NO_CLIP) | limit(long_any[3], tc_three_half);
    bound[4] = limit(!clipped[4], NO_CLIP) | limit(long_any[4], tc1);
    bound[5] = limit(!clipped[5], NO_CLIP) | limit(long_any[5], tc_half);
    bound[6] = limit(!clipped[6], NO_CLIP) | limit(long_any[6], tc_half);
  end

endmodule
