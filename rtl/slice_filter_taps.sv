// Tap sums of one side of an edge. Every kind of filter becomes, for each
// of the seven samples next to the edge, a delta from the old sample and a
// clip bound. The averaging filters of all standards and the VVC long filter
// share one adder per sample; the small delta filters have their own.
module slice_filter_taps #(
  parameter bit QSIDE = 1'b0
) (
  input  logic [2:0]          std,
  input  logic [9:0]          own [8],
  input  logic [9:0]          other [8],
  input  logic [12:0]         sum_own [2:7],
  input  logic [12:0]         sum_other [2:7],
  input  logic                wide16,
  input  logic                wide14,
  input  logic                wide8,
  input  logic                wide6,
  input  logic                strong_filter,
  input  logic                long_filter,
  input  logic                chroma_long,
  input  logic                boundary,
  input  logic                chroma_style,
  input  logic                h264_normal,
  input  logic                luma_normal,
  input  logic                weak_filter,
  input  logic                narrow,
  input  logic                second,
  input  logic [2:0]          long_length,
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

  // A chroma edge on a CTB row boundary changes p0 only
  logic               boundary_side;
  logic signed [17:0] far_sample;
  logic signed [17:0] near_sum;

  assign boundary_side = boundary && !QSIDE;

  always_comb begin
    if (wide16) begin
      far_sample = a[7];
      near_sum = sa[7];
    end else if (wide14) begin
      far_sample = a[6];
      near_sum = sa[6];
    end else if (wide8 || chroma_long) begin
      far_sample = boundary_side ? a[1] : a[3];
      near_sum = sa[3];
    end else begin
      far_sample = a[2];
      near_sum = sa[2];
    end
  end

  // VVC long filter weights f(i) = 59 50 41 32 23 14 5, 58 45 32 19 6 and
  // 53 32 11 for lengths 7, 5 and 3, each a sum of up to five powers of two
  function automatic logic signed [17:0] weight_term(input int position, input int term, input logic [2:0] length, input logic signed [17:0] d);
    int seven;
    int five;
    int three;
    int shift;
    seven = -1;
    five = -1;
    three = -1;
    case (position)
      0: begin
        case (term)
          0: begin seven = 5; five = 5; three = 5; end
          1: begin seven = 4; five = 4; three = 4; end
          2: begin seven = 3; five = 3; three = 2; end
          3: begin seven = 1; five = 1; three = 0; end
          default: begin seven = 0; end
        endcase
      end
      1: begin
        case (term)
          0: begin seven = 5; five = 5; three = 5; end
          1: begin seven = 4; five = 3; end
          2: begin seven = 1; five = 2; end
          3: begin five = 0; end
          default: begin end
        endcase
      end
      2: begin
        case (term)
          0: begin seven = 5; five = 5; end
          1: begin seven = 3; three = 3; end
          2: begin seven = 0; three = 0; end
          3: begin three = 1; end
          default: begin end
        endcase
      end
      3: begin
        case (term)
          0: begin seven = 5; five = 4; end
          1: begin five = 1; end
          2: begin five = 0; end
          default: begin end
        endcase
      end
      4: begin
        case (term)
          0: begin seven = 4; five = 2; end
          1: begin seven = 2; five = 1; end
          2: begin seven = 1; end
          3: begin seven = 0; end
          default: begin end
        endcase
      end
      5: begin
        case (term)
          0: begin seven = 3; end
          1: begin seven = 2; end
          2: begin seven = 1; end
          default: begin end
        endcase
      end
      default: begin
        case (term)
          0: begin seven = 2; end
          1: begin seven = 0; end
          default: begin end
        endcase
      end
    endcase
    case (length)
      3'd7:    shift = seven;
      3'd5:    shift = five;
      default: shift = three;
    endcase
    if (shift < 0) begin
      return 18'sd0;
    end
    return d <<< shift;
  endfunction

  logic signed [17:0] mid_wide;
  logic signed [17:0] ref_wide;

  assign mid_wide = 18'(mid);
  assign ref_wide = $signed({8'd0, ref_sample});

  // Shared adder, one per sample
  logic signed [11:0] averaged [7];
  logic               reach [7];

  for (genvar i = 0; i < 7; i++) begin : sample
    localparam int OTHER16 = 7 - i;
    localparam int OTHER14 = 6 - i;
    localparam int OTHER8 = i < 3 ? 3 - i : 0;
    localparam int OTHER6 = i < 2 ? 2 - i : 0;
    localparam int INNER = i > 0 ? i - 1 : 0;

    logic signed [17:0] row_far;
    logic signed [17:0] row_near;
    logic signed [17:0] row_other;
    logic signed [17:0] row_center;
    logic signed [17:0] row_inner;
    logic signed [17:0] row_outer;
    logic signed [17:0] row_old;
    logic signed [17:0] row_round;
    logic signed [17:0] total;

    always_comb begin
      row_far = 18'sd0;
      row_near = 18'sd0;
      row_other = 18'sd0;
      row_center = 18'sd0;
      row_inner = 18'sd0;
      row_outer = 18'sd0;

      if (long_filter) begin
        row_far = weight_term(i, 0, long_length, mid_wide);
        row_near = weight_term(i, 1, long_length, mid_wide);
        row_other = weight_term(i, 2, long_length, mid_wide);
        row_center = weight_term(i, 3, long_length, mid_wide);
        row_outer = weight_term(i, 4, long_length, mid_wide);
        row_inner = ref_wide <<< 6;
      end else if (strong_filter && i == 1) begin
        row_near = sa[3] <<< 1;
        row_other = b[0] <<< 1;
      end else if (strong_filter && i == 2) begin
        row_far = a[3] <<< 1;
        row_near = sa[3];
        row_other = b[0];
        row_center = a[2];
        row_inner = a[2];
      end else begin
        row_far = far_sample * (i + 1);
        row_near = near_sum;
        if (wide16) begin
          row_other = sb[OTHER16];
        end else if (wide14) begin
          row_other = sb[OTHER14];
        end else if (wide8 || chroma_long) begin
          row_other = sb[OTHER8];
        end else begin
          row_other = sb[OTHER6];
        end
        row_center = a[i];
        if (wide14 || wide6 || strong_filter) begin
          row_inner = i == 0 ? b[0] : a[INNER];
          row_outer = a[i + 1];
        end
      end

      // Tap shift: 6 for the long filter, 4 for the 16- and 14-wide filters, 3 otherwise
      if (long_filter) begin
        row_old = a[i] <<< 6;
        row_round = 18'sd32;
      end else if (wide16 || wide14) begin
        row_old = a[i] <<< 4;
        row_round = 18'sd8;
      end else begin
        row_old = a[i] <<< 3;
        row_round = 18'sd4;
      end

      total = row_far + row_near + row_other + row_center + row_inner + row_outer + row_round - row_old;

      if (long_filter) begin
        averaged[i] = 12'(total >>> 6);
      end else if (wide16 || wide14) begin
        averaged[i] = 12'(total >>> 4);
      end else begin
        averaged[i] = 12'(total >>> 3);
      end
    end

    // Samples that the filter reaches on this side
    always_comb begin
      if (long_filter) begin
        reach[i] = i < int'(long_length);
      end else if (wide16) begin
        reach[i] = 1'b1;
      end else if (wide14) begin
        reach[i] = i <= 5;
      end else if (chroma_long) begin
        reach[i] = boundary_side ? i == 0 : i <= 2;
      end else if (wide8 || strong_filter) begin
        reach[i] = i <= 2;
      end else if (wide6) begin
        reach[i] = i <= 1;
      end else begin
        reach[i] = 1'b0;
      end
    end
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

  // Delta and clip bound of each sample
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      delta[i] = 12'sd0;
      bound[i] = NO_CLIP;
      if (reach[i]) begin
        delta[i] = averaged[i];
      end
    end

    if (chroma_style || h264_normal) begin
      delta[0] = style_delta;
      bound[0] = 11'(tc_line);
    end
    if (weak_filter) begin
      delta[0] = weak_delta;
    end
    if (luma_normal) begin
      delta[0] = 12'(normal >>> 4);
      bound[0] = tc1;
    end
    if (narrow) begin
      delta[0] = narrow_first;
    end

    if (h264_normal && second) begin
      delta[1] = h264_second;
      bound[1] = 11'(tc0);
    end
    if (luma_normal && second) begin
      delta[1] = luma_second;
      bound[1] = tc_half;
    end
    if (narrow && second) begin
      delta[1] = narrow_second;
    end

    if (strong_filter && std == dbf_pkg::STD_HEVC) begin
      bound[0] = tc2;
      bound[1] = tc2;
      bound[2] = tc2;
    end
    if (strong_filter && std == dbf_pkg::STD_VVC) begin
      bound[0] = tc3;
      bound[1] = tc2;
      bound[2] = tc1;
    end
    if (chroma_long) begin
      bound[0] = tc1;
      bound[1] = tc1;
      bound[2] = tc1;
    end
    if (long_filter) begin
      bound[0] = tc3;
      bound[1] = long_length == 3'd3 ? tc2 : tc_five_half;
      bound[2] = long_length == 3'd3 ? tc1 : tc2;
      bound[3] = tc_three_half;
      bound[4] = tc1;
      bound[5] = tc_half;
      bound[6] = tc_half;
    end
  end

endmodule
