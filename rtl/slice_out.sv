// Drain of a walked unit. Blocks leave in runs: a run is a stretch of one
// block row in one region (the left band pair, a body or band row, or the
// corner), read through a window of six words, one a bank, so that the
// free banks of any cycle can serve it. Runs come in the line store order:
// the left band with its corner, then the unit's rows, then its own corner
// when it has no right neighbour; blocks of the bottom band go to the line
// channel and every other block to the output with its frame address.
module slice_out
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Configuration sets
  input  logic [35:0]  cfg_y_base  [2],
  input  logic [35:0]  cfg_cb_base [2],
  input  logic [35:0]  cfg_cr_base [2],
  input  logic [15:0]  cfg_pitch_y [2],
  input  logic [15:0]  cfg_pitch_c [2],

  // Regions (slice_in fills a region while its bit is high)
  output logic [1:0]   region_free,
  input  logic         region_take,
  input  logic         region_take_id,

  // Walk finished (slice_seq)
  input  logic         walk_done,
  input  logic         walk_region,
  input  unit_info_t   walk_info,

  // Right band of a region copied out (slice_band)
  input  logic         band_out_done,
  input  logic         band_out_region,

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

  // Configuration set free again (slice_cfg)
  output logic         set_done_valid,
  output logic         set_done_set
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

  // A region is free once drained and, with a right band, once the band
  // has been copied out of it
  logic [1:0] drained;
  logic [1:0] band_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 2'b11;
      band_pending <= 2'b00;
      region_free <= 2'b11;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (region_take && region_take_id == r[0]) begin
          drained[r] <= 1'b0;
          band_pending[r] <= 1'b0;
        end
        if (walk_done && walk_region == r[0] && walk_info.has_right) begin
          band_pending[r] <= 1'b1;
        end
        if (band_out_done && band_out_region == r[0]) begin
          band_pending[r] <= 1'b0;
        end
        if (job_end && job_region[job_rd] == r[0]) begin
          drained[r] <= 1'b1;
        end
        region_free[r] <= drained[r] & !band_pending[r] & !(region_take && region_take_id == r[0]);
      end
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

  assign job_start = job_state == JOB_IDLE && job_valid[job_rd];
  assign pitch_y = cfg_pitch_y[cur_info.set];
  assign pitch_c = cfg_pitch_c[cur_info.set];

  always_ff @(posedge clk) begin
    if (job_start) begin
      cur_region <= job_region[job_rd];
      cur_info <= job_info[job_rd];
      row0_y <= '0;
      row0_c <= '0;
      mul_step <= 4'd0;
    end
    else if (job_state == JOB_MULTIPLY) begin
      mul_step <= mul_step + 4'd1;
      if (cur_info.unit_y[mul_step]) begin
        row0_y <= row0_y + ({16'd0, pitch_y} << (mul_step + 4'd4));
        row0_c <= row0_c + ({16'd0, pitch_c} << (mul_step + 4'd3));
      end
    end
  end

  // ---------------------------------------------------------------------
  // Run list
  // ---------------------------------------------------------------------

  // Phases: left band pairs, unit rows, own corner
  typedef enum logic [1:0] {
    LIST_BAND,
    LIST_ROWS,
    LIST_CORNER,
    LIST_END
  } list_phase_t;

  list_phase_t list_phase;
  logic [1:0]  list_plane;
  logic signed [5:0] list_row;
  logic        list_take;

  logic [4:0]  l_rows;
  logic [4:0]  l_cols;
  logic signed [5:0] l_first_row;
  logic signed [5:0] l_last_row;
  logic        l_emit;
  logic signed [5:0] l_lo;
  logic signed [5:0] l_hi;
  logic        l_line;
  logic        l_band;

  always_comb begin
    l_rows = list_plane == 2'd0 ? cur_info.rows_y : {1'b0, cur_info.rows_y[4:1]};
    l_cols = list_plane == 2'd0 ? cur_info.cols_y : {1'b0, cur_info.cols_y[4:1]};
    l_first_row = cur_info.has_above ? -6'sd2 : 6'sd0;
    l_last_row = $signed({1'b0, l_rows}) - 6'sd1;
    l_line = cur_info.has_below && list_row >= $signed({1'b0, l_rows}) - 6'sd2;
    l_band = 1'b0;
    l_lo = 6'sd0;
    l_hi = $signed({1'b0, l_cols}) - 6'sd1;
    l_emit = 1'b0;
    case (list_phase)
      LIST_BAND: begin
        l_band = 1'b1;
        l_lo = -6'sd2;
        l_hi = -6'sd1;
        l_emit = cur_info.has_left;
      end
      LIST_ROWS: begin
        if (cur_info.has_right || l_line) begin
          l_hi = $signed({1'b0, l_cols}) - 6'sd3;
        end
        l_emit = l_hi >= 6'sd0;
      end
      LIST_CORNER: begin
        l_line = 1'b1;
        l_lo = l_cols >= 5'd2 ? $signed({1'b0, l_cols}) - 6'sd2 : 6'sd0;
        l_emit = !cur_info.has_right && cur_info.has_below;
      end
      default: begin
        l_emit = 1'b0;
      end
    endcase
  end

  // Next list position
  always_ff @(posedge clk) begin
    if (job_start) begin
      list_phase <= LIST_BAND;
      list_plane <= 2'd0;
      list_row <= job_info[job_rd].has_above ? -6'sd2 : 6'sd0;
    end
    else if (list_take) begin
      if (list_row < l_last_row) begin
        list_row <= list_row + 6'sd1;
      end
      else if (list_plane != 2'd2) begin
        list_plane <= list_plane + 2'd1;
        // chroma planes follow: their corner rows are rows_c - 2 and rows_c - 1
        list_row <= list_phase == LIST_CORNER ? $signed({2'b00, cur_info.rows_y[4:1]}) - 6'sd2 : l_first_row;
      end
      else begin
        list_plane <= 2'd0;
        case (list_phase)
          LIST_BAND: begin
            list_phase <= LIST_ROWS;
            list_row <= l_first_row;
          end
          LIST_ROWS: begin
            list_phase <= LIST_CORNER;
            list_row <= $signed({1'b0, cur_info.rows_y}) - 6'sd2;
          end
          default: begin
            list_phase <= LIST_END;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pending run: map of its first block and its row term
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

  logic        pr_valid;
  logic        pr_line;
  logic [1:0]  pr_plane;
  logic signed [5:0] pr_lo;
  logic signed [5:0] pr_hi;
  logic [4:0]  pr_first_word;
  logic [4:0]  pr_words;
  logic [2:0]  pr_bank;
  logic [7:0]  pr_addr;
  logic [31:0] pr_row_term;
  logic        run_free;
  logic        pr_take;

  logic [15:0] l_pitch;
  logic [31:0] l_row_term;

  assign l_pitch = list_plane == 2'd0 ? pitch_y : pitch_c;

  always_comb begin
    logic signed [31:0] offset;
    offset = 32'(signed'(list_row)) * $signed({16'd0, l_pitch});
    l_row_term = (list_plane == 2'd0 ? row0_y : row0_c) + 32'(offset);
  end

  assign list_take = job_state == JOB_RUNS && list_phase != LIST_END && (!pr_valid || pr_take);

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
      pr_plane <= list_plane;
      pr_lo <= l_lo;
      pr_hi <= l_hi;
      pr_first_word <= col_word(l_lo);
      pr_words <= col_word(l_hi) - col_word(l_lo) + 5'd2;
      pr_bank <= l_bank;
      pr_addr <= l_addr;
      pr_row_term <= l_row_term;
    end
  end

  // ---------------------------------------------------------------------
  // Current run and its word window
  // ---------------------------------------------------------------------

  logic        run_valid;
  logic        run_line;
  logic signed [5:0] run_col;
  logic signed [5:0] run_hi;
  logic [4:0]  run_first_word;
  logic [4:0]  run_words;
  logic [2:0]  run_bank;
  logic [7:0]  run_addr;
  logic [35:0] run_frame;     // frame address of column 0 of the row
  logic        emit;

  logic [35:0] pr_base;
  logic [11:0] pr_unit_col;
  logic [35:0] pr_frame;
  logic [31:0] pr_block;

  always_comb begin
    case (pr_plane)
      2'd0:    pr_base = cfg_y_base[cur_info.set];
      2'd1:    pr_base = cfg_cb_base[cur_info.set];
      default: pr_base = cfg_cr_base[cur_info.set];
    endcase
    pr_unit_col = cur_info.unit_x;
    if (pr_plane == 2'd0) begin
      pr_block = pr_row_term + {16'd0, pr_unit_col, 4'd0};
    end
    else begin
      pr_block = pr_row_term + {17'd0, pr_unit_col, 3'd0};
    end
    pr_frame = pr_base + {pr_block[30:0], 5'd0};
  end

  assign run_free = !run_valid || (emit && run_col == run_hi);
  assign pr_take = pr_valid && run_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end
    else if (pr_take) begin
      run_valid <= 1'b1;
    end
    else if (emit && run_col == run_hi) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pr_take) begin
      run_line <= pr_line;
      run_col <= pr_lo;
      run_hi <= pr_hi;
      run_first_word <= pr_first_word;
      run_words <= pr_words;
      run_bank <= pr_bank;
      run_addr <= pr_addr;
      run_frame <= pr_frame;
    end
    else if (emit) begin
      run_col <= run_col + 6'sd1;
    end
  end

  // Window: slot b holds the first word at or after the head that lies in
  // bank b. Words are numbered from the run's first word.
  logic [4:0]   head;
  logic [4:0]   next_head;
  logic [1:0]   slot_state [6];   // 0 empty, 1 in flight, 2 full
  logic [4:0]   slot_word  [6];
  logic [127:0] slot_data  [6];
  logic [4:0]   target     [6];
  logic [5:0]   slot_clk;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_FLIGHT = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  assign head = col_word(run_col) - run_first_word;
  assign next_head = col_word(run_col + 6'sd1) - run_first_word;

  // Bank and address of word i of the run
  function automatic logic [2:0] bank_of(input logic [2:0] bank, input logic [4:0] i);
    logic [5:0] sum;
    sum = {3'd0, bank} + {1'b0, i};
    bank_of = 3'(sum % 6'd6);
  endfunction

  function automatic logic [7:0] addr_of(input logic [2:0] bank, input logic [7:0] addr, input logic [4:0] i);
    logic [5:0] sum;
    sum = {3'd0, bank} + {1'b0, i};
    addr_of = addr + 8'(sum / 6'd6);
  endfunction

  always_comb begin
    logic [2:0] head_bank;
    head_bank = bank_of(run_bank, head);
    for (int b = 0; b < 6; b++) begin
      logic [2:0] distance;
      distance = b[2:0] >= head_bank ? b[2:0] - head_bank : b[2:0] + 3'd6 - head_bank;
      target[b] = head + {2'b00, distance};
      drain_req[b] = run_valid && slot_state[b] == SLOT_EMPTY && target[b] < run_words;
      drain_addr[b] = addr_of(run_bank, run_addr, target[b]);
    end
  end

  // Block at the head
  logic [2:0]   word0_bank;
  logic [2:0]   word1_bank;
  logic         block_ready;
  logic [159:0] block_data;
  logic [1:0]   block_shift;

  assign word0_bank = bank_of(run_bank, head);
  assign word1_bank = bank_of(run_bank, head + 5'd1);
  assign block_ready = run_valid
                       && slot_state[word0_bank] == SLOT_FULL && slot_word[word0_bank] == head
                       && slot_state[word1_bank] == SLOT_FULL && slot_word[word1_bank] == head + 5'd1;
  assign block_shift = run_col < 6'sd0 ? {1'b1, run_col[0]} : run_col[1:0];

  always_comb begin
    logic [127:0] w0;
    logic [127:0] w1;
    w0 = slot_data[word0_bank];
    w1 = slot_data[word1_bank];
    case (block_shift)
      2'd0:    block_data = {w1[31:0], w0};
      2'd1:    block_data = {w1[63:0], w0[127:32]};
      2'd2:    block_data = {w1[95:0], w0[127:64]};
      default: block_data = {w1, w0[127:96]};
    endcase
  end

  // Output registers
  logic out_free;
  logic line_free;

  assign out_free = !out_valid || out_ready;
  assign line_free = !line_valid || line_ready;
  assign emit = block_ready && (run_line ? line_free : out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 6; b++) begin
        slot_state[b] <= SLOT_EMPTY;
      end
    end
    else begin
      for (int b = 0; b < 6; b++) begin
        if (drain_gnt[b]) begin
          slot_state[b] <= SLOT_FLIGHT;
        end
        else if (drain_rvalid[b]) begin
          slot_state[b] <= SLOT_FULL;
        end
        else if (pr_take && !run_valid) begin
          slot_state[b] <= SLOT_EMPTY;
        end
        else if (emit && slot_state[b] == SLOT_FULL
                 && (run_col == run_hi || slot_word[b] < next_head)) begin
          slot_state[b] <= SLOT_EMPTY;
        end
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

    always_ff @(posedge clk) begin
      if (drain_gnt[b]) begin
        slot_word[b] <= target[b];
      end
    end
  end

  logic         out_load;
  logic         line_load;
  logic         out_clk;
  logic         line_clk;

  assign out_load = emit & !run_line;
  assign line_load = emit & run_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      line_valid <= 1'b0;
    end
    else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end
      else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (line_load) begin
        line_valid <= 1'b1;
      end
      else if (line_ready) begin
        line_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (line_load),
    .test_en (test_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= block_data;
    out_addr <= run_frame + {{25{run_col[5]}}, run_col, 5'd0};
  end

  always_ff @(posedge line_clk) begin
    line_data <= block_data;
  end

  // ---------------------------------------------------------------------
  // Job steps and the end of a picture
  // ---------------------------------------------------------------------

  logic list_done;

  assign list_done = list_phase == LIST_END && !pr_valid && !run_valid;
  assign job_end = job_state == JOB_FLUSH && (!out_valid || out_ready) && (!line_valid || line_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      set_done_valid <= 1'b0;
    end
    else begin
      set_done_valid <= 1'b0;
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
            // The bottom-right unit of a picture was the last user of its set
            set_done_valid <= !cur_info.has_right && !cur_info.has_below;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_end) begin
      set_done_set <= cur_info.set;
    end
  end

endmodule
