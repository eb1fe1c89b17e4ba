// Filter slice: one pipe's units in, finished blocks and bottom bands out
module dbf_slice
  import dbf_pkg::*;
#(
  // Array lines a cycle
  parameter int LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_start,
  input  logic [159:0] blk_data,

  input  logic         side_valid,
  output logic         side_ready,
  input  logic [63:0]  side_data,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [159:0] line_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic [35:0]  out_addr,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [63:0]  cfg_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched by the flow, so the RTL leaves scan_in without load
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic test_en;

  assign test_en = test_mode | scan_en;
  assign scan_out = 4'b0000;

  // Reset is registered at the port, since rst_n arrives with 40% of the
  // cycle spent and fans out to every unit. The slice therefore enters and
  // leaves reset one cycle after the port does.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration sets
  logic [2:0]   cfg_std      [2];
  logic [1:0]   cfg_order    [2];
  logic [15:0]  cfg_width    [2];
  logic [15:0]  cfg_height   [2];
  logic [35:0]  cfg_y_base   [2];
  logic [35:0]  cfg_cb_base  [2];
  logic [35:0]  cfg_cr_base  [2];
  logic [15:0]  cfg_pitch_y  [2];
  logic [15:0]  cfg_pitch_c  [2];
  logic [3:0]   cfg_beta_off [2];
  logic [3:0]   cfg_tc_off   [2];
  logic [4:0]   cfg_cb_off   [2];
  logic [4:0]   cfg_cr_off   [2];
  logic [2:0]   cfg_sharp    [2];
  logic [1:0]   set_valid;
  logic [3:0]   set_tag      [2];
  logic         any_commit;
  logic         admit_valid;
  logic         admit_set;
  logic         admit_last;
  logic         stream_head_valid;
  logic [3:0]   stream_head_tag;
  logic         unit_done_valid;
  logic         unit_done_set;

  // Program writes
  logic         prog_wr_valid;
  logic         prog_wr_ready;
  logic [5:0]   prog_wr_addr;
  logic [27:0]  prog_wr_data;

  // Side words to the decision stage
  logic         dec_valid;
  logic         dec_ready;
  logic [63:7]  dec_data;
  unit_info_t   dec_info;
  logic         dec_cut;

  // Fill and unit descriptor
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_region;
  blk_pos_t     fill_pos;
  logic [159:0] fill_data;
  logic         unit_valid;
  logic         unit_ready;
  logic         unit_region;
  unit_info_t   unit_info;
  logic [1:0]   region_free;
  logic [1:0]   region_drained;
  logic [5:0]   drain_rows;
  logic [1:0]   fill_pending;

  // Decision entries
  logic         dec_done;
  logic [5:0]   rows_read;
  logic [5:0]   rows_read_next;
  logic         vedge_rd_en;
  logic [6:0]   vedge_rd_addr;
  logic [63:0]  vedge_rd_data;
  logic         hedge_rd_en;
  logic [6:0]   hedge_rd_addr;
  logic [63:0]  hedge_rd_data;

  // Segment in the loop
  logic         loop_valid;
  logic [2:0]   loop_std;
  logic         loop_chroma;
  edge_entry_t  loop_entry;
  logic         loop_next_chroma;
  edge_entry_t  loop_next_entry;
  logic [3:0]   loop_beta_off;
  logic [3:0]   loop_tc_off;
  logic [2:0]   loop_sharp;
  logic [9:0]   t0;
  logic [11:0]  t0_flat_bias;
  logic [9:0]   t1;
  logic [9:0]   t2;
  logic [9:0]   array_line      [4][16];
  logic         filter_out_valid;
  logic [9:0]   filter_out_line [4][16];

  // Tile banks
  logic [5:0]   loop_rd_en;
  logic [7:0]   loop_rd_addr [6];
  logic [5:0]   loop_wr_en;
  logic [7:0]   loop_wr_addr [6];
  logic [127:0] loop_wr_data [6];
  logic [5:0]   band_req;
  logic [5:0]   band_we;
  logic [7:0]   band_addr    [6];
  logic [127:0] band_wdata   [6];
  logic [5:0]   band_gnt;
  logic [5:0]   band_rvalid;
  logic [5:0]   drain_req;
  logic [7:0]   drain_addr   [6];
  logic [5:0]   drain_gnt;
  logic [5:0]   drain_rvalid;
  logic [127:0] bank_rdata   [6];

  // Segment to the transpose array
  logic         seg_go;
  logic         seg_dir;
  logic         seg_hlong;
  logic [3:0]   seg_blk_valid;
  logic [2:0]   seg_blk_bank  [4];
  logic [7:0]   seg_blk_addr  [4];
  logic [1:0]   seg_blk_shift [4];

  // Walk, regions and bands
  logic         region_take;
  logic         region_take_id;
  logic         next_valid;
  logic         next_region;
  unit_info_t   next_info;
  logic         band_ready;
  logic         walk_start;
  logic         walk_done;
  logic         walk_region;
  unit_info_t   walk_info;
  logic [1:0]   band_busy;

  slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_en        (test_en),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_std        (cfg_std),
    .cfg_order      (cfg_order),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_y_base     (cfg_y_base),
    .cfg_cb_base    (cfg_cb_base),
    .cfg_cr_base    (cfg_cr_base),
    .cfg_pitch_y    (cfg_pitch_y),
    .cfg_pitch_c    (cfg_pitch_c),
    .cfg_beta_off   (cfg_beta_off),
    .cfg_tc_off     (cfg_tc_off),
    .cfg_cb_off     (cfg_cb_off),
    .cfg_cr_off     (cfg_cr_off),
    .cfg_sharp      (cfg_sharp),
    .admit_valid    (admit_valid),
    .admit_set      (admit_set),
    .admit_last     (admit_last),
    .stream_head_valid (stream_head_valid),
    .stream_head_tag (stream_head_tag),
    .unit_done_valid (unit_done_valid),
    .unit_done_set  (unit_done_set),
    .set_valid      (set_valid),
    .set_tag        (set_tag),
    .any_commit     (any_commit),
    .prog_wr_valid  (prog_wr_valid),
    .prog_wr_ready  (prog_wr_ready),
    .prog_wr_addr   (prog_wr_addr),
    .prog_wr_data   (prog_wr_data)
  );

  slice_in u_in (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_en        (test_en),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_start      (blk_start),
    .blk_data       (blk_data),
    .side_valid     (side_valid),
    .side_ready     (side_ready),
    .side_data      (side_data),
    .set_valid      (set_valid),
    .set_tag        (set_tag),
    .any_commit     (any_commit),
    .cfg_order      (cfg_order),
    .admit_valid    (admit_valid),
    .admit_set      (admit_set),
    .admit_last     (admit_last),
    .stream_head_valid (stream_head_valid),
    .stream_head_tag (stream_head_tag),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_info       (dec_info),
    .dec_cut        (dec_cut),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_region    (fill_region),
    .fill_pos       (fill_pos),
    .fill_data      (fill_data),
    .unit_valid     (unit_valid),
    .unit_ready     (unit_ready),
    .unit_region    (unit_region),
    .unit_info      (unit_info),
    .region_free    (region_free),
    .region_drained (region_drained),
    .drain_rows     (drain_rows)
  );

  slice_dec u_dec (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_en       (test_en),
    .side_valid    (dec_valid),
    .side_ready    (dec_ready),
    .side_data     (dec_data),
    .side_info     (dec_info),
    .side_cut      (dec_cut),
    .cfg_std       (cfg_std),
    .cfg_cb_off    (cfg_cb_off),
    .cfg_cr_off    (cfg_cr_off),
    .prog_wr_valid (prog_wr_valid),
    .prog_wr_ready (prog_wr_ready),
    .prog_wr_addr  (prog_wr_addr),
    .prog_wr_data  (prog_wr_data),
    .vedge_rd_en   (vedge_rd_en),
    .vedge_rd_addr (vedge_rd_addr),
    .vedge_rd_data (vedge_rd_data),
    .hedge_rd_en   (hedge_rd_en),
    .hedge_rd_addr (hedge_rd_addr),
    .hedge_rd_data (hedge_rd_data),
    .dec_done      (dec_done),
    .rows_read     (rows_read),
    .rows_read_next (rows_read_next),
    .walk_begin    (walk_start)
  );

  slice_seq #(
    .LINES (LINES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (reset_n),
    .unit_valid       (unit_valid),
    .unit_ready       (unit_ready),
    .unit_region      (unit_region),
    .unit_info        (unit_info),
    .fill_pending     (fill_pending),
    .dec_done         (dec_done),
    .rows_read        (rows_read),
    .rows_read_next   (rows_read_next),
    .vedge_rd_en      (vedge_rd_en),
    .vedge_rd_addr    (vedge_rd_addr),
    .vedge_rd_data    (vedge_rd_data),
    .hedge_rd_en      (hedge_rd_en),
    .hedge_rd_addr    (hedge_rd_addr),
    .hedge_rd_data    (hedge_rd_data),
    .cfg_std          (cfg_std),
    .cfg_beta_off     (cfg_beta_off),
    .cfg_tc_off       (cfg_tc_off),
    .cfg_sharp        (cfg_sharp),
    .loop_valid       (loop_valid),
    .loop_std         (loop_std),
    .loop_chroma      (loop_chroma),
    .loop_entry       (loop_entry),
    .loop_next_chroma (loop_next_chroma),
    .loop_next_entry  (loop_next_entry),
    .loop_beta_off    (loop_beta_off),
    .loop_tc_off      (loop_tc_off),
    .loop_sharp       (loop_sharp),
    .loop_rd_en       (loop_rd_en),
    .loop_rd_addr     (loop_rd_addr),
    .seg_go           (seg_go),
    .seg_dir          (seg_dir),
    .seg_hlong        (seg_hlong),
    .seg_blk_valid    (seg_blk_valid),
    .seg_blk_bank     (seg_blk_bank),
    .seg_blk_addr     (seg_blk_addr),
    .seg_blk_shift    (seg_blk_shift),
    .region_take      (region_take),
    .region_take_id   (region_take_id),
    .next_valid       (next_valid),
    .next_region      (next_region),
    .next_info        (next_info),
    .band_ready       (band_ready),
    .walk_start       (walk_start),
    .walk_done        (walk_done),
    .walk_region      (walk_region),
    .walk_info        (walk_info)
  );

  slice_tile u_tile (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_en      (test_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_region  (fill_region),
    .fill_pos     (fill_pos),
    .fill_data    (fill_data),
    .fill_pending (fill_pending),
    .loop_rd_en   (loop_rd_en),
    .loop_rd_addr (loop_rd_addr),
    .loop_wr_en   (loop_wr_en),
    .loop_wr_addr (loop_wr_addr),
    .loop_wr_data (loop_wr_data),
    .band_req     (band_req),
    .band_we      (band_we),
    .band_addr    (band_addr),
    .band_wdata   (band_wdata),
    .band_gnt     (band_gnt),
    .band_rvalid  (band_rvalid),
    .drain_req    (drain_req),
    .drain_addr   (drain_addr),
    .drain_gnt    (drain_gnt),
    .drain_rvalid (drain_rvalid),
    .bank_rdata   (bank_rdata)
  );

  slice_band u_band (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_en         (test_en),
    .cfg_order       (cfg_order),
    .walk_start      (walk_start),
    .walk_done       (walk_done),
    .walk_region     (walk_region),
    .walk_info       (walk_info),
    .next_valid      (next_valid),
    .next_region     (next_region),
    .next_info       (next_info),
    .band_ready      (band_ready),
    .band_busy       (band_busy),
    .band_req        (band_req),
    .band_we         (band_we),
    .band_addr       (band_addr),
    .band_wdata      (band_wdata),
    .band_gnt        (band_gnt),
    .bank_busy       (loop_rd_en | loop_wr_en),
    .band_rvalid     (band_rvalid),
    .bank_rdata      (bank_rdata)
  );

  slice_xpose #(
    .LINES (LINES)
  ) u_xpose (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_en          (test_en),
    .seg_go           (seg_go),
    .seg_dir          (seg_dir),
    .seg_hlong        (seg_hlong),
    .seg_blk_valid    (seg_blk_valid),
    .seg_blk_bank     (seg_blk_bank),
    .seg_blk_addr     (seg_blk_addr),
    .seg_blk_shift    (seg_blk_shift),
    .bank_rdata       (bank_rdata),
    .array_line       (array_line),
    .filter_out_valid (filter_out_valid),
    .filter_out_line  (filter_out_line),
    .loop_wr_en       (loop_wr_en),
    .loop_wr_addr     (loop_wr_addr),
    .loop_wr_data     (loop_wr_data)
  );

  slice_thresh u_thresh (
    .clk         (clk),
    .valid       (loop_valid),
    .std         (loop_std),
    .next_chroma (loop_next_chroma),
    .next_entry  (loop_next_entry),
    .beta_off    (loop_beta_off),
    .tc_off      (loop_tc_off),
    .sharp       (loop_sharp),
    .t0          (t0),
    .t1          (t1),
    .t2          (t2),
    .t0_flat_bias (t0_flat_bias)
  );

  slice_filter #(
    .LINES (LINES)
  ) u_filter (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (loop_valid),
    .std         (loop_std),
    .chroma      (loop_chroma),
    .bs          (loop_entry.bs),
    .len_p       (loop_entry.len_p),
    .len_q       (loop_entry.len_q),
    .next_std    (loop_std),
    .next_chroma (loop_next_chroma),
    .next_len_p  (loop_next_entry.len_p),
    .next_len_q  (loop_next_entry.len_q),
    .t0          (t0),
    .t0_flat_bias (t0_flat_bias),
    .t1          (t1),
    .t2          (t2),
    .line        (array_line),
    .out_valid   (filter_out_valid),
    .out_line    (filter_out_line)
  );

  slice_out u_out (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_en         (test_en),
    .cfg_order       (cfg_order),
    .cfg_y_base      (cfg_y_base),
    .cfg_cb_base     (cfg_cb_base),
    .cfg_cr_base     (cfg_cr_base),
    .cfg_pitch_y     (cfg_pitch_y),
    .cfg_pitch_c     (cfg_pitch_c),
    .region_free     (region_free),
    .region_drained  (region_drained),
    .drain_rows      (drain_rows),
    .region_take     (region_take),
    .region_take_id  (region_take_id),
    .walk_done       (walk_done),
    .walk_region     (walk_region),
    .walk_info       (walk_info),
    .band_busy       (band_busy),
    .drain_req       (drain_req),
    .drain_addr      (drain_addr),
    .drain_gnt       (drain_gnt),
    .drain_rvalid    (drain_rvalid),
    .bank_rdata      (bank_rdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_addr        (out_addr),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_data       (line_data),
    .unit_done_valid (unit_done_valid),
    .unit_done_set   (unit_done_set)
  );

endmodule
