// Kumamoto-DBF cluster: eight filter slices, command routing and the write-channel merge
module dbf_top (
  input  logic         clk,
  input  logic         rst_n,

  // Pipe 0
  input  logic         pipe0_blk_valid,
  output logic         pipe0_blk_ready,
  input  logic         pipe0_blk_start,
  input  logic [159:0] pipe0_blk_data,
  input  logic         pipe0_side_valid,
  output logic         pipe0_side_ready,
  input  logic [63:0]  pipe0_side_data,
  output logic         pipe0_line_valid,
  input  logic         pipe0_line_ready,
  output logic [159:0] pipe0_line_data,

  // Pipe 1
  input  logic         pipe1_blk_valid,
  output logic         pipe1_blk_ready,
  input  logic         pipe1_blk_start,
  input  logic [159:0] pipe1_blk_data,
  input  logic         pipe1_side_valid,
  output logic         pipe1_side_ready,
  input  logic [63:0]  pipe1_side_data,
  output logic         pipe1_line_valid,
  input  logic         pipe1_line_ready,
  output logic [159:0] pipe1_line_data,

  // Pipe 2
  input  logic         pipe2_blk_valid,
  output logic         pipe2_blk_ready,
  input  logic         pipe2_blk_start,
  input  logic [159:0] pipe2_blk_data,
  input  logic         pipe2_side_valid,
  output logic         pipe2_side_ready,
  input  logic [63:0]  pipe2_side_data,
  output logic         pipe2_line_valid,
  input  logic         pipe2_line_ready,
  output logic [159:0] pipe2_line_data,

  // Pipe 3
  input  logic         pipe3_blk_valid,
  output logic         pipe3_blk_ready,
  input  logic         pipe3_blk_start,
  input  logic [159:0] pipe3_blk_data,
  input  logic         pipe3_side_valid,
  output logic         pipe3_side_ready,
  input  logic [63:0]  pipe3_side_data,
  output logic         pipe3_line_valid,
  input  logic         pipe3_line_ready,
  output logic [159:0] pipe3_line_data,

  // Pipe 4
  input  logic         pipe4_blk_valid,
  output logic         pipe4_blk_ready,
  input  logic         pipe4_blk_start,
  input  logic [159:0] pipe4_blk_data,
  input  logic         pipe4_side_valid,
  output logic         pipe4_side_ready,
  input  logic [63:0]  pipe4_side_data,
  output logic         pipe4_line_valid,
  input  logic         pipe4_line_ready,
  output logic [159:0] pipe4_line_data,

  // Pipe 5
  input  logic         pipe5_blk_valid,
  output logic         pipe5_blk_ready,
  input  logic         pipe5_blk_start,
  input  logic [159:0] pipe5_blk_data,
  input  logic         pipe5_side_valid,
  output logic         pipe5_side_ready,
  input  logic [63:0]  pipe5_side_data,
  output logic         pipe5_line_valid,
  input  logic         pipe5_line_ready,
  output logic [159:0] pipe5_line_data,

  // Pipe 6
  input  logic         pipe6_blk_valid,
  output logic         pipe6_blk_ready,
  input  logic         pipe6_blk_start,
  input  logic [159:0] pipe6_blk_data,
  input  logic         pipe6_side_valid,
  output logic         pipe6_side_ready,
  input  logic [63:0]  pipe6_side_data,
  output logic         pipe6_line_valid,
  input  logic         pipe6_line_ready,
  output logic [159:0] pipe6_line_data,

  // Pipe 7
  input  logic         pipe7_blk_valid,
  output logic         pipe7_blk_ready,
  input  logic         pipe7_blk_start,
  input  logic [159:0] pipe7_blk_data,
  input  logic         pipe7_side_valid,
  output logic         pipe7_side_ready,
  input  logic [63:0]  pipe7_side_data,
  output logic         pipe7_line_valid,
  input  logic         pipe7_line_ready,
  output logic [159:0] pipe7_line_data,

  // Command channel
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // Frame-buffer write channel 0
  output logic         fbw0_valid,
  input  logic         fbw0_ready,
  output logic [35:0]  fbw0_addr,
  output logic [255:0] fbw0_data,

  // Frame-buffer write channel 1
  output logic         fbw1_valid,
  input  logic         fbw1_ready,
  output logic [35:0]  fbw1_addr,
  output logic [255:0] fbw1_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  logic test_en;

  assign test_en = test_mode | scan_en;

  // Reset
  logic [7:0] slice_rst_n;
  logic       top_rst_n;

  top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // Scan
  logic [7:0][3:0] slice_scan_in;
  logic [7:0][3:0] slice_scan_out;

  top_scan u_scan (
    .clk            (clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out)
  );

  // Command routing
  logic [7:0]       cfg_valid;
  logic [7:0]       cfg_ready;
  logic [7:0][63:0] cfg_data;

  top_cmd u_cmd (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .test_en   (test_en),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_data  (cfg_data)
  );

  // Slices
  logic [7:0]        out_valid;
  logic [7:0]        out_ready;
  logic [7:0][159:0] out_data;
  logic [7:0][35:0]  out_addr;

  dbf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .blk_valid  (pipe0_blk_valid),
    .blk_ready  (pipe0_blk_ready),
    .blk_start  (pipe0_blk_start),
    .blk_data   (pipe0_blk_data),
    .side_valid (pipe0_side_valid),
    .side_ready (pipe0_side_ready),
    .side_data  (pipe0_side_data),
    .line_valid (pipe0_line_valid),
    .line_ready (pipe0_line_ready),
    .line_data  (pipe0_line_data),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_data   (out_data[0]),
    .out_addr   (out_addr[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_data   (cfg_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[0]),
    .scan_out   (slice_scan_out[0])
  );

  dbf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .blk_valid  (pipe1_blk_valid),
    .blk_ready  (pipe1_blk_ready),
    .blk_start  (pipe1_blk_start),
    .blk_data   (pipe1_blk_data),
    .side_valid (pipe1_side_valid),
    .side_ready (pipe1_side_ready),
    .side_data  (pipe1_side_data),
    .line_valid (pipe1_line_valid),
    .line_ready (pipe1_line_ready),
    .line_data  (pipe1_line_data),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_data   (out_data[1]),
    .out_addr   (out_addr[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_data   (cfg_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[1]),
    .scan_out   (slice_scan_out[1])
  );

  dbf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .blk_valid  (pipe2_blk_valid),
    .blk_ready  (pipe2_blk_ready),
    .blk_start  (pipe2_blk_start),
    .blk_data   (pipe2_blk_data),
    .side_valid (pipe2_side_valid),
    .side_ready (pipe2_side_ready),
    .side_data  (pipe2_side_data),
    .line_valid (pipe2_line_valid),
    .line_ready (pipe2_line_ready),
    .line_data  (pipe2_line_data),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_data   (out_data[2]),
    .out_addr   (out_addr[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_data   (cfg_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[2]),
    .scan_out   (slice_scan_out[2])
  );

  dbf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .blk_valid  (pipe3_blk_valid),
    .blk_ready  (pipe3_blk_ready),
    .blk_start  (pipe3_blk_start),
    .blk_data   (pipe3_blk_data),
    .side_valid (pipe3_side_valid),
    .side_ready (pipe3_side_ready),
    .side_data  (pipe3_side_data),
    .line_valid (pipe3_line_valid),
    .line_ready (pipe3_line_ready),
    .line_data  (pipe3_line_data),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_data   (out_data[3]),
    .out_addr   (out_addr[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_data   (cfg_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[3]),
    .scan_out   (slice_scan_out[3])
  );

  dbf_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .blk_valid  (pipe4_blk_valid),
    .blk_ready  (pipe4_blk_ready),
    .blk_start  (pipe4_blk_start),
    .blk_data   (pipe4_blk_data),
    .side_valid (pipe4_side_valid),
    .side_ready (pipe4_side_ready),
    .side_data  (pipe4_side_data),
    .line_valid (pipe4_line_valid),
    .line_ready (pipe4_line_ready),
    .line_data  (pipe4_line_data),
    .out_valid  (out_valid[4]),
    .out_ready  (out_ready[4]),
    .out_data   (out_data[4]),
    .out_addr   (out_addr[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_ready  (cfg_ready[4]),
    .cfg_data   (cfg_data[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[4]),
    .scan_out   (slice_scan_out[4])
  );

  dbf_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .blk_valid  (pipe5_blk_valid),
    .blk_ready  (pipe5_blk_ready),
    .blk_start  (pipe5_blk_start),
    .blk_data   (pipe5_blk_data),
    .side_valid (pipe5_side_valid),
    .side_ready (pipe5_side_ready),
    .side_data  (pipe5_side_data),
    .line_valid (pipe5_line_valid),
    .line_ready (pipe5_line_ready),
    .line_data  (pipe5_line_data),
    .out_valid  (out_valid[5]),
    .out_ready  (out_ready[5]),
    .out_data   (out_data[5]),
    .out_addr   (out_addr[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_ready  (cfg_ready[5]),
    .cfg_data   (cfg_data[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[5]),
    .scan_out   (slice_scan_out[5])
  );

  dbf_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .blk_valid  (pipe6_blk_valid),
    .blk_ready  (pipe6_blk_ready),
    .blk_start  (pipe6_blk_start),
    .blk_data   (pipe6_blk_data),
    .side_valid (pipe6_side_valid),
    .side_ready (pipe6_side_ready),
    .side_data  (pipe6_side_data),
    .line_valid (pipe6_line_valid),
    .line_ready (pipe6_line_ready),
    .line_data  (pipe6_line_data),
    .out_valid  (out_valid[6]),
    .out_ready  (out_ready[6]),
    .out_data   (out_data[6]),
    .out_addr   (out_addr[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_ready  (cfg_ready[6]),
    .cfg_data   (cfg_data[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[6]),
    .scan_out   (slice_scan_out[6])
  );

  dbf_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .blk_valid  (pipe7_blk_valid),
    .blk_ready  (pipe7_blk_ready),
    .blk_start  (pipe7_blk_start),
    .blk_data   (pipe7_blk_data),
    .side_valid (pipe7_side_valid),
    .side_ready (pipe7_side_ready),
    .side_data  (pipe7_side_data),
    .line_valid (pipe7_line_valid),
    .line_ready (pipe7_line_ready),
    .line_data  (pipe7_line_data),
    .out_valid  (out_valid[7]),
    .out_ready  (out_ready[7]),
    .out_data   (out_data[7]),
    .out_addr   (out_addr[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_ready  (cfg_ready[7]),
    .cfg_data   (cfg_data[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[7]),
    .scan_out   (slice_scan_out[7])
  );

  // Row 0 merge and write channel 0
  logic         chain0_valid;
  logic         chain0_ready;
  logic [195:0] chain0_word;
  logic         tap0_valid;
  logic         tap0_ready;
  logic [195:0] tap0_word;

  top_merge u_merge0 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_en     (test_en),
    .slice_valid (out_valid[3:0]),
    .slice_ready (out_ready[3:0]),
    .slice_data  (out_data[3:0]),
    .slice_addr  (out_addr[3:0]),
    .chain_valid (chain0_valid),
    .chain_ready (chain0_ready),
    .chain_word  (chain0_word),
    .tap_valid   (tap0_valid),
    .tap_ready   (tap0_ready),
    .tap_word    (tap0_word)
  );

  top_fbw u_fbw0 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_en     (test_en),
    .chain_valid (chain0_valid),
    .chain_ready (chain0_ready),
    .chain_word  (chain0_word),
    .tap_valid   (tap0_valid),
    .tap_ready   (tap0_ready),
    .tap_word    (tap0_word),
    .fbw_valid   (fbw0_valid),
    .fbw_ready   (fbw0_ready),
    .fbw_addr    (fbw0_addr),
    .fbw_data    (fbw0_data)
  );

  // Row 1 merge and write channel 1
  logic         chain1_valid;
  logic         chain1_ready;
  logic [195:0] chain1_word;
  logic         tap1_valid;
  logic         tap1_ready;
  logic [195:0] tap1_word;

  top_merge u_merge1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_en     (test_en),
    .slice_valid (out_valid[7:4]),
    .slice_ready (out_ready[7:4]),
    .slice_data  (out_data[7:4]),
    .slice_addr  (out_addr[7:4]),
    .chain_valid (chain1_valid),
    .chain_ready (chain1_ready),
    .chain_word  (chain1_word),
    .tap_valid   (tap1_valid),
    .tap_ready   (tap1_ready),
    .tap_word    (tap1_word)
  );

  top_fbw u_fbw1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .test_en     (test_en),
    .chain_valid (chain1_valid),
    .chain_ready (chain1_ready),
    .chain_word  (chain1_word),
    .tap_valid   (tap1_valid),
    .tap_ready   (tap1_ready),
    .tap_word    (tap1_word),
    .fbw_valid   (fbw1_valid),
    .fbw_ready   (fbw1_ready),
    .fbw_addr    (fbw1_addr),
    .fbw_data    (fbw1_data)
  );

endmodule
