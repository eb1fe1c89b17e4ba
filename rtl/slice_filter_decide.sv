// Per-line filter decisions of H.264, VP9 and AV1, the threshold compares
// of the HEVC and VVC normal filter, and the VVC long-filter middle reference
module slice_filter_decide (
  input  logic [2:0]          std,
  input  logic                chroma,
  input  logic [2:0]          bs,
  input  logic [2:0]          len_p,
  input  logic [9:0]          t0,
  input  logic [9:0]          t1,
  input  logic [9:0]          t2,
  input  logic [159:0]        line,
  input  logic [12:0]         sum_p [2:7],
  input  logic [12:0]         sum_q [2:7],
  input  logic [9:0]          diff_p10,
  input  logic [9:0]          diff_q10,
  input  logic [9:0]          diff_p21,
  input  logic [9:0]          diff_q21,
  input  logic [9:0]          diff_p32,
  input  logic [9:0]          diff_q32,
  input  logic [9:0]          diff_p20,
  input  logic [9:0]          diff_q20,
  input  logic [9:0]          step0,
  input  logic [8:0]          step1_half,
  input  logic                flat6,
  input  logic                flat8,
  input  logic                flat14,
  input  logic                flat16,
  input  logic signed [14:0]  normal_p,
  input  logic [4:0]          form_p,
  input  logic [4:0]          form_q,
  input  logic [2:0]          length_p,
  input  logic [2:0]          length_q,
  output logic                wide16,
  output logic                wide14,
  output logic                wide8,
  output logic                wide6,
  output logic                chroma_style,
  output logic                h264_normal,
  output logic                narrow,
  output logic                strong_p,
  output logic                strong_q,
  output logic                weak_p,
  output logic                weak_q,
  output logic                second_p,
  output logic                second_q,
  output logic [8:0]          tc_line,
  output logic                above,
  output logic                below,
  output logic                normal_on,
  input  logic [9:0]          ref_p,
  input  logic [9:0]          ref_q,
  output logic signed [11:0]  mid_p,
  output logic signed [11:0]  mid_q
);

  logic [9:0] p [8];
  logic [9:0] q [8];

  for (genvar k = 0; k < 8; k++) begin : split
    assign p[k] = line[10*(7-k) +: 10];
    assign q[k] = line[10*(8+k) +: 10];
  end

  // H.264, ITU-T H.264 clause 8.7.2: t0 alpha, t1 beta, t2 tC0
  logic h264_filter;
  logic h264_ap;
  logic h264_aq;
  logic h264_close;

  assign h264_filter = bs != 3'd0 && step0 < t0 && diff_p10 < t1 && diff_q10 < t1;
  assign h264_ap = diff_p20 < t1;
  assign h264_aq = diff_q20 < t1;
  assign h264_close = $signed({2'b00, step0}) - $signed({4'b0000, t0[9:2]}) - 12'sd2 < 0;

  // VP9 and AV1 masks: t0 blimit, t1 limit, t2 thresh
  logic        mask_edge;
  logic        mask4;
  logic        mask6;
  logic        mask8;
  logic        hev;

  assign mask_edge = bs != 3'd0 && $signed({2'b00, step0, 1'b0}) + $signed({4'b0000, step1_half}) - $signed({3'b000, t0}) - 13'sd1 < 0;
  assign mask4 = mask_edge && diff_p10 <= t1 && diff_q10 <= t1;
  assign mask6 = mask4 && diff_p21 <= t1 && diff_q21 <= t1;
  assign mask8 = mask6 && diff_p32 <= t1 && diff_q32 <= t1;
  assign hev = diff_p10 > t2 || diff_q10 > t2;

  // Filter kind of the line
  always_comb begin
    wide16 = 1'b0;
    wide14 = 1'b0;
    wide8 = 1'b0;
    wide6 = 1'b0;
    chroma_style = 1'b0;
    h264_normal = 1'b0;
    narrow = 1'b0;
    strong_p = 1'b0;
    strong_q = 1'b0;
    weak_p = 1'b0;
    weak_q = 1'b0;
    second_p = 1'b0;
    second_q = 1'b0;
    tc_line = t1[8:0];

    case (std)
      dbf_pkg::STD_H264: begin
        if (h264_filter && bs < 3'd4) begin
          chroma_style = chroma;
          h264_normal = !chroma;
          second_p = !chroma && h264_ap;
          second_q = !chroma && h264_aq;
        end
        if (h264_filter && bs >= 3'd4) begin
          strong_p = !chroma && h264_ap && h264_close;
          strong_q = !chroma && h264_aq && h264_close;
          weak_p = chroma || !(h264_ap && h264_close);
          weak_q = chroma || !(h264_aq && h264_close);
        end
        if (chroma) begin
          tc_line = 9'(t2) + 9'd1;
        end else begin
          tc_line = 9'(t2) + 9'(h264_ap) + 9'(h264_aq);
        end
      end

      dbf_pkg::STD_VP9: begin
        if (mask8) begin
          wide16 = len_p == 3'd3 && flat8 && flat16;
          wide8 = (len_p == 3'd2 || len_p == 3'd3) && flat8 && !(len_p == 3'd3 && flat16);
          narrow = len_p == 3'd1 || ((len_p == 3'd2 || len_p == 3'd3) && !flat8);
        end
        second_p = !hev;
        second_q = !hev;
      end

      dbf_pkg::STD_AV1: begin
        case (len_p)
          3'd1: begin
            narrow = mask4;
          end
          3'd2: begin
            wide6 = mask6 && flat6;
            narrow = mask6 && !flat6;
          end
          3'd3: begin
            wide8 = mask8 && flat8;
            narrow = mask8 && !flat8;
          end
          3'd4: begin
            wide14 = mask8 && flat8 && flat14;
            wide8 = mask8 && flat8 && !flat14;
            narrow = mask8 && !flat8;
          end
          default: begin
          end
        endcase
        second_p = !hev;
        second_q = !hev;
      end

      default: begin
      end
    endcase
  end

  // HEVC and VVC normal filter: where the delta N >> 4 lies against tC and
  // 10 * tC, from N directly so the compares stay one adder deep
  logic signed [18:0] normal;
  logic signed [18:0] tc;

  assign normal = 19'(normal_p);
  assign tc = $signed({9'd0, t1});
  assign above = normal - (tc <<< 4) - 19'sd16 >= 0;
  assign below = normal + (tc <<< 4) < 0;
  assign normal_on = normal - (tc <<< 7) - (tc <<< 5) < 0 && normal + (tc <<< 7) + (tc <<< 5) - 19'sd16 >= 0;

  // VVC long filter, ITU-T H.266 clause 8.8.3.6.8, refMiddle less refP and
  // refQ. The one-hot form_p and form_q pick two rows a side of 16 * refMiddle
  // in the order S7 + p0, S6 + S2, S5 + S3, 2 * S4, 2 * S3 + S2, where Sk is
  // the sum of the first k samples. refP and refQ come from the sums stage.
  function automatic logic signed [16:0] pick(input logic enable, input logic signed [16:0] value);
    return enable ? value : 17'sd0;
  endfunction

  function automatic logic signed [16:0] middle_first(input logic [4:0] form, input logic [12:0] sums [2:7]);
    return pick(form[4], $signed({4'd0, sums[7]})) | pick(form[3], $signed({4'd0, sums[6]}))
      | pick(form[2], $signed({4'd0, sums[5]})) | pick(form[1], $signed({3'd0, sums[4], 1'b0}))
      | pick(form[0], $signed({3'd0, sums[3], 1'b0}));
  endfunction

  function automatic logic signed [16:0] middle_second(input logic [4:0] form, input logic [9:0] edge_sample, input logic [12:0] sums [2:7]);
    return pick(form[4], $signed({7'd0, edge_sample})) | pick(form[3] || form[0], $signed({4'd0, sums[2]}))
      | pick(form[2], $signed({4'd0, sums[3]}));
  endfunction

  logic signed [16:0] middle;
  logic signed [16:0] middle_p;
  logic signed [16:0] middle_q;

  assign middle = middle_first(form_p, sum_p) + middle_second(form_p, p[0], sum_p) + middle_first(form_q, sum_q)
    + middle_second(form_q, q[0], sum_q) + 17'sd8;
  assign middle_p = middle - $signed({3'd0, ref_p, 4'd0});
  assign middle_q = middle - $signed({3'd0, ref_q, 4'd0});
  assign mid_p = 12'(middle_p >>> 4);
  assign mid_q = 12'(middle_q >>> 4);

endmodule
