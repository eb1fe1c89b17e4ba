// Drain of a walked unit. Blocks leave in runs: a run is a stretch of one
// block row in one region (the left band pair, a body or band row, or the
// corner), read through a window of six words, one a bank, so that the
// free banks of any cycle can serve it. Runs come in the line store order:
// the left band with its corner, then the unit's rows, then its own corner
// when it has no right neighbour; blocks of the bottom band go to the line
// channel and every other block to the output with its frame address. The
// next unit's fill follows the drain through the region, one body row behind.
module slice_out
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Configuration sets
  input  logic [1:0]   cfg_order   [2],
  input  logic [35:0]  cfg_y_base  [2],
  input  logic [35:0]  cfg_cb_base [2],
  input  logic [35:0]  cfg_cr_base [2],
  input  logic [15:0]  cfg_pitch_y [2],
  input  logic [15:0]  cfg_pitch_c [2],

  // Regions (slice_in fills a region while its bit is high, and follows
  // the drain through the body rows while the region is not yet drained)
  output logic [1:0]   region_free,
  output logic [1:0]   region_drained,
  output logic [5:0]   drain_rows,
  input  logic         region_take,
  input  logic         region_take_id,

  // Walk finished (slice_seq)
  input  logic         walk_done,
  input  logic         walk_region,
  input  unit_info_t   walk_info,

  // Regions whose bands slice_band still reads
  input  logic [1:0]   band_busy,

  // Drain port of slice_tile
  output logic [5:0]   drain_req,
  output logic [7:0]   drain_addr [6],
  input  logic [5:0]   drain_gnt,
  input  logic [5:0]   drain_rvalid,
  input  logic [127:0] bank_rdata [6],

  // Finished blocks
  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic [35:0]  out_addr,

  // Bottom band to the line store
  output logic         line_valid,
  input  logic         line_ready,
  output logic [159:0] line_data,

  // Unit gone, for its set's unit count (slice_cfg)
  output logic         unit_done_valid,
  output logic         unit_done_set
);

  // ---------------------------------------------------------------------
  // Jobs and regions
  // ---------------------------------------------------------------------

  logic       job_valid [2];
  logic       job_region [2];
  unit_info_t job_info [2];
  logic       job_rd;
  logic       job_wr;
  logic       job_start;
  logic       job_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
      job_rd <= 1'b0;
      job_wr <= 1'b0;
    end
    else begin
      if (walk_done) begin
        job_valid[job_wr] <= 1'b1;
        job_wr <= !job_wr;
      end
      if (job_end) begin
        job_valid[job_rd] <= 1'b0;
        job_rd <= !job_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done) begin
      job_region[job_wr] <= walk_region;
      job_info[job_wr] <= walk_info;
    end
  end

  // ---------------------------------------------------------------------
  // Job set-up: row terms of the unit's first block row
  // ---------------------------------------------------------------------

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_MULTIPLY,
    JOB_RUNS,
    JOB_FLUSH
  } job_state_t;

  job_state_t  job_state;
  logic        cur_region;
  unit_info_t  cur_info;
  logic [3:0]  mul_step;
  logic [31:0] row0_y;        // unit_y * 16 * pitch_y
  logic [31:0] row0_c;        // unit_y * 8 * pitch_c
  logic [15:0] pitch_y;
  logic [15:0] pitch_c;
  logic [11:0] mul_bits;      // unit_y, shifted down a step at a time
  logic [31:0] mul_y;         // pitch_y * 16, shifted up a step at a time
  logic [31:0] mul_c;
  logic        start_set;

  assign job_start = job_state == JOB_IDLE && job_valid[job_rd];
  assign start_set = job_info[job_rd].set;

  always_ff @(posedge clk) begin
    if (job_start) begin
      cur_region <= job_region[job_rd];
      cur_info <= job_info[job_rd];
      row0_y <= '0;
      row0_c <= '0;
      mul_step <= 4'd0;
      pitch_y <= cfg_pitch_y[start_set];
      pitch_c <= cfg_pitch_c[start_set];
      mul_bits <= job_info[job_rd].unit_y;
      mul_y <= {12'd0, cfg_pitch_y[start_set], 4'd0};
      mul_c <= {13'd0, cfg_pitch_c[start_set], 3'd0};
    end
    else if (job_state == JOB_MULTIPLY) begin
      mul_step <= mul_step + 4'd1;
      mul_bits <= mul_bits >> 1;
      mul_y <= mul_y << 1;
      mul_c <= mul_c << 1;
      if (mul_bits[0]) begin
        row0_y <= row0_y + mul_y;
        row0_c <= row0_c + mul_c;
      end
    end
  end

  // A region is free for the next fill once slice_band has read its bands
  // and its drain has started. The fill then writes a body row only after
  // the drain has read it (drain_rows), and hands the unit over only once
  // the region is drained.
  logic [1:0] drained;
  logic [1:0] draining;

  assign region_drained = drained;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      draining[r] = job_state != JOB_IDLE && cur_region == r[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 2'b11;
      region_free <= 2'b11;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (region_take && region_take_id == r[0]) begin
          drained[r] <= 1'b0;
        end
        if (job_end && job_region[job_rd] == r[0]) begin
          drained[r] <= 1'b1;
        end
        region_free[r] <= (drained[r] | draining[r]) & !band_busy[r] & !(region_take && region_take_id == r[0]);
      end
    end
  end

  // A fill that ends ahead of the drain would make the region look drained
  // again at the drain's end, with the new unit in it
  // Assertions judge nothing until the module has seen reset, since a
  // simulation may start from any state (the gate-level runs start from
  // random states). Nothing but the assertions reads this flag, so synthesis
  // drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && region_take) begin
      assert (drained[region_take_id])
        else $error("slice_out: region %0d is taken before its drain has ended", region_take_id);
    end
  end

  // ---------------------------------------------------------------------
  // Run list
  // ---------------------------------------------------------------------

  // Phases: left band pairs, unit rows, own corner. In the 128x128 orders the
  // bottom band and the own corner come before the other rows instead (left
  // band, bottom band, own corner, other rows), because in unit order 2 the
  // unit below is the next one filled and waits for them.
  typedef enum logic [2:0] {
    LIST_BAND,
    LIST_LINE,
    LIST_CORNER,
    LIST_ROWS,
    LIST_END
  } list_phase_t;

  list_phase_t list_phase;
  logic [1:0]  list_plane;
  logic signed [5:0] list_row;
  logic        list_take;

  logic signed [5:0] l_first_row;
  logic signed [5:0] l_last_row;
  logic        l_emit;
  logic signed [5:0] l_lo;
  logic signed [5:0] l_hi;
  logic        l_line;
  logic        l_band;
  logic [4:0]  l_words;
  logic        l_chroma;

  // Run bounds of each plane kind (luma, chroma), set while the row terms
  // are formed, so that the list step reads them from registers
  logic signed [5:0] kind_last_row [2];
  logic signed [5:0] kind_line_row [2];
  logic signed [5:0] kind_out_row [2];      // last row of the rows phase
  logic              line_first;
  logic signed [5:0] kind_full_hi [2];
  logic signed [5:0] kind_cut_hi [2];
  logic signed [5:0] kind_corner_lo [2];
  logic [4:0]        kind_full_words [2];
  logic [4:0]        kind_cut_words [2];
  logic [4:0]        kind_corner_words [2];
  logic [31:0]       kind_unit_col [2];     // unit_x in blocks of the plane
  logic [31:0]       kind_band_col [2];
  logic [31:0]       kind_corner_col [2];
  logic [31:0]       l_start;
  logic [31:0]       row_pitch;             // pitch of the list's plane

  assign l_chroma = list_plane != 2'd0;

  always_comb begin
    l_first_row = cur_info.has_above ? -6'sd2 : 6'sd0;
    l_last_row = kind_last_row[l_chroma];
    l_line = cur_info.has_below && list_row >= kind_line_row[l_chroma];
    l_band = 1'b0;
    l_lo = 6'sd0;
    l_hi = kind_full_hi[l_chroma];
    l_words = kind_full_words[l_chroma];
    l_start = kind_unit_col[l_chroma];
    l_emit = 1'b0;
    case (list_phase)
      LIST_BAND: begin
        l_band = 1'b1;
        l_lo = -6'sd2;
        l_hi = -6'sd1;
        l_words = 5'd3;
        l_start = kind_band_col[l_chroma];
        l_emit = cur_info.has_left;
      end
      LIST_LINE: begin
        l_line = 1'b1;
        l_hi = kind_cut_hi[l_chroma];
        l_words = kind_cut_words[l_chroma];
        l_emit = cur_info.has_below && l_hi >= 6'sd0;
      end
      LIST_ROWS: begin
        l_last_row = kind_out_row[l_chroma];
        if (cur_info.has_right || l_line) begin
          l_hi = kind_cut_hi[l_chroma];
          l_words = kind_cut_words[l_chroma];
        end
        l_emit = l_hi >= 6'sd0;
      end
      LIST_CORNER: begin
        l_line = 1'b1;
        l_lo = kind_corner_lo[l_chroma];
        l_words = kind_corner_words[l_chroma];
        l_start = kind_corner_col[l_chroma];
        l_emit = !cur_info.has_right && cur_info.has_below;
      end
      default: begin
        l_emit = 1'b0;
      end
    endcase
  end

  // Body rows that the fill may overwrite once the run is read, counted in
  // fill order (luma rows 0 to 15, Cb from 16, Cr from 24), or zero. Only
  // runs of the rows phase free rows. A raster unit that drains its own
  // corner last reads luma rows 14 and 15 twice, so its count stops ahead of
  // them and the rest frees when the drain ends.
  logic [5:0] l_rows;
  logic       corner_last;

  assign corner_last = !line_first && !cur_info.has_right && cur_info.has_below;

  always_comb begin
    case (list_plane)
      2'd0:    l_rows = 6'd1 + {2'b00, list_row[3:0]};
      2'd1:    l_rows = 6'd17 + {3'b000, list_row[2:0]};
      default: l_rows = 6'd25 + {3'b000, list_row[2:0]};
    endcase
    if (list_phase != LIST_ROWS || list_row < 6'sd0 || (corner_last && (l_chroma || l_line))) begin
      l_rows = 6'd0;
    end
  end

  // Next list position, with the row term (row in the picture times the
  // pitch) kept as a running sum. The corner rows are 14 and 15 (chroma 6
  // and 7) whenever the corner is drained, since a unit with a unit below
  // has all its rows.
  logic [31:0] list_term;
  logic        list_term_valid;
  logic [31:0] pitch_y_32;
  logic [31:0] pitch_c_32;
  logic [31:0] pitch_y_14;     // 14 * pitch_y, the luma corner rows
  logic [31:0] pitch_c_6;      // 6 * pitch_c, the chroma corner rows
  logic [31:0] top_y;          // row term of the first luma row
  logic [31:0] top_c;
  logic [31:0] corner_y;       // row term of luma row 14
  logic [31:0] corner_c;
  logic [31:0] first_y;

  assign pitch_y_32 = {16'd0, pitch_y};
  assign pitch_c_32 = {16'd0, pitch_c};

  always_ff @(posedge clk) begin
    if (job_state == JOB_MULTIPLY) begin
      pitch_y_14 <= (pitch_y_32 << 4) - (pitch_y_32 << 1);
      pitch_c_6 <= (pitch_c_32 << 3) - (pitch_c_32 << 1);
    end
  end

  assign first_y = cur_info.has_above ? row0_y - (pitch_y_32 << 1) : row0_y;

  always_ff @(posedge clk) begin
    if (job_state == JOB_RUNS && !list_term_valid) begin
      top_y <= first_y;
      top_c <= cur_info.has_above ? row0_c - (pitch_c_32 << 1) : row0_c;
      corner_y <= row0_y + pitch_y_14;
      corner_c <= row0_c + pitch_c_6;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      list_phase <= LIST_BAND;
      line_first <= cfg_order[start_set] != ORDER_RASTER;
      list_plane <= 2'd0;
      row_pitch <= {16'd0, cfg_pitch_y[start_set]};
      list_row <= job_info[job_rd].has_above ? -6'sd2 : 6'sd0;
      list_term_valid <= 1'b0;
    end
    else if (job_state == JOB_RUNS && !list_term_valid) begin
      list_term_valid <= 1'b1;
      list_term <= first_y;
    end
    else if (list_take) begin
      if (list_row < l_last_row) begin
        list_row <= list_row + 6'sd1;
        list_term <= list_term + row_pitch;
      end
      else if (list_plane != 2'd2) begin
        list_plane <= list_plane + 2'd1;
        row_pitch <= pitch_c_32;
        // chroma planes follow: their corner rows are rows_c - 2 and rows_c - 1
        if (list_phase == LIST_LINE || list_phase == LIST_CORNER) begin
          list_row <= $signed({2'b00, cur_info.rows_y[4:1]}) - 6'sd2;
          list_term <= corner_c;
        end
        else begin
          list_row <= l_first_row;
          list_term <= top_c;
        end
      end
      else begin
        list_plane <= 2'd0;
        row_pitch <= pitch_y_32;
        case (list_phase)
          LIST_BAND: begin
            list_phase <= line_first ? LIST_LINE : LIST_ROWS;
          end
          LIST_LINE: begin
            list_phase <= LIST_CORNER;
          end
          LIST_CORNER: begin
            list_phase <= line_first ? LIST_ROWS : LIST_END;
          end
          LIST_ROWS: begin
            list_phase <= line_first ? LIST_END : LIST_CORNER;
          end
          default: begin
            list_phase <= LIST_END;
          end
        endcase
        // Rows phase from the first row, the others from the bottom band
        if (list_phase == LIST_CORNER || (list_phase == LIST_BAND && !line_first)) begin
          list_row <= l_first_row;
          list_term <= top_y;
        end
        else begin
          list_row <= $signed({1'b0, cur_info.rows_y}) - 6'sd2;
          list_term <= corner_y;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pending run: map of its first block, window start and row term
  // ---------------------------------------------------------------------

  logic [2:0]  l_bank;
  logic [7:0]  l_addr;
  // The run's shifts follow from its columns
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  l_shift;
  // verilator lint_on UNUSEDSIGNAL

  slice_tile_map u_run_map (
    .region (cur_region),
    .plane  (list_plane),
    .row    (list_row),
    .band   (l_band),
    .col    (l_band ? 4'd0 : l_lo[3:0]),
    .bank   (l_bank),
    .addr   (l_addr),
    .shift  (l_shift)
  );

  // Word index of a block's first word within its row
  function automatic logic [4:0] col_word(input logic signed [5:0] col);
    if (col < 6'sd0) begin
      col_word = col == -6'sd2 ? 5'd0 : 5'd1;
    end
    else begin
      col_word = 5'(({3'b000, col[3:0]} * 7'd5) >> 2);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (job_state == JOB_MULTIPLY) begin
      for (int k = 0; k < 2; k++) begin
        logic [4:0] rows;
        logic [4:0] cols;
        rows = k == 0 ? cur_info.rows_y : {1'b0, cur_info.rows_y[4:1]};
        cols = k == 0 ? cur_info.cols_y : {1'b0, cur_info.cols_y[4:1]};
        kind_last_row[k] <= $signed({1'b0, rows}) - 6'sd1;
        kind_line_row[k] <= $signed({1'b0, rows}) - 6'sd2;
        kind_out_row[k] <= $signed({1'b0, rows}) - (cur_info.has_below && line_first ? 6'sd3 : 6'sd1);
        kind_full_hi[k] <= $signed({1'b0, cols}) - 6'sd1;
        kind_cut_hi[k] <= $signed({1'b0, cols}) - 6'sd3;
        kind_corner_lo[k] <= cols >= 5'd2 ? $signed({1'b0, cols}) - 6'sd2 : 6'sd0;
        kind_full_words[k] <= col_word($signed({1'b0, cols}) - 6'sd1) + 5'd2;
        kind_cut_words[k] <= col_word($signed({1'b0, cols}) - 6'sd3) + 5'd2;
        kind_corner_words[k] <= col_word($signed({1'b0, cols}) - 6'sd1)
                                - col_word(cols >= 5'd2 ? $signed({1'b0, cols}) - 6'sd2 : 6'sd0) + 5'd2;
        kind_unit_col[k] <= k == 0 ? {16'd0, cur_info.unit_x, 4'd0} : {17'd0, cur_info.unit_x, 3'd0};
        kind_band_col[k] <= (k == 0 ? {16'd0, cur_info.unit_x, 4'd0} : {17'd0, cur_info.unit_x, 3'd0}) - 32'd2;
        kind_corner_col[k] <= (k == 0 ? {16'd0, cur_info.unit_x, 4'd0} : {17'd0, cur_info.unit_x, 3'd0})
                              + (cols >= 5'd2 ? {27'd0, cols} - 32'd2 : 32'd0);
      end
    end
  end

  logic            pr_valid;
  logic            pr_line;
  logic signed [5:0] pr_lo;
  logic signed [5:0] pr_hi;
  logic [4:0]      pr_words;
  logic [5:0]      pr_head_hot;
  logic [3:0]      pr_shift_hot;
  logic [5:0][4:0] pr_target;
  logic [5:0][7:0] pr_taddr;
  logic [5:0]      pr_need;      // the bank holds a word of the run
  logic [31:0]     pr_block;    // the run's first block from the plane base
  logic [5:0]      pr_rows;
  logic [35:0]     pr_base;
  logic            run_free;
  logic            pr_take;

  logic [5:0][4:0] l_target;
  logic [5:0][7:0] l_taddr;

  // Bank b first holds word (b - bank of word 0) mod 6 of the run
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      if (b[2:0] >= l_bank) begin
        l_target[b] = 5'(b) - {2'b00, l_bank};
        l_taddr[b] = l_addr;
      end
      else begin
        l_target[b] = 5'(b) + 5'd6 - {2'b00, l_bank};
        l_taddr[b] = l_addr + 8'd1;
      end
    end
  end

  assign list_take = job_state == JOB_RUNS && list_term_valid && list_phase != LIST_END
                     && (!pr_valid || pr_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
    end
    else if (job_start) begin
      pr_valid <= 1'b0;
    end
    else if (list_take) begin
      pr_valid <= l_emit;
    end
    else if (pr_take) begin
      pr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_take) begin
      pr_line <= l_line;
      pr_lo <= l_lo;
      pr_hi <= l_hi;
      pr_words <= l_words;
      pr_head_hot <= 6'd1 << l_bank;
      pr_shift_hot <= 4'd1 << (l_lo < 6'sd0 ? {1'b1, l_lo[0]} : l_lo[1:0]);
      pr_target <= l_target;
      pr_taddr <= l_taddr;
      for (int b = 0; b < 6; b++) begin
        pr_need[b] <= l_target[b] < l_words;
      end
      pr_block <= list_term + l_start;
      pr_rows <= l_rows;
      case (list_plane)
        2'd0:    pr_base <= cfg_y_base[cur_info.set];
        2'd1:    pr_base <= cfg_cb_base[cur_info.set];
        default: pr_base <= cfg_cr_base[cur_info.set];
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Current run and its word window
  // ---------------------------------------------------------------------

  logic            run_valid;
  logic            run_line;
  logic signed [5:0] run_col;
  logic signed [5:0] run_hi;
  logic [4:0]      run_words;
  logic [4:0]      head;        // first word of the block at the head
  logic [5:0]      head_hot;    // its bank
  logic [35:0]     run_addr;    // frame address of the block at the head
  logic [5:0]      run_rows;
  logic            run_last;
  logic            emit;

  logic [35:0]     pr_frame;

  assign pr_frame = pr_base + {pr_block[30:0], 5'd0};

  assign run_last = run_col == run_hi;
  assign run_free = !run_valid || (emit && run_last);
  assign pr_take = pr_valid && run_free;

  // From one block to the next the first word moves on by one, or by two
  // after the last block of a word group
  logic       step_two;
  logic [5:0] hot_one;
  logic [5:0] hot_two;

  assign step_two = run_col >= 6'sd0 && run_col[1:0] == 2'd3;
  assign hot_one = {head_hot[4:0], head_hot[5]};
  assign hot_two = {head_hot[3:0], head_hot[5:4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end
    else if (pr_take) begin
      run_valid <= 1'b1;
    end
    else if (emit && run_last) begin
      run_valid <= 1'b0;
    end
  end

  // Every word of a run is in the slots once its last block is emitted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_rows <= 6'd0;
    end
    else if (job_start) begin
      drain_rows <= 6'd0;
    end
    else if (emit && run_last && run_rows != 6'd0) begin
      drain_rows <= run_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (pr_take) begin
      run_line <= pr_line;
      run_col <= pr_lo;
      run_hi <= pr_hi;
      run_words <= pr_words;
      head_hot <= pr_head_hot;
      run_addr <= pr_frame;
      run_rows <= pr_rows;
    end
    else if (emit) begin
      run_col <= run_col + 6'sd1;
      run_addr <= run_addr + 36'd32;
      head_hot <= step_two ? hot_two : hot_one;
    end
  end

  // Window slots, one a bank: the word that the slot fetches next, its
  // address, and its state. A slot that the current run needs no more may
  // fetch the first word of the pending run in its bank (tagged next), so
  // that runs follow each other without a gap.
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_FLIGHT = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  logic [5:0][1:0]   slot_state;
  logic [5:0][4:0]   slot_target;
  logic [5:0][7:0]   slot_taddr;
  logic [5:0]        slot_need;    // the slot's next word is in the run
  logic [5:0][127:0] slot_data;
  logic [5:0]        slot_clk;
  logic [5:0]        slot_full;
  logic [5:0]        slot_used;
  logic [5:0]        slot_next;
  logic [5:0]        cur_req;
  logic [5:0]        next_req;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      cur_req[b] = run_valid && slot_state[b] == SLOT_EMPTY && !slot_next[b] && slot_need[b];
      next_req[b] = pr_valid && slot_state[b] == SLOT_EMPTY && !slot_next[b]
                    && (!run_valid || !slot_need[b]) && pr_need[b];
      drain_req[b] = cur_req[b] | next_req[b];
      drain_addr[b] = cur_req[b] ? slot_taddr[b] : pr_taddr[b];
      slot_full[b] = slot_state[b] == SLOT_FULL && !slot_next[b];
    end
  end

  // Block at the head: its words are in the head bank and the next one.
  // Whether each slot holds the head word or the one after it, full and
  // not fetching ahead, is registered from the next slot state and head,
  // because emission gates the output buffers.
  logic            block_ready;
  logic [4:0]      head_next;
  logic [5:0][1:0] state_next;
  logic [5:0]      fetch_next;
  logic [5:0][4:0] target_next;
  logic [5:0]      full_head;
  logic [5:0]      full_after;

  always_comb begin
    head_next = head;
    if (pr_take) begin
      head_next = 5'd0;
    end
    else if (emit) begin
      head_next = head + (step_two ? 5'd2 : 5'd1);
    end
    for (int b = 0; b < 6; b++) begin
      logic keep;
      // a slot fetching for the pending run keeps its word when that run
      // becomes the current one
      keep = slot_next[b] || (next_req[b] && drain_gnt[b]);
      state_next[b] = slot_state[b];
      fetch_next[b] = slot_next[b];
      if (pr_take) begin
        fetch_next[b] = 1'b0;
        if (!keep) begin
          state_next[b] = SLOT_EMPTY;
        end
        else if (drain_gnt[b]) begin
          state_next[b] = SLOT_FLIGHT;
        end
        else if (drain_rvalid[b]) begin
          state_next[b] = SLOT_FULL;
        end
      end
      else if (drain_gnt[b]) begin
        state_next[b] = SLOT_FLIGHT;
        fetch_next[b] = next_req[b];
      end
      else if (drain_rvalid[b]) begin
        state_next[b] = SLOT_FULL;
      end
      else if (slot_used[b]) begin
        state_next[b] = SLOT_EMPTY;
      end
      target_next[b] = slot_target[b];
      if (pr_take || (next_req[b] && drain_gnt[b])) begin
        target_next[b] = pr_target[b];
      end
      else if (slot_used[b]) begin
        target_next[b] = slot_target[b] + 5'd6;
      end
    end
  end

  // The target compares are made for every outcome of the take, the
  // emission and the grant from flops, and picked by those late controls
  // last. Each target is compared through its distance from the head, so
  // that one subtraction a slot serves every head step. They are written
  // as and-or terms rather than selects, so that synthesis does not share
  // one compare behind a select of its operands.
  always_ff @(posedge clk) begin
    head <= head_next;
    for (int b = 0; b < 6; b++) begin
      logic       fresh;
      logic       used;
      logic [4:0] gap_slot;
      logic [4:0] gap_pend;
      logic [1:0] hit;
      logic [1:0] hit_take;
      logic [1:0] hit_pend;
      logic [1:0] hit_pend_emit;
      logic [1:0] hit_stay;
      logic [1:0] hit_emit;
      logic [1:0] hit_used;
      fresh = next_req[b] && drain_gnt[b];
      used = head_hot[b] || (step_two && hot_one[b]);
      gap_slot = slot_target[b] - head;
      gap_pend = pr_target[b] - head;
      for (int k = 0; k < 2; k++) begin
        hit_take[k] = pr_target[b] == 5'(k);
        hit_pend[k] = gap_pend == 5'(k);
        hit_pend_emit[k] = (step_two & gap_pend == 5'(k + 2)) | (!step_two & gap_pend == 5'(k + 1));
        hit_stay[k] = gap_slot == 5'(k);
        hit_emit[k] = (step_two & gap_slot == 5'(k + 2)) | (!step_two & gap_slot == 5'(k + 1));
        hit_used[k] = (step_two & gap_slot == 5'(k + 2 - 6)) | (!step_two & gap_slot == 5'(k + 1 - 6));
        hit[k] = (pr_take & hit_take[k])
                 | (!pr_take & fresh & ((emit & hit_pend_emit[k]) | (!emit & hit_pend[k])))
                 | (!pr_take & !fresh & ((emit & used & hit_used[k]) | (emit & !used & hit_emit[k])
                                         | (!emit & hit_stay[k])));
      end
      full_head[b] <= rst_n && state_next[b] == SLOT_FULL && !fetch_next[b] && hit[0];
      full_after[b] <= rst_n && state_next[b] == SLOT_FULL && !fetch_next[b] && hit[1];
    end
  end

  // Head banks are one-hot
  assign block_ready = run_valid && |(head_hot & full_head) && |(hot_one & full_after);

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && run_valid) begin
      for (int b = 0; b < 6; b++) begin
        assert (full_head[b] == (slot_full[b] && slot_target[b] == head)
                && full_after[b] == (slot_full[b] && slot_target[b] == head + 5'd1))
          else $error("slice_out: readiness of bank %0d is stale", b);
      end
      assert ($onehot(head_hot))
        else $error("slice_out: head bank %b is not one-hot", head_hot);
    end
  end

  // Word selects by bank and shift, registered from the next head so that
  // the 160-bit select starts at flops. The shift moves on by one from
  // block to block, also from the band pair (2 and 3) to column 0.
  logic [5:0]      head_hot_next;
  logic [5:0]      hot_one_next;
  logic [3:0]      shift_hot;
  logic [3:0]      shift_hot_next;
  logic [5:0][3:0] sel_first;
  logic [5:0][3:0] sel_second;
  logic [159:0]    block_data;

  always_comb begin
    head_hot_next = head_hot;
    shift_hot_next = shift_hot;
    if (pr_take) begin
      head_hot_next = pr_head_hot;
      shift_hot_next = pr_shift_hot;
    end
    else if (emit) begin
      head_hot_next = step_two ? hot_two : hot_one;
      shift_hot_next = {shift_hot[2:0], shift_hot[3]};
    end
    hot_one_next = {head_hot_next[4:0], head_hot_next[5]};
  end

  always_ff @(posedge clk) begin
    shift_hot <= shift_hot_next;
    for (int b = 0; b < 6; b++) begin
      sel_first[b] <= {4{head_hot_next[b]}} & shift_hot_next;
      sel_second[b] <= {4{hot_one_next[b]}} & shift_hot_next;
    end
  end

  // Shift s takes the block from bit 32s of its two words
  always_comb begin
    block_data = '0;
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < 4; s++) begin
        logic [255:0] pair;
        pair = {{128{sel_second[b][s]}} & slot_data[b], {128{sel_first[b][s]}} & slot_data[b]};
        block_data = block_data | 160'(pair >> (32 * s));
      end
    end
  end

  // Words used up by the emitted block: its first word, and its second one
  // unless the next block starts there
  assign slot_used = emit ? (head_hot | (step_two ? hot_one : 6'd0)) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_next <= '0;
    end
    else begin
      slot_state <= state_next;
      slot_next <= fetch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_need <= '0;
    end
    else begin
      for (int b = 0; b < 6; b++) begin
        if (pr_take || (next_req[b] && drain_gnt[b])) begin
          slot_need[b] <= pr_need[b];
        end
        else if (slot_used[b]) begin
          slot_need[b] <= slot_target[b] + 5'd6 < run_words;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      slot_target[b] <= target_next[b];
      if (pr_take || (next_req[b] && drain_gnt[b])) begin
        slot_taddr[b] <= pr_taddr[b];
      end
      else if (slot_used[b]) begin
        slot_taddr[b] <= slot_taddr[b] + 8'd1;
      end
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_slot
    clock_gate u_slot_gate (
      .clk     (clk),
      .en      (drain_rvalid[b]),
      .test_en (test_en),
      .gclk    (slot_clk[b])
    );

    always_ff @(posedge slot_clk[b]) begin
      slot_data[b] <= bank_rdata[b];
    end
  end

  // ---------------------------------------------------------------------
  // Output buffers
  // ---------------------------------------------------------------------

  // Two entries a channel, the first being the port register. Emission
  // looks only at registered state; the ready inputs just move the entries.
  logic         out_skid_valid;
  logic [159:0] out_skid_data;
  logic [35:0]  out_skid_addr;
  logic         line_skid_valid;
  logic [159:0] line_skid_data;
  logic [35:0]  block_addr;
  logic         out_push;
  logic         line_push;
  logic         out_pop;
  logic         line_pop;
  logic         out_head_load;
  logic         line_head_load;
  logic         out_skid_load;
  logic         line_skid_load;
  logic         out_head_clk;
  logic         out_skid_clk;

  assign block_addr = run_addr;
  assign emit = block_ready && (run_line ? !line_skid_valid : !out_skid_valid);
  assign out_push = emit & !run_line;
  assign line_push = emit & run_line;
  assign out_pop = out_valid & out_ready;
  assign line_pop = line_valid & line_ready;

  assign out_head_load = out_pop ? (out_skid_valid | out_push) : (out_push & !out_valid);
  assign out_skid_load = out_push & out_valid & (!out_pop | out_skid_valid);
  assign line_head_load = line_pop ? (line_skid_valid | line_push) : (line_push & !line_valid);
  assign line_skid_load = line_push & line_valid & (!line_pop | line_skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_skid_valid <= 1'b0;
      line_valid <= 1'b0;
      line_skid_valid <= 1'b0;
    end
    else begin
      out_valid <= out_head_load | (out_valid & !out_pop);
      out_skid_valid <= out_skid_load | (out_skid_valid & !out_pop);
      line_valid <= line_head_load | (line_valid & !line_pop);
      line_skid_valid <= line_skid_load | (line_skid_valid & !line_pop);
    end
  end

  clock_gate u_out_head_gate (
    .clk     (clk),
    .en      (out_head_load),
    .test_en (test_en),
    .gclk    (out_head_clk)
  );

  clock_gate u_out_skid_gate (
    .clk     (clk),
    .en      (out_skid_load),
    .test_en (test_en),
    .gclk    (out_skid_clk)
  );

  always_ff @(posedge out_head_clk) begin
    out_data <= out_skid_valid ? out_skid_data : block_data;
    out_addr <= out_skid_valid ? out_skid_addr : block_addr;
  end

  always_ff @(posedge out_skid_clk) begin
    out_skid_data <= block_data;
    out_skid_addr <= block_addr;
  end

  // The line entries load by enable, not through a clock gate. Their loads
  // follow line_ready, which arrives late from the pipe, and a gate's enable
  // is due before its early-clocked CLK pin: the gates' enables missed setup
  // by 148 to 155 ps at the tree and global route (slice runs 14 and 15).
  always_ff @(posedge clk) begin
    if (line_head_load) begin
      line_data <= line_skid_valid ? line_skid_data : block_data;
    end
  end

  always_ff @(posedge clk) begin
    if (line_skid_load) begin
      line_skid_data <= block_data;
    end
  end

  // ---------------------------------------------------------------------
  // Job steps and the end of a picture
  // ---------------------------------------------------------------------

  logic list_done;

  assign list_done = list_phase == LIST_END && !pr_valid && !run_valid;
  assign job_end = job_state == JOB_FLUSH && !out_valid && !line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      unit_done_valid <= 1'b0;
    end
    else begin
      unit_done_valid <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_state <= JOB_MULTIPLY;
          end
        end
        JOB_MULTIPLY: begin
          if (mul_step == 4'd11) begin
            job_state <= JOB_RUNS;
          end
        end
        JOB_RUNS: begin
          if (list_done) begin
            job_state <= JOB_FLUSH;
          end
        end
        default: begin
          if (job_end) begin
            job_state <= JOB_IDLE;
            unit_done_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_end) begin
      unit_done_set <= cur_info.set;
    end
  end

endmodule
