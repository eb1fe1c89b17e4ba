// Input side of the slice: block and side channels, unit fill and descriptor.
// Each channel has a two-entry skid buffer and drops words after reset until
// its own start mark. A header waits for an open commit of its tag, one that
// has not yet admitted its picture's bottom-right unit. Its unit information
// then goes to a small queue for the fill and, with the header, on to
// slice_dec. The fill writes body and top band into a free region, row by
// row behind the drain of the region's last unit, and hands the descriptor
// to slice_seq once the unit is complete and the region is drained.
module slice_in
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_start,
  input  logic [159:0] blk_data,

  input  logic         side_valid,
  output logic         side_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  side_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [1:0]   set_valid,
  input  logic [3:0]   set_tag    [2],
  input  logic         any_commit,
  input  logic [1:0]   cfg_order  [2],
  input  logic [15:0]  cfg_width  [2],
  input  logic [15:0]  cfg_height [2],

  output logic         admit_valid,
  output logic         admit_set,
  output logic         admit_last,
  output logic         stream_head_valid,
  output logic [3:0]   stream_head_tag,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:7]  dec_data,
  output unit_info_t   dec_info,
  output logic         dec_cut,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic         fill_region,
  output blk_pos_t     fill_pos,
  output logic [159:0] fill_data,

  output logic         unit_valid,
  input  logic         unit_ready,
  output logic         unit_region,
  output unit_info_t   unit_info,

  input  logic [1:0]   region_free,
  input  logic [1:0]   region_drained,
  input  logic [5:0]   drain_rows
);

  // ---------------------------------------------------------------------
  // Side channel
  // ---------------------------------------------------------------------

  // Skid buffer
  // Bits 6:0 of a side word are zero in every format, so they are not kept
  logic        side_head_valid;
  logic [63:7] side_head_data;
  logic        side_skid_valid;
  logic [63:7] side_skid_data;
  logic        side_pop;
  logic        side_take;
  logic        side_skid_next;

  assign side_take = side_valid & side_ready;

  // The decision stage's ready comes late in the cycle, so the skid state is
  // formed for both outcomes of the pop and picked last
  logic side_pop_busy;
  logic side_pop_free;
  logic side_held;
  logic out_free;

  assign side_held = side_skid_valid | (side_take & side_head_valid);
  assign side_skid_next = out_free ? side_held & !side_pop_free : side_held & !side_pop_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_head_valid <= 1'b0;
      side_skid_valid <= 1'b0;
      side_ready <= 1'b0;
    end
    else begin
      side_skid_valid <= side_skid_next;
      side_ready <= any_commit & !side_skid_next;
      if (!side_head_valid || side_pop) begin
        side_head_valid <= side_skid_valid | side_take;
      end
    end
  end

  logic side_head_load;
  logic side_skid_load;
  logic side_head_clock;
  logic side_skid_clock;

  // The decision stage's ready and the port valid both come late, so the
  // loads are and-or terms of the ready with flop-only conditions, and the
  // port valid enters each term last
  logic side_pop_wait;
  logic side_room_ready;
  logic side_room_wait;
  logic side_head_ready;
  logic side_head_wait;
  logic side_skid_ready;
  logic side_skid_wait;

  assign side_pop_wait = dec_valid ? side_pop_busy : side_pop_free;
  assign side_room_ready = !side_head_valid || side_pop_free;
  assign side_room_wait = !side_head_valid || side_pop_wait;
  assign side_head_ready = (side_room_ready & side_skid_valid) | (side_room_ready & side_ready & side_valid);
  assign side_head_wait = (side_room_wait & side_skid_valid) | (side_room_wait & side_ready & side_valid);
  assign side_skid_ready = (side_ready & side_head_valid & !side_pop_free) & side_valid;
  assign side_skid_wait = (side_ready & side_head_valid & !side_pop_wait) & side_valid;
  assign side_head_load = (dec_ready & side_head_ready) | (!dec_ready & side_head_wait);
  assign side_skid_load = (dec_ready & side_skid_ready) | (!dec_ready & side_skid_wait);

  clock_gate u_side_head_gate (
    .clk     (clk),
    .en      (side_head_load),
    .test_en (test_en),
    .gclk    (side_head_clock)
  );

  clock_gate u_side_skid_gate (
    .clk     (clk),
    .en      (side_skid_load),
    .test_en (test_en),
    .gclk    (side_skid_clock)
  );

  always_ff @(posedge side_head_clock) begin
    side_head_data <= side_skid_valid ? side_skid_data : side_data[63:7];
  end

  always_ff @(posedge side_skid_clock) begin
    side_skid_data <= side_data[63:7];
  end

  // Header fields
  logic        head_is_header;
  logic        head_stream_start;
  logic [3:0]  head_tag;
  logic [11:0] head_unit_x;
  logic [11:0] head_unit_y;

  assign head_is_header = side_head_data[63];
  assign head_stream_start = side_head_data[62];
  assign head_tag = side_head_data[61:58];
  assign head_unit_x = side_head_data[57:46];
  assign head_unit_y = side_head_data[45:34];

  // Header steps: find the set, then size the unit, then pass it on
  typedef enum logic [1:0] {
    HEADER_IDLE,
    HEADER_SIZE,
    HEADER_SEND
  } header_state_t;

  header_state_t header_state;
  logic          side_synced;
  logic [1:0]    tag_match;
  logic          header_set;
  unit_info_t    header_info;
  logic          queue_full;
  logic          queue_push;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tag_match[s] = set_valid[s] & (set_tag[s] == head_tag);
    end
  end

  // Unit extent from the picture size
  logic [18:0] width_left;
  logic [18:0] height_left;
  logic [4:0]  cols_y;
  logic [4:0]  rows_y;
  logic        last_column;
  logic        last_row;

  assign width_left = {3'b000, cfg_width[header_set]} - {1'b0, head_unit_x, 6'b0};
  assign height_left = {3'b000, cfg_height[header_set]} - {1'b0, head_unit_y, 6'b0};

  // A unit outside the picture is given full size, so that the block counts
  // stay sane. Its output is meaningless, but the channels keep their
  // framing.
  always_comb begin
    last_column = 1'b1;
    cols_y = 5'd16;
    if (!width_left[18] && width_left > 19'd64) begin
      last_column = 1'b0;
    end
    if (!width_left[18] && width_left != 19'd0 && width_left < 19'd64) begin
      cols_y = width_left[6:2];
    end
    last_row = 1'b1;
    rows_y = 5'd16;
    if (!height_left[18] && height_left > 19'd64) begin
      last_row = 1'b0;
    end
    if (!height_left[18] && height_left != 19'd0 && height_left < 19'd64) begin
      rows_y = height_left[6:2];
    end
  end

  // In the 128x128 orders the unit above may still wait for its right
  // neighbour, which then comes later: the bottom unit of a column in
  // order 2, and the bottom right unit in order 1. The pipe leaves the corner
  // out of the top band, and the band copy brings it later.
  logic corner_held;

  always_comb begin
    corner_held = 1'b0;
    if (head_unit_y[0] && !last_column) begin
      case (cfg_order[header_set])
        ORDER_ZROW: corner_held = head_unit_x[0];
        ORDER_ZCOL: corner_held = 1'b1;
        default:    corner_held = 1'b0;
      endcase
    end
  end

  assign out_free = !dec_valid | dec_ready;

  // Pops with the decision stage busy and free: words are dropped until the
  // first header, and a header waits for its set and a queue entry
  logic header_go;

  assign header_go = side_head_valid && head_is_header && header_state == HEADER_SEND && !queue_full;
  assign side_pop_busy = side_head_valid && !head_is_header && !side_synced;
  assign side_pop_free = (side_head_valid && !head_is_header) || header_go;
  assign side_pop = out_free ? side_pop_free : side_pop_busy;
  assign queue_push = out_free & header_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
      side_synced <= 1'b0;
    end
    else begin
      case (header_state)
        HEADER_IDLE: begin
          if (side_head_valid && head_is_header && |tag_match) begin
            header_state <= HEADER_SIZE;
          end
        end
        HEADER_SIZE: begin
          header_state <= HEADER_SEND;
        end
        default: begin
          if (queue_push) begin
            header_state <= HEADER_IDLE;
            side_synced <= 1'b1;
          end
        end
      endcase
    end
  end

  // Admission to the set's count, and the end of its commit with the
  // picture's bottom-right unit
  assign admit_valid = header_state == HEADER_SIZE;
  assign admit_set = header_set;
  assign admit_last = last_column & last_row;

  // A stream start ends the commits of the stream before it in slice_cfg,
  // from the cycle it reaches the head, since its own set may only come
  // once the host learns of the new stream
  assign stream_head_valid = side_head_valid & head_is_header & head_stream_start
                             & header_state == HEADER_IDLE;
  assign stream_head_tag = head_tag;

  logic header_clock;

  clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_state == HEADER_SIZE),
    .test_en (test_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge clk) begin
    if (header_state == HEADER_IDLE) begin
      header_set <= tag_match[1] & !tag_match[0];
    end
  end

  always_ff @(posedge header_clock) begin
    header_info.set <= header_set;
    header_info.stream_start <= head_stream_start;
    header_info.tag <= head_tag;
    header_info.unit_x <= head_unit_x;
    header_info.unit_y <= head_unit_y;
    header_info.has_above <= head_unit_y != 12'd0;
    header_info.has_left <= head_unit_x != 12'd0;
    header_info.has_right <= !last_column;
    header_info.has_below <= !last_row;
    header_info.corner_held <= corner_held;
    header_info.cols_y <= cols_y;
    header_info.rows_y <= rows_y;
  end

  // Words to slice_dec. A header at the head with nothing in the output
  // register means the unit in slice_dec is cut. It is told at once, so that
  // the cut unit never waits for the new stream's set, which the host may
  // send only after a program that slice_dec takes once it is idle.
  assign dec_cut = side_head_valid & head_is_header & !dec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end
    else if (out_free) begin
      dec_valid <= side_pop & (side_synced | head_is_header);
    end
  end

  logic dec_data_clock;
  logic dec_info_clock;

  clock_gate u_dec_data_gate (
    .clk     (clk),
    .en      (out_free && side_pop_free && (side_synced || head_is_header)),
    .test_en (test_en),
    .gclk    (dec_data_clock)
  );

  clock_gate u_dec_info_gate (
    .clk     (clk),
    .en      (queue_push),
    .test_en (test_en),
    .gclk    (dec_info_clock)
  );

  always_ff @(posedge dec_data_clock) begin
    dec_data <= side_head_data;
  end

  always_ff @(posedge dec_info_clock) begin
    dec_info <= header_info;
  end

  // Unit information queue, two entries
  unit_info_t queue_info [2];
  logic       queue_any;
  logic       queue_read;
  logic       queue_write;
  logic       queue_pop;
  unit_info_t queue_head;

  assign queue_head = queue_info[queue_read];

  // Fill level as two flags (one or more entries, two entries)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_any <= 1'b0;
      queue_full <= 1'b0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end
    else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      if (queue_push && !queue_pop) begin
        queue_any <= 1'b1;
        queue_full <= queue_any;
      end
      else if (queue_pop && !queue_push) begin
        queue_any <= queue_full;
        queue_full <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic queue_load;
    logic queue_clock;

    assign queue_load = queue_push && queue_write == k;

    clock_gate u_gate (
      .clk     (clk),
      .en      (queue_load),
      .test_en (test_en),
      .gclk    (queue_clock)
    );

    unit_info_t entry;

    always_ff @(posedge queue_clock) begin
      entry <= header_info;
    end

    assign queue_info[k] = entry;
  end

  // ---------------------------------------------------------------------
  // Block channel
  // ---------------------------------------------------------------------

  // Skid buffer
  logic         blk_head_valid;
  logic         blk_head_start;
  logic [159:0] blk_head_data;
  logic         blk_skid_valid;
  logic         blk_skid_start;
  logic [159:0] blk_skid_data;
  logic         blk_pop;
  logic         blk_take;
  logic         blk_skid_next;

  assign blk_take = blk_valid & blk_ready;

  always_comb begin
    blk_skid_next = blk_skid_valid;
    if (blk_skid_valid) begin
      if (blk_pop) begin
        blk_skid_next = 1'b0;
      end
    end
    else if (blk_take && blk_head_valid && !blk_pop) begin
      blk_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_head_valid <= 1'b0;
      blk_skid_valid <= 1'b0;
      blk_ready <= 1'b0;
    end
    else begin
      blk_skid_valid <= blk_skid_next;
      blk_ready <= any_commit & !blk_skid_next;
      if (!blk_head_valid || blk_pop) begin
        blk_head_valid <= blk_skid_valid | blk_take;
      end
    end
  end

  logic blk_head_load;
  logic blk_skid_load;
  logic blk_head_clock;
  logic blk_skid_clock;

  // The port valid comes late, so it is the last term of both loads
  logic blk_head_room;

  assign blk_head_room = !blk_head_valid || blk_pop;
  assign blk_head_load = (blk_head_room & blk_skid_valid) | (blk_head_room & blk_ready & blk_valid);
  assign blk_skid_load = (blk_ready & blk_head_valid & !blk_pop) & blk_valid;

  clock_gate u_blk_head_gate (
    .clk     (clk),
    .en      (blk_head_load),
    .test_en (test_en),
    .gclk    (blk_head_clock)
  );

  clock_gate u_blk_skid_gate (
    .clk     (clk),
    .en      (blk_skid_load),
    .test_en (test_en),
    .gclk    (blk_skid_clock)
  );

  always_ff @(posedge blk_head_clock) begin
    blk_head_start <= blk_skid_valid ? blk_skid_start : blk_start;
    blk_head_data <= blk_skid_valid ? blk_skid_data : blk_data;
  end

  always_ff @(posedge blk_skid_clock) begin
    blk_skid_start <= blk_start;
    blk_skid_data <= blk_data;
  end

  // Fill steps
  typedef enum logic [1:0] {
    FILL_DROP,
    FILL_IDLE,
    FILL_BLOCKS,
    FILL_DONE
  } fill_state_t;

  fill_state_t fill_state;
  unit_info_t  fill_info;
  logic        fill_first;
  logic        fill_top;
  logic        fill_last;
  logic [1:0]  region_blocked;
  logic [1:0]  region_open;
  logic        start_unit;
  logic        start_region;
  logic        unexpected_start;
  logic [4:0]  plane_cols;
  logic [4:0]  plane_rows;
  logic        last_col;
  logic        last_body_row;
  logic        last_plane;
  logic [5:0]  fill_row;
  logic        row_free;
  logic        hand_over;

  // A region stays blocked from its hand-over until the loop has lowered its
  // free bit, because the loop may lower it a few cycles after the take.
  assign region_open = region_free & ~region_blocked;
  assign start_region = !region_open[0];
  assign start_unit = fill_state == FILL_IDLE && blk_head_valid && blk_head_start && queue_any && |region_open;
  assign queue_pop = start_unit;

  assign unexpected_start = blk_head_start & !fill_first;

  // The region may still be draining. A body row waits until the drain has
  // read it, and the top band until the drain has ended.
  always_comb begin
    case (fill_pos.plane)
      PLANE_Y:  fill_row = {2'b00, fill_pos.row[3:0]};
      PLANE_CB: fill_row = {3'b010, fill_pos.row[2:0]};
      default:  fill_row = {3'b011, fill_pos.row[2:0]};
    endcase
    if (fill_top) begin
      fill_row = 6'd32;
    end
  end

  assign row_free = region_drained[fill_region] || fill_row < drain_rows;

  assign fill_valid = fill_state == FILL_BLOCKS && blk_head_valid && !unexpected_start && row_free;
  assign fill_data = blk_head_data;

  // A held corner leaves two blocks out of each top band row. Only a unit
  // with a right neighbour holds it, so the unit is 16 blocks wide.
  always_comb begin
    plane_cols = fill_pos.plane == PLANE_Y ? fill_info.cols_y : {1'b0, fill_info.cols_y[4:1]};
    if (fill_top && fill_info.corner_held) begin
      plane_cols = fill_pos.plane == PLANE_Y ? 5'd14 : 5'd6;
    end
  end

  assign plane_rows = fill_pos.plane == PLANE_Y ? fill_info.rows_y : {1'b0, fill_info.rows_y[4:1]};
  assign last_col = {1'b0, fill_pos.col} == plane_cols - 5'd1;
  assign last_body_row = fill_pos.row == $signed({1'b0, plane_rows}) - 6'sd1;
  assign last_plane = fill_pos.plane == PLANE_CR;

  always_comb begin
    fill_last = 1'b0;
    if (last_col && last_plane) begin
      if (fill_top) begin
        fill_last = fill_pos.row == -6'sd1;
      end
      else begin
        fill_last = last_body_row && !fill_info.has_above;
      end
    end
  end

  always_comb begin
    blk_pop = 1'b0;
    case (fill_state)
      FILL_DROP: begin
        blk_pop = blk_head_valid & !blk_head_start;
      end
      FILL_IDLE: begin
        blk_pop = blk_head_valid & !blk_head_start;
      end
      FILL_BLOCKS: begin
        blk_pop = fill_valid & fill_ready;
      end
      default: begin
        blk_pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_DROP;
    end
    else begin
      case (fill_state)
        FILL_DROP: begin
          if (blk_head_valid && blk_head_start) begin
            fill_state <= FILL_IDLE;
          end
        end
        FILL_IDLE: begin
          if (start_unit) begin
            fill_state <= FILL_BLOCKS;
          end
          else if (blk_head_valid && !blk_head_start) begin
            fill_state <= FILL_DROP;
          end
        end
        FILL_BLOCKS: begin
          // A start mark inside the unit ends it at once. The cut unit is
          // still handed on, so that decisions and units stay paired.
          if (blk_head_valid && unexpected_start) begin
            fill_state <= FILL_DONE;
          end
          else if (blk_pop && fill_last) begin
            fill_state <= FILL_DONE;
          end
        end
        default: begin
          if (hand_over) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  logic fill_info_clock;

  clock_gate u_fill_info_gate (
    .clk     (clk),
    .en      (start_unit),
    .test_en (test_en),
    .gclk    (fill_info_clock)
  );

  always_ff @(posedge fill_info_clock) begin
    fill_info <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (start_unit) begin
      fill_region <= start_region;
      fill_first <= 1'b1;
      fill_top <= 1'b0;
      fill_pos.plane <= PLANE_Y;
      fill_pos.row <= 6'sd0;
      fill_pos.col <= 4'd0;
    end
    else if (blk_pop && fill_state == FILL_BLOCKS) begin
      fill_first <= 1'b0;
      if (!last_col) begin
        fill_pos.col <= fill_pos.col + 4'd1;
      end
      else begin
        fill_pos.col <= 4'd0;
        if (fill_top) begin
          if (fill_pos.row == -6'sd2) begin
            fill_pos.row <= -6'sd1;
          end
          else begin
            fill_pos.row <= -6'sd2;
            fill_pos.plane <= fill_pos.plane + 2'd1;
          end
        end
        else if (!last_body_row) begin
          fill_pos.row <= fill_pos.row + 6'sd1;
        end
        else if (!last_plane) begin
          fill_pos.row <= 6'sd0;
          fill_pos.plane <= fill_pos.plane + 2'd1;
        end
        else begin
          fill_top <= 1'b1;
          fill_pos.row <= -6'sd2;
          fill_pos.plane <= PLANE_Y;
        end
      end
    end
  end

  // Descriptor to slice_seq, once the previous one is taken and the region
  // is drained
  assign hand_over = fill_state == FILL_DONE && !unit_valid && region_drained[fill_region];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
    end
    else if (hand_over) begin
      unit_valid <= 1'b1;
    end
    else if (unit_ready) begin
      unit_valid <= 1'b0;
    end
  end

  logic unit_clock;

  clock_gate u_unit_gate (
    .clk     (clk),
    .en      (hand_over),
    .test_en (test_en),
    .gclk    (unit_clock)
  );

  always_ff @(posedge unit_clock) begin
    unit_region <= fill_region;
    unit_info <= fill_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_blocked <= 2'b00;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (start_unit && start_region == r[0]) begin
          region_blocked[r] <= 1'b1;
        end
        else if (!region_free[r]) begin
          region_blocked[r] <= 1'b0;
        end
      end
    end
  end

endmodule
