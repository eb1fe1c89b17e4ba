// Decision stage: turns each unit's side words into the edge entries of
// u_vedge (left edges) and u_hedge (top edges), about one block a cycle.
// The unit's left column and the row above are kept in gated shift chains,
// so a block meets both of its neighbours as it comes in. Each block then
// passes the conditions, the rule match with the chroma mapping reads, and
// the entry writes, which wait until the loop has read the same rows of the
// unit before.
module slice_dec
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        side_valid,
  output logic        side_ready,
  input  logic [63:7] side_data,
  // Tag and stream start are not needed here
  // verilator lint_off UNUSEDSIGNAL
  input  unit_info_t  side_info,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        side_cut,

  input  logic [2:0]  cfg_std    [2],
  input  logic [4:0]  cfg_cb_off [2],
  input  logic [4:0]  cfg_cr_off [2],

  input  logic        prog_wr_valid,
  output logic        prog_wr_ready,
  input  logic [5:0]  prog_wr_addr,
  input  logic [27:0] prog_wr_data,

  input  logic        vedge_rd_en,
  input  logic [6:0]  vedge_rd_addr,
  output logic [63:0] vedge_rd_data,
  input  logic        hedge_rd_en,
  input  logic [6:0]  hedge_rd_addr,
  output logic [63:0] hedge_rd_data,

  output logic        dec_done,
  input  logic [5:0]  rows_read,
  input  logic [5:0]  rows_read_next,
  input  logic        walk_begin
);

  // Neighbour record: what a block lends to the edge on its far side
  typedef struct packed {
    logic        intra;
    logic        coded;
    logic [2:0]  size;
    logic [5:0]  qp;
    logic [3:0]  ref_index;
    logic [13:0] mv_x;
    logic [13:0] mv_y;
  } side_rec_t;

  localparam int REC_BITS = $bits(side_rec_t);

  // Chroma mapping of an edge's qP
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_MEAN = 2'd2;
  localparam logic [1:0] MODE_EACH = 2'd3;

  // ---------------------------------------------------------------------
  // Unit framing
  // ---------------------------------------------------------------------

  typedef enum logic [2:0] {
    DEC_IDLE,
    DEC_ABOVE,
    DEC_LEFT,
    DEC_BODY,
    DEC_DRAIN
  } dec_state_t;

  dec_state_t  state;
  logic        unit_set;
  logic        unit_x_odd;
  logic        unit_y_odd;
  logic        unit_has_above;
  logic        unit_has_left;
  logic        unit_has_right;
  logic [3:0]  luma_col_last;
  logic [3:0]  luma_row_last;
  logic [3:0]  chroma_col_last;
  logic [3:0]  chroma_row_last;
  logic [4:0]  left_last;
  logic [2:0]  unit_std;
  logic        unit_vpx;
  logic [1:0]  plane;
  logic [3:0]  row;
  logic [3:0]  col;
  logic        col_zero;
  logic [4:0]  left_count;
  logic        chroma_plane;
  logic [3:0]  col_last;
  logic [3:0]  row_last;
  logic        last_col;
  logic        last_row;
  logic        last_plane;
  logic        row_full;
  logic        pad;
  logic        left_real;
  logic        row_end;
  logic [4:0]  row_index;
  logic [4:0]  row_index_next;
  logic        ahead_next;
  logic        ahead;
  logic        rows_full;
  logic        walk_start;
  logic        advance;
  logic        filler;
  logic        side_there;
  logic        step;
  logic        body_take;
  logic        header_take;
  logic        body_open;
  logic [62:7] word;

  // Last column and row of each plane are kept from the header, so that
  // the position logic starts from flops
  assign col_last = chroma_plane ? chroma_col_last : luma_col_last;
  assign row_last = chroma_plane ? chroma_row_last : luma_row_last;
  assign last_col = col == col_last;
  assign last_row = row == row_last;
  assign last_plane = plane == PLANE_CR;
  assign row_full = chroma_plane ? col == 4'd7 : col == 4'd15;

  function automatic logic [4:0] row_number(logic [1:0] of_plane, logic [3:0] of_row);
    case (of_plane)
      PLANE_Y:  return {1'b0, of_row};
      PLANE_CB: return {2'b10, of_row[2:0]};
      default:  return {2'b11, of_row[2:0]};
    endcase
  endfunction

  // The row above is kept in one shift chain for each plane, which moves
  // once a block. A row narrower than the chain is padded with idle steps,
  // so the block above always leaves the chain as its neighbour below comes
  // in. The last row of a plane needs no padding, and neither does any row
  // of a full-width unit.
  assign row_end = state == DEC_BODY && last_row ? last_col : row_full;

  // The loop reports the rows of the unit it walks, and 32 between walks.
  // A row of the next unit may be written once the walk of the unit before
  // has started and passed it. While a decided unit waits for its walk,
  // nothing of the following unit is written. The open flag is registered
  // from the next row, ahead state and count, because the side handshake
  // and the input gates of slice_in are formed from it.
  assign walk_start = rows_full & !rows_read[5];
  assign ahead_next = rst_n && (dec_done || (ahead && !walk_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_full <= 1'b1;
    end
    else begin
      rows_full <= rows_read[5];
    end
    ahead <= ahead_next;
    body_open <= !ahead_next && !(rst_n && walk_begin) && {1'b0, row_index_next} < rows_read_next;
  end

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
      assert (body_open == (!ahead && {1'b0, row_index} < rows_read))
        else $error("slice_dec: body open flag %0d at row %0d of %0d read", body_open, row_index, rows_read);
    end
  end

  // A header met inside a unit cuts it, and so does side_cut, which comes
  // only with no word offered. The rest of the unit is decided from zero
  // words, so every header still yields one dec_done.
  assign filler = side_data[63];
  assign word = filler | side_cut ? '0 : side_data[62:7];
  assign side_there = side_valid | side_cut;

  // The row compare with rows_read is the last term of every step, take
  // and ready below, since they drive clock gates here and in slice_in.
  logic in_idle;
  logic in_above;
  logic in_left;
  logic in_body;
  logic ready_early;
  logic ready_body;
  logic step_early;
  logic step_body;
  logic take_body;

  assign in_idle = state == DEC_IDLE;
  assign in_above = state == DEC_ABOVE;
  assign in_left = state == DEC_LEFT;
  assign in_body = state == DEC_BODY;

  assign header_take = in_idle & side_valid & side_data[63] & !prog_wr_valid;
  assign ready_early = (in_idle & (!side_data[63] | !prog_wr_valid))
                       | (in_above & !pad & advance & !filler)
                       | (in_left & left_real & advance & !filler);
  assign ready_body = in_body & !pad & advance & !filler;
  assign step_early = ((in_above | in_body) & pad) | (in_left & !left_real) | ((in_above | in_left) & side_there & advance);
  assign step_body = in_body & side_there & advance;
  assign take_body = in_body & !pad & side_there & advance;

  assign side_ready = ready_early | (ready_body & body_open);
  assign step = step_early | (step_body & body_open);
  assign body_take = take_body & body_open;
  assign prog_wr_ready = state == DEC_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DEC_IDLE;
    end
    else begin
      case (state)
        DEC_IDLE: begin
          if (header_take) begin
            if (side_info.has_above) begin
              state <= DEC_ABOVE;
            end
            else if (side_info.has_left) begin
              state <= DEC_LEFT;
            end
            else begin
              state <= DEC_BODY;
            end
          end
        end
        DEC_ABOVE: begin
          if (step && row_end && last_plane && unit_has_left) begin
            state <= DEC_LEFT;
          end
          else if (step && row_end && last_plane) begin
            state <= DEC_BODY;
          end
        end
        DEC_LEFT: begin
          if (step && left_count == 5'd31) begin
            state <= DEC_BODY;
          end
        end
        DEC_BODY: begin
          if (step && row_end && last_row && last_plane) begin
            state <= DEC_DRAIN;
          end
        end
        default: begin
          if (dec_done) begin
            state <= DEC_IDLE;
          end
        end
      endcase
    end
  end

  logic unit_clock;

  clock_gate u_unit_gate (
    .clk     (clk),
    .en      (header_take),
    .test_en (test_en),
    .gclk    (unit_clock)
  );

  always_ff @(posedge unit_clock) begin
    unit_set <= side_info.set;
    unit_x_odd <= side_info.unit_x[0];
    unit_y_odd <= side_info.unit_y[0];
    unit_has_above <= side_info.has_above;
    unit_has_left <= side_info.has_left;
    unit_has_right <= side_info.has_right;
    luma_col_last <= 4'(side_info.cols_y - 5'd1);
    luma_row_last <= 4'(side_info.rows_y - 5'd1);
    chroma_col_last <= side_info.cols_y[4:1] - 4'd1;
    chroma_row_last <= side_info.rows_y[4:1] - 4'd1;
    left_last <= {side_info.rows_y[3:0], 1'b0} - 5'd1;
    unit_std <= cfg_std[side_info.set];
    unit_vpx <= cfg_std[side_info.set] == STD_VP9 || cfg_std[side_info.set] == STD_AV1;
  end

  // Position in the unit's word order. The pad flag (column past the
  // plane's last), the left flag (left word still to come) and the row
  // number are kept as flops beside the position, because the handshake
  // and the chain gates are formed from them.
  always_comb begin
    row_index_next = row_index;
    if (header_take) begin
      row_index_next = 5'd0;
    end
    else if (step && state != DEC_LEFT && row_end) begin
      if (state == DEC_BODY && !last_row) begin
        row_index_next = row_number(plane, row + 4'd1);
      end
      else begin
        row_index_next = row_number(last_plane ? PLANE_Y : plane + 2'd1, 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    row_index <= row_index_next;
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      plane <= PLANE_Y;
      chroma_plane <= 1'b0;
      row <= 4'd0;
      col <= 4'd0;
      col_zero <= 1'b1;
      pad <= 1'b0;
      left_count <= 5'd0;
      left_real <= 1'b1;
    end
    else if (step) begin
      if (state == DEC_LEFT) begin
        left_count <= left_count + 5'd1;
        left_real <= left_real && left_count != left_last;
      end
      else if (!row_end) begin
        col <= col + 4'd1;
        col_zero <= 1'b0;
        pad <= pad || last_col;
      end
      else begin
        col <= 4'd0;
        col_zero <= 1'b1;
        pad <= 1'b0;
        if (state == DEC_BODY && !last_row) begin
          row <= row + 4'd1;
        end
        else begin
          row <= 4'd0;
          plane <= last_plane ? PLANE_Y : plane + 2'd1;
          chroma_plane <= !last_plane;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && state != DEC_IDLE) begin
      assert (pad == (col > col_last))
        else $error("slice_dec: pad flag %0d at column %0d of %0d", pad, col, col_last);
      assert (row_index == row_number(plane, row))
        else $error("slice_dec: row number %0d for plane %0d row %0d", row_index, plane, row);
      assert (state != DEC_LEFT || left_real == (left_count <= left_last))
        else $error("slice_dec: left flag %0d at word %0d of %0d", left_real, left_count, left_last);
    end
  end

  // ---------------------------------------------------------------------
  // Neighbour records
  // ---------------------------------------------------------------------

  side_rec_t rec_left;
  side_rec_t rec_top;
  wire [2:0][REC_BITS-1:0] above_out;
  side_rec_t above_rd;
  side_rec_t left_rd;
  side_rec_t prev;
  logic      left_shift;

  // Left edges use the transform width and the vertical level, top edges
  // the transform height and, for VP9 and AV1, the horizontal level.
  assign rec_left.intra = word[62];
  assign rec_left.coded = word[61];
  assign rec_left.size = word[56:54];
  assign rec_left.qp = word[50:45];
  assign rec_left.ref_index = word[44:41];
  assign rec_left.mv_x = word[40:27];
  assign rec_left.mv_y = word[26:13];

  assign rec_top.intra = word[62];
  assign rec_top.coded = word[61];
  assign rec_top.size = word[53:51];
  assign rec_top.qp = unit_vpx ? word[12:7] : word[50:45];
  assign rec_top.ref_index = word[44:41];
  assign rec_top.mv_x = word[40:27];
  assign rec_top.mv_y = word[26:13];

  // Row above: luma, Cb and Cr chains
  for (genvar k = 0; k < 3; k++) begin : g_above
    logic chain_shift;

    assign chain_shift = plane == k && (((in_above | in_body) & pad) | (in_above & side_there & advance)
                                        | (step_body & body_open));

    slice_dec_chain #(
      .WIDTH (REC_BITS),
      .DEPTH (k == 0 ? 16 : 8)
    ) u_chain (
      .clk       (clk),
      .test_en   (test_en),
      .shift     (chain_shift),
      .shift_in  (rec_top),
      .shift_out (above_out[k])
    );
  end

  assign above_rd = side_rec_t'(above_out[plane]);

  // Left column: loaded in its word order and padded to the chain length,
  // then moved on at the start of each body row
  assign left_shift = (in_left & (!left_real | (side_there & advance))) | (take_body & col_zero & unit_has_left & body_open);

  slice_dec_chain #(
    .WIDTH (REC_BITS),
    .DEPTH (32)
  ) u_left (
    .clk       (clk),
    .test_en   (test_en),
    .shift     (left_shift),
    .shift_in  (rec_left),
    .shift_out (left_rd)
  );

  // ---------------------------------------------------------------------
  // Step 1: block and its neighbours
  // ---------------------------------------------------------------------

  logic        s1_valid;
  logic [62:7] s1_word;
  side_rec_t   s1_left;
  side_rec_t   s1_top;
  logic [1:0]  s1_plane;
  logic [3:0]  s1_row;
  logic [3:0]  s1_col;
  logic        s1_last;
  logic [4:0]  s1_row_index;

  logic prev_clock;

  clock_gate u_prev_gate (
    .clk     (clk),
    .en      (body_take),
    .test_en (test_en),
    .gclk    (prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    prev <= rec_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end
    else if (advance) begin
      s1_valid <= body_take;
    end
  end

  logic s1_clock;

  clock_gate u_s1_gate (
    .clk     (clk),
    .en      (advance && body_take),
    .test_en (test_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_word <= word[62:7];
    s1_left <= col_zero ? left_rd : prev;
    s1_top <= above_rd;
    s1_plane <= plane;
    s1_row <= row;
    s1_col <= col;
    s1_last <= last_col && last_row && last_plane;
    s1_row_index <= row_index;
  end

  // ---------------------------------------------------------------------
  // Step 2: conditions, filter lengths, qP and mapping indices
  // ---------------------------------------------------------------------

  side_rec_t q_left;
  side_rec_t q_top;

  assign q_left.intra = s1_word[62];
  assign q_left.coded = s1_word[61];
  assign q_left.size = s1_word[56:54];
  assign q_left.qp = s1_word[50:45];
  assign q_left.ref_index = s1_word[44:41];
  assign q_left.mv_x = s1_word[40:27];
  assign q_left.mv_y = s1_word[26:13];

  assign q_top.intra = s1_word[62];
  assign q_top.coded = s1_word[61];
  assign q_top.size = s1_word[53:51];
  assign q_top.qp = unit_vpx ? s1_word[12:7] : s1_word[50:45];
  assign q_top.ref_index = s1_word[44:41];
  assign q_top.mv_x = s1_word[40:27];
  assign q_top.mv_y = s1_word[26:13];

  function automatic logic motion_differs(logic [3:0] ref_q, logic [13:0] x_q, logic [13:0] y_q,
                                          logic [3:0] ref_p, logic [13:0] x_p, logic [13:0] y_p);
    logic signed [14:0] dx;
    logic signed [14:0] dy;
    dx = $signed({x_q[13], x_q}) - $signed({x_p[13], x_p});
    dy = $signed({y_q[13], y_q}) - $signed({y_p[13], y_p});
    return (ref_q != ref_p) || dx >= 15'sd4 || dx <= -15'sd4 || dy >= 15'sd4 || dy <= -15'sd4;
  endfunction

  function automatic logic [11:0] conditions(logic chroma, logic [3:0] pos, logic tedge, logic pedge,
                                             logic intra, logic coded, logic motion, logic level_nonzero);
    logic [11:0] c;
    c[0] = !chroma;
    c[1] = chroma;
    c[2] = pos[1:0] == 2'd0;
    c[3] = !pos[0];
    c[4] = tedge;
    c[5] = pedge;
    c[6] = intra;
    c[7] = coded;
    c[8] = motion;
    c[9] = level_nonzero;
    c[10] = pos == 4'd0;
    c[11] = 1'b0;
    return c;
  endfunction

  // Filter lengths: {len_p, len_q}
  function automatic logic [5:0] lengths(logic [2:0] standard, logic chroma,
                                         logic [2:0] size_q, logic [2:0] size_p);
    logic [2:0] len_p;
    logic [2:0] len_q;
    logic [2:0] size_min;
    len_p = 3'd0;
    len_q = 3'd0;
    size_min = size_q < size_p ? size_q : size_p;
    case (standard)
      STD_VVC: begin
        if (chroma) begin
          len_p = size_min != 3'd0 ? 3'd3 : 3'd1;
          len_q = len_p;
        end
        else if (size_min == 3'd0) begin
          len_p = 3'd1;
          len_q = 3'd1;
        end
        else begin
          len_p = size_p >= 3'd3 ? 3'd7 : 3'd3;
          len_q = size_q >= 3'd3 ? 3'd7 : 3'd3;
        end
      end
      STD_VP9: begin
        len_q = size_q >= 3'd2 ? 3'd3 : size_q + 3'd1;
        len_p = len_q;
      end
      STD_AV1: begin
        if (size_min == 3'd0) begin
          len_q = 3'd1;
        end
        else if (chroma) begin
          len_q = 3'd2;
        end
        else if (size_min == 3'd1) begin
          len_q = 3'd3;
        end
        else begin
          len_q = 3'd4;
        end
        len_p = len_q;
      end
      default: begin
        len_p = 3'd0;
        len_q = 3'd0;
      end
    endcase
    return {len_p, len_q};
  endfunction

  function automatic logic [5:0] mean(logic [5:0] a, logic [5:0] b);
    return 6'(({1'b0, a} + {1'b0, b} + 7'd1) >> 1);
  endfunction

  // Filter level of an edge: Q's, or P's where AV1 finds Q's zero
  function automatic logic [5:0] level(logic from_p, logic [5:0] level_q, logic [5:0] level_p);
    return (from_p && level_q == 6'd0) ? level_p : level_q;
  endfunction

  // qP plus the plane's offset, clipped to 0 to 63. H.264 and HEVC add the
  // offset to the mapping index, VVC to the mapped value.
  function automatic logic [5:0] map_index(logic [5:0] qp, logic [4:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, qp}) + $signed({{3{offset[4]}}, offset});
    if (sum < 8'sd0) begin
      return 6'd0;
    end
    if (sum > 8'sd63) begin
      return 6'd63;
    end
    return sum[5:0];
  endfunction

  logic        s2_valid;
  logic [11:0] s2_cond_v;
  logic [11:0] s2_cond_h;
  logic        s2_edge_v;
  logic        s2_edge_h;
  logic [5:0]  s2_len_v;
  logic [5:0]  s2_len_h;
  logic [5:0]  s2_qp_v;
  logic [5:0]  s2_qp_h;
  logic [2:0][5:0] s2_index;
  logic [1:0]  s2_mode;
  logic [4:0]  s2_after;
  logic        s2_cr;
  logic        s2_absent_v;
  logic        s2_absent_h;
  logic [8:0]  s2_addr_v;
  logic [8:0]  s2_addr_h;
  logic        s2_held_v;
  logic        s2_last;
  logic [4:0]  s2_row_index;

  logic        s1_chroma;
  logic        level_from_p;
  logic [5:0]  level_v;
  logic [5:0]  level_h;
  logic        mapped;
  logic [4:0]  chroma_offset;
  logic [4:0]  index_offset;
  logic [5:0]  mean_v;
  logic [5:0]  mean_h;
  logic        motion_v;
  logic        motion_h;
  logic        deferred;
  logic [8:0]  main_addr;
  logic [8:0]  held_addr;

  assign s1_chroma = s1_plane != PLANE_Y;
  assign level_from_p = unit_std == STD_AV1;

  // The level condition reads the horizontal level in every standard
  assign level_v = level(level_from_p, q_left.qp, s1_left.qp);
  assign level_h = level(level_from_p, s1_word[12:7], s1_top.qp);
  assign mapped = s1_chroma && !unit_vpx;
  assign chroma_offset = s1_plane == PLANE_CB ? cfg_cb_off[unit_set] : cfg_cr_off[unit_set];
  assign index_offset = unit_std == STD_VVC ? 5'd0 : chroma_offset;
  assign mean_v = mean(q_left.qp, s1_left.qp);
  assign motion_v = motion_differs(q_left.ref_index, q_left.mv_x, q_left.mv_y,
                                   s1_left.ref_index, s1_left.mv_x, s1_left.mv_y);
  assign motion_h = motion_differs(q_top.ref_index, q_top.mv_x, q_top.mv_y,
                                   s1_top.ref_index, s1_top.mv_x, s1_top.mv_y);
  assign mean_h = mean(q_top.qp, s1_top.qp);

  // Entry addresses, main area and held slot. The slot is {unit_y[0],
  // unit_x[0]}: slots 0 and 1 are entries 384 to 511 of u_hedge, slots 2
  // and 3 the same entries of u_vedge, which no vertical entry uses.
  always_comb begin
    case (s1_plane)
      PLANE_Y: begin
        main_addr = {1'b0, s1_row, s1_col};
        held_addr = {2'b11, unit_x_odd, 1'b0, s1_row, s1_col[0]};
      end
      PLANE_CB: begin
        main_addr = {3'b100, s1_row[2:0], s1_col[2:0]};
        held_addr = {2'b11, unit_x_odd, 2'b10, s1_row[2:0], s1_col[0]};
      end
      default: begin
        main_addr = {3'b101, s1_row[2:0], s1_col[2:0]};
        held_addr = {2'b11, unit_x_odd, 2'b11, s1_row[2:0], s1_col[0]};
      end
    endcase
  end

  // Right-band top edges wait for the next unit's left edge, except in VP9.
  // H.264 takes the top macroblock row of the band with the unit itself.
  always_comb begin
    deferred = 1'b0;
    if (unit_has_right && unit_std != STD_VP9) begin
      if (s1_chroma) begin
        deferred = s1_col >= 4'd6 && (unit_std != STD_H264 || s1_row >= 4'd2);
      end
      else begin
        deferred = s1_col >= 4'd14 && (unit_std != STD_H264 || s1_row >= 4'd4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clock;

  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (advance && s1_valid),
    .test_en (test_en),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_cond_v <= conditions(s1_chroma, s1_col, s1_word[60], s1_word[58],
                            q_left.intra | s1_left.intra, q_left.coded | s1_left.coded, motion_v,
                            level_v != 6'd0);
    s2_cond_h <= conditions(s1_chroma, s1_row, s1_word[59], s1_word[57],
                            q_top.intra | s1_top.intra, q_top.coded | s1_top.coded, motion_h,
                            level_h != 6'd0);
    s2_edge_v <= s1_word[60] | s1_word[58];
    s2_edge_h <= s1_word[59] | s1_word[57];
    s2_len_v <= lengths(unit_std, s1_chroma, q_left.size, s1_left.size);
    s2_len_h <= lengths(unit_std, s1_chroma, q_top.size, s1_top.size);
    s2_qp_v <= unit_vpx ? level_v : mean_v;
    s2_qp_h <= unit_vpx ? level_h : mean_h;
    s2_cr <= s1_plane == PLANE_CR;
    s2_absent_v <= s1_col == 4'd0 && !unit_has_left;
    s2_absent_h <= s1_row == 4'd0 && !unit_has_above;
    s2_addr_v <= main_addr;
    s2_addr_h <= deferred ? held_addr : main_addr;
    s2_held_v <= deferred & unit_y_odd;
    s2_last <= s1_last;
    s2_row_index <= s1_row_index;
    // H.264 and VVC map each side's QpY and then take the mean, HEVC maps
    // the mean. VVC adds the offset after the mapping (s2_after).
    if (!mapped) begin
      s2_mode <= MODE_NONE;
    end
    else if (unit_std == STD_H264 || unit_std == STD_VVC) begin
      s2_mode <= MODE_EACH;
    end
    else begin
      s2_mode <= MODE_MEAN;
    end
    s2_after <= unit_std == STD_VVC ? chroma_offset : 5'd0;
    if (unit_std == STD_H264 || unit_std == STD_VVC) begin
      s2_index[0] <= map_index(q_left.qp, index_offset);
      s2_index[1] <= map_index(s1_left.qp, index_offset);
    end
    else begin
      s2_index[0] <= map_index(mean_v, chroma_offset);
      s2_index[1] <= map_index(mean_h, chroma_offset);
    end
    s2_index[2] <= map_index(s1_top.qp, index_offset);
  end

  // ---------------------------------------------------------------------
  // Step 3: rules and mapping reads
  // ---------------------------------------------------------------------

  wire [255:0] rules;

  function automatic logic [2:0] strength(logic [11:0] cond, logic edge_flag, logic [255:0] rule_set);
    logic [2:0] bs;
    logic       done;
    bs = 3'd0;
    done = 1'b0;
    for (int n = 0; n < 16; n++) begin
      if (!done && (cond & rule_set[16*n +: 12]) == rule_set[16*n +: 12]) begin
        bs = rule_set[16*n+12 +: 3];
        done = 1'b1;
      end
      if (rule_set[16*n+15]) begin
        done = 1'b1;
      end
    end
    return edge_flag ? bs : 3'd0;
  endfunction

  logic        s3_valid;
  logic [2:0]  s3_bs_v;
  logic [2:0]  s3_bs_h;
  logic [5:0]  s3_len_v;
  logic [5:0]  s3_len_h;
  logic [5:0]  s3_qp_v;
  logic [5:0]  s3_qp_h;
  logic [2:0][5:0] s3_index;
  logic [1:0]  s3_mode;
  logic [4:0]  s3_after;
  logic        s3_cr;
  logic        s3_absent_v;
  logic        s3_absent_h;
  logic [8:0]  s3_addr_v;
  logic [8:0]  s3_addr_h;
  logic        s3_held_v;
  logic        s3_last;
  logic [4:0]  s3_row_index;
  logic        s3_need_v;
  logic        s3_need_h;
  logic [2:0]  s3_need;
  logic [2:0]  s3_taken;
  logic [2:0]  s3_left;
  logic [2:0]  s3_next;
  logic [1:0]  s3_slot;
  logic [2:0][5:0] s3_map;
  logic        s3_pending;
  logic [1:0]  s3_pending_slot;
  logic        s3_done;
  logic        s3_read;

  // Rules are served from the cache, so only the mapping bits are read
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] ucode_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  mapped_qp;
  logic [5:0]  mapped_side;

  assign mapped_qp = s3_cr ? ucode_rdata[11:6] : ucode_rdata[5:0];
  assign mapped_side = map_index(mapped_qp, s3_after);

  // Mapping reads are made only for edges that filter, since the filter
  // ignores the qP of a bS 0 edge. Slots hold the indices of the mean
  // (vertical, horizontal) or, for H.264 and VVC, of Q, left P and upper P.
  function automatic logic [2:0] reads(logic [1:0] mode, logic need_v, logic need_h);
    case (mode)
      MODE_MEAN: return {1'b0, need_h, need_v};
      MODE_EACH: return {need_h, need_v, need_v | need_h};
      default:   return 3'b000;
    endcase
  endfunction

  assign s3_need_v = s3_bs_v != 3'd0 && !s3_absent_v;
  assign s3_need_h = s3_bs_h != 3'd0 && !s3_absent_h;
  assign s3_need = reads(s3_mode, s3_need_v, s3_need_h);

  // A block stays here one cycle for each read. The data of a read is
  // taken in the cycle after it, that of the last read by step 4.
  assign s3_left = s3_need & ~s3_taken;
  assign s3_next = s3_left & (~s3_left + 3'd1);
  assign s3_slot = s3_next[0] ? 2'd0 : (s3_next[1] ? 2'd1 : 2'd2);
  assign s3_read = s3_valid && s3_left != 3'b000;
  // A block whose top edge goes to u_vedge writes that memory twice, so the
  // block after it waits here a cycle
  logic s3_hold;

  assign s3_done = s3_valid && (s3_left & ~s3_next) == 3'b000 && !s3_hold;

  // Strengths of the block that step 3 takes next
  logic [2:0] enter_bs_v;
  logic [2:0] enter_bs_h;
  logic [2:0] enter_need;

  assign enter_bs_v = strength(s2_cond_v, s2_edge_v, rules);
  assign enter_bs_h = strength(s2_cond_h, s2_edge_h, rules);
  assign enter_need = reads(s2_mode, enter_bs_v != 3'd0 && !s2_absent_v, enter_bs_h != 3'd0 && !s2_absent_h);

  // Step 3 is empty or done (advance) is registered from the next state,
  // since it gates the side handshake and every step's clock. A block
  // that stays is done once at most one read is left after this one, and
  // a block that enters is done at once with at most one read unless the
  // block going to step 4 holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end
    else if (advance) begin
      advance <= !s2_valid || (!(enter_need[0] & enter_need[1]) && !(enter_need[0] & enter_need[2])
                               && !(enter_need[1] & enter_need[2]) && !(s3_done & s3_held_v));
    end
    else begin
      advance <= s3_left != 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (advance == (!s3_valid || s3_done))
        else $error("slice_dec: step 3 advance flag %0d against valid %0d done %0d", advance, s3_valid, s3_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_pending <= 1'b0;
    end
    else begin
      if (advance) begin
        s3_valid <= s2_valid;
      end
      s3_pending <= s3_read && !s3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_taken <= 3'b000;
    end
    else begin
      s3_taken <= s3_taken | s3_next;
    end
    s3_pending_slot <= s3_slot;
    if (s3_pending) begin
      s3_map[s3_pending_slot] <= mapped_side;
    end
  end

  logic s3_clock;

  clock_gate u_s3_gate (
    .clk     (clk),
    .en      (advance && s2_valid),
    .test_en (test_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_bs_v <= enter_bs_v;
    s3_bs_h <= enter_bs_h;
    s3_len_v <= s2_len_v;
    s3_len_h <= s2_len_h;
    s3_qp_v <= s2_qp_v;
    s3_qp_h <= s2_qp_h;
    s3_index <= s2_index;
    s3_mode <= s2_mode;
    s3_after <= s2_after;
    s3_cr <= s2_cr;
    s3_absent_v <= s2_absent_v;
    s3_absent_h <= s2_absent_h;
    s3_addr_v <= s2_addr_v;
    s3_addr_h <= s2_addr_h;
    s3_held_v <= s2_held_v;
    s3_last <= s2_last;
    s3_row_index <= s2_row_index;
  end

  // ---------------------------------------------------------------------
  // Step 4: final qP and entries
  // ---------------------------------------------------------------------

  logic        s4_valid;
  logic [2:0]  s4_bs_v;
  logic [2:0]  s4_bs_h;
  logic [5:0]  s4_len_v;
  logic [5:0]  s4_len_h;
  logic [5:0]  s4_qp_v;
  logic [5:0]  s4_qp_h;
  logic [1:0]  s4_mode;
  logic [4:0]  s4_after;
  logic        s4_need_v;
  logic        s4_need_h;
  logic [2:0][5:0] s4_map;
  logic        s4_live;
  logic [1:0]  s4_live_slot;
  logic        s4_cr;
  logic        s4_absent_v;
  logic        s4_absent_h;
  logic [8:0]  s4_addr_v;
  logic [8:0]  s4_addr_h;
  logic        s4_held_v;
  logic        s4_last;
  logic [4:0]  s4_row_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_done;
    end
  end

  assign s3_hold = s4_valid & s4_held_v;

  logic s4_clock;

  clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_done),
    .test_en (test_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_bs_v <= s3_bs_v;
    s4_bs_h <= s3_bs_h;
    s4_len_v <= s3_len_v;
    s4_len_h <= s3_len_h;
    s4_qp_v <= s3_qp_v;
    s4_qp_h <= s3_qp_h;
    s4_mode <= s3_mode;
    s4_after <= s3_after;
    s4_need_v <= s3_need_v;
    s4_need_h <= s3_need_h;
    for (int k = 0; k < 3; k++) begin
      s4_map[k] <= (s3_pending && s3_pending_slot == k[1:0]) ? mapped_side : s3_map[k];
    end
    s4_live <= s3_read;
    s4_live_slot <= s3_slot;
    s4_cr <= s3_cr;
    s4_absent_v <= s3_absent_v;
    s4_absent_h <= s3_absent_h;
    s4_addr_v <= s3_addr_v;
    s4_addr_h <= s3_addr_h;
    s4_held_v <= s3_held_v;
    s4_last <= s3_last;
    s4_row_index <= s3_row_index;
  end

  logic [1:0][5:0] final_map;
  logic [5:0]  final_qp_v;
  logic [5:0]  final_qp_h;
  logic [5:0]  last_mapped;
  logic [5:0]  live_mean;
  edge_entry_t entry_v;
  edge_entry_t entry_h;

  assign last_mapped = s4_cr ? ucode_rdata[11:6] : ucode_rdata[5:0];

  // Mean of Q's chroma QP and the P side read last, which comes straight
  // from the memory. Q is always read first, so it is a register here. The
  // offset and rounding are added to Q ahead of the read data, so that
  // after the memory there is one adder and the clip is a select.
  always_comb begin
    logic signed [7:0] side;
    logic signed [7:0] base;
    logic signed [7:0] total;
    side = $signed({2'b00, last_mapped}) + $signed({{3{s4_after[4]}}, s4_after});
    base = $signed({2'b00, s4_map[0]}) + $signed({{3{s4_after[4]}}, s4_after}) + 8'sd1;
    total = $signed({2'b00, last_mapped}) + base;
    if (side < 8'sd0) begin
      live_mean = mean(6'd0, s4_map[0]);
    end
    else if (side > 8'sd63) begin
      live_mean = mean(6'd63, s4_map[0]);
    end
    else begin
      live_mean = total[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && s4_valid && s4_mode == MODE_EACH && s4_live) begin
      assert (s4_live_slot != 2'd0)
        else $error("slice_dec: Q's mapping read last");
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      final_map[k] = (s4_live && s4_live_slot == k[1:0]) ? last_mapped : s4_map[k];
    end
    case (s4_mode)
      MODE_MEAN: begin
        final_qp_v = s4_need_v ? final_map[0] : 6'd0;
        final_qp_h = s4_need_h ? final_map[1] : 6'd0;
      end
      MODE_EACH: begin
        final_qp_v = !s4_need_v ? 6'd0
          : (s4_live && s4_live_slot == 2'd1) ? live_mean : mean(s4_map[0], s4_map[1]);
        final_qp_h = !s4_need_h ? 6'd0
          : (s4_live && s4_live_slot == 2'd2) ? live_mean : mean(s4_map[0], s4_map[2]);
      end
      default: begin
        final_qp_v = s4_qp_v;
        final_qp_h = s4_qp_h;
      end
    endcase
  end

  always_comb begin
    entry_v.spare = 1'b0;
    entry_v.qp = final_qp_v;
    entry_v.len_p = s4_len_v[5:3];
    entry_v.len_q = s4_len_v[2:0];
    entry_v.bs = s4_bs_v;
    if (s4_absent_v) begin
      entry_v = '0;
    end
    entry_h.spare = 1'b0;
    entry_h.qp = final_qp_h;
    entry_h.len_p = s4_len_h[5:3];
    entry_h.len_q = s4_len_h[2:0];
    entry_h.bs = s4_bs_h;
    if (s4_absent_h) begin
      entry_h = '0;
    end
  end

  // ---------------------------------------------------------------------
  // Entry writes
  // ---------------------------------------------------------------------

  logic        write_valid;
  logic        write_held_v;
  logic        write_second;
  logic        write_second_last;
  logic [6:0]  write_addr_v;
  logic [6:0]  write_addr_h;
  logic [63:0] write_data_v;
  logic [63:0] write_data_h;
  logic [63:0] write_mask_v;
  logic [63:0] write_mask_h;
  logic        write_last;
  logic        second_load;
  logic [4:0]  write_row_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_second <= 1'b0;
      write_second_last <= 1'b0;
      dec_done <= 1'b0;
    end
    else begin
      write_valid <= s4_valid;
      write_last <= s4_valid & s4_last;
      write_second <= second_load;
      write_second_last <= write_last & write_held_v;
      dec_done <= (write_last & !write_held_v) | write_second_last;
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (s4_valid),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr_h <= s4_addr_h[8:2];
    write_data_v <= {4{entry_v}};
    write_data_h <= {4{entry_h}};
    write_mask_h <= {48'd0, 16'hFFFF} << {s4_addr_h[1:0], 4'd0};
    write_held_v <= s4_held_v;
    write_row_index <= s4_row_index;
  end

  // Second write of u_vedge: the held top edge. Step 4 still holds the
  // block, since the hold in step 3 kept the next one back, so the address
  // and mask are loaded from it; the mask fans out to 16 pins a lane and so
  // leaves a register. The data comes from the first write's registers.
  logic        vedge_clock;
  logic        vedge_wr_en;
  logic [63:0] vedge_wr_data;

  assign second_load = write_valid & write_held_v;

  clock_gate u_vedge_gate (
    .clk     (clk),
    .en      (s4_valid | second_load),
    .test_en (test_en),
    .gclk    (vedge_clock)
  );

  always_ff @(posedge vedge_clock) begin
    write_addr_v <= second_load ? s4_addr_h[8:2] : s4_addr_v[8:2];
    write_mask_v <= {48'd0, 16'hFFFF} << {second_load ? s4_addr_h[1:0] : s4_addr_v[1:0], 4'd0};
  end

  assign vedge_wr_en = write_valid | write_second;
  assign vedge_wr_data = write_second ? write_data_h : write_data_v;

  mem_tp_128x64 u_vedge (
    .clk     (clk),
    .rd_en   (vedge_rd_en),
    .rd_addr (vedge_rd_addr),
    .rd_data (vedge_rd_data),
    .wr_en   (vedge_wr_en),
    .wr_addr (write_addr_v),
    .wr_data (vedge_wr_data),
    .wr_mask (write_mask_v)
  );

  mem_tp_128x64 u_hedge (
    .clk     (clk),
    .rd_en   (hedge_rd_en),
    .rd_addr (hedge_rd_addr),
    .rd_data (hedge_rd_data),
    .wr_en   (write_valid & !write_held_v),
    .wr_addr (write_addr_h),
    .wr_data (write_data_h),
    .wr_mask (write_mask_h)
  );

  // Entry write order, checked at the memories. Every entry of a unit,
  // deferred slots included, is written after the walk of the unit decided
  // before it has started, and an entry of row k after that walk has read
  // row k. Units decided and walks started are counted here on their own,
  // apart from the gate on the side words.
  logic [1:0] units_decided;
  logic [1:0] walks_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_decided <= 2'd0;
      walks_started <= 2'd0;
    end
    else begin
      units_decided <= units_decided + 2'(dec_done);
      walks_started <= walks_started + 2'(walk_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && (write_valid || write_second)) begin
      assert (units_decided == walks_started)
        else $error("slice_dec: entry written while a decided unit waits for its walk");
      assert ({1'b0, write_row_index} < rows_read)
        else $error("slice_dec: entry of row %0d written before the walk read that row (rows_read %0d)",
                    write_row_index, rows_read);
    end
  end

  // ---------------------------------------------------------------------
  // Program
  // ---------------------------------------------------------------------

  logic        prog_take;
  logic        ucode_ce;
  logic [5:0]  ucode_addr;

  assign prog_take = prog_wr_valid & prog_wr_ready;
  assign ucode_ce = prog_take | s3_read;
  assign ucode_addr = prog_take ? prog_wr_addr : s3_index[s3_slot];

  mem_sp_64x28 u_ucode (
    .clk   (clk),
    .ce    (ucode_ce),
    .we    (prog_take),
    .addr  (ucode_addr),
    .wdata (prog_wr_data),
    .rdata (ucode_rdata)
  );

  // Rule cache. After reset every rule is zero, so rule 0 gives bS 0 to
  // every edge until a program is loaded.
  for (genvar i = 0; i < 16; i++) begin : g_rule
    logic rule_write;
    logic rule_clock;
    logic [15:0] rule_q;

    assign rule_write = !rst_n || (prog_take && prog_wr_addr == i);

    clock_gate u_gate (
      .clk     (clk),
      .en      (rule_write),
      .test_en (test_en),
      .gclk    (rule_clock)
    );

    always_ff @(posedge rule_clock) begin
      if (!rst_n) begin
        rule_q <= 16'd0;
      end
      else begin
        rule_q <= prog_wr_data[27:12];
      end
    end

    assign rules[16*i +: 16] = rule_q;
  end

endmodule
