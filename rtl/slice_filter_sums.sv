// Threshold-free work on one line: running sums from the edge outwards,
// sample differences, flatness and the raw deltas of the normal filters
module slice_filter_sums (
  input  logic [159:0]       line,
  input  logic               boundary,
  output logic [12:0]        sum_p [2:7],
  output logic [12:0]        sum_q [2:7],
  output logic [9:0]         diff_p10,
  output logic [9:0]         diff_q10,
  output logic [9:0]         diff_p21,
  output logic [9:0]         diff_q21,
  output logic [9:0]         diff_p32,
  output logic [9:0]         diff_q32,
  output logic [9:0]         diff_p20,
  output logic [9:0]         diff_q20,
  output logic [9:0]         step0,
  output logic [8:0]         step1_half,
  output logic               flat6,
  output logic               flat8,
  output logic               flat14,
  output logic               flat16,
  output logic signed [14:0] normal_p,
  output logic signed [14:0] normal_q,
  output logic signed [12:0] narrow_step,
  output logic signed [9:0]  narrow_outer
);

  // Both differences side by side, the sign of one picking the other
  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    logic signed [10:0] forward;
    logic signed [10:0] backward;
    forward = $signed({1'b0, a}) - $signed({1'b0, b});
    backward = $signed({1'b0, b}) - $signed({1'b0, a});
    return forward < 0 ? backward[9:0] : forward[9:0];
  endfunction

  // |a - b| <= 4 as 0 <= a - b + 4 <= 8
  function automatic logic near(input logic [9:0] a, input logic [9:0] b);
    logic signed [11:0] offset;
    offset = $signed({2'b00, a}) - $signed({2'b00, b}) + 12'sd4;
    return offset >= 0 && offset <= 12'sd8;
  endfunction

  logic [9:0] p [8];
  logic [9:0] q [8];

  for (genvar k = 0; k < 8; k++) begin : split
    assign p[k] = line[10*(7-k) +: 10];
    assign q[k] = line[10*(8+k) +: 10];
  end

  // Running sums p0 + .. + p(k-1), built as a shallow tree. Only the
  // three-sample sum sees the CTB boundary substitution of VVC chroma.
  logic [10:0] pair_p23;
  logic [10:0] pair_p45;
  logic [10:0] pair_q23;
  logic [10:0] pair_q45;
  logic [11:0] triple_p456;
  logic [11:0] triple_q456;

  assign pair_p23 = 11'(p[2]) + 11'(p[3]);
  assign pair_p45 = 11'(p[4]) + 11'(p[5]);
  assign pair_q23 = 11'(q[2]) + 11'(q[3]);
  assign pair_q45 = 11'(q[4]) + 11'(q[5]);
  assign triple_p456 = 12'(pair_p45) + 12'(p[6]);
  assign triple_q456 = 12'(pair_q45) + 12'(q[6]);

  assign sum_p[2] = 13'(p[0]) + 13'(p[1]);
  assign sum_p[3] = sum_p[2] + 13'(boundary ? p[1] : p[2]);
  assign sum_p[4] = sum_p[2] + 13'(pair_p23);
  assign sum_p[5] = sum_p[4] + 13'(p[4]);
  assign sum_p[6] = sum_p[4] + 13'(pair_p45);
  assign sum_p[7] = sum_p[4] + 13'(triple_p456);

  assign sum_q[2] = 13'(q[0]) + 13'(q[1]);
  assign sum_q[3] = sum_q[2] + 13'(q[2]);
  assign sum_q[4] = sum_q[2] + 13'(pair_q23);
  assign sum_q[5] = sum_q[4] + 13'(q[4]);
  assign sum_q[6] = sum_q[4] + 13'(pair_q45);
  assign sum_q[7] = sum_q[4] + 13'(triple_q456);

  // Differences compared with the thresholds in the next stage
  assign diff_p10 = distance(p[1], p[0]);
  assign diff_q10 = distance(q[1], q[0]);
  assign diff_p21 = distance(p[2], p[1]);
  assign diff_q21 = distance(q[2], q[1]);
  assign diff_p32 = distance(p[3], p[2]);
  assign diff_q32 = distance(q[3], q[2]);
  assign diff_p20 = distance(p[2], p[0]);
  assign diff_q20 = distance(q[2], q[0]);
  assign step0 = distance(p[0], q[0]);
  assign step1_half = 9'(distance(p[1], q[1]) >> 1);

  // Flatness of VP9 and AV1, one step of 8-bit samples scaled to 10 bits
  logic flat_inner;
  logic flat_p3;
  logic flat_outer_p;
  logic flat_outer_q;

  assign flat_inner = diff_p10 <= 10'd4 && diff_q10 <= 10'd4 && diff_p20 <= 10'd4 && diff_q20 <= 10'd4;
  assign flat_p3 = near(p[3], p[0]) && near(q[3], q[0]);
  assign flat_outer_p = near(p[4], p[0]) && near(p[5], p[0]) && near(p[6], p[0]);
  assign flat_outer_q = near(q[4], q[0]) && near(q[5], q[0]) && near(q[6], q[0]);

  assign flat6 = flat_inner;
  assign flat8 = flat_inner && flat_p3;
  assign flat14 = flat_outer_p && flat_outer_q;
  assign flat16 = flat14 && near(p[7], p[0]) && near(q[7], q[0]);

  // HEVC and VVC normal filter: 16 * delta + 8 towards each side. The Q form
  // is 15 - N, so that N >> 4 and (15 - N) >> 4 are exact negatives.
  logic signed [14:0] ps [4];
  logic signed [14:0] qs [4];

  for (genvar k = 0; k < 4; k++) begin : widen
    assign ps[k] = $signed({5'b00000, p[k]});
    assign qs[k] = $signed({5'b00000, q[k]});
  end

  assign normal_p = (qs[0] <<< 3) + qs[0] - (ps[0] <<< 3) - ps[0] - (qs[1] <<< 1) - qs[1] + (ps[1] <<< 1) + ps[1] + 15'sd8;
  assign normal_q = (ps[0] <<< 3) + ps[0] - (qs[0] <<< 3) - qs[0] - (ps[1] <<< 1) - ps[1] + (qs[1] <<< 1) + qs[1] + 15'sd7;

  // VP9 and AV1 narrow filter: 3 * (q0 - p0) and the clamped outer tap
  logic signed [10:0] outer;

  assign narrow_step = (13'(qs[0]) <<< 1) + 13'(qs[0]) - (13'(ps[0]) <<< 1) - 13'(ps[0]);
  assign outer = 11'(ps[1]) - 11'(qs[1]);

  always_comb begin
    if (outer > 11'sd511) begin
      narrow_outer = 10'sd511;
    end else if (outer < -11'sd512) begin
      narrow_outer = -10'sd512;
    end else begin
      narrow_outer = 10'(outer);
    end
  end

endmodule
