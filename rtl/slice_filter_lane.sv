// One line of an edge through four register stages: threshold-free sums,
// decisions, tap sums and clip. The line enters with its slot (0 for lines
// 0 and 1, 1 for lines 2 and 3), which picks the thresholds that belong to
// it, because slot 1 runs one cycle behind slot 0. The segment decision of
// HEVC and VVC arrives already aligned with the tap stage, and the segment
// flags (CTB boundary, long lengths and their forms) arrive decoded.
module slice_filter_lane (
  input  logic         clk,
  input  logic [159:0] line,
  input  logic         slot,
  input  logic [2:0]   std,
  input  logic         chroma,
  input  logic [2:0]   bs,
  input  logic [2:0]   len_p,
  input  logic         boundary,
  input  logic [2:0]   length_p,
  input  logic [2:0]   length_q,
  input  logic [4:0]   form_p,
  input  logic [4:0]   form_q,
  input  logic [9:0]   t0_early,
  input  logic [9:0]   t1_early,
  input  logic [9:0]   t2_early,
  input  logic [9:0]   t0_late,
  input  logic [9:0]   t1_late,
  input  logic [9:0]   t2_late,
  input  logic         seg_normal,
  input  logic         seg_strong_p [7],
  input  logic         seg_strong_q [7],
  input  logic         seg_long_p [3][7],
  input  logic         seg_long_q [3][7],
  input  logic         seg_long_allowed_p [2],
  input  logic         seg_long_allowed_q [2],
  input  logic         seg_chroma_long_p [7],
  input  logic         seg_chroma_long_q [7],
  input  logic         seg_chroma_style,
  input  logic         seg_second_p,
  input  logic         seg_second_q,
  output logic [159:0] filtered
);

  // Stage 1: sums and differences
  logic [12:0]         sum_p [2:7];
  logic [12:0]         sum_q [2:7];
  logic [9:0]          diff_p10;
  logic [9:0]          diff_q10;
  logic [9:0]          diff_p21;
  logic [9:0]          diff_q21;
  logic [9:0]          diff_p32;
  logic [9:0]          diff_q32;
  logic [9:0]          diff_p20;
  logic [9:0]          diff_q20;
  logic [9:0]          step0;
  logic [8:0]          step1_half;
  logic                flat6;
  logic                flat8;
  logic                flat14;
  logic                flat16;
  logic signed [14:0]  normal_p;
  logic signed [14:0]  normal_q;
  logic signed [12:0]  narrow_step;
  logic signed [9:0]   narrow_outer;

  // refP and refQ, (outer + inner + 1) >> 1 over the last two samples of
  // each side's long filter
  function automatic logic [9:0] reference(input logic [2:0] length, input logic [159:0] samples, input bit qside);
    logic [10:0] outer;
    logic [10:0] inner;
    logic [11:0] total;
    outer = 11'(length[2] ? samples[qside ? 150 : 0 +: 10] : 10'd0) | 11'(length[1] ? samples[qside ? 130 : 20 +: 10] : 10'd0)
      | 11'(length[0] ? samples[qside ? 110 : 40 +: 10] : 10'd0);
    inner = 11'(length[2] ? samples[qside ? 140 : 10 +: 10] : 10'd0) | 11'(length[1] ? samples[qside ? 120 : 30 +: 10] : 10'd0)
      | 11'(length[0] ? samples[qside ? 100 : 50 +: 10] : 10'd0);
    total = 12'(outer) + 12'(inner) + 12'd1;
    return total[10:1];
  endfunction

  logic [9:0] ref_p;
  logic [9:0] ref_q;

  assign ref_p = reference(length_p, line, 1'b0);
  assign ref_q = reference(length_q, line, 1'b1);

  slice_filter_sums u_sums (
    .line         (line),
    .boundary     (boundary),
    .sum_p        (sum_p),
    .sum_q        (sum_q),
    .diff_p10     (diff_p10),
    .diff_q10     (diff_q10),
    .diff_p21     (diff_p21),
    .diff_q21     (diff_q21),
    .diff_p32     (diff_p32),
    .diff_q32     (diff_q32),
    .diff_p20     (diff_p20),
    .diff_q20     (diff_q20),
    .step0        (step0),
    .step1_half   (step1_half),
    .flat6        (flat6),
    .flat8        (flat8),
    .flat14       (flat14),
    .flat16       (flat16),
    .normal_p     (normal_p),
    .normal_q     (normal_q),
    .narrow_step  (narrow_step),
    .narrow_outer (narrow_outer)
  );

  logic [159:0]        line_2;
  logic [2:0]          std_2;
  logic                chroma_2;
  logic [2:0]          bs_2;
  logic [2:0]          len_p_2;
  logic                boundary_2;
  logic [2:0]          length_p_2;
  logic [2:0]          length_q_2;
  logic [4:0]          form_p_2;
  logic [4:0]          form_q_2;
  logic [9:0]          ref_p_2;
  logic [9:0]          ref_q_2;
  logic [12:0]         sum_p_2 [2:7];
  logic [12:0]         sum_q_2 [2:7];
  logic [9:0]          diff_p10_2;
  logic [9:0]          diff_q10_2;
  logic [9:0]          diff_p21_2;
  logic [9:0]          diff_q21_2;
  logic [9:0]          diff_p32_2;
  logic [9:0]          diff_q32_2;
  logic [9:0]          diff_p20_2;
  logic [9:0]          diff_q20_2;
  logic [9:0]          step0_2;
  logic [8:0]          step1_half_2;
  logic                flat6_2;
  logic                flat8_2;
  logic                flat14_2;
  logic                flat16_2;
  logic signed [14:0]  normal_p_2;
  logic signed [14:0]  normal_q_2;
  logic signed [12:0]  narrow_step_2;
  logic signed [9:0]   narrow_outer_2;

  // With two lanes both lanes load the same segment fields, and keep holds
  // each lane's copy apart so that the fields drive one lane only
  logic                slot_copy_2 [3];
  logic                wide_std_2 [2][2];

  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      slot_copy_2[i] <= slot;
    end
    for (int j = 0; j < 2; j++) begin
      for (int g = 0; g < 2; g++) begin
        wide_std_2[j][g] <= std == dbf_pkg::STD_VP9 || std == dbf_pkg::STD_AV1;
      end
    end
    std_2 <= std;
    chroma_2 <= chroma;
    bs_2 <= bs;
    len_p_2 <= len_p;
    boundary_2 <= boundary;
    length_p_2 <= length_p;
    length_q_2 <= length_q;
    form_p_2 <= form_p;
    form_q_2 <= form_q;
  end

  always_ff @(posedge clk) begin
    line_2 <= line;
    ref_p_2 <= ref_p;
    ref_q_2 <= ref_q;
    sum_p_2 <= sum_p;
    sum_q_2 <= sum_q;
    diff_p10_2 <= diff_p10;
    diff_q10_2 <= diff_q10;
    diff_p21_2 <= diff_p21;
    diff_q21_2 <= diff_q21;
    diff_p32_2 <= diff_p32;
    diff_q32_2 <= diff_q32;
    diff_p20_2 <= diff_p20;
    diff_q20_2 <= diff_q20;
    step0_2 <= step0;
    step1_half_2 <= step1_half;
    flat6_2 <= flat6;
    flat8_2 <= flat8;
    flat14_2 <= flat14;
    flat16_2 <= flat16;
    normal_p_2 <= normal_p;
    normal_q_2 <= normal_q;
    narrow_step_2 <= narrow_step;
    narrow_outer_2 <= narrow_outer;
  end

  // Stage 2: decisions
  logic [9:0]          t0;
  logic [9:0]          t1;
  logic [9:0]          t2;

  assign t0 = slot_copy_2[0] ? t0_late : t0_early;
  assign t1 = slot_copy_2[1] ? t1_late : t1_early;
  assign t2 = slot_copy_2[2] ? t2_late : t2_early;

  logic                wide16;
  logic                wide14;
  logic                wide8;
  logic                wide6;
  logic                chroma_style;
  logic                h264_normal;
  logic                narrow;
  logic                strong_p;
  logic                strong_q;
  logic                weak_p;
  logic                weak_q;
  logic                second_p;
  logic                second_q;
  logic [8:0]          tc_line;
  logic                above;
  logic                below;
  logic                normal_on;
  logic signed [11:0]  mid_p;
  logic signed [11:0]  mid_q;

  slice_filter_decide u_decide (
    .std          (std_2),
    .chroma       (chroma_2),
    .bs           (bs_2),
    .len_p        (len_p_2),
    .t0           (t0),
    .t1           (t1),
    .t2           (t2),
    .line         (line_2),
    .sum_p        (sum_p_2),
    .sum_q        (sum_q_2),
    .diff_p10     (diff_p10_2),
    .diff_q10     (diff_q10_2),
    .diff_p21     (diff_p21_2),
    .diff_q21     (diff_q21_2),
    .diff_p32     (diff_p32_2),
    .diff_q32     (diff_q32_2),
    .diff_p20     (diff_p20_2),
    .diff_q20     (diff_q20_2),
    .step0        (step0_2),
    .step1_half   (step1_half_2),
    .flat6        (flat6_2),
    .flat8        (flat8_2),
    .flat14       (flat14_2),
    .flat16       (flat16_2),
    .normal_p     (normal_p_2),
    .form_p       (form_p_2),
    .form_q       (form_q_2),
    .length_p     (length_p_2),
    .length_q     (length_q_2),
    .wide16       (wide16),
    .wide14       (wide14),
    .wide8        (wide8),
    .wide6        (wide6),
    .chroma_style (chroma_style),
    .h264_normal  (h264_normal),
    .narrow       (narrow),
    .strong_p     (strong_p),
    .strong_q     (strong_q),
    .weak_p       (weak_p),
    .weak_q       (weak_q),
    .second_p     (second_p),
    .second_q     (second_q),
    .tc_line      (tc_line),
    .above        (above),
    .below        (below),
    .normal_on    (normal_on),
    .mid_p        (mid_p),
    .ref_p        (ref_p_2),
    .ref_q        (ref_q_2),
    .mid_q        (mid_q)
  );

  logic [159:0]        line_3;
  logic [2:0]          std_3;
  logic                boundary_3;
  logic [12:0]         sum_p_3 [2:7];
  logic [12:0]         sum_q_3 [2:7];
  logic signed [14:0]  normal_p_3;
  logic signed [14:0]  normal_q_3;
  logic signed [12:0]  narrow_step_3;
  logic signed [9:0]   narrow_outer_3;
  logic                wide16_3 [2][7];
  logic                wide14_3 [2][7];
  logic                wide8_3 [2][7];
  logic                wide6_3 [2][7];
  logic                chroma_style_3;
  logic                h264_normal_3;
  logic                narrow_3;
  logic                strong_p_3 [7];
  logic                strong_q_3 [7];
  logic                weak_p_3;
  logic                weak_q_3;
  logic                second_p_3;
  logic                second_q_3;
  logic [8:0]          tc_line_3;
  logic [8:0]          tc_3;
  logic [8:0]          tc0_3;
  logic                above_3;
  logic                below_3;
  logic                normal_on_3;
  logic signed [11:0]  mid_p_3;
  logic signed [11:0]  mid_q_3;
  logic [9:0]          ref_p_3;
  logic [9:0]          ref_q_3;

  // Filter kinds, one copy a side and sample. The wide kinds exist only in
  // VP9 and AV1, and each side and sample group (samples 0 to 3, 4 to 6)
  // ANDs them with a VP9 or AV1 flag of its own. The AND changes nothing but
  // gives every group its own gate, so that none drives more than four copies.
  (* keep *)
  always_ff @(posedge clk) begin
    std_3 <= std_2;
    boundary_3 <= boundary_2;
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 2; j++) begin
        wide16_3[j][i] <= wide16 && wide_std_2[j][i / 4];
        wide14_3[j][i] <= wide14 && wide_std_2[j][i / 4];
        wide8_3[j][i] <= wide8 && wide_std_2[j][i / 4];
        wide6_3[j][i] <= wide6 && wide_std_2[j][i / 4];
      end
      strong_p_3[i] <= strong_p;
      strong_q_3[i] <= strong_q;
    end
  end

  always_ff @(posedge clk) begin
    line_3 <= line_2;
    sum_p_3 <= sum_p_2;
    sum_q_3 <= sum_q_2;
    normal_p_3 <= normal_p_2;
    normal_q_3 <= normal_q_2;
    narrow_step_3 <= narrow_step_2;
    narrow_outer_3 <= narrow_outer_2;
    chroma_style_3 <= chroma_style;
    h264_normal_3 <= h264_normal;
    narrow_3 <= narrow;
    weak_p_3 <= weak_p;
    weak_q_3 <= weak_q;
    second_p_3 <= second_p;
    second_q_3 <= second_q;
    tc_line_3 <= tc_line;
    tc_3 <= t1[8:0];
    tc0_3 <= t2[8:0];
    above_3 <= above;
    below_3 <= below;
    normal_on_3 <= normal_on;
    mid_p_3 <= mid_p;
    mid_q_3 <= mid_q;
    ref_p_3 <= ref_p_2;
    ref_q_3 <= ref_q_2;
  end

  // Stage 3: tap sums. HEVC and VVC lines take the segment decision. Each
  // standard leaves the other set of decisions at zero, so an OR merges them.
  // The segment's strong and normal bits hold only when the long filter is
  // not allowed, which is cleared here to keep the long compares off them.
  logic                use_strong_p [7];
  logic                use_strong_q [7];
  logic                use_chroma_style;
  logic                use_h264_normal;
  logic                use_luma_normal;
  logic                use_weak_p;
  logic                use_weak_q;
  logic                use_narrow;
  logic                use_second_p;
  logic                use_second_q;

  for (genvar i = 0; i < 7; i++) begin : strong_side
    assign use_strong_p[i] = strong_p_3[i] || (seg_strong_p[i] && !seg_long_allowed_p[i / 4]);
    assign use_strong_q[i] = strong_q_3[i] || (seg_strong_q[i] && !seg_long_allowed_q[i / 4]);
  end

  assign use_chroma_style = chroma_style_3 || seg_chroma_style;
  assign use_h264_normal = h264_normal_3;
  assign use_luma_normal = seg_normal && normal_on_3 && !seg_long_allowed_p[1];
  assign use_weak_p = weak_p_3;
  assign use_weak_q = weak_q_3;
  assign use_narrow = narrow_3;
  assign use_second_p = second_p_3 || seg_second_p;
  assign use_second_q = second_q_3 || seg_second_q;

  logic [9:0]          p [8];
  logic [9:0]          q [8];

  for (genvar k = 0; k < 8; k++) begin : split
    assign p[k] = line_3[10*(7-k) +: 10];
    assign q[k] = line_3[10*(8+k) +: 10];
  end

  logic signed [11:0]  delta_p [7];
  logic signed [11:0]  delta_q [7];
  logic [10:0]         bound_p [7];
  logic [10:0]         bound_q [7];

  slice_filter_taps #(.QSIDE(1'b0)) u_taps_p (
    .std           (std_3),
    .own           (p),
    .other         (q),
    .sum_own       (sum_p_3),
    .sum_other     (sum_q_3),
    .wide16        (wide16_3[0]),
    .wide14        (wide14_3[0]),
    .wide8         (wide8_3[0]),
    .wide6         (wide6_3[0]),
    .strong_filter (use_strong_p),
    .long_filter   (seg_long_p),
    .long_allowed  (seg_long_allowed_p),
    .chroma_long   (seg_chroma_long_p),
    .boundary      (boundary_3),
    .chroma_style  (use_chroma_style),
    .h264_normal   (use_h264_normal),
    .luma_normal   (use_luma_normal),
    .weak_filter   (use_weak_p),
    .narrow        (use_narrow),
    .second        (use_second_p),
    .mid           (mid_p_3),
    .ref_sample    (ref_p_3),
    .normal        (normal_p_3),
    .above         (above_3),
    .below         (below_3),
    .narrow_step   (narrow_step_3),
    .narrow_outer  (narrow_outer_3),
    .tc            (tc_3),
    .tc_line       (tc_line_3),
    .tc0           (tc0_3),
    .delta         (delta_p),
    .bound         (bound_p)
  );

  // The Q side sees the delta of the P side negated, so above and below swap
  slice_filter_taps #(.QSIDE(1'b1)) u_taps_q (
    .std           (std_3),
    .own           (q),
    .other         (p),
    .sum_own       (sum_q_3),
    .sum_other     (sum_p_3),
    .wide16        (wide16_3[1]),
    .wide14        (wide14_3[1]),
    .wide8         (wide8_3[1]),
    .wide6         (wide6_3[1]),
    .strong_filter (use_strong_q),
    .long_filter   (seg_long_q),
    .long_allowed  (seg_long_allowed_q),
    .chroma_long   (seg_chroma_long_q),
    .boundary      (boundary_3),
    .chroma_style  (use_chroma_style),
    .h264_normal   (use_h264_normal),
    .luma_normal   (use_luma_normal),
    .weak_filter   (use_weak_q),
    .narrow        (use_narrow),
    .second        (use_second_q),
    .mid           (mid_q_3),
    .ref_sample    (ref_q_3),
    .normal        (normal_q_3),
    .above         (below_3),
    .below         (above_3),
    .narrow_step   (narrow_step_3),
    .narrow_outer  (narrow_outer_3),
    .tc            (tc_3),
    .tc_line       (tc_line_3),
    .tc0           (tc0_3),
    .delta         (delta_q),
    .bound         (bound_q)
  );

  logic [159:0]        line_4;
  logic signed [11:0]  delta_p_4 [7];
  logic signed [11:0]  delta_q_4 [7];
  logic [10:0]         bound_p_4 [7];
  logic [10:0]         bound_q_4 [7];

  always_ff @(posedge clk) begin
    line_4 <= line_3;
    delta_p_4 <= delta_p;
    delta_q_4 <= delta_q;
    bound_p_4 <= bound_p;
    bound_q_4 <= bound_q;
  end

  // Stage 4: clip
  slice_filter_clip u_clip (
    .line     (line_4),
    .delta_p  (delta_p_4),
    .bound_p  (bound_p_4),
    .delta_q  (delta_q_4),
    .bound_q  (bound_q_4),
    .filtered (filtered)
  );

endmodule
