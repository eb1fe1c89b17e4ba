// Segment sequencer. It takes a unit once its fill and decisions are done and
// walks its segments in the standard's order: a generator steps through the
// walk and reads each segment's entry, the blocks are mapped to bank words,
// and every other cycle the head segment starts unless the interlock holds it.
// The interlock compares the segment with the four start slots before it:
// blocks still in flight, bank clashes of long horizontal segments (read a
// cycle early, written a cycle late), and words of the segment that another
// write would change before its own write-back.
module slice_seq
  import dbf_pkg::*;
#(
  parameter int LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Unit descriptor from slice_in
  input  logic         unit_valid,
  output logic         unit_ready,
  input  logic         unit_region,
  input  unit_info_t   unit_info,

  // Fill writes still pending in a region (slice_tile)
  input  logic [1:0]   fill_pending,

  // Decision stage
  input  logic         dec_done,
  output logic [5:0]   rows_read,
  output logic [5:0]   rows_read_next,
  output logic         vedge_rd_en,
  output logic [6:0]   vedge_rd_addr,
  input  logic [63:0]  vedge_rd_data,
  output logic         hedge_rd_en,
  output logic [6:0]   hedge_rd_addr,
  input  logic [63:0]  hedge_rd_data,

  // Configuration sets
  input  logic [2:0]   cfg_std      [2],
  input  logic [3:0]   cfg_beta_off [2],
  input  logic [3:0]   cfg_tc_off   [2],
  input  logic [2:0]   cfg_sharp    [2],

  // Segment in the array (edge 1): slice_filter controls (in_valid =
  // loop_valid, bs/len_p/len_q from loop_entry) and the configuration, and
  // the plane and entry of that segment a cycle earlier, from which
  // slice_thresh registers its indices and the filter its flags
  output logic         loop_valid,
  output logic [2:0]   loop_std,
  output logic         loop_chroma,
  output edge_entry_t  loop_entry,
  output logic [3:0]   loop_beta_off,
  output logic [3:0]   loop_tc_off,
  output logic [2:0]   loop_sharp,
  output logic         loop_next_chroma,
  output edge_entry_t  loop_next_entry,

  // Loop reads to slice_tile, for the bank edge two cycles ahead
  output logic [5:0]   loop_rd_en,
  output logic [7:0]   loop_rd_addr [6],

  // Segment to slice_xpose
  output logic         seg_go,
  output logic         seg_dir,
  output logic         seg_hlong,
  output logic [3:0]   seg_blk_valid,
  output logic [2:0]   seg_blk_bank  [4],
  output logic [7:0]   seg_blk_addr  [4],
  output logic [1:0]   seg_blk_shift [4],

  // Region taken for a walk (to slice_out, which owns region_free)
  output logic         region_take,
  output logic         region_take_id,

  // Unit waiting for its walk (to slice_band, which brings its left band in)
  output logic         next_valid,
  output logic         next_region,
  output unit_info_t   next_info,
  input  logic         band_ready,

  // Walk started and walk finished with every write done (slice_band,
  // slice_out)
  output logic         walk_start,
  output logic         walk_done,
  output logic         walk_region,
  output unit_info_t   walk_info
);

  // ---------------------------------------------------------------------
  // Unit hand-over
  // ---------------------------------------------------------------------

  logic        desc_valid;
  logic        desc_region;
  unit_info_t  desc_info;
  logic [1:0]  dec_count;
  logic        walking;
  logic        walk_ends;
  logic        rows_idle;

  assign unit_ready = !desc_valid;
  assign next_valid = desc_valid;
  assign next_region = desc_region;
  assign next_info = desc_info;

  assign walk_start = desc_valid && !walking && dec_count != 2'd0 && rows_idle
                      && (!desc_info.has_left || band_ready) && !fill_pending[desc_region];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      region_take <= 1'b0;
      dec_count <= 2'd0;
    end
    else begin
      region_take <= unit_valid & unit_ready;
      if (unit_valid && unit_ready) begin
        desc_valid <= 1'b1;
      end
      else if (walk_start) begin
        desc_valid <= 1'b0;
      end
      case ({dec_done, walk_start})
        2'b10:   dec_count <= dec_count + 2'd1;
        2'b01:   dec_count <= dec_count - 2'd1;
        default: dec_count <= dec_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid && unit_ready) begin
      desc_region <= unit_region;
      desc_info <= unit_info;
      region_take_id <= unit_region;
    end
  end

  // Walk context
  logic        ctx_region;
  unit_info_t  ctx_info;
  logic [2:0]  ctx_std;
  logic [3:0]  ctx_beta_off;
  logic [3:0]  ctx_tc_off;
  logic [2:0]  ctx_sharp;
  logic        ctx_vp9;
  logic [4:0]  rows_l;
  logic [4:0]  cols_l;
  logic [4:0]  rows_c;
  logic [4:0]  cols_c;
  logic [4:0]  horz_end_l;    // first generator column past the horizontal pass
  logic [4:0]  horz_end_c;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      ctx_region <= desc_region;
      ctx_info <= desc_info;
      ctx_std <= cfg_std[desc_info.set];
      ctx_beta_off <= cfg_beta_off[desc_info.set];
      ctx_tc_off <= cfg_tc_off[desc_info.set];
      ctx_sharp <= cfg_sharp[desc_info.set];
      // columns run from -2, so the pass ends at column C, or C - 2 when
      // the right band's top edges are deferred
      if (desc_info.has_right && cfg_std[desc_info.set] != STD_VP9) begin
        horz_end_l <= desc_info.cols_y;
        horz_end_c <= {1'b0, desc_info.cols_y[4:1]};
      end
      else begin
        horz_end_l <= desc_info.cols_y + 5'd2;
        horz_end_c <= {1'b0, desc_info.cols_y[4:1]} + 5'd2;
      end
    end
  end

  assign ctx_vp9 = ctx_std == STD_VP9;
  assign rows_l = ctx_info.rows_y;
  assign cols_l = ctx_info.cols_y;
  assign rows_c = {1'b0, ctx_info.rows_y[4:1]};
  assign cols_c = {1'b0, ctx_info.cols_y[4:1]};

  // ---------------------------------------------------------------------
  // Walk generator
  // ---------------------------------------------------------------------

  // Steps of the walk. Frame order (HEVC, VVC, AV1, VP9): vertical pass,
  // then horizontal pass. The left band's deferred horizontal edges are
  // taken as columns -2 and -1 of each row of the horizontal pass: they
  // touch only the band, so this keeps the order of step 2 before step 3
  // for every sample, and the two band columns of a row share words only
  // with each other. H.264 by macroblocks: deferred band edges of the
  // macroblock row, then each macroblock's vertical and horizontal edges.
  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_VERT,
    GEN_HORZ,
    GEN_MB_BAND,
    GEN_MB_VERT,
    GEN_MB_HORZ,
    GEN_END
  } gen_step_t;

  gen_step_t   gen_step;
  logic [1:0]  gen_plane;     // plane, or for H.264 0 luma and 1 chroma
  logic [3:0]  gen_a;         // group, row or macroblock row
  logic [3:0]  gen_b;         // column or macroblock column
  logic        gen_b_top;     // fifth bit of the column in the horizontal pass
  logic [4:0]  gen_b_wide;
  logic [1:0]  gen_x;
  logic [1:0]  gen_y;
  logic        gen_z;         // Cb or Cr in H.264 chroma
  logic        gen_advance;

  // Segment at the generator
  logic        cur_emit;
  logic [1:0]  cur_plane;
  logic        cur_dir;
  logic [4:0]  cur_row;
  logic signed [5:0] cur_col;
  logic        cur_held;      // entry in the held area
  logic [5:0]  cur_mark;
  logic        cur_last;

  logic [4:0]  plane_rows;
  logic [4:0]  plane_cols;
  logic [4:0]  mb_rows;
  logic [4:0]  mb_cols;
  logic        deferred_cols;
  logic        deferred_band;

  always_comb begin
    plane_rows = gen_plane == 2'd0 ? rows_l : rows_c;
    plane_cols = gen_plane == 2'd0 ? cols_l : cols_c;
    mb_rows = 5'((rows_l + 5'd3) >> 2);
    mb_cols = 5'((cols_l + 5'd3) >> 2);
    deferred_cols = ctx_info.has_right && !ctx_vp9;
    deferred_band = ctx_info.has_left && !ctx_vp9;
    gen_b_wide = {gen_b_top, gen_b};
  end

  function automatic logic [5:0] plane_base(input logic [1:0] plane);
    case (plane)
      2'd0:    plane_base = 6'd0;
      2'd1:    plane_base = 6'd16;
      default: plane_base = 6'd24;
    endcase
  endfunction

  always_comb begin
    cur_emit = 1'b0;
    cur_plane = gen_plane;
    cur_dir = 1'b0;
    cur_row = 5'd0;
    cur_col = 6'sd0;
    cur_held = 1'b0;
    cur_mark = 6'd0;
    case (gen_step)
      GEN_VERT: begin
        cur_row = {1'b0, gen_a[1:0], gen_y};
        cur_col = $signed({2'b00, gen_b});
        cur_emit = cur_row < plane_rows && (gen_b != 4'd0 || ctx_info.has_left);
      end
      GEN_HORZ: begin
        // gen_b runs from 0 for column -2
        cur_dir = 1'b1;
        cur_row = {1'b0, gen_a};
        cur_col = $signed({1'b0, gen_b_wide}) - 6'sd2;
        cur_held = cur_col < 6'sd0;
        cur_mark = plane_base(gen_plane) + {2'b00, gen_a};
        cur_emit = (gen_a != 4'd0 || ctx_info.has_above)
                   && (cur_held ? deferred_band
                                : cur_col < $signed({1'b0, plane_cols - (deferred_cols ? 5'd2 : 5'd0)}));
      end
      GEN_MB_BAND: begin
        cur_dir = 1'b1;
        cur_held = 1'b1;
        cur_col = gen_x[0] ? -6'sd1 : -6'sd2;
        if (gen_plane == 2'd0) begin
          cur_plane = 2'd0;
          cur_row = {1'b0, gen_a[1:0], gen_y};
          cur_mark = {gen_a[3:0], 2'b00};
        end
        else begin
          cur_plane = gen_z ? 2'd2 : 2'd1;
          cur_row = {2'b00, gen_a[1:0], gen_y[0]};
          cur_mark = 6'd16 + {1'b0, gen_a[3:0], 1'b0};
        end
        cur_emit = cur_row < (cur_plane == 2'd0 ? rows_l : rows_c);
      end
      GEN_MB_VERT, GEN_MB_HORZ: begin
        cur_dir = gen_step == GEN_MB_HORZ;
        if (gen_plane == 2'd0) begin
          cur_plane = 2'd0;
          cur_row = {1'b0, gen_a[1:0], gen_y};
          cur_col = $signed({2'b00, gen_b[1:0], gen_x});
          cur_mark = {gen_a[3:0], 2'b00};
        end
        else begin
          cur_plane = gen_z ? 2'd2 : 2'd1;
          cur_row = {2'b00, gen_a[1:0], gen_y[0]};
          cur_col = $signed({3'b000, gen_b[1:0], gen_x[0]});
          cur_mark = 6'd16 + {1'b0, gen_a[3:0], 1'b0};
        end
        cur_emit = cur_row < (cur_plane == 2'd0 ? rows_l : rows_c)
                   && cur_col < $signed({1'b0, cur_plane == 2'd0 ? cols_l : cols_c});
        if (gen_step == GEN_MB_VERT) begin
          cur_emit = cur_emit && (cur_col != 6'sd0 || ctx_info.has_left);
        end
        else begin
          cur_emit = cur_emit && (cur_row != 5'd0 || ctx_info.has_above);
          if (ctx_info.has_right && gen_a != 4'd0
              && cur_col >= (cur_plane == 2'd0 ? 6'sd14 : 6'sd6)) begin
            cur_emit = 1'b0;
          end
        end
      end
      default: begin
        cur_emit = 1'b0;
      end
    endcase
  end

  // Next position
  gen_step_t   next_step;
  logic [1:0]  next_plane;
  logic [3:0]  next_a;
  logic [3:0]  next_b;
  logic        next_b_top;
  logic [1:0]  next_x;
  logic [1:0]  next_y;
  logic        next_z;
  logic        inner_wrap;
  logic        outer_wrap;
  logic        mb_end;

  always_comb begin
    inner_wrap = 1'b0;
    outer_wrap = 1'b0;
    mb_end = 1'b0;
    next_step = gen_step;
    next_plane = gen_plane;
    next_a = gen_a;
    next_b = gen_b;
    next_b_top = 1'b0;
    next_x = gen_x;
    next_y = gen_y;
    next_z = gen_z;
    case (gen_step)
      GEN_VERT: begin
        // rows of a group fastest, then columns, groups, planes
        if (gen_y != 2'd3 && {1'b0, gen_a[1:0], gen_y} + 5'd1 < plane_rows) begin
          next_y = gen_y + 2'd1;
        end
        else begin
          next_y = 2'd0;
          if ({1'b0, gen_b} + 5'd1 < plane_cols) begin
            next_b = gen_b + 4'd1;
          end
          else begin
            next_b = 4'd0;
            if ({1'b0, gen_a[1:0], 2'b00} + 5'd4 < plane_rows) begin
              next_a = gen_a + 4'd1;
            end
            else begin
              next_a = 4'd0;
              if (gen_plane != 2'd2) begin
                next_plane = gen_plane + 2'd1;
              end
              else begin
                next_plane = 2'd0;
                next_step = GEN_HORZ;
              end
            end
          end
        end
      end
      GEN_HORZ: begin
        if (gen_b_wide + 5'd1 < plane_cols + 5'd2) begin
          {next_b_top, next_b} = gen_b_wide + 5'd1;
        end
        else begin
          {next_b_top, next_b} = 5'd0;
          if ({1'b0, gen_a} + 5'd1 < plane_rows) begin
            next_a = gen_a + 4'd1;
          end
          else begin
            next_a = 4'd0;
            if (gen_plane != 2'd2) begin
              next_plane = gen_plane + 2'd1;
            end
            else begin
              next_step = GEN_END;
            end
          end
        end
      end
      GEN_MB_BAND: begin
        // rows of the macroblock row, both columns; chroma Cb and Cr in turn
        if (gen_plane == 2'd0) begin
          next_x = {1'b0, !gen_x[0]};
          if (gen_x[0]) begin
            next_y = gen_y + 2'd1;
            if (gen_y == 2'd3) begin
              next_step = GEN_MB_VERT;
            end
          end
        end
        else begin
          next_z = !gen_z;
          if (gen_z) begin
            next_x = {1'b0, !gen_x[0]};
            if (gen_x[0]) begin
              next_y = {1'b0, !gen_y[0]};
              if (gen_y[0]) begin
                next_step = GEN_MB_VERT;
              end
            end
          end
        end
      end
      GEN_MB_VERT, GEN_MB_HORZ: begin
        // vertical: columns outer, rows inner; horizontal: rows outer,
        // columns inner; chroma Cb and Cr innermost
        if (gen_plane != 2'd0) begin
          next_z = !gen_z;
        end
        if (gen_plane == 2'd0 || gen_z) begin
          if (gen_step == GEN_MB_VERT) begin
            next_y = gen_plane == 2'd0 ? gen_y + 2'd1 : {1'b0, !gen_y[0]};
            inner_wrap = gen_plane == 2'd0 ? gen_y == 2'd3 : gen_y[0];
            if (inner_wrap) begin
              next_x = gen_plane == 2'd0 ? gen_x + 2'd1 : {1'b0, !gen_x[0]};
              outer_wrap = gen_plane == 2'd0 ? gen_x == 2'd3 : gen_x[0];
            end
          end
          else begin
            next_x = gen_plane == 2'd0 ? gen_x + 2'd1 : {1'b0, !gen_x[0]};
            inner_wrap = gen_plane == 2'd0 ? gen_x == 2'd3 : gen_x[0];
            if (inner_wrap) begin
              next_y = gen_plane == 2'd0 ? gen_y + 2'd1 : {1'b0, !gen_y[0]};
              outer_wrap = gen_plane == 2'd0 ? gen_y == 2'd3 : gen_y[0];
            end
          end
        end
        mb_end = outer_wrap && gen_step == GEN_MB_HORZ;
        if (outer_wrap && gen_step == GEN_MB_VERT) begin
          next_step = GEN_MB_HORZ;
        end
        if (mb_end) begin
          next_step = GEN_MB_VERT;
          if ({1'b0, gen_b} + 5'd1 < mb_cols) begin
            next_b = gen_b + 4'd1;
          end
          else begin
            next_b = 4'd0;
            if ({1'b0, gen_a} + 5'd1 < mb_rows) begin
              next_a = gen_a + 4'd1;
              if (ctx_info.has_left) begin
                next_step = GEN_MB_BAND;
              end
            end
            else begin
              next_a = 4'd0;
              if (gen_plane == 2'd0) begin
                next_plane = 2'd1;
              end
              else begin
                next_step = GEN_END;
              end
            end
          end
        end
      end
      GEN_END: begin
        next_step = GEN_IDLE;
      end
      default: begin
        next_step = gen_step;
      end
    endcase
  end

  // A marker after the last position ends the walk
  assign cur_last = gen_step == GEN_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_step <= GEN_IDLE;
    end
    else if (walk_start) begin
      gen_step <= cfg_std[desc_info.set] == STD_H264 ? GEN_MB_VERT : GEN_VERT;
    end
    else if (gen_advance) begin
      gen_step <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      gen_plane <= 2'd0;
      gen_a <= 4'd0;
      gen_b <= 4'd0;
      gen_b_top <= 1'b0;
      gen_x <= 2'd0;
      gen_y <= 2'd0;
      gen_z <= 1'b0;
    end
    else if (gen_advance) begin
      gen_plane <= next_plane;
      gen_a <= next_a;
      gen_b <= next_b;
      gen_b_top <= next_b_top;
      gen_x <= next_x;
      gen_y <= next_y;
      gen_z <= next_z;
    end
  end

  // Entry address of the segment
  logic [8:0] cur_entry;

  always_comb begin
    if (cur_held) begin
      logic [5:0] index;
      case (cur_plane)
        2'd0:    index = {cur_row[3:0], 1'b0} + {5'd0, cur_col == -6'sd1};
        2'd1:    index = 6'd32 + {2'b00, cur_row[2:0], 1'b0} + {5'd0, cur_col == -6'sd1};
        default: index = 6'd48 + {2'b00, cur_row[2:0], 1'b0} + {5'd0, cur_col == -6'sd1};
      endcase
      cur_entry = {2'b11, !ctx_info.unit_x[0], index};
    end
    else begin
      case (cur_plane)
        2'd0:    cur_entry = {1'b0, cur_row[3:0], cur_col[3:0]};
        2'd1:    cur_entry = 9'd256 + {3'b000, cur_row[2:0], cur_col[2:0]};
        default: cur_entry = 9'd320 + {3'b000, cur_row[2:0], cur_col[2:0]};
      endcase
    end
  end

  // The generator runs while the queue and the stages before it have room
  logic [2:0] queue_count;
  logic       e_valid;
  logic       f_valid;
  logic [2:0] room_used;

  logic       e_last;
  logic       f_last;

  // Band columns and edges that the unit does not take emit nothing and
  // need no room, so the generator passes them at once. This keeps the
  // queue from running dry, which matters because a head that arrives in
  // its start slot waits a slot. The test uses registered limits only, and
  // every position it passes is one that cur_emit leaves out.
  logic gen_room;
  logic gen_skip;
  logic [4:0] horz_end;

  // Limit of the plane walked, a cycle late. A new plane starts at column
  // -2, which the limit does not decide, so the late copy is always in time.
  always_ff @(posedge clk) begin
    horz_end <= gen_plane == 2'd0 ? horz_end_l : horz_end_c;
  end

  assign room_used = queue_count + {2'b00, e_valid | e_last} + {2'b00, f_valid | f_last};
  assign gen_room = gen_step != GEN_IDLE && room_used < 3'd3;

  always_comb begin
    gen_skip = 1'b0;
    if (gen_step == GEN_VERT) begin
      gen_skip = gen_b == 4'd0 && !ctx_info.has_left;
    end
    if (gen_step == GEN_HORZ) begin
      gen_skip = (gen_a == 4'd0 && !ctx_info.has_above)
                 || (gen_b_wide < 5'd2 ? !deferred_band
                                        : gen_b_wide >= horz_end);
    end
  end

  assign gen_advance = gen_room || gen_skip;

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
    if (rst_n && assert_armed) begin
      assert (!(gen_skip && (cur_emit || cur_last)))
        else $error("slice_seq: generator passed a segment without room");
    end
  end

  // Held entries of slots 2 and 3 (units in odd rows) are in u_vedge
  logic cur_held_v;

  assign cur_held_v = cur_held & ctx_info.unit_y[0];
  assign vedge_rd_en = gen_room & cur_emit & (!cur_dir | cur_held_v);
  assign vedge_rd_addr = cur_entry[8:2];
  assign hedge_rd_en = gen_room & cur_emit & cur_dir & !cur_held_v;
  assign hedge_rd_addr = cur_entry[8:2];

  // ---------------------------------------------------------------------
  // Entry stage: the edge memory answers
  // ---------------------------------------------------------------------

  logic [1:0]  e_plane;
  logic        e_dir;
  logic        e_from_h;
  logic [1:0]  e_lane;
  logic [5:0]  e_mark;

  // Blocks P2, P, Q, Q2 of the segment and the bank map's inputs, formed
  // from the generator so that the map starts from registers
  logic signed [5:0] cur_blk_row [4];
  logic signed [5:0] cur_blk_col [4];
  logic              cur_outer_p;   // P2 lies in the unit or its bands
  logic              cur_outer_q;   // Q2 lies inside the picture
  logic signed [5:0] map_row  [4];
  logic              map_band [4];
  logic [3:0]        map_col  [4];
  logic              e_outer_p;
  logic              e_outer_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (cur_dir) begin
        cur_blk_row[i] = $signed({1'b0, cur_row}) + 6'(i - 2);
        cur_blk_col[i] = cur_col;
      end
      else begin
        cur_blk_row[i] = $signed({1'b0, cur_row});
        cur_blk_col[i] = cur_col + 6'(i - 2);
      end
    end
    cur_outer_p = cur_dir ? (cur_blk_row[0] >= 6'sd0 || ctx_info.has_above)
                          : (cur_blk_col[0] >= 6'sd0 || ctx_info.has_left);
    cur_outer_q = cur_dir ? cur_blk_row[3] < $signed({1'b0, cur_plane == 2'd0 ? rows_l : rows_c})
                          : cur_blk_col[3] < $signed({1'b0, cur_plane == 2'd0 ? cols_l : cols_c});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_last <= 1'b0;
    end
    else begin
      e_valid <= gen_room & cur_emit;
      e_last <= gen_room & cur_last;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_advance) begin
      e_plane <= cur_plane;
      e_dir <= cur_dir;
      e_from_h <= cur_dir & !cur_held_v;
      e_outer_p <= cur_outer_p;
      e_outer_q <= cur_outer_q;
      for (int i = 0; i < 4; i++) begin
        map_row[i] <= cur_blk_row[i];
        map_band[i] <= cur_blk_col[i] < 6'sd0;
        map_col[i] <= cur_blk_col[i] < 6'sd0 ? {3'b000, cur_blk_col[i] == -6'sd1} : cur_blk_col[i][3:0];
      end
      e_lane <= cur_entry[1:0];
      e_mark <= cur_mark;
    end
  end

  edge_entry_t e_entry;
  logic [63:0] e_word;

  assign e_word = e_from_h ? hedge_rd_data : vedge_rd_data;
  assign e_entry = e_word[16 * e_lane +: 16];

  // Long segments need P2 (and Q2) on the long side
  logic e_long_p;
  logic e_long_q;

  always_comb begin
    e_long_p = 1'b0;
    e_long_q = 1'b0;
    if (e_entry.bs != 3'd0) begin
      case (ctx_std)
        STD_VVC: begin
          e_long_p = e_entry.len_p >= 3'd5;
          e_long_q = e_entry.len_q >= 3'd5;
        end
        STD_VP9: begin
          e_long_p = e_entry.len_p == 3'd3;
          e_long_q = e_entry.len_q == 3'd3;
        end
        STD_AV1: begin
          e_long_p = e_entry.len_p == 3'd4;
          e_long_q = e_entry.len_q == 3'd4;
        end
        default: begin
          e_long_p = 1'b0;
          e_long_q = 1'b0;
        end
      endcase
    end
  end

  // Blocks P2, P, Q, Q2
  logic [3:0]        blk_valid;
  logic [2:0]        blk_bank [4];
  logic [7:0]        blk_addr [4];
  logic [1:0]        blk_shift [4];

  assign blk_valid = {e_long_q & e_outer_q, 2'b11, e_long_p & e_outer_p};

  for (genvar i = 0; i < 4; i++) begin : g_map
    slice_tile_map u_map (
      .region (ctx_region),
      .plane  (e_plane),
      .row    (map_row[i]),
      .band   (map_band[i]),
      .col    (map_col[i]),
      .bank   (blk_bank[i]),
      .addr   (blk_addr[i]),
      .shift  (blk_shift[i])
    );
  end

  // ---------------------------------------------------------------------
  // Mapped stage
  // ---------------------------------------------------------------------

  logic        f_dir;
  logic        f_chroma;
  logic        f_hlong;
  logic        f_long;
  edge_entry_t f_entry;
  logic [5:0]  f_mark;
  logic [3:0]  f_blk_valid;
  logic [2:0]  f_blk_bank  [4];
  logic [7:0]  f_blk_addr  [4];
  logic [1:0]  f_blk_shift [4];
  logic [5:0]  f_first_hot  [4];  // bank of a block's first word, one-hot
  logic [5:0]  f_second_hot [4];  // bank of its second word
  logic [3:0]  f_wrap;            // second word one address higher
  logic [3:0]  f_main_use;        // block read at the P and Q edge
  logic [3:0]  f_outer_use;       // block read at the early edge

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_last <= 1'b0;
    end
    else begin
      f_valid <= e_valid;
      f_last <= e_last;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      f_dir <= e_dir;
      f_chroma <= e_plane != 2'd0;
      f_long <= blk_valid[0] | blk_valid[3];
      f_hlong <= e_dir & (blk_valid[0] | blk_valid[3]);
      f_entry <= e_entry;
      f_mark <= e_mark;
      f_blk_valid <= blk_valid;
      f_blk_bank <= blk_bank;
      f_blk_addr <= blk_addr;
      f_blk_shift <= blk_shift;
      for (int i = 0; i < 4; i++) begin
        logic outer;
        outer = e_dir && (blk_valid[0] || blk_valid[3]) && (i == 0 || i == 3);
        f_first_hot[i] <= 6'd1 << blk_bank[i];
        f_second_hot[i] <= blk_bank[i] == 3'd5 ? 6'd1 : 6'd1 << (blk_bank[i] + 3'd1);
        f_wrap[i] <= blk_bank[i] == 3'd5;
        f_main_use[i] <= blk_valid[i] && !outer;
        f_outer_use[i] <= blk_valid[i] && outer;
      end
    end
  end

  // Bank words of the segment: at the P and Q read (P2 and Q2 too unless
  // the segment is long and horizontal) and at the early read
  typedef struct packed {
    logic        last;
    logic        dir;
    logic        chroma;
    logic        long_any;
    logic        hlong;
    edge_entry_t entry;
    logic [5:0]  mark;
    logic [3:0]  blk_valid;
    logic [3:0][2:0] blk_bank;
    logic [3:0][7:0] blk_addr;
    logic [3:0][1:0] blk_shift;
    logic [5:0]  main_mask;
    logic [5:0][7:0] main_addr;
    logic [5:0]  outer_mask;
    logic [5:0][7:0] outer_addr;
  } seg_t;

  seg_t f_seg;

  always_comb begin
    f_seg = '0;
    f_seg.last = f_last;
    f_seg.dir = f_dir;
    f_seg.chroma = f_chroma;
    f_seg.long_any = f_long;
    f_seg.hlong = f_hlong;
    f_seg.entry = f_entry;
    f_seg.mark = f_mark;
    f_seg.blk_valid = f_blk_valid;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] addr2;
      f_seg.blk_bank[i] = f_blk_bank[i];
      f_seg.blk_addr[i] = f_blk_addr[i];
      f_seg.blk_shift[i] = f_blk_shift[i];
      addr2 = f_wrap[i] ? f_blk_addr[i] + 8'd1 : f_blk_addr[i];
      // Two blocks of a read meet in a bank only in a word that they share,
      // so the words are merged by OR
      for (int b = 0; b < 6; b++) begin
        if (f_main_use[i] && f_first_hot[i][b]) begin
          f_seg.main_mask[b] = 1'b1;
          f_seg.main_addr[b] = f_seg.main_addr[b] | f_blk_addr[i];
        end
        if (f_main_use[i] && f_second_hot[i][b]) begin
          f_seg.main_mask[b] = 1'b1;
          f_seg.main_addr[b] = f_seg.main_addr[b] | addr2;
        end
        if (f_outer_use[i] && f_first_hot[i][b]) begin
          f_seg.outer_mask[b] = 1'b1;
          f_seg.outer_addr[b] = f_seg.outer_addr[b] | f_blk_addr[i];
        end
        if (f_outer_use[i] && f_second_hot[i][b]) begin
          f_seg.outer_mask[b] = 1'b1;
          f_seg.outer_addr[b] = f_seg.outer_addr[b] | addr2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && f_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          for (int b = 0; b < 6; b++) begin
            logic [7:0] word_i;
            logic [7:0] word_j;
            word_i = f_first_hot[i][b] ? f_blk_addr[i] : f_blk_addr[i] + 8'(f_wrap[i]);
            word_j = f_first_hot[j][b] ? f_blk_addr[j] : f_blk_addr[j] + 8'(f_wrap[j]);
            if (i < j && f_blk_valid[i] && f_blk_valid[j]
                && (f_main_use[i] == f_main_use[j])
                && (f_first_hot[i][b] || f_second_hot[i][b])
                && (f_first_hot[j][b] || f_second_hot[j][b])) begin
              assert (word_i == word_j)
                else $error("slice_seq: two blocks of a read meet in bank %0d at different words", b);
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Queue of mapped segments
  // ---------------------------------------------------------------------

  // The head is always entry 0 and the queue shifts on a pop, so the
  // interlock and the start registers see the head without a read select
  seg_t       queue [3];
  logic       queue_push;
  logic       queue_pop;
  logic [2:0] queue_fill;    // entry that a push writes
  seg_t       head;
  seg_t       end_marker;
  seg_t       queue_in;

  // End-of-walk markers travel as segments with no block
  assign queue_push = f_valid | f_last;
  assign queue_fill = queue_count - {2'b00, queue_pop};
  assign head = queue[0];

  always_comb begin
    end_marker = '0;
    end_marker.last = 1'b1;
  end

  assign queue_in = f_valid ? f_seg : end_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end
    else begin
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (queue_push && queue_fill == 3'(k)) begin
        queue[k] <= queue_in;
      end
      else if (queue_pop && k < 2) begin
        queue[k] <= queue[k < 2 ? k + 1 : k];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Start slots and interlock
  // ---------------------------------------------------------------------

  // A start slot is two cycles. history[k] is the slot k + 1 before.
  typedef struct packed {
    logic        valid;
    logic        long_any;
    logic        hlong;
    logic [3:0]  blk_valid;
    logic [3:0][10:0] blk_id;
    logic [5:0]  main_mask;
    logic [5:0][7:0] main_addr;
    logic [5:0]  outer_mask;
    logic [5:0][7:0] outer_addr;
  } slot_t;

  slot_t history [4];
  slot_t head_slot;
  logic  slot_phase;
  logic  head_is_seg;
  logic  hold;

  always_comb begin
    head_slot = '0;
    head_slot.valid = 1'b1;
    head_slot.long_any = head.long_any;
    head_slot.hlong = head.hlong;
    head_slot.blk_valid = head.blk_valid;
    for (int i = 0; i < 4; i++) begin
      head_slot.blk_id[i] = {head.blk_bank[i], head.blk_addr[i]};
    end
    head_slot.main_mask = head.main_mask;
    head_slot.main_addr = head.main_addr;
    head_slot.outer_mask = head.outer_mask;
    head_slot.outer_addr = head.outer_addr;
  end

  // Blocks of a slot written at its P and Q write edge, and at the late edge
  function automatic logic [3:0] main_blocks(input slot_t s);
    main_blocks = s.hlong ? (s.blk_valid & 4'b0110) : s.blk_valid;
  endfunction

  function automatic logic [3:0] outer_blocks(input slot_t s);
    outer_blocks = s.hlong ? (s.blk_valid & 4'b1001) : 4'b0000;
  endfunction

  function automatic logic blocks_meet(input slot_t a, input logic [3:0] a_set,
                                       input slot_t b, input logic [3:0] b_set);
    blocks_meet = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (a_set[i] && b_set[j] && a.blk_id[i] == b.blk_id[j]) begin
          blocks_meet = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic words_meet(input logic [5:0] a_mask, input logic [5:0][7:0] a_addr,
                                      input logic [5:0] b_mask, input logic [5:0][7:0] b_addr);
    words_meet = 1'b0;
    for (int b = 0; b < 6; b++) begin
      if (a_mask[b] && b_mask[b] && a_addr[b] == b_addr[b]) begin
        words_meet = 1'b1;
      end
    end
  endfunction

  always_comb begin
    slot_t h1;
    slot_t h2;
    slot_t h3;
    slot_t h4;
    h1 = history[0];
    h2 = history[1];
    h3 = history[2];
    h4 = history[3];
    hold = 1'b0;
    // blocks still in flight
    if (h1.valid && blocks_meet(head_slot, head_slot.blk_valid, h1, h1.blk_valid)) begin
      hold = 1'b1;
    end
    if (h2.valid && blocks_meet(head_slot, head_slot.blk_valid, h2, h2.blk_valid)) begin
      hold = 1'b1;
    end
    if (h3.valid && blocks_meet(head_slot, head_slot.blk_valid, h3, h3.blk_valid)) begin
      hold = 1'b1;
    end
    if (h4.valid && head_slot.hlong
        && blocks_meet(head_slot, outer_blocks(head_slot), h4, main_blocks(h4))) begin
      hold = 1'b1;
    end
    if (h4.valid && h4.hlong
        && blocks_meet(head_slot, head_slot.blk_valid, h4, outer_blocks(h4))) begin
      hold = 1'b1;
    end
    // bank clashes with the writes at the reads' edges
    if (h4.valid && h4.hlong && |(head_slot.main_mask & h4.outer_mask)) begin
      hold = 1'b1;
    end
    if (h4.valid && head_slot.hlong && |(head_slot.outer_mask & h4.main_mask)) begin
      hold = 1'b1;
    end
    // Saved words of S that another write would change before S's own
    // write-back. Only the P and Q write of slot 1 is taken from the write
    // kept in the array.
    if (h2.valid && words_meet(head_slot.main_mask, head_slot.main_addr,
                               h2.main_mask, h2.main_addr)) begin
      hold = 1'b1;
    end
    if (h3.valid && words_meet(head_slot.main_mask, head_slot.main_addr,
                               h3.main_mask, h3.main_addr)) begin
      hold = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      if (history[k].valid && history[k].hlong
          && words_meet(head_slot.main_mask, head_slot.main_addr,
                        history[k].outer_mask, history[k].outer_addr)) begin
        hold = 1'b1;
      end
    end
    if (head_slot.hlong) begin
      for (int k = 0; k < 3; k++) begin
        if (history[k].valid
            && words_meet(head_slot.outer_mask, head_slot.outer_addr,
                          history[k].main_mask, history[k].main_addr)) begin
          hold = 1'b1;
        end
        if (history[k].valid && history[k].hlong
            && words_meet(head_slot.outer_mask, head_slot.outer_addr,
                          history[k].outer_mask, history[k].outer_addr)) begin
          hold = 1'b1;
        end
      end
    end
    // one long horizontal segment at a time between read and write-back
    if (head_slot.hlong && ((h1.valid && h1.hlong) || (h2.valid && h2.hlong))) begin
      hold = 1'b1;
    end
    // early words written by the late write of slot 4, at the P and Q read
    // edge
    if (h4.valid && h4.hlong && head_slot.hlong
        && words_meet(head_slot.outer_mask, head_slot.outer_addr, h4.outer_mask, h4.outer_addr)) begin
      hold = 1'b1;
    end
  end

  // The interlock is decided in the cycle before the start slot. Neither
  // the head nor the history changes in between, so the slot starts from
  // registers. A head that arrives in the slot cycle itself waits a slot.
  logic head_known;
  logic head_last;
  logic head_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known <= 1'b0;
    end
    else begin
      head_known <= !slot_phase && queue_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      head_last <= head.last;
      head_hold <= hold;
    end
  end

  assign head_is_seg = head_known && !head_last;
  assign queue_pop = slot_phase && head_known && (head_last || !head_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        history[k].valid <= 1'b0;
      end
    end
    else begin
      slot_phase <= !slot_phase;
      if (slot_phase) begin
        history[0] <= head_slot;
        history[0].valid <= head_is_seg & !head_hold;
        for (int k = 1; k < 4; k++) begin
          history[k] <= history[k - 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Start pipeline
  // ---------------------------------------------------------------------

  // Decision in cycle d; the early read edge is d + 3, the P and Q read
  // edge d + 4, the array edge d + 5
  logic  launch;
  seg_t  i1;
  logic  i1_valid;
  seg_t  i2;
  logic  i2_valid;

  assign launch = queue_pop & head_is_seg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
    end
    else begin
      i1_valid <= launch;
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      i1 <= head;
    end
    if (i1_valid) begin
      i2 <= i1;
    end
  end

  always_comb begin
    loop_rd_en = '0;
    for (int b = 0; b < 6; b++) begin
      loop_rd_addr[b] = '0;
      if (i1_valid && i1.hlong && i1.outer_mask[b]) begin
        loop_rd_en[b] = 1'b1;
        loop_rd_addr[b] = i1.outer_addr[b];
      end
      if (i2_valid && i2.main_mask[b]) begin
        loop_rd_en[b] = 1'b1;
        loop_rd_addr[b] = i2.main_addr[b];
      end
    end
  end

  assign seg_go = i2_valid;
  assign seg_dir = i2.dir;
  assign seg_hlong = i2.hlong;
  assign seg_blk_valid = i2.blk_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      seg_blk_bank[i] = i2.blk_bank[i];
      seg_blk_addr[i] = i2.blk_addr[i];
      seg_blk_shift[i] = i2.blk_shift[i];
    end
  end

  // Entry and plane to the threshold lookup and the filter, in the cycle
  // after the array edge
  logic        t_valid [3];
  logic        t_chroma [3];
  edge_entry_t t_entry [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        t_valid[k] <= 1'b0;
      end
    end
    else begin
      t_valid[0] <= i2_valid;
      t_valid[1] <= t_valid[0];
      t_valid[2] <= t_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    t_chroma[0] <= i2.chroma;
    t_entry[0] <= i2.entry;
    for (int k = 1; k < 3; k++) begin
      t_chroma[k] <= t_chroma[k - 1];
      t_entry[k] <= t_entry[k - 1];
    end
  end

  assign loop_valid = t_valid[2];
  assign loop_chroma = t_chroma[2];
  assign loop_entry = t_entry[2];
  assign loop_next_chroma = t_chroma[1];
  assign loop_next_entry = t_entry[1];
  assign loop_std = ctx_std;
  assign loop_beta_off = ctx_beta_off;
  assign loop_tc_off = ctx_tc_off;
  assign loop_sharp = ctx_sharp;

  // ---------------------------------------------------------------------
  // Rows read and end of walk
  // ---------------------------------------------------------------------

  // The end marker leaves the queue at a decision d; the last segment was
  // decided at d - 2 at the latest, so its late write is presented at edge
  // d + 10. The walk is reported done after that.
  logic [3:0] end_count;
  logic       end_wait;

  assign walk_ends = queue_pop & head_last;

  // The next count for every case but a walk start goes to slice_dec as
  // well, which registers its row compare from it. The walk start comes
  // late and clears the count, so it is applied last.
  always_comb begin
    rows_read_next = rows_read;
    if (!rst_n || walk_ends) begin
      rows_read_next = 6'd32;
    end
    else if (launch) begin
      rows_read_next = head.mark;
    end
  end

  always_ff @(posedge clk) begin
    rows_read <= rst_n && walk_start ? 6'd0 : rows_read_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      end_wait <= 1'b0;
      end_count <= 4'd0;
      walk_done <= 1'b0;
      rows_idle <= 1'b1;
    end
    else begin
      walk_done <= 1'b0;
      rows_idle <= rows_read == 6'd32;
      if (walk_start) begin
        walking <= 1'b1;
      end
      else if (walk_ends) begin
        end_wait <= 1'b1;
        end_count <= 4'd13;
      end
      if (end_wait) begin
        end_count <= end_count - 4'd1;
        if (end_count == 4'd0) begin
          end_wait <= 1'b0;
          walking <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_region <= desc_region;
      walk_info <= desc_info;
    end
  end

  // LINES other than 2 would need another start rhythm and array
  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (LINES == 2)
        else $error("slice_seq: LINES = %0d is not supported, only 2", LINES);
    end
  end

endmodule
