// Held right band. After a walk, the unit's right band (columns 14 and 15,
// chroma 6 and 7, rows -2 to 15) moves as pairs of blocks, three bank words a
// pair, to the left band area of its right neighbour: luma through u_rband
// and chroma from region to region when that neighbour is walked next, all of
// it through the park (free tile words) when other units walk in between, as
// in the 128x128 orders. The same pair engine hands a held corner on from a
// walked left band to the parked band of the unit below left.
module slice_band
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [1:0]   cfg_order [2],

  // Walk started and finished (slice_seq)
  input  logic         walk_start,
  input  logic         walk_done,
  input  logic         walk_region,
  input  unit_info_t   walk_info,

  // Unit waiting for its walk (slice_seq)
  input  logic         next_valid,
  input  logic         next_region,
  input  unit_info_t   next_info,
  output logic         band_ready,

  // Regions whose bands are still to be read (to slice_out)
  output logic [1:0]   band_busy,

  // Band port of slice_tile; write data in the cycle after the grant
  output logic [5:0]   band_req,
  output logic [5:0]   band_we,
  output logic [7:0]   band_addr  [6],
  output logic [127:0] band_wdata [6],
  input  logic [5:0]   band_gnt,
  input  logic [5:0]   bank_busy,
  input  logic [5:0]   band_rvalid,
  input  logic [127:0] bank_rdata [6]
);

  localparam logic [4:0] LUMA_PAIRS = 5'd18;

  // ---------------------------------------------------------------------
  // Work left by a walk
  // ---------------------------------------------------------------------

  // In raster order the right neighbour is always walked next. In the
  // 128x128 orders it is only for a left unit in order 1, and for any unit in
  // a bottom row of 128x128 blocks that are only 64 high; otherwise the band
  // is parked. In order 1 the top left unit of a block, in order 2 either top
  // unit, hands on the corner of its left band when it has units to its left
  // and below.
  logic walk_next_right;
  logic walk_top_unit;
  logic walk_direct;
  logic walk_park;
  logic walk_corner;

  always_comb begin
    case (cfg_order[walk_info.set])
      ORDER_ZROW: begin
        walk_next_right = !walk_info.unit_x[0] || (!walk_info.unit_y[0] && !walk_info.has_below);
        walk_top_unit = !walk_info.unit_x[0] && !walk_info.unit_y[0];
      end
      ORDER_ZCOL: begin
        walk_next_right = !walk_info.unit_y[0] && !walk_info.has_below;
        walk_top_unit = !walk_info.unit_y[0];
      end
      default: begin
        walk_next_right = 1'b1;
        walk_top_unit = 1'b0;
      end
    endcase
  end

  assign walk_direct = walk_info.has_right & walk_next_right;
  assign walk_park = walk_info.has_right & !walk_next_right;
  assign walk_corner = walk_top_unit & walk_info.has_left & walk_info.has_below;

  // The waiting unit's left band is parked unless its left neighbour was
  // walked just before it
  logic next_parked;

  always_comb begin
    case (cfg_order[next_info.set])
      ORDER_ZROW: next_parked = !next_info.unit_x[0] && (next_info.unit_y[0] || next_info.has_below);
      ORDER_ZCOL: next_parked = next_info.unit_y[0] || next_info.has_below;
      default:    next_parked = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------
  // Band state
  // ---------------------------------------------------------------------

  // Direct band: the luma pairs leave when the walk ends and come back as
  // soon as the unit that waits for its walk is known; the chroma pairs go
  // straight across on the pair engine.
  logic       band_on;
  logic       src_region;
  logic       dst_region;
  logic       dst_known;
  logic       direct_taken;   // the chroma job has started, or is not needed
  logic       direct_done;
  logic       start_out;
  logic       start_in;
  logic       drop;
  logic       all_done;
  logic       lo_active;
  logic       li_active;
  logic       lo_idle;

  // Park and corner
  logic       park_todo;      // a right band waits for the park to empty
  logic       park_todo_region;
  logic       park_todo_corner;
  logic       park_full;      // the park holds a band, or is taking one
  logic       park_in;        // all of it
  logic       park_corner;    // the parked band still lacks its corner
  logic       corner_todo;    // a walked left band's corner is to be handed on
  logic       corner_region;
  logic       delivered;      // the waiting unit's left band is in its region
  logic       walk_pending;
  logic       ready;

  // Cut stream
  logic       out_passed;     // a walk started as the direct band went out
  logic       restart;        // the first unit of a stream started its walk
  logic       flush_wait;
  logic       flush;
  logic       jobs_open;

  // Pair engine jobs, one at a time: the direct band's chroma first, since
  // the next walk waits for it, then the corner, then bands into and out of
  // the park. A corner always finds its band parked, because the unit that
  // takes the band is below the unit that gives the corner and cannot be
  // filled before that unit's walk has sent its bottom band. The band leaves
  // the park only with its corner.
  logic       eng_on;
  logic       eng_end;
  logic       job_direct;
  logic       job_park;
  logic       job_unpark;
  logic       job_corner;
  logic       job_to_park;
  logic       job_src_region;
  logic       job_dst_region;
  logic       start_direct;
  logic       start_corner;
  logic       start_unpark;
  logic       start_park;
  logic       start_job;

  // A restart leaves bands of units that never come. A direct band is
  // dropped once a unit without a left band waits or has started in the
  // cycle that sent the band out; such a unit cannot be the band's right
  // neighbour. Parked bands, bands waiting for the park and corners are
  // dropped after the first unit of a new stream has started its walk, once
  // the pair engine's job has ended, since only that walk's end can add work
  // again. The start is registered to keep walk_start out of the job starts.
  assign flush = (restart || flush_wait) && !eng_on;
  assign jobs_open = !restart && !flush_wait;

  assign start_out = !band_on && walk_direct && walk_done;
  assign start_in = band_on && !dst_known && !direct_taken && next_valid && next_info.has_left;
  assign drop = band_on && !dst_known && ((next_valid && !next_info.has_left) || out_passed);
  assign all_done = band_on && lo_idle && !li_active && (direct_done || (eng_end && job_direct));

  assign start_direct = !eng_on && jobs_open && band_on && dst_known && !direct_taken;
  assign start_corner = !eng_on && jobs_open && !(band_on && !direct_taken) && corner_todo && park_in && park_corner;
  assign start_unpark = !eng_on && jobs_open && !start_direct && !start_corner && park_in && !park_corner
                        && !delivered && next_valid && next_info.has_left && next_parked;
  assign start_park = !eng_on && jobs_open && !start_direct && !start_corner && !start_unpark && park_todo
                      && !park_full;
  assign start_job = start_direct | start_corner | start_unpark | start_park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_on <= 1'b0;
      dst_known <= 1'b0;
      direct_taken <= 1'b0;
      direct_done <= 1'b0;
      park_todo <= 1'b0;
      park_full <= 1'b0;
      park_in <= 1'b0;
      park_corner <= 1'b0;
      corner_todo <= 1'b0;
      delivered <= 1'b0;
      walk_pending <= 1'b0;
      ready <= 1'b0;
      out_passed <= 1'b0;
      restart <= 1'b0;
      flush_wait <= 1'b0;
      eng_on <= 1'b0;
      job_direct <= 1'b0;
      job_park <= 1'b0;
      job_unpark <= 1'b0;
      job_corner <= 1'b0;
      job_to_park <= 1'b0;
    end
    else begin
      // Direct band
      if (start_out) begin
        band_on <= 1'b1;
        dst_known <= 1'b0;
        direct_taken <= 1'b0;
        direct_done <= 1'b0;
      end
      if (start_in) begin
        dst_known <= 1'b1;
      end
      // Nothing to copy into: finish reading out, then free the region
      if (drop) begin
        direct_taken <= 1'b1;
        direct_done <= 1'b1;
      end
      if (start_direct) begin
        direct_taken <= 1'b1;
      end
      if (eng_end && job_direct) begin
        direct_done <= 1'b1;
      end
      if (all_done) begin
        band_on <= 1'b0;
        dst_known <= 1'b0;
      end

      // Work of the walk that ends
      if (walk_done && walk_park) begin
        park_todo <= 1'b1;
      end
      if (walk_done && walk_corner) begin
        corner_todo <= 1'b1;
      end

      // Jobs
      if (start_job) begin
        eng_on <= 1'b1;
        job_direct <= start_direct;
        job_corner <= start_corner;
        job_unpark <= start_unpark;
        job_park <= start_park;
        job_to_park <= start_park | start_corner;
      end
      if (eng_end) begin
        eng_on <= 1'b0;
      end
      if (start_park) begin
        park_todo <= 1'b0;
        park_full <= 1'b1;
        park_in <= 1'b0;
        park_corner <= park_todo_corner;
      end
      if (eng_end && job_park) begin
        park_in <= 1'b1;
      end
      if (eng_end && job_unpark) begin
        park_full <= 1'b0;
        park_in <= 1'b0;
      end
      if (eng_end && job_corner) begin
        corner_todo <= 1'b0;
        park_corner <= 1'b0;
      end

      // Cut stream
      out_passed <= start_out && walk_start;
      restart <= walk_start && next_info.stream_start;
      flush_wait <= (restart || flush_wait) && eng_on;
      if (flush) begin
        park_todo <= 1'b0;
        park_full <= 1'b0;
        park_in <= 1'b0;
        park_corner <= 1'b0;
        corner_todo <= 1'b0;
      end

      // A unit without a left band may start in the cycle that ends the walk
      // before it
      if (walk_done) begin
        walk_pending <= 1'b0;
      end
      if (walk_start) begin
        walk_pending <= 1'b1;
      end

      // The waiting unit: its left band is in place once a copy into its
      // region has ended. A unit with a left band but none held or parked
      // for it (after a cut stream) walks with what the left band area holds
      // rather than waiting for ever. No walk starts while a band waits for
      // the park, so that at most one does.
      if ((all_done && dst_known) || (eng_end && job_unpark)) begin
        delivered <= 1'b1;
      end
      if (walk_start) begin
        delivered <= 1'b0;
      end
      ready <= next_valid && !walk_pending && !park_todo
               && (delivered || (all_done && dst_known)
                   || (!band_on && !(next_parked && (park_full || park_todo))));
    end
  end

  assign band_ready = ready;

  always_ff @(posedge clk) begin
    if (start_out) begin
      src_region <= walk_region;
    end
    if (start_in) begin
      dst_region <= next_region;
    end
    if (walk_done && walk_park) begin
      park_todo_region <= walk_region;
      park_todo_corner <= walk_info.corner_held;
    end
    if (walk_done && walk_corner) begin
      corner_region <= walk_region;
    end
    if (start_job) begin
      job_src_region <= start_direct ? src_region : (start_corner ? corner_region : park_todo_region);
      job_dst_region <= start_direct ? dst_region : next_region;
    end
  end

  // Regions still read: the right band until it has left, the left band's
  // corner until it has been handed on
  logic [1:0] keep_right;
  logic [1:0] keep_corner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_right <= 2'b00;
      keep_corner <= 2'b00;
      band_busy <= 2'b00;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (all_done && src_region == r[0]) begin
          keep_right[r] <= 1'b0;
        end
        if (eng_end && job_park && job_src_region == r[0]) begin
          keep_right[r] <= 1'b0;
        end
        if (eng_end && job_corner && job_src_region == r[0]) begin
          keep_corner[r] <= 1'b0;
        end
        if (flush && park_todo && park_todo_region == r[0]) begin
          keep_right[r] <= 1'b0;
        end
        if (flush && corner_todo && corner_region == r[0]) begin
          keep_corner[r] <= 1'b0;
        end
        if (walk_done && walk_region == r[0]) begin
          keep_right[r] <= walk_info.has_right;
          keep_corner[r] <= walk_corner;
        end
      end
      band_busy <= keep_right | keep_corner;
    end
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
      assert (!(walk_done && walk_park && park_todo))
        else $error("slice_band: a second band waits for the park");
      assert (!(walk_done && walk_corner && corner_todo))
        else $error("slice_band: a second corner waits to be handed on");
      assert (!(walk_done && walk_direct && band_on))
        else $error("slice_band: a right band is still being moved at the end of the next walk");
      assert (!(walk_done && (restart || flush_wait)))
        else $error("slice_band: bands of a cut stream are still held at the end of the next walk");
    end
  end

  // ---------------------------------------------------------------------
  // Pair addresses, registered
  // ---------------------------------------------------------------------

  // Each engine reads pair n while it may still write pair n - 1, so the
  // read side and the write side have their own pair numbers
  logic [4:0] lo_rd_pair;    // luma pair read from the tile
  logic [4:0] lo_wr_pair;    // luma pair written to u_rband
  logic [4:0] li_rd_pair;    // luma pair read from u_rband
  logic [4:0] li_wr_pair;    // luma pair written to the tile
  // Pairs of the pair engine are counted as plane and row (-2 up)
  logic [1:0] ch_rd_plane;
  logic signed [5:0] ch_rd_row;
  logic [1:0] ch_wr_plane;
  logic signed [5:0] ch_wr_row;
  logic [2:0] map_bank  [4];
  logic [7:0] map_addr  [4];
  // The pairs' shifts are fixed (2 and 3)
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] map_shift [4];
  // verilator lint_on UNUSEDSIGNAL

  slice_tile_map u_lo_map (
    .region (src_region),
    .plane  (2'd0),
    .row    (6'(lo_rd_pair) - 6'sd2),
    .band   (1'b0),
    .col    (4'd14),
    .bank   (map_bank[0]),
    .addr   (map_addr[0]),
    .shift  (map_shift[0])
  );

  slice_tile_map u_li_map (
    .region (dst_region),
    .plane  (2'd0),
    .row    (6'(li_wr_pair) - 6'sd2),
    .band   (1'b1),
    .col    (4'd0),
    .bank   (map_bank[1]),
    .addr   (map_addr[1]),
    .shift  (map_shift[1])
  );

  // The engine reads a right band, or for a corner the left band's rows 14
  // and 15 (chroma 6 and 7), and writes a left band area
  logic [3:0] ch_src_col;

  assign ch_src_col = job_corner ? 4'd0 : (ch_rd_plane == PLANE_Y ? 4'd14 : 4'd6);

  slice_tile_map u_ch_src_map (
    .region (job_src_region),
    .plane  (ch_rd_plane),
    .row    (ch_rd_row),
    .band   (job_corner),
    .col    (ch_src_col),
    .bank   (map_bank[2]),
    .addr   (map_addr[2]),
    .shift  (map_shift[2])
  );

  slice_tile_map u_ch_dst_map (
    .region (job_dst_region),
    .plane  (ch_wr_plane),
    .row    (ch_wr_row),
    .band   (1'b1),
    .col    (4'd0),
    .bank   (map_bank[3]),
    .addr   (map_addr[3]),
    .shift  (map_shift[3])
  );

  // Park words of a pair. No block or band uses word 20 of a luma row,
  // words 10 and 11 of a chroma row, or the 48 words past region 1 (from
  // 1,488). With n = row + 2, a luma pair takes word 20 of row n in region 0
  // and of row n xor 1 in region 1, banks 2 and 5, and spare word
  // 3 * (n div 2) + n mod 2, bank 0, 1, 3 or 4. A chroma pair takes words 10
  // and 11 of row n in region 0 and word 10 of row n xor 1 in region 1,
  // banks 4, 5 and 1 for even n, 1, 2 and 4 for odd n. The three banks of a
  // pair always differ, as for a band.
  function automatic logic [13:0] park_word(input logic [1:0] plane, input logic signed [5:0] row,
                                            input int j);
    logic [4:0] n;
    logic [4:0] m;
    logic [7:0] base;
    logic [2:0] bank;
    logic [7:0] addr;
    n = 5'(row + 6'sd2);
    m = n ^ 5'd1;
    if (plane == PLANE_Y) begin
      case (j)
        0: begin
          bank = n[0] ? 3'd5 : 3'd2;
          addr = 8'd3 * {3'd0, n} + 8'd3 + {4'd0, n[4:1]};
        end
        1: begin
          bank = n[0] ? 3'd2 : 3'd5;
          addr = 8'd124 + 8'd3 * {3'd0, m} + 8'd3 + {4'd0, n[4:1]};
        end
        default: begin
          bank = n[1] ? (n[0] ? 3'd4 : 3'd3) : (n[0] ? 3'd1 : 3'd0);
          addr = 8'd248 + {5'd0, n[4:2]};
        end
      endcase
    end
    else begin
      // Word 15n + 10 of a plane is word 4 of group 5k + 1 past the plane's
      // base for n = 2k, and word 1 of group 5k + 4 for n = 2k + 1
      base = plane == PLANE_CB ? 8'd73 : 8'd99;
      case (j)
        0: begin
          bank = n[0] ? 3'd1 : 3'd4;
          addr = base + 8'd5 * {4'd0, n[4:1]} + (n[0] ? 8'd4 : 8'd1);
        end
        1: begin
          bank = n[0] ? 3'd2 : 3'd5;
          addr = base + 8'd5 * {4'd0, n[4:1]} + (n[0] ? 8'd4 : 8'd1);
        end
        default: begin
          bank = n[0] ? 3'd4 : 3'd1;
          addr = 8'd124 + base + 8'd5 * {4'd0, n[4:1]} + (n[0] ? 8'd1 : 8'd4);
        end
      endcase
    end
    return {6'd1 << bank, addr};
  endfunction

  // Word j of a pair is in bank (bank + j) mod 6, the address one higher
  // once it wraps past bank 5. A pair number waits a cycle after it changes,
  // so that these registers hold the new pair.
  logic [3:0][2:0][5:0] word_hot;
  logic [3:0][2:0][7:0] word_addr;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < 3; j++) begin
        logic [3:0] sum;
        sum = {1'b0, map_bank[m]} + 4'(j);
        word_hot[m][j] <= 6'd1 << (sum >= 4'd6 ? sum - 4'd6 : sum);
        word_addr[m][j] <= sum >= 4'd6 ? map_addr[m] + 8'd1 : map_addr[m];
        if (m == 2 && job_unpark) begin
          {word_hot[m][j], word_addr[m][j]} <= park_word(ch_rd_plane, ch_rd_row, j);
        end
        if (m == 3 && job_to_park) begin
          {word_hot[m][j], word_addr[m][j]} <= park_word(ch_wr_plane, ch_wr_row, j);
        end
      end
    end
  end

  localparam int LO = 0;
  localparam int LI = 1;
  localparam int CH_SRC = 2;
  localparam int CH_DST = 3;

  // ---------------------------------------------------------------------
  // Tile port: luma out reads, chroma reads and writes, luma in writes
  // ---------------------------------------------------------------------

  logic [2:0] lo_want;       // tile reads to ask for
  logic [2:0] lo_ask;        // of those, the ones whose buffer word is free
  logic [2:0] ch_rd_want;
  logic [2:0] ch_rd_ask;     // registered: the reads that may go this cycle
  logic [2:0] ch_wr_want;    // tile writes to ask for
  logic [2:0] li_ask;        // registered: the writes that may go this cycle
  logic [2:0][127:0] ch_buf;
  logic [2:0][127:0] li_buf;

  logic [5:0] lo_req;
  logic [5:0] chr_req;
  logic [5:0] chw_req;
  logic [5:0] li_req;
  logic [5:0] lo_pick;
  logic [5:0] chr_pick;
  logic [5:0] chw_pick;
  logic [5:0] li_pick;
  logic [2:0] lo_granted;
  logic [2:0] chr_granted;
  logic [2:0] chw_granted;
  logic [2:0] li_granted;

  always_comb begin
    lo_req = '0;
    chr_req = '0;
    chw_req = '0;
    li_req = '0;
    for (int j = 0; j < 3; j++) begin
      if (lo_ask[j]) begin
        lo_req = lo_req | word_hot[LO][j];
      end
      if (ch_rd_ask[j]) begin
        chr_req = chr_req | word_hot[CH_SRC][j];
      end
      if (ch_wr_want[j]) begin
        chw_req = chw_req | word_hot[CH_DST][j];
      end
      if (li_ask[j]) begin
        li_req = li_req | word_hot[LI][j];
      end
    end
  end

  // One request a bank: luma out, chroma write, chroma read, luma in
  assign lo_pick = lo_req;
  assign chw_pick = chw_req & ~lo_req;
  assign chr_pick = chr_req & ~lo_req & ~chw_req;
  assign li_pick = li_req & ~lo_req & ~chw_req & ~chr_req;

  // The tile grants a band request wherever the loop leaves the bank free.
  // A word's own request is set in its bank, so its grant needs only the
  // loop's banks and the requests of the users ahead of it, not the round
  // trip through the tile.
  logic [5:0] chw_blocked;
  logic [5:0] chr_blocked;
  logic [5:0] li_blocked;

  assign chw_blocked = bank_busy | lo_req;
  assign chr_blocked = bank_busy | lo_req | chw_req;
  assign li_blocked = bank_busy | lo_req | chw_req | chr_req;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      lo_granted[j] = lo_ask[j] && !(|(word_hot[LO][j] & bank_busy));
      chr_granted[j] = ch_rd_ask[j] && !(|(word_hot[CH_SRC][j] & chr_blocked));
      chw_granted[j] = ch_wr_want[j] && !(|(word_hot[CH_DST][j] & chw_blocked));
      li_granted[j] = li_ask[j] && !(|(word_hot[LI][j] & li_blocked));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (band_gnt == (band_req & ~bank_busy))
        else $error("slice_band: tile grant differs from the loop's free banks");
    end
  end

  // Buffer word of each granted write, one-hot over the chroma and luma in
  // buffers, for the data in the next cycle
  logic [5:0][5:0] wr_source;
  logic [5:0][5:0] wr_source_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      band_req[b] = lo_req[b] | chr_req[b] | chw_req[b] | li_req[b];
      band_we[b] = chw_pick[b] | li_pick[b];
      band_addr[b] = '0;
      wr_source[b] = '0;
      for (int j = 0; j < 3; j++) begin
        if (lo_pick[b] && lo_ask[j] && word_hot[LO][j][b]) begin
          band_addr[b] = word_addr[LO][j];
        end
        if (chr_pick[b] && ch_rd_ask[j] && word_hot[CH_SRC][j][b]) begin
          band_addr[b] = word_addr[CH_SRC][j];
        end
        if (chw_pick[b] && ch_wr_want[j] && word_hot[CH_DST][j][b]) begin
          band_addr[b] = word_addr[CH_DST][j];
          wr_source[b][j] = 1'b1;
        end
        if (li_pick[b] && li_ask[j] && word_hot[LI][j][b]) begin
          band_addr[b] = word_addr[LI][j];
          wr_source[b][3 + j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_source_q <= wr_source;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      band_wdata[b] = '0;
      for (int j = 0; j < 3; j++) begin
        band_wdata[b] = band_wdata[b] | ({128{wr_source_q[b][j]}} & ch_buf[j])
                        | ({128{wr_source_q[b][3 + j]}} & li_buf[j]);
      end
    end
  end

  // Reads in flight, by bank: which engine and which word of its pair
  logic [5:0]      rd_lo_1;
  logic [5:0]      rd_lo_2;
  logic [5:0]      rd_ch_1;
  logic [5:0]      rd_ch_2;
  logic [5:0][1:0] rd_word_1;
  logic [5:0][1:0] rd_word_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_lo_1 <= '0;
      rd_lo_2 <= '0;
      rd_ch_1 <= '0;
      rd_ch_2 <= '0;
    end
    else begin
      rd_lo_1 <= lo_pick & ~bank_busy;
      rd_lo_2 <= rd_lo_1;
      rd_ch_1 <= chr_pick & ~bank_busy;
      rd_ch_2 <= rd_ch_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      rd_word_1[b] <= 2'd0;
      for (int j = 0; j < 3; j++) begin
        if ((lo_pick[b] && lo_ask[j] && word_hot[LO][j][b])
            || (chr_pick[b] && ch_rd_ask[j] && word_hot[CH_SRC][j][b])) begin
          rd_word_1[b] <= 2'(j);
        end
      end
    end
    rd_word_2 <= rd_word_1;
  end

  // ---------------------------------------------------------------------
  // Luma out: three tile words a pair into five u_rband words
  // ---------------------------------------------------------------------

  // u_rband word k of a pair is the upper half of tile word 0 (k = 0) or a
  // half of word 1 or 2 (k = 1 to 4); the lower half of word 0 belongs to
  // column 13. A buffer word is read again for the next pair once its last
  // half has been written.
  logic              lo_rd_active;
  logic              lo_rd_wait;
  logic [2:0]        lo_have;
  logic [2:0]        lo_flight;
  logic [2:0]        lo_load;
  logic [2:0]        lo_free;
  logic [2:0]        lo_write;
  logic [2:0][127:0] lo_buf;
  logic [2:0]        lo_buf_clk;
  logic              rb_wr_en;
  logic [6:0]        rb_wr_addr;
  logic [63:0]       rb_wr_data;
  logic [1:0]        lo_source;

  always_comb begin
    lo_load = '0;
    for (int b = 0; b < 6; b++) begin
      if (band_rvalid[b] && rd_lo_2[b]) begin
        lo_load[rd_word_2[b]] = 1'b1;
      end
    end
  end

  assign lo_source = lo_write == 3'd0 ? 2'd0 : (lo_write <= 3'd2 ? 2'd1 : 2'd2);
  assign rb_wr_en = lo_active && lo_have[lo_source];
  assign rb_wr_addr = 7'(lo_wr_pair) * 7'd5 + {4'd0, lo_write};
  assign lo_free[0] = rb_wr_en && lo_write == 3'd0;
  assign lo_free[1] = rb_wr_en && lo_write == 3'd2;
  assign lo_free[2] = rb_wr_en && lo_write == 3'd4;

  always_comb begin
    case (lo_write)
      3'd0:    rb_wr_data = lo_buf[0][127:64];
      3'd1:    rb_wr_data = lo_buf[1][63:0];
      3'd2:    rb_wr_data = lo_buf[1][127:64];
      3'd3:    rb_wr_data = lo_buf[2][63:0];
      default: rb_wr_data = lo_buf[2][127:64];
    endcase
  end

  logic       lo_active_n;
  logic       lo_rd_active_n;
  logic       lo_rd_wait_n;
  logic [4:0] lo_rd_pair_n;
  logic [4:0] lo_wr_pair_n;
  logic [2:0] lo_want_n;
  logic [2:0] lo_have_n;
  logic [2:0] lo_flight_n;
  logic [2:0] lo_write_n;

  always_comb begin
    lo_active_n = lo_active;
    lo_rd_active_n = lo_rd_active;
    lo_rd_wait_n = lo_rd_wait;
    lo_rd_pair_n = lo_rd_pair;
    lo_wr_pair_n = lo_wr_pair;
    lo_want_n = lo_want;
    lo_have_n = lo_have;
    lo_flight_n = lo_flight;
    lo_write_n = lo_write;
    if (start_out) begin
      lo_active_n = 1'b1;
      lo_rd_active_n = 1'b1;
      lo_rd_wait_n = 1'b1;
      lo_rd_pair_n = 5'd0;
      lo_wr_pair_n = 5'd0;
      lo_want_n = 3'b000;
      lo_have_n = 3'b000;
      lo_flight_n = 3'b000;
      lo_write_n = 3'd0;
    end
    else if (lo_active) begin
      lo_rd_wait_n = 1'b0;
      lo_have_n = (lo_have | lo_load) & ~lo_free;
      lo_flight_n = (lo_flight | lo_granted) & ~lo_load;
      lo_want_n = lo_rd_wait ? 3'b111 : lo_want & ~lo_granted;
      if (lo_rd_active && !lo_rd_wait && lo_want == 3'b000) begin
        lo_want_n = 3'b000;
      end
      // pair numbers move on from registered state, a cycle after the last
      // grant, to keep the grant out of the counter's path
      if (lo_rd_active && !lo_rd_wait && lo_want == 3'b000) begin
        lo_rd_pair_n = lo_rd_pair + 5'd1;
        lo_rd_wait_n = 1'b1;
        if (lo_rd_pair == LUMA_PAIRS - 5'd1) begin
          lo_rd_active_n = 1'b0;
          lo_rd_wait_n = 1'b0;
        end
      end
      if (rb_wr_en) begin
        lo_write_n = lo_write + 3'd1;
        if (lo_write == 3'd4) begin
          lo_write_n = 3'd0;
          lo_wr_pair_n = lo_wr_pair + 5'd1;
          if (lo_wr_pair == LUMA_PAIRS - 5'd1) begin
            lo_active_n = 1'b0;
          end
        end
      end
    end
  end

  // A word of the next pair is asked for once its buffer word is free and
  // nothing is in flight into it. The ask is registered, so that the
  // request to the tile starts from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_active <= 1'b0;
      lo_rd_active <= 1'b0;
      lo_rd_wait <= 1'b0;
      lo_rd_pair <= 5'd0;
      lo_wr_pair <= 5'd0;
      lo_want <= 3'b000;
      lo_have <= 3'b000;
      lo_flight <= 3'b000;
      lo_write <= 3'd0;
      lo_ask <= 3'b000;
    end
    else begin
      lo_active <= lo_active_n;
      lo_rd_active <= lo_rd_active_n;
      lo_rd_wait <= lo_rd_wait_n;
      lo_rd_pair <= lo_rd_pair_n;
      lo_wr_pair <= lo_wr_pair_n;
      lo_want <= lo_want_n;
      lo_have <= lo_have_n;
      lo_flight <= lo_flight_n;
      lo_write <= lo_write_n;
      lo_ask <= lo_rd_wait_n ? 3'b000 : lo_want_n & ~lo_have_n & ~lo_flight_n;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_lo_buf
    clock_gate u_lo_gate (
      .clk     (clk),
      .en      (lo_load[j]),
      .test_en (test_en),
      .gclk    (lo_buf_clk[j])
    );

    always_ff @(posedge lo_buf_clk[j]) begin
      for (int b = 0; b < 6; b++) begin
        if (band_rvalid[b] && rd_lo_2[b] && rd_word_2[b] == 2'(j)) begin
          lo_buf[j] <= bank_rdata[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // u_rband: the luma part of the held band, five words a pair
  // ---------------------------------------------------------------------

  logic        rb_rd_en;
  logic [6:0]  rb_rd_addr;
  logic [63:0] rb_rd_data;

  mem_tp_128x64 u_rband (
    .clk     (clk),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data),
    .wr_mask ({64{1'b1}})
  );

  // ---------------------------------------------------------------------
  // Luma in: five u_rband words into three tile words of the left band
  // ---------------------------------------------------------------------

  logic       li_rd_active;
  logic [2:0] li_read;       // next u_rband word of the read pair
  logic       li_rd_1;
  logic [2:0] li_read_1;
  logic [1:0] li_buf_load;
  logic [1:0] li_buf_clk;
  logic       li_pair_out;   // the read pair has been written to u_rband
  logic [2:0] li_target;     // tile word that the next read fills
  logic [2:0] li_full;       // tile words complete, their writes not granted
  logic [2:0] li_ahead;      // complete words that belong to the next pair
  logic [2:0] li_done;       // tile words of the write pair granted
  logic [4:0] li_rd_pair_1;

  // A pair comes back once the luma out engine has written it, and a read
  // goes only into a buffer word whose write has been granted
  assign li_pair_out = li_rd_pair < lo_wr_pair || !lo_active;
  assign li_target = li_read == 3'd0 ? 3'b001 : (li_read <= 3'd2 ? 3'b010 : 3'b100);
  assign rb_rd_en = li_rd_active && li_pair_out && !(|(li_target & li_full))
                    && (li_rd_pair == li_wr_pair || li_rd_pair == li_wr_pair + 5'd1);
  assign rb_rd_addr = 7'(li_rd_pair) * 7'd5 + {4'd0, li_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_active <= 1'b0;
      li_rd_active <= 1'b0;
      li_rd_pair <= 5'd0;
      li_wr_pair <= 5'd0;
      li_read <= 3'd0;
      li_ask <= 3'b000;
      li_full <= 3'b000;
      li_ahead <= 3'b000;
      li_done <= 3'b000;
      li_rd_1 <= 1'b0;
    end
    else begin
      li_rd_1 <= rb_rd_en;
      if (start_in) begin
        li_active <= 1'b1;
        li_rd_active <= 1'b1;
        li_rd_pair <= 5'd0;
        li_wr_pair <= 5'd0;
        li_read <= 3'd0;
        li_ask <= 3'b000;
        li_full <= 3'b000;
        li_ahead <= 3'b000;
        li_done <= 3'b000;
      end
      else if (li_active) begin
        logic [2:0] full;
        logic [2:0] ahead;
        logic [2:0] done;
        logic [2:0] complete;
        logic       advance;
        done = li_done | li_granted;
        advance = li_done == 3'b111;
        // a tile word is complete after u_rband words 0, 2 and 4
        complete = 3'b000;
        if (li_rd_1) begin
          case (li_read_1)
            3'd0:    complete[0] = 1'b1;
            3'd2:    complete[1] = 1'b1;
            3'd4:    complete[2] = 1'b1;
            default: complete = 3'b000;
          endcase
        end
        full = (li_full | complete) & ~li_granted;
        // a word read for the pair after the write pair waits for it
        ahead = advance ? 3'b000 : li_ahead;
        if (li_rd_pair_1 != (advance ? li_wr_pair + 5'd1 : li_wr_pair)) begin
          ahead = ahead | complete;
        end
        li_full <= full;
        li_ahead <= ahead;
        // the write pair's addresses are registered a cycle after it moves on
        li_ask <= advance ? 3'b000 : full & ~ahead & ~done;
        li_done <= done;
        if (rb_rd_en) begin
          li_read <= li_read == 3'd4 ? 3'd0 : li_read + 3'd1;
          if (li_read == 3'd4) begin
            li_rd_pair <= li_rd_pair + 5'd1;
            if (li_rd_pair == LUMA_PAIRS - 5'd1) begin
              li_rd_active <= 1'b0;
            end
          end
        end
        // the write pair moves on once its three words are granted
        if (advance) begin
          li_done <= 3'b000;
          li_wr_pair <= li_wr_pair + 5'd1;
          if (li_wr_pair == LUMA_PAIRS - 5'd1) begin
            li_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    li_read_1 <= li_read;
    li_rd_pair_1 <= li_rd_pair;
  end

  assign li_buf_load[0] = li_rd_1 && li_read_1 <= 3'd2;
  assign li_buf_load[1] = li_rd_1 && li_read_1 >= 3'd3;

  clock_gate u_li_gate0 (
    .clk     (clk),
    .en      (li_buf_load[0]),
    .test_en (test_en),
    .gclk    (li_buf_clk[0])
  );

  clock_gate u_li_gate1 (
    .clk     (clk),
    .en      (li_buf_load[1]),
    .test_en (test_en),
    .gclk    (li_buf_clk[1])
  );

  // Word 0 keeps only its upper half, the lower half of the left band's
  // first word belongs to no block
  always_ff @(posedge li_buf_clk[0]) begin
    case (li_read_1)
      3'd0:    li_buf[0] <= {rb_rd_data, 64'd0};
      3'd1:    li_buf[1][63:0] <= rb_rd_data;
      default: li_buf[1][127:64] <= rb_rd_data;
    endcase
  end

  always_ff @(posedge li_buf_clk[1]) begin
    if (li_read_1 == 3'd3) begin
      li_buf[2][63:0] <= rb_rd_data;
    end
    else begin
      li_buf[2][127:64] <= rb_rd_data;
    end
  end

  // ---------------------------------------------------------------------
  // Pair engine: three tile words a pair, from a band of one region to the
  // left band area of another, into the park or out of it
  // ---------------------------------------------------------------------

  logic       ch_active;
  logic       ch_idle;
  logic       ch_rd_active;
  logic       ch_rd_wait;
  logic       ch_wr_wait;
  logic [2:0] ch_have;       // buffer words read, not yet asked to be written
  logic [2:0] ch_flight;
  logic [2:0] ch_done;       // words of the write pair granted
  logic [2:0] ch_load;
  logic [2:0] ch_buf_clk;
  logic       ch_rd_row_last;
  logic       ch_wr_row_last;

  always_comb begin
    ch_load = '0;
    for (int b = 0; b < 6; b++) begin
      if (band_rvalid[b] && rd_ch_2[b]) begin
        ch_load[rd_word_2[b]] = 1'b1;
      end
    end
  end

  // A job runs over rows -2 to 15 (chroma 7) of each plane, the direct band
  // from Cb and every other job from luma. A corner reads rows 14 and 15
  // (chroma 6 and 7) and writes rows -2 and -1.
  assign ch_rd_row_last = ch_rd_row == (ch_rd_plane == PLANE_Y ? 6'sd15 : 6'sd7);
  assign ch_wr_row_last = ch_wr_row == (job_corner ? -6'sd1 : (ch_wr_plane == PLANE_Y ? 6'sd15 : 6'sd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_active <= 1'b0;
      ch_rd_active <= 1'b0;
      ch_rd_wait <= 1'b0;
      ch_wr_wait <= 1'b0;
      ch_rd_plane <= PLANE_CB;
      ch_rd_row <= -6'sd2;
      ch_wr_plane <= PLANE_CB;
      ch_wr_row <= -6'sd2;
      ch_rd_want <= 3'b000;
      ch_rd_ask <= 3'b000;
      ch_wr_want <= 3'b000;
      ch_have <= 3'b000;
      ch_flight <= 3'b000;
      ch_done <= 3'b000;
    end
    else if (start_job) begin
      ch_active <= 1'b1;
      ch_rd_active <= 1'b1;
      ch_rd_wait <= 1'b1;
      ch_wr_wait <= 1'b1;
      ch_rd_plane <= start_direct ? PLANE_CB : PLANE_Y;
      ch_rd_row <= start_corner ? 6'sd14 : -6'sd2;
      ch_wr_plane <= start_direct ? PLANE_CB : PLANE_Y;
      ch_wr_row <= -6'sd2;
      ch_rd_want <= 3'b000;
      ch_rd_ask <= 3'b000;
      ch_wr_want <= 3'b000;
      ch_have <= 3'b000;
      ch_flight <= 3'b000;
      ch_done <= 3'b000;
    end
    else if (ch_active) begin
      logic [2:0] rd_want;
      logic [2:0] done;
      logic [2:0] have;
      logic [2:0] flight;
      logic       rd_wait;
      ch_wr_wait <= 1'b0;
      flight = (ch_flight | chr_granted) & ~ch_load;
      ch_flight <= flight;
      // a word is written once it is in and the write pair has caught up
      have = (ch_have | ch_load) & ~chw_granted;
      ch_have <= have;
      ch_wr_want <= ch_wr_wait ? 3'b000 : have & ~(ch_done | chw_granted);
      done = ch_done | chw_granted;
      ch_done <= done;
      if (ch_done == 3'b111) begin
        ch_done <= 3'b000;
        ch_wr_plane <= ch_wr_row_last ? ch_wr_plane + 2'd1 : ch_wr_plane;
        ch_wr_row <= ch_wr_row_last ? -6'sd2 : ch_wr_row + 6'sd1;
        ch_wr_wait <= 1'b1;
        if (ch_wr_row_last && ch_wr_plane == PLANE_CR) begin
          ch_active <= 1'b0;
        end
      end
      // the next read pair starts once the last one is all asked for
      rd_want = ch_rd_wait ? 3'b111 : ch_rd_want & ~chr_granted;
      rd_wait = 1'b0;
      if (ch_rd_active && !ch_rd_wait && ch_rd_want == 3'b000) begin
        ch_rd_plane <= ch_rd_row_last ? ch_rd_plane + 2'd1 : ch_rd_plane;
        ch_rd_row <= ch_rd_row_last ? (job_corner ? 6'sd6 : -6'sd2) : ch_rd_row + 6'sd1;
        rd_wait = !(ch_rd_row_last && ch_rd_plane == PLANE_CR);
        if (ch_rd_row_last && ch_rd_plane == PLANE_CR) begin
          ch_rd_active <= 1'b0;
        end
      end
      ch_rd_want <= rd_want;
      ch_rd_wait <= rd_wait;
      ch_rd_ask <= rd_wait ? 3'b000 : rd_want & ~have & ~flight;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_ch_buf
    clock_gate u_ch_gate (
      .clk     (clk),
      .en      (ch_load[j]),
      .test_en (test_en),
      .gclk    (ch_buf_clk[j])
    );

    always_ff @(posedge ch_buf_clk[j]) begin
      for (int b = 0; b < 6; b++) begin
        if (band_rvalid[b] && rd_ch_2[b] && rd_word_2[b] == 2'(j)) begin
          ch_buf[j] <= bank_rdata[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------

  // Writes granted now reach the banks two edges later, before any read of
  // the walk that waits for band_ready, or of the next job.
  assign lo_idle = !lo_active && rd_lo_1 == '0 && rd_lo_2 == '0;
  assign ch_idle = !ch_active && rd_ch_1 == '0 && rd_ch_2 == '0;
  assign eng_end = eng_on & ch_idle;

endmodule
