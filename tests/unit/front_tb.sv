// Unit testbench of the slice front end (slice_cfg, slice_in, slice_dec)
// against a model of the interface rules, with the loop played by the bench
module front_tb;
  import dbf_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // Ports of the front end
  logic         blk_valid;
  logic         blk_ready;
  logic         blk_start;
  logic [159:0] blk_data;
  logic         side_valid;
  logic         side_ready;
  logic [63:0]  side_data;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [63:0]  cfg_data;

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
  logic         set_done_valid;
  logic         set_done_set;
  logic [1:0]   set_valid;
  logic [3:0]   set_tag      [2];
  logic         any_commit;
  logic         prog_wr_valid;
  logic         prog_wr_ready;
  logic [5:0]   prog_wr_addr;
  logic [27:0]  prog_wr_data;

  logic         dec_valid;
  logic         dec_ready;
  logic [63:7]  dec_data;
  unit_info_t   dec_info;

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

  logic         vedge_rd_en;
  logic [6:0]   vedge_rd_addr;
  logic [63:0]  vedge_rd_data;
  logic         hedge_rd_en;
  logic [6:0]   hedge_rd_addr;
  logic [63:0]  hedge_rd_data;
  logic         dec_done;
  logic [5:0]   rows_read;
  logic [5:0]   rows_read_next;
  logic         walk_begin;

  slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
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
    .set_done_valid (set_done_valid),
    .set_done_set   (set_done_set),
    .set_valid      (set_valid),
    .set_tag        (set_tag),
    .any_commit     (any_commit),
    .prog_wr_valid  (prog_wr_valid),
    .prog_wr_ready  (prog_wr_ready),
    .prog_wr_addr   (prog_wr_addr),
    .prog_wr_data   (prog_wr_data)
  );

  slice_in u_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_start   (blk_start),
    .blk_data    (blk_data),
    .side_valid  (side_valid),
    .side_ready  (side_ready),
    .side_data   (side_data),
    .set_valid   (set_valid),
    .set_tag     (set_tag),
    .any_commit  (any_commit),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_info    (dec_info),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_region (fill_region),
    .fill_pos    (fill_pos),
    .fill_data   (fill_data),
    .unit_valid  (unit_valid),
    .unit_ready  (unit_ready),
    .unit_region (unit_region),
    .unit_info   (unit_info),
    .region_free (region_free),
    .region_drained (region_free),
    .drain_rows  (6'd0)
  );

  slice_dec u_dec (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .side_valid     (dec_valid),
    .side_ready     (dec_ready),
    .side_data      (dec_data),
    .side_info      (dec_info),
    .cfg_std        (cfg_std),
    .cfg_cb_off     (cfg_cb_off),
    .cfg_cr_off     (cfg_cr_off),
    .prog_wr_valid  (prog_wr_valid),
    .prog_wr_ready  (prog_wr_ready),
    .prog_wr_addr   (prog_wr_addr),
    .prog_wr_data   (prog_wr_data),
    .vedge_rd_en    (vedge_rd_en),
    .vedge_rd_addr  (vedge_rd_addr),
    .vedge_rd_data  (vedge_rd_data),
    .hedge_rd_en    (hedge_rd_en),
    .hedge_rd_addr  (hedge_rd_addr),
    .hedge_rd_data  (hedge_rd_data),
    .dec_done       (dec_done),
    .rows_read      (rows_read),
    .rows_read_next (rows_read_next),
    .walk_begin     (walk_begin)
  );

  // The loop's row count is a register, as in slice_seq, and a walk start
  // clears it
  always_ff @(posedge clk) begin
    rows_read <= walk_begin ? 6'd0 : rows_read_next;
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // -----------------------------------------------------------------------
  // Model of the decision rules
  // -----------------------------------------------------------------------

  function automatic int clip_index(int value);
    if (value < 0) return 0;
    if (value > 63) return 63;
    return value;
  endfunction

  function automatic int mapped(logic [27:0] program_words [64], int index, int plane);
    return plane == 1 ? int'(program_words[index][5:0]) : int'(program_words[index][11:6]);
  endfunction

  function automatic int signed14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [15:0] ref_entry(int standard, int plane, bit horizontal, int r, int c,
                                            logic [63:0] q, logic [63:0] p, logic [27:0] program_words [64],
                                            int cb_off, int cr_off);
    bit vpx;
    bit tedge;
    bit pedge;
    int pos;
    int qp_q;
    int qp_p;
    int size_q;
    int size_p;
    int size_min;
    logic [11:0] cond;
    int bs;
    bit done;
    int len_p;
    int len_q;
    int qp;
    int offset;
    int dx;
    int dy;
    logic [15:0] rule;

    vpx = standard == 3 || standard == 4;
    pos = horizontal ? r : c;
    tedge = horizontal ? q[59] : q[60];
    pedge = horizontal ? q[57] : q[58];
    qp_q = (horizontal && vpx) ? int'(q[12:7]) : int'(q[50:45]);
    qp_p = (horizontal && vpx) ? int'(p[12:7]) : int'(p[50:45]);
    size_q = horizontal ? int'(q[53:51]) : int'(q[56:54]);
    size_p = horizontal ? int'(p[53:51]) : int'(p[56:54]);
    size_min = size_q < size_p ? size_q : size_p;
    dx = signed14(q[40:27]) - signed14(p[40:27]);
    dy = signed14(q[26:13]) - signed14(p[26:13]);

    cond[0] = plane == 0;
    cond[1] = plane != 0;
    cond[2] = pos % 4 == 0;
    cond[3] = pos % 2 == 0;
    cond[4] = tedge;
    cond[5] = pedge;
    cond[6] = q[62] | p[62];
    cond[7] = q[61] | p[61];
    cond[8] = q[44:41] != p[44:41] || dx >= 4 || dx <= -4 || dy >= 4 || dy <= -4;
    cond[9] = horizontal ? q[12:7] != 0 : q[50:45] != 0;
    if (standard == 4)
      cond[9] = cond[9] || (horizontal ? p[12:7] != 0 : p[50:45] != 0);
    cond[10] = pos == 0;
    cond[11] = 1'b0;

    bs = 0;
    done = 1'b0;
    for (int i = 0; i < 16 && !done; i++) begin
      rule = program_words[i][27:12];
      if ((cond & rule[11:0]) == rule[11:0]) begin
        bs = int'(rule[14:12]);
        done = 1'b1;
      end
      if (rule[15]) begin
        done = 1'b1;
      end
    end
    if (!tedge && !pedge) begin
      bs = 0;
    end

    len_p = 0;
    len_q = 0;
    case (standard)
      2: begin
        if (plane != 0) begin
          len_p = size_min != 0 ? 3 : 1;
          len_q = len_p;
        end else if (size_min == 0) begin
          len_p = 1;
          len_q = 1;
        end else begin
          len_p = size_p >= 3 ? 7 : 3;
          len_q = size_q >= 3 ? 7 : 3;
        end
      end
      3: begin
        len_q = size_q >= 2 ? 3 : size_q + 1;
        len_p = len_q;
      end
      4: begin
        if (size_min == 0) len_q = 1;
        else if (plane != 0) len_q = 2;
        else if (size_min == 1) len_q = 3;
        else len_q = 4;
        len_p = len_q;
      end
      default: ;
    endcase

    offset = plane == 1 ? cb_off : cr_off;
    if (standard == 3) begin
      qp = qp_q;
    end else if (standard == 4) begin
      qp = qp_q != 0 ? qp_q : qp_p;
    end else if (plane == 0) begin
      qp = (qp_q + qp_p + 1) >> 1;
    end else if (standard == 0) begin
      qp = (mapped(program_words, clip_index(qp_q + offset), plane)
            + mapped(program_words, clip_index(qp_p + offset), plane) + 1) >> 1;
    end else if (standard == 2) begin
      qp = (clip_index(mapped(program_words, qp_q, plane) + offset)
            + clip_index(mapped(program_words, qp_p, plane) + offset) + 1) >> 1;
    end else begin
      qp = mapped(program_words, clip_index(((qp_q + qp_p + 1) >> 1) + offset), plane);
    end

    // The slice skips the mapping of an edge that does not filter
    if (plane != 0 && standard <= 2 && bs == 0)
      qp = 0;
    return {1'b0, 6'(qp), 3'(len_q), 3'(len_p), 3'(bs)};
  endfunction

  // -----------------------------------------------------------------------
  // Stimulus: streams of pictures, each unit with its side words and blocks
  // -----------------------------------------------------------------------

  localparam int MAX_UNITS = 160;

  typedef struct {
    logic [63:0] header;
    int          standard;
    int          picture;
    int          set_tag_value;
    bit          last_of_picture;
    bit          cut;
    bit          deferred_any;
    unit_info_t  info;
    logic [63:0] side [$];
    logic [159:0] blocks [$];
    blk_pos_t    positions [$];
    logic [15:0] entry_v [384];
    logic [15:0] entry_h [384];
    bit          main_h [384];
    bit          held [64];
    logic [15:0] held_entry [64];
  } unit_t;

  unit_t       units [MAX_UNITS];
  int          unit_total;
  logic [63:0] commands [$];
  int          command_gate [$];
  logic [31:0] random_state = 32'h2545f491;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  function automatic logic [63:0] random_side();
    logic [63:0] w;
    w = {random_below(1 << 30), random_below(1 << 30), random_below(16)};
    w[63] = 1'b0;
    w[6:0] = 7'd0;
    // Keep transform sizes in range and motion often close
    w[56:54] = 3'(random_below(5));
    w[53:51] = 3'(random_below(5));
    if (random_below(2) == 0) w[40:27] = 14'(random_below(9) - 4);
    if (random_below(2) == 0) w[26:13] = 14'(random_below(9) - 4);
    if (random_below(3) == 0) w[44:41] = 4'd0;
    if (random_below(4) == 0) w[50:45] = 6'd0;
    if (random_below(4) == 0) w[12:7] = 6'd0;
    return w;
  endfunction

  function automatic logic [63:0] header_word(logic [7:0] address, int tag, int length);
    return {1'b1, 8'h01, address, 4'(tag), 8'(length), 35'd0};
  endfunction

  function automatic void add_command(logic [63:0] word, int gate);
    commands.push_back(word);
    command_gate.push_back(gate);
  endfunction

  // One picture of one stream in raster order. Units are appended to the
  // unit list with their expected fill order and entries.
  function automatic void add_picture(int standard, int tag, int width, int height, bit first_in_stream, bit cut_first,
                                      logic [27:0] program_words [64], int cb_off, int cr_off);
    int columns;
    int rows;
    logic [63:0] top   [3][16];
    logic [63:0] left  [3][16];
    logic [63:0] body  [3][16][16];
    int first_unit;
    first_unit = unit_total;
    columns = (width + 63) / 64;
    rows = (height + 63) / 64;
    for (int uy = 0; uy < rows; uy++) begin
      for (int ux = 0; ux < columns; ux++) begin
        unit_t u;
        int cols_y;
        int rows_y;
        int pc;
        int pr;
        u.standard = standard;
        u.set_tag_value = tag;
        u.deferred_any = 1'b0;
        u.cut = 1'b0;
        cols_y = (width - 64 * ux) >= 64 ? 16 : (width - 64 * ux) / 4;
        rows_y = (height - 64 * uy) >= 64 ? 16 : (height - 64 * uy) / 4;
        u.info.set = 1'b0;
        u.info.stream_start = first_in_stream && ux == 0 && uy == 0;
        u.info.tag = 4'(tag);
        u.info.unit_x = 12'(ux);
        u.info.unit_y = 12'(uy);
        u.info.has_above = uy > 0;
        u.info.has_left = ux > 0;
        u.info.has_right = ux < columns - 1;
        u.info.has_below = uy < rows - 1;
        u.info.corner_held = 1'b0;
        u.info.cols_y = 5'(cols_y);
        u.info.rows_y = 5'(rows_y);
        u.last_of_picture = ux == columns - 1 && uy == rows - 1;
        u.header = {1'b1, u.info.stream_start, 4'(tag), 12'(ux), 12'(uy), 34'd0};
        u.side.push_back(u.header);
        for (int pl = 0; pl < 3; pl++) begin
          pc = pl == 0 ? cols_y : cols_y / 2;
          pr = pl == 0 ? rows_y : rows_y / 2;
          for (int c = 0; c < pc; c++) top[pl][c] = random_side();
          for (int r = 0; r < pr; r++) left[pl][r] = random_side();
          for (int r = 0; r < pr; r++)
            for (int c = 0; c < pc; c++)
              body[pl][r][c] = random_side();
        end
        if (u.info.has_above)
          for (int pl = 0; pl < 3; pl++)
            for (int c = 0; c < (pl == 0 ? cols_y : cols_y / 2); c++)
              u.side.push_back(top[pl][c]);
        if (u.info.has_left)
          for (int pl = 0; pl < 3; pl++)
            for (int r = 0; r < (pl == 0 ? rows_y : rows_y / 2); r++)
              u.side.push_back(left[pl][r]);
        for (int i = 0; i < 384; i++) begin
          u.entry_v[i] = '0;
          u.entry_h[i] = '0;
          u.main_h[i] = 1'b0;
        end
        for (int i = 0; i < 64; i++) begin
          u.held[i] = 1'b0;
          u.held_entry[i] = '0;
        end
        for (int pl = 0; pl < 3; pl++) begin
          pc = pl == 0 ? cols_y : cols_y / 2;
          pr = pl == 0 ? rows_y : rows_y / 2;
          for (int r = 0; r < pr; r++) begin
            for (int c = 0; c < pc; c++) begin
              logic [63:0] p_left;
              logic [63:0] p_top;
              logic [15:0] ev;
              logic [15:0] eh;
              int address;
              bit deferred;
              int held_index;
              u.side.push_back(body[pl][r][c]);
              p_left = c == 0 ? left[pl][r] : body[pl][r][c - 1];
              p_top = r == 0 ? top[pl][c] : body[pl][r - 1][c];
              ev = ref_entry(standard, pl, 1'b0, r, c, body[pl][r][c], p_left, program_words, cb_off, cr_off);
              eh = ref_entry(standard, pl, 1'b1, r, c, body[pl][r][c], p_top, program_words, cb_off, cr_off);
              if (c == 0 && !u.info.has_left) ev = '0;
              if (r == 0 && !u.info.has_above) eh = '0;
              address = pl == 0 ? 16 * r + c : (pl == 1 ? 256 : 320) + 8 * r + c;
              deferred = u.info.has_right && standard != 3 && c >= (pl == 0 ? 14 : 6)
                         && (standard != 0 || r >= (pl == 0 ? 4 : 2));
              u.entry_v[address] = ev;
              if (deferred) begin
                held_index = pl == 0 ? 2 * r + (c - 14) : (pl == 1 ? 32 : 48) + 2 * r + (c - 6);
                u.held[held_index] = 1'b1;
                u.held_entry[held_index] = eh;
                u.deferred_any = 1'b1;
              end else begin
                u.entry_h[address] = eh;
                u.main_h[address] = 1'b1;
              end
            end
          end
        end
        // Blocks: body, then the top band
        for (int pl = 0; pl < 3; pl++) begin
          pc = pl == 0 ? cols_y : cols_y / 2;
          pr = pl == 0 ? rows_y : rows_y / 2;
          for (int r = 0; r < pr; r++)
            for (int c = 0; c < pc; c++) begin
              blk_pos_t pos;
              pos.plane = 2'(pl);
              pos.row = 6'(r);
              pos.col = 4'(c);
              u.positions.push_back(pos);
              u.blocks.push_back({5{random_state ^ 32'(unit_total * 4096 + pl * 1024 + r * 16 + c)}});
              void'(random_below(2));
            end
        end
        if (u.info.has_above)
          for (int pl = 0; pl < 3; pl++) begin
            pc = pl == 0 ? cols_y : cols_y / 2;
            for (int r = -2; r < 0; r++)
              for (int c = 0; c < pc; c++) begin
                blk_pos_t pos;
                pos.plane = 2'(pl);
                pos.row = 6'(r);
                pos.col = 4'(c);
                u.positions.push_back(pos);
                u.blocks.push_back({5{random_state ^ 32'(unit_total * 4096 + 777 + r * 16 + c)}});
                void'(random_below(2));
              end
          end
        // A unit cut on both channels, as by a pipe reset: the slice must
        // still hand it on, and the next unit must come out right
        if (cut_first && ux == 0 && uy == 0 && !u.last_of_picture) begin
          int keep_side;
          int keep_blocks;
          u.cut = 1'b1;
          keep_side = 1 + random_below(u.side.size() - 1);
          keep_blocks = 1 + random_below(u.blocks.size() - 1);
          while (u.side.size() > keep_side) void'(u.side.pop_back());
          while (u.blocks.size() > keep_blocks) begin
            void'(u.blocks.pop_back());
            void'(u.positions.pop_back());
          end
        end
        units[unit_total] = u;
        unit_total++;
      end
    end
  endfunction

  // Program with random rules and chroma mapping
  function automatic void random_program(output logic [27:0] program_words [64]);
    int last;
    last = 4 + random_below(12);
    for (int n = 0; n < 64; n++) begin
      logic [15:0] rule;
      rule = '0;
      if (n < 16) begin
        for (int b = 0; b < 11; b++)
          rule[b] = random_below(5) == 0;
        rule[14:12] = 3'(random_below(5));
        rule[15] = n == last;
      end
      program_words[n] = {rule, 6'(random_below(64)), 6'(random_below(64))};
    end
  endfunction

  // A stream: program, then its pictures with a set packet each. Pictures
  // alternate between two tags, and the third picture's set packet has to
  // wait for the first picture to free its set.
  function automatic void add_stream(int standard, int pictures, int first_tag);
    logic [27:0] program_words [64];
    int cb_off;
    int cr_off;
    int width;
    int height;
    int first_unit;
    random_program(program_words);
    first_unit = unit_total;
    // The program goes out only once the pipe has sent every earlier unit
    add_command(header_word(8'h40, first_tag, 64), first_unit);
    for (int n = 0; n < 64; n++)
      add_command({36'd0, program_words[n]}, -1);
    for (int k = 0; k < pictures; k++) begin
      int tag;
      tag = (first_tag + k) % 16;
      cb_off = random_below(25) - 12;
      cr_off = random_below(25) - 12;
      width = 8 * (1 + random_below(24));
      if (k == 1 && width <= 64)
        width += 64;
      height = 8 * (1 + random_below(16));
      add_command(header_word(8'h00, tag, 16), -1);
      add_command({59'd0, 2'd0, 3'(standard)}, -1);
      add_command({32'd0, 16'(height), 16'(width)}, -1);
      add_command({28'd0, 36'h1_0000_0000 + 36'(k << 12)}, -1);
      add_command({28'd0, 36'h2_0000_0000}, -1);
      add_command({28'd0, 36'h3_0000_0000}, -1);
      add_command({32'd0, 16'd40, 16'd80}, -1);
      add_command({46'd0, 5'(cr_off), 5'(cb_off), 4'd0, 4'd0}, -1);
      for (int a = 7; a < 15; a++)
        add_command(64'd0, -1);
      add_command(64'd1, -1);
      add_picture(standard, tag, width, height, k == 0, k == 1 && first_tag == 4, program_words, cb_off, cr_off);
    end
  endfunction

  // -----------------------------------------------------------------------
  // Drivers
  // -----------------------------------------------------------------------

  bit stall;
  int block_unit;
  int block_item;
  int side_unit;
  int side_item;
  int command_next;
  bit run;
  int junk_side;
  int junk_blocks;
  int units_sent;

  // Pipe: junk words first, which the slice must drop, then the units
  always @(posedge clk) begin
    if (!run) begin
      blk_valid <= 1'b0;
      side_valid <= 1'b0;
    end
    else begin
      if (blk_valid && blk_ready) begin
        if (junk_blocks > 0) begin
          junk_blocks--;
        end
        else begin
          block_item++;
          if (block_item == units[block_unit].blocks.size()) begin
            block_unit++;
            block_item = 0;
          end
        end
      end
      if (side_valid && side_ready) begin
        if (junk_side > 0) begin
          junk_side--;
        end
        else begin
          side_item++;
          if (side_item == units[side_unit].side.size()) begin
            side_unit++;
            side_item = 0;
          end
        end
      end
      if (!(blk_valid && !blk_ready)) begin
        blk_valid <= 1'b0;
        if ((junk_blocks > 0 || block_unit < unit_total) && (!stall || random_below(10) < 7)) begin
          blk_valid <= 1'b1;
          if (junk_blocks > 0) begin
            blk_start <= 1'b0;
            blk_data <= '1;
          end
          else begin
            blk_start <= block_item == 0;
            blk_data <= units[block_unit].blocks[block_item];
          end
        end
      end
      if (!(side_valid && !side_ready)) begin
        side_valid <= 1'b0;
        if ((junk_side > 0 || side_unit < unit_total) && (!stall || random_below(10) < 7)) begin
          side_valid <= 1'b1;
          side_data <= junk_side > 0 ? 64'h0123_4567_89ab_cd00 : units[side_unit].side[side_item];
        end
      end
    end
    units_sent = block_unit < side_unit ? block_unit : side_unit;
  end

  // Host
  always @(posedge clk) begin
    if (!run) begin
      cfg_valid <= 1'b0;
    end
    else begin
      if (cfg_valid && cfg_ready) begin
        command_next++;
      end
      if (!(cfg_valid && !cfg_ready)) begin
        cfg_valid <= 1'b0;
        if (command_next < commands.size() && (command_gate[command_next] < 0 || units_sent >= command_gate[command_next])
            && (!stall || random_below(10) < 7)) begin
          cfg_valid <= 1'b1;
          cfg_data <= commands[command_next];
        end
      end
    end
  end

  // -----------------------------------------------------------------------
  // Loop model: fill check, descriptor, walk with entry reads
  // -----------------------------------------------------------------------

  int fill_unit;
  int fill_item;
  bit fill_region_seen;
  int done_count;
  int walk_unit;
  int region_hold [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_unit <= 0;
      fill_item <= 0;
      done_count <= 0;
    end
    else begin
      if (dec_done) begin
        done_count <= done_count + 1;
      end
      if (fill_valid && fill_ready) begin
        if (fill_unit >= unit_total) begin
          fail("fill beyond the last unit");
        end
        else begin
          if (fill_pos != units[fill_unit].positions[fill_item])
            fail($sformatf("unit %0d fill %0d: position %h, expected %h", fill_unit, fill_item, fill_pos,
                           units[fill_unit].positions[fill_item]));
          if (fill_data != units[fill_unit].blocks[fill_item])
            fail($sformatf("unit %0d fill %0d: data differs", fill_unit, fill_item));
          if (!region_free[fill_region])
            fail($sformatf("unit %0d filled into region %0d, which is not free", fill_unit, fill_region));
          if (fill_item + 1 == units[fill_unit].blocks.size()) begin
            fill_item <= 0;
            fill_unit <= fill_unit + 1;
          end
          else begin
            fill_item <= fill_item + 1;
          end
        end
      end
      fill_ready <= !stall || random_below(10) < 8;
    end
  end

  task automatic read_entry(bit horizontal, int entry, output logic [15:0] value);
    @(negedge clk);
    if (horizontal) begin
      hedge_rd_en = 1'b1;
      hedge_rd_addr = 7'(entry / 4);
    end
    else begin
      vedge_rd_en = 1'b1;
      vedge_rd_addr = 7'(entry / 4);
    end
    @(negedge clk);
    hedge_rd_en = 1'b0;
    vedge_rd_en = 1'b0;
    value = horizontal ? hedge_rd_data[16 * (entry % 4) +: 16] : vedge_rd_data[16 * (entry % 4) +: 16];
  endtask

  task automatic check_entry(int u, bit horizontal, int entry, logic [15:0] expected);
    logic [15:0] value;
    read_entry(horizontal, entry, value);
    if (value !== expected)
      fail($sformatf("unit %0d %s entry %0d: %h, expected %h", u, horizontal ? "top" : "left", entry,
                     value, expected));
  endtask

  task automatic walk();
    unit_info_t info;
    logic region;
    int u;
    u = walk_unit;
    while (!unit_valid) @(posedge clk);
    info = unit_info;
    region = unit_region;
    if (info.unit_x != units[u].info.unit_x || info.unit_y != units[u].info.unit_y
        || info.has_above != units[u].info.has_above || info.has_left != units[u].info.has_left
        || info.has_right != units[u].info.has_right || info.has_below != units[u].info.has_below
        || info.cols_y != units[u].info.cols_y || info.rows_y != units[u].info.rows_y
        || info.tag != units[u].info.tag || info.stream_start != units[u].info.stream_start
        || info.corner_held)
      fail($sformatf("unit %0d: descriptor %h, expected %h", u, info, units[u].info));
    if (set_tag[info.set] != units[u].info.tag || !set_valid[info.set])
      fail($sformatf("unit %0d: set %0d does not hold tag %0d", u, info.set, units[u].info.tag));
    if (cfg_std[info.set] != 3'(units[u].standard))
      fail($sformatf("unit %0d: set %0d has standard %0d", u, info.set, cfg_std[info.set]));
    @(negedge clk);
    unit_ready = 1'b1;
    @(negedge clk);
    unit_ready = 1'b0;
    region_free[region] = 1'b0;
    while (done_count <= u) @(posedge clk);

    // Rows in the loop's order; a row is reported once its entries are read
    @(negedge clk);
    walk_begin = 1'b1;
    @(negedge clk);
    walk_begin = 1'b0;
    rows_read_next = 6'd0;
    for (int k = 0; k < 32; k++) begin
      int pl;
      int r;
      int pc;
      int pr;
      pl = k < 16 ? 0 : (k < 24 ? 1 : 2);
      r = k < 16 ? k : (k < 24 ? k - 16 : k - 24);
      pc = pl == 0 ? int'(info.cols_y) : int'(info.cols_y) / 2;
      pr = pl == 0 ? int'(info.rows_y) : int'(info.rows_y) / 2;
      if (r < pr && !units[u].cut) begin
        for (int c = 0; c < pc; c++) begin
          int address;
          address = pl == 0 ? 16 * r + c : (pl == 1 ? 256 : 320) + 8 * r + c;
          check_entry(u, 1'b0, address, units[u].entry_v[address]);
          if (units[u].main_h[address])
            check_entry(u, 1'b1, address, units[u].entry_h[address]);
        end
        // Left band's deferred entries of this row
        if (info.has_left && units[u - 1].deferred_any && !units[u - 1].cut) begin
          for (int j = 0; j < 2; j++) begin
            int index;
            index = (pl == 0 ? 0 : (pl == 1 ? 32 : 48)) + 2 * r + j;
            // Units of odd rows keep their slots in u_vedge
            if (units[u - 1].held[index])
              check_entry(u, !units[u - 1].info.unit_y[0], 384 + 64 * int'(units[u - 1].info.unit_x[0]) + index,
                          units[u - 1].held_entry[index]);
          end
        end
      end
      repeat (random_below(4)) @(negedge clk);
      rows_read_next = 6'(k + 1);
    end
    rows_read_next = 6'd32;
    region_hold[region] = 5 + random_below(20);
    if (units[u].last_of_picture) begin
      set_done_set = info.set;
      set_done_valid = 1'b1;
      @(negedge clk);
      set_done_valid = 1'b0;
    end
    walk_unit++;
  endtask

  always @(negedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (region_hold[r] > 0) begin
        region_hold[r]--;
        if (region_hold[r] == 0) region_free[r] = 1'b1;
      end
    end
  end

  // Reset state checks
  task automatic check_reset_outputs();
    @(negedge clk);
    if (blk_ready || side_ready || cfg_ready || unit_valid || fill_valid || dec_done)
      fail("an output is high in reset");
  endtask

  task automatic restart_loop();
    region_free = 2'b11;
    region_hold[0] = 0;
    region_hold[1] = 0;
    rows_read_next = 6'd32;
    walk_begin = 1'b0;
    unit_ready = 1'b0;
    set_done_valid = 1'b0;
    set_done_set = 1'b0;
    vedge_rd_en = 1'b0;
    hedge_rd_en = 1'b0;
    vedge_rd_addr = '0;
    hedge_rd_addr = '0;
    walk_unit = 0;
  endtask

  task automatic restart_drivers(int junk);
    block_unit = 0;
    block_item = 0;
    side_unit = 0;
    side_item = 0;
    command_next = 0;
    junk_side = junk;
    junk_blocks = junk;
  endtask

  initial begin
    int limit;
    int cut_total;
    stall = $test$plusargs("stall");
    rst_n = 1'b0;
    run = 1'b0;
    blk_valid = 1'b0;
    side_valid = 1'b0;
    cfg_valid = 1'b0;
    fill_ready = 1'b0;
    restart_loop();
    unit_total = 0;

    // A first run cut by a reset in mid-unit and mid-packet
    add_stream(1, 2, 3);
    restart_drivers(0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    run = 1'b1;
    repeat (700) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    run = 1'b0;
    check_reset_outputs();
    repeat (3) @(posedge clk);

    // Main run
    unit_total = 0;
    commands.delete();
    command_gate.delete();
    for (int s = 0; s < 5; s++) begin
      add_stream(s, 3, 3 * s + 1);
    end
    restart_loop();
    restart_drivers(5);
    @(negedge clk);
    rst_n = 1'b1;
    if (cfg_ready || blk_ready || side_ready)
      fail("a ready is high in the first cycle out of reset");
    @(negedge clk);
    if (!cfg_ready)
      fail("cfg_ready is low in the second cycle out of reset");
    if (blk_ready || side_ready)
      fail("blk_ready or side_ready is high before the first commit");
    run = 1'b1;

    limit = cycle + 4000 * unit_total + 20000;
    fork
      begin
        while (walk_unit < unit_total) walk();
      end
      begin
        while (cycle < limit) @(posedge clk);
        fail($sformatf("time-out: %0d of %0d units walked, %0d filled, %0d decided, command %0d of %0d",
                       walk_unit, unit_total, fill_unit, done_count, command_next, commands.size()));
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);
    if (fill_unit != unit_total || done_count != unit_total)
      fail($sformatf("%0d units filled and %0d decided, expected %0d", fill_unit, done_count, unit_total));
    cut_total = 0;
    for (int u = 0; u < unit_total; u++)
      cut_total += int'(units[u].cut);
    if (cut_total == 0)
      fail("no unit was cut");
    if (errors == 0)
      $display("PASS front_tb: %0d units, %0d of them cut, %0d cycles", unit_total, cut_total, cycle);
    else
      $display("FAIL front_tb: %0d errors", errors);
    $finish;
  end

endmodule
