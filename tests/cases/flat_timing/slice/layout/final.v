// Slice of the flat timing check's bad input: one register between d and q
module dbf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q_n));
  INVx2_ASAP7_75t_R o (.A(q_n), .Y(q));
endmodule
