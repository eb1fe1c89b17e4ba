// Top of the flat timing check's bad input: the wire from pipe0_line_ready to u_slice4 carries 5 kOhm and 100 fF
module dbf_top (clk, rst_n, scan_en, test_mode, scan_in, scan_out,
  pipe0_blk_valid, pipe0_blk_start, pipe0_blk_data, pipe0_side_valid, pipe0_side_data, pipe0_line_ready,
  pipe0_blk_ready, pipe0_side_ready, pipe0_line_valid, pipe0_line_data,
  cmd_valid, cmd_data, cmd_ready, fbw0_ready, fbw0_valid, fbw0_addr, fbw0_data);
  input clk, rst_n, scan_en, test_mode, scan_in;
  output scan_out;
  input pipe0_blk_valid, pipe0_blk_start, pipe0_blk_data, pipe0_side_valid, pipe0_side_data, pipe0_line_ready;
  output pipe0_blk_ready, pipe0_side_ready, pipe0_line_valid, pipe0_line_data;
  input cmd_valid, cmd_data, fbw0_ready;
  output cmd_ready, fbw0_valid, fbw0_addr, fbw0_data;

  dbf_slice u_slice0 (.clk(clk), .d(pipe0_blk_valid), .q(pipe0_blk_ready));
  dbf_slice u_slice1 (.clk(clk), .d(pipe0_blk_start), .q(pipe0_side_ready));
  dbf_slice u_slice2 (.clk(clk), .d(pipe0_blk_data), .q(pipe0_line_valid));
  dbf_slice u_slice3 (.clk(clk), .d(pipe0_side_valid), .q(pipe0_line_data));
  dbf_slice u_slice4 (.clk(clk), .d(pipe0_line_ready), .q(cmd_ready));
  dbf_slice u_slice5 (.clk(clk), .d(cmd_valid), .q(fbw0_valid));
  dbf_slice u_slice6 (.clk(clk), .d(cmd_data), .q(fbw0_addr));
  dbf_slice u_slice7 (.clk(clk), .d(fbw0_ready), .q(fbw0_data));
  BUFx2_ASAP7_75t_R u_scan (.A(scan_in), .Y(scan_out));
endmodule
