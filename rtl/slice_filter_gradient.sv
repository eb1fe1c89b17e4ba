// Second differences and flatness terms of one line for the HEVC and VVC
// segment decisions (ITU-T H.265 clause 8.7.2.5.3, ITU-T H.266 clause 8.8.3.6.2).
// Magnitudes leave as their ones' complement and their sign, and no sums are
// formed here, so this stage is one adder deep. The end flatness term of
// large blocks leaves exact instead, picked from two differences formed side
// by side, so that the long flatness compare of the next stage carries only
// six single bits.
module slice_filter_gradient (
  input  logic [159:0] line,
  input  logic         large_p,
  input  logic         large_q,
  input  logic         seven_p,
  input  logic         seven_q,
  input  logic         boundary,
  output logic [10:0]  dp,
  output logic [10:0]  dq,
  output logic [9:0]   flat_p,
  output logic [9:0]   flat_q,
  output logic [9:0]   step,
  output logic [4:0]   signs,
  output logic [11:0]  dp_long_base,
  output logic [10:0]  dp_long_ones,
  output logic [3:0]   dp_long_bits,
  output logic [11:0]  dq_long_base,
  output logic [10:0]  dq_long_ones,
  output logic [3:0]   dq_long_bits,
  output logic [11:0]  flat_long_p_base,
  output logic [10:0]  flat_long_p_far,
  output logic [10:0]  flat_long_p_end,
  output logic         flat_long_p_far_sign,
  output logic         flat_long_p_round,
  output logic [11:0]  flat_long_q_base,
  output logic [10:0]  flat_long_q_far,
  output logic [10:0]  flat_long_q_end,
  output logic         flat_long_q_far_sign,
  output logic         flat_long_q_round
);

  // |x| less its sign, the sign going to a later adder as a carry
  function automatic logic signed [13:0] ones(input logic signed [13:0] value);
    return value < 0 ? ~value : value;
  endfunction

  // |x| from x and -x formed apart, the sign of x picking one
  function automatic logic [11:0] magnitude(input logic signed [13:0] value, input logic signed [13:0] negated);
    return value < 0 ? 12'(negated) : 12'(value);
  endfunction

  logic signed [13:0] p [8];
  logic signed [13:0] q [8];

  for (genvar k = 0; k < 8; k++) begin : split
    assign p[k] = $signed({4'b0000, line[10*(7-k) +: 10]});
    assign q[k] = $signed({4'b0000, line[10*(8+k) +: 10]});
  end

  // Raw differences
  logic signed [13:0] raw_dp;
  logic signed [13:0] raw_dq;
  logic signed [13:0] raw_dp_outer;
  logic signed [13:0] raw_dq_outer;
  logic signed [13:0] raw_sp;
  logic signed [13:0] raw_sq;
  logic signed [13:0] raw_sp_far;
  logic signed [13:0] raw_sq_far;
  logic signed [13:0] raw_sp_end;
  logic signed [13:0] raw_sq_end;
  logic signed [13:0] raw_step;

  // A chroma edge on a CTB row boundary reads p1 in place of p2 and p3. We
  // pick between both differences, because the boundary flag comes late.
  assign raw_dp = boundary ? p[0] - p[1] : p[2] - (p[1] <<< 1) + p[0];
  assign raw_dq = q[2] - (q[1] <<< 1) + q[0];
  assign raw_dp_outer = p[5] - (p[4] <<< 1) + p[3];
  assign raw_dq_outer = q[5] - (q[4] <<< 1) + q[3];
  assign raw_sp = boundary ? p[1] - p[0] : p[3] - p[0];
  assign raw_sq = q[0] - q[3];
  assign raw_sp_far = seven_p ? p[4] - p[5] - p[6] + p[7] : 14'sd0;
  assign raw_sq_far = seven_q ? q[4] - q[5] - q[6] + q[7] : 14'sd0;
  assign raw_sp_end = seven_p ? p[3] - p[7] : p[3] - p[5];
  assign raw_sq_end = seven_q ? q[3] - q[7] : q[3] - q[5];
  assign raw_step = p[0] - q[0];

  // Negated end differences
  logic signed [13:0] neg_sp_end;
  logic signed [13:0] neg_sq_end;

  assign neg_sp_end = seven_p ? p[7] - p[3] : p[5] - p[3];
  assign neg_sq_end = seven_q ? q[7] - q[3] : q[5] - q[3];

  // Short magnitudes, signs in the order dp, dq, sp, sq, step
  assign dp = 11'(ones(raw_dp));
  assign dq = 11'(ones(raw_dq));
  assign flat_p = 10'(ones(raw_sp));
  assign flat_q = 10'(ones(raw_sq));
  assign step = 10'(ones(raw_step));
  assign signs = {raw_step < 0, raw_sq < 0, raw_sp < 0, raw_dq < 0, raw_dp < 0};

  // Twice the large-block terms, (a + b + 1) >> 1 doubled being a + b plus
  // the low bit of a ^ b (the low bit of |x| is the low bit of x). A side that
  // is not large takes twice its short term. The flatness terms other than
  // the end term come with their signs (sp and sq in signs), which the
  // compare adds back. A side that is not large carries its sign in the low
  // bit of the doubled term as well, so that one sign bit completes twice the
  // magnitude.
  assign dp_long_base = large_p ? 12'(ones(raw_dp)) : {11'(ones(raw_dp)), 1'b0};
  assign dq_long_base = large_q ? 12'(ones(raw_dq)) : {11'(ones(raw_dq)), 1'b0};
  assign dp_long_ones = large_p ? 11'(ones(raw_dp_outer)) : 11'd0;
  assign dq_long_ones = large_q ? 11'(ones(raw_dq_outer)) : 11'd0;
  assign dp_long_bits = large_p
    ? {raw_dp_outer < 0, raw_dp[0] ^ raw_dp_outer[0], raw_dp < 0, 1'b0}
    : {2'b00, raw_dp < 0, raw_dp < 0};
  assign dq_long_bits = large_q
    ? {raw_dq_outer < 0, raw_dq[0] ^ raw_dq_outer[0], raw_dq < 0, 1'b0}
    : {2'b00, raw_dq < 0, raw_dq < 0};

  assign flat_long_p_base = large_p ? 12'(ones(raw_sp)) : {11'(ones(raw_sp)), raw_sp < 0};
  assign flat_long_q_base = large_q ? 12'(ones(raw_sq)) : {11'(ones(raw_sq)), raw_sq < 0};
  assign flat_long_p_far = large_p ? 11'(ones(raw_sp_far)) : 11'd0;
  assign flat_long_q_far = large_q ? 11'(ones(raw_sq_far)) : 11'd0;
  assign flat_long_p_end = large_p ? 11'(magnitude(raw_sp_end, neg_sp_end)) : 11'd0;
  assign flat_long_q_end = large_q ? 11'(magnitude(raw_sq_end, neg_sq_end)) : 11'd0;
  assign flat_long_p_far_sign = large_p && raw_sp_far < 0;
  assign flat_long_q_far_sign = large_q && raw_sq_far < 0;
  assign flat_long_p_round = large_p && (raw_sp[0] ^ raw_sp_far[0] ^ raw_sp_end[0]);
  assign flat_long_q_round = large_q && (raw_sq[0] ^ raw_sq_far[0] ^ raw_sq_end[0]);

endmodule
