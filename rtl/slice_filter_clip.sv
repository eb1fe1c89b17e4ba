// Clip of each delta to its bound, then of the two samples nearest the edge
// to 10 bits. The averaging filters farther out always stay in range.
module slice_filter_clip (
  input  logic [159:0]       line,
  input  logic signed [11:0] delta_p [7],
  input  logic [10:0]        bound_p [7],
  input  logic signed [11:0] delta_q [7],
  input  logic [10:0]        bound_q [7],
  output logic [159:0]       filtered
);

  function automatic logic [9:0] apply(input logic [9:0] sample, input logic signed [11:0] delta, input logic [10:0] bound, input logic saturate);
    logic signed [12:0] limit;
    logic signed [12:0] change;
    logic signed [13:0] operand;
    logic signed [13:0] result;
    logic               over;
    logic               under;
    limit = $signed({2'b00, bound});
    change = 13'(delta);
    over = limit - change < 0;
    under = change + limit < 0;

    // Below the bound the adder takes the complement of the bound and a carry
    if (over) begin
      operand = 14'(limit);
    end else if (under) begin
      operand = 14'(~limit);
    end else begin
      operand = 14'(change);
    end
    result = $signed({4'b0000, sample}) + operand + $signed({13'd0, under && !over});

    if (saturate && result < 0) begin
      return 10'd0;
    end
    if (saturate && result > 14'sd1023) begin
      return 10'd1023;
    end
    return result[9:0];
  endfunction

  // p7 and q7 are never written
  assign filtered[9:0] = line[9:0];
  assign filtered[159:150] = line[159:150];

  for (genvar i = 0; i < 7; i++) begin : sample
    assign filtered[10*(7-i) +: 10] = apply(line[10*(7-i) +: 10], delta_p[i], bound_p[i], i < 2);
    assign filtered[10*(8+i) +: 10] = apply(line[10*(8+i) +: 10], delta_q[i], bound_q[i], i < 2);
  end

endmodule
