// Second differences and flatness sums of one line for the HEVC and VVC
// segment decisions (ITU-T H.265 clause 8.7.2.5.3, ITU-T H.266 clause 8.8.3.6.2)
module slice_filter_gradient (
  input  logic [159:0] line,
  input  logic         large_p,
  input  logic         large_q,
  input  logic         seven_p,
  input  logic         seven_q,
  input  logic         boundary,
  output logic [10:0]  dp,
  output logic [10:0]  dq,
  output logic [10:0]  dp_long,
  output logic [10:0]  dq_long,
  output logic [10:0]  flat,
  output logic [10:0]  flat_long_p,
  output logic [10:0]  flat_long_q,
  output logic [9:0]   step
);

  // |x| as (x ^ s) + s. Sums of magnitudes take the ones' complement here
  // and add the signs as carries, so each sum stays one adder deep.
  function automatic logic signed [13:0] ones(input logic signed [13:0] value);
    return value < 0 ? ~value : value;
  endfunction

  function automatic logic signed [13:0] sign(input logic signed [13:0] value);
    return value < 0 ? 14'sd1 : 14'sd0;
  endfunction

  logic signed [13:0] p [8];
  logic signed [13:0] q [8];

  for (genvar k = 0; k < 8; k++) begin : split
    assign p[k] = $signed({4'b0000, line[10*(7-k) +: 10]});
    assign q[k] = $signed({4'b0000, line[10*(8+k) +: 10]});
  end

  // A chroma edge on a CTB row boundary reads p1 in place of p2 and p3
  logic signed [13:0] p2;
  logic signed [13:0] p3;

  assign p2 = boundary ? p[1] : p[2];
  assign p3 = boundary ? p[1] : p[3];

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

  assign raw_dp = p2 - (p[1] <<< 1) + p[0];
  assign raw_dq = q[2] - (q[1] <<< 1) + q[0];
  assign raw_dp_outer = p[5] - (p[4] <<< 1) + p[3];
  assign raw_dq_outer = q[5] - (q[4] <<< 1) + q[3];
  assign raw_sp = p3 - p[0];
  assign raw_sq = q[0] - q[3];
  assign raw_sp_far = seven_p ? p[4] - p[5] - p[6] + p[7] : 14'sd0;
  assign raw_sq_far = seven_q ? q[4] - q[5] - q[6] + q[7] : 14'sd0;
  assign raw_sp_end = seven_p ? p[3] - p[7] : p[3] - p[5];
  assign raw_sq_end = seven_q ? q[3] - q[7] : q[3] - q[5];
  assign raw_step = p[0] - q[0];

  // Magnitudes and their sums
  logic signed [13:0] sum_dp_long;
  logic signed [13:0] sum_dq_long;
  logic signed [13:0] sum_sp_long;
  logic signed [13:0] sum_sq_long;
  logic signed [13:0] sum_flat;

  assign dp = 11'(ones(raw_dp) + sign(raw_dp));
  assign dq = 11'(ones(raw_dq) + sign(raw_dq));
  assign step = 10'(ones(raw_step) + sign(raw_step));

  assign sum_dp_long = ones(raw_dp) + sign(raw_dp) + ones(raw_dp_outer) + sign(raw_dp_outer) + 14'sd1;
  assign sum_dq_long = ones(raw_dq) + sign(raw_dq) + ones(raw_dq_outer) + sign(raw_dq_outer) + 14'sd1;
  assign dp_long = large_p ? 11'(sum_dp_long >>> 1) : dp;
  assign dq_long = large_q ? 11'(sum_dq_long >>> 1) : dq;

  assign sum_flat = ones(raw_sp) + sign(raw_sp) + ones(raw_sq) + sign(raw_sq);
  assign flat = 11'(sum_flat);

  assign sum_sp_long = ones(raw_sp) + sign(raw_sp) + ones(raw_sp_far) + sign(raw_sp_far) + ones(raw_sp_end) + sign(raw_sp_end) + 14'sd1;
  assign sum_sq_long = ones(raw_sq) + sign(raw_sq) + ones(raw_sq_far) + sign(raw_sq_far) + ones(raw_sq_end) + sign(raw_sq_end) + 14'sd1;

  // The short flatness of a side that is not large
  assign flat_long_p = large_p ? 11'(sum_sp_long >>> 1) : 11'(ones(raw_sp) + sign(raw_sp));
  assign flat_long_q = large_q ? 11'(sum_sq_long >>> 1) : 11'(ones(raw_sq) + sign(raw_sq));

endmodule
