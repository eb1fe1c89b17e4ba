// Held right band. After the walk of a unit with a right neighbour, its right
// band (columns 14 and 15, chroma 6 and 7, rows -2 to 15) becomes the next
// unit's left band. The luma pairs go through u_rband; the chroma pairs are
// copied from tile to tile once the next unit's region is known. Each band
// row is a pair of blocks in three bank words, the same layout in the right
// band and in the left band area, so a pair moves as whole words.
module slice_band
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Walk finished (slice_seq)
  input  logic         walk_done,
  input  logic         walk_region,
  input  unit_info_t   walk_info,

  // Unit waiting for its walk (slice_seq)
  input  logic         next_valid,
  input  logic         next_region,
  input  unit_info_t   next_info,
  output logic         band_ready,

  // Right band of a region copied out (to slice_out)
  output logic         band_out_done,
  output logic         band_out_region,

  // Band port of slice_tile
  output logic [5:0]   band_req,
  output logic [5:0]   band_we,
  output logic [7:0]   band_addr  [6],
  output logic [127:0] band_wdata [6],
  input  logic [5:0]   band_gnt,
  input  logic [5:0]   band_rvalid,
  input  logic [127:0] bank_rdata [6]
);

  localparam logic [4:0] LUMA_PAIRS = 5'd18;
  localparam logic [4:0] CHROMA_PAIRS = 5'd20;

  // ---------------------------------------------------------------------
  // Band state
  // ---------------------------------------------------------------------

  logic       held;          // a right band waits for the next unit
  logic       src_region;
  logic       dst_region;
  logic       copy_in;       // copying into the next unit's region
  logic       dropping;      // the next unit has no left band
  logic       walk_pending;
  logic       ready;
  logic       out_done;      // every read of the source region issued and back
  logic       in_done;
  logic       start_in;
  logic       start_drop;
  logic       next_valid_1;
  logic       walk_begins;

  logic       lo_active;
  logic [4:0] lo_pair;       // luma pairs moved into u_rband
  logic       li_active;
  logic [4:0] li_pair;
  logic       ch_active;

  assign start_in = held && !copy_in && !dropping && next_valid && !walk_pending && next_info.has_left;
  assign start_drop = held && !copy_in && !dropping && next_valid && !walk_pending && !next_info.has_left;

  // The waiting unit leaves the descriptor buffer when its walk starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_1 <= 1'b0;
    end
    else begin
      next_valid_1 <= next_valid;
    end
  end

  assign walk_begins = next_valid_1 & !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      copy_in <= 1'b0;
      dropping <= 1'b0;
      walk_pending <= 1'b0;
      ready <= 1'b0;
      band_out_done <= 1'b0;
    end
    else begin
      band_out_done <= 1'b0;
      if (walk_begins) begin
        walk_pending <= 1'b1;
      end
      if (!next_valid) begin
        ready <= 1'b0;
      end
      if (walk_done) begin
        walk_pending <= 1'b0;
        held <= walk_info.has_right;
      end
      if (start_in) begin
        copy_in <= 1'b1;
      end
      if (start_drop) begin
        dropping <= 1'b1;
      end
      if ((copy_in || dropping) && out_done && (in_done || dropping)) begin
        held <= 1'b0;
        copy_in <= 1'b0;
        dropping <= 1'b0;
        band_out_done <= 1'b1;
        ready <= copy_in;
      end
      // A unit with a left band but no band held (after a cut stream) walks
      // with what the left band area holds rather than waiting for ever.
      if (!held && !walk_pending && !walk_begins && next_valid && !ready) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done && walk_info.has_right) begin
      src_region <= walk_region;
    end
    if (start_in) begin
      dst_region <= next_region;
    end
  end

  assign band_ready = ready;
  assign band_out_region = src_region;

  // ---------------------------------------------------------------------
  // Bank word addresses of the pairs
  // ---------------------------------------------------------------------

  logic [2:0] lo_bank;
  logic [7:0] lo_addr;
  logic [2:0] li_bank;
  logic [7:0] li_addr;
  logic [2:0] ch_src_bank;
  logic [7:0] ch_src_addr;
  logic [2:0] ch_dst_bank;
  logic [7:0] ch_dst_addr;
  logic [4:0] ch_pair;
  logic [1:0] ch_plane;
  logic [5:0] ch_row;
  logic [1:0] unused_shift [4];

  assign ch_plane = ch_pair < 5'd10 ? 2'd1 : 2'd2;
  assign ch_row = ch_pair < 5'd10 ? 6'(ch_pair) - 6'sd2 : 6'(ch_pair - 5'd10) - 6'sd2;

  slice_tile_map u_lo_map (
    .region (src_region),
    .plane  (2'd0),
    .row    (6'(lo_pair) - 6'sd2),
    .band   (1'b0),
    .col    (4'd14),
    .bank   (lo_bank),
    .addr   (lo_addr),
    .shift  (unused_shift[0])
  );

  slice_tile_map u_li_map (
    .region (dst_region),
    .plane  (2'd0),
    .row    (6'(li_pair) - 6'sd2),
    .band   (1'b1),
    .col    (4'd0),
    .bank   (li_bank),
    .addr   (li_addr),
    .shift  (unused_shift[1])
  );

  slice_tile_map u_ch_src_map (
    .region (src_region),
    .plane  (ch_plane),
    .row    (ch_row),
    .band   (1'b0),
    .col    (4'd6),
    .bank   (ch_src_bank),
    .addr   (ch_src_addr),
    .shift  (unused_shift[2])
  );

  slice_tile_map u_ch_dst_map (
    .region (dst_region),
    .plane  (ch_plane),
    .row    (ch_row),
    .band   (1'b1),
    .col    (4'd0),
    .bank   (ch_dst_bank),
    .addr   (ch_dst_addr),
    .shift  (unused_shift[3])
  );

  // Word j of a pair starting at (bank, addr)
  function automatic logic [2:0] word_bank(input logic [2:0] bank, input int j);
    logic [3:0] sum;
    sum = {1'b0, bank} + 4'(j);
    word_bank = sum >= 4'd6 ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  function automatic logic [7:0] word_addr(input logic [2:0] bank, input logic [7:0] addr, input int j);
    word_addr = ({1'b0, bank} + 4'(j) >= 4'd6) ? addr + 8'd1 : addr;
  endfunction

  // ---------------------------------------------------------------------
  // Tile port: luma out reads, chroma reads and writes, luma in writes
  // ---------------------------------------------------------------------

  logic [2:0] lo_want;      // words of the luma pair still to request
  logic [2:0] lo_have;      // words back
  logic [2:0] ch_want;
  logic [2:0] ch_have;
  logic       ch_writing;
  logic [2:0] li_want;      // tile writes still to request

  logic [5:0] lo_req;
  logic [5:0] ch_req;
  logic [5:0] li_req;
  logic [1:0] lo_word_of [6];
  logic [1:0] ch_word_of [6];
  logic [1:0] li_word_of [6];
  logic [127:0] ch_buf [3];
  logic [127:0] li_buf [3];

  always_comb begin
    lo_req = '0;
    ch_req = '0;
    li_req = '0;
    for (int b = 0; b < 6; b++) begin
      lo_word_of[b] = 2'd0;
      ch_word_of[b] = 2'd0;
      li_word_of[b] = 2'd0;
    end
    for (int j = 0; j < 3; j++) begin
      if (lo_active && lo_want[j]) begin
        lo_req[word_bank(lo_bank, j)] = 1'b1;
        lo_word_of[word_bank(lo_bank, j)] = 2'(j);
      end
      if (ch_active && ch_want[j]) begin
        if (ch_writing) begin
          ch_req[word_bank(ch_dst_bank, j)] = 1'b1;
          ch_word_of[word_bank(ch_dst_bank, j)] = 2'(j);
        end
        else begin
          ch_req[word_bank(ch_src_bank, j)] = 1'b1;
          ch_word_of[word_bank(ch_src_bank, j)] = 2'(j);
        end
      end
      if (li_active && li_want[j]) begin
        li_req[word_bank(li_bank, j)] = 1'b1;
        li_word_of[word_bank(li_bank, j)] = 2'(j);
      end
    end
  end

  logic [5:0] lo_pick;
  logic [5:0] ch_pick;
  logic [5:0] li_pick;

  assign lo_pick = lo_req;
  assign ch_pick = ch_req & ~lo_req;
  assign li_pick = li_req & ~lo_req & ~ch_req;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      band_req[b] = lo_pick[b] | ch_pick[b] | li_pick[b];
      band_we[b] = (ch_pick[b] & ch_writing) | li_pick[b];
      band_addr[b] = '0;
      band_wdata[b] = '0;
      if (lo_pick[b]) begin
        band_addr[b] = word_addr(lo_bank, lo_addr, int'(lo_word_of[b]));
      end
      else if (ch_pick[b]) begin
        band_addr[b] = ch_writing ? word_addr(ch_dst_bank, ch_dst_addr, int'(ch_word_of[b]))
                                  : word_addr(ch_src_bank, ch_src_addr, int'(ch_word_of[b]));
        band_wdata[b] = ch_buf[ch_word_of[b]];
      end
      else if (li_pick[b]) begin
        band_addr[b] = word_addr(li_bank, li_addr, int'(li_word_of[b]));
        band_wdata[b] = li_buf[li_word_of[b]];
      end
    end
  end

  // Reads in flight: who asked and for which word
  logic [5:0] rd_lo_1;
  logic [5:0] rd_lo_2;
  logic [1:0] rd_word_1 [6];
  logic [1:0] rd_word_2 [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_lo_1 <= '0;
      rd_lo_2 <= '0;
    end
    else begin
      rd_lo_1 <= lo_pick & band_gnt;
      rd_lo_2 <= rd_lo_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      rd_word_1[b] <= lo_pick[b] ? lo_word_of[b] : ch_word_of[b];
      rd_word_2[b] <= rd_word_1[b];
    end
  end

  // ---------------------------------------------------------------------
  // Luma out: three tile words a pair into five u_rband words
  // ---------------------------------------------------------------------

  logic [127:0] lo_buf [3];
  logic [3:0]   lo_buf_clk;
  logic [2:0]   lo_load;
  logic [2:0]   lo_next_have;
  logic [2:0]   lo_write;    // u_rband words 5n + k written, one a cycle
  logic         lo_writing;
  logic         rb_wr_en;
  logic [6:0]   rb_wr_addr;
  logic [63:0]  rb_wr_data;
  logic [6:0]   lo_base;

  always_comb begin
    lo_load = '0;
    for (int b = 0; b < 6; b++) begin
      if (band_rvalid[b] && rd_lo_2[b]) begin
        lo_load[rd_word_2[b]] = 1'b1;
      end
    end
    lo_next_have = lo_have | lo_load;
  end

  assign lo_base = 7'(lo_pair) * 7'd5;
  assign rb_wr_en = lo_writing;
  assign rb_wr_addr = lo_base + {4'd0, lo_write};

  always_comb begin
    case (lo_write)
      3'd0:    rb_wr_data = lo_buf[0][127:64];
      3'd1:    rb_wr_data = lo_buf[1][63:0];
      3'd2:    rb_wr_data = lo_buf[1][127:64];
      3'd3:    rb_wr_data = lo_buf[2][63:0];
      default: rb_wr_data = lo_buf[2][127:64];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_active <= 1'b0;
      lo_writing <= 1'b0;
      lo_pair <= 5'd0;
      lo_want <= 3'b000;
      lo_have <= 3'b000;
      lo_write <= 3'd0;
    end
    else if (walk_done && walk_info.has_right) begin
      lo_active <= 1'b1;
      lo_writing <= 1'b0;
      lo_pair <= 5'd0;
      lo_want <= 3'b111;
      lo_have <= 3'b000;
      lo_write <= 3'd0;
    end
    else if (lo_active) begin
      if (!lo_writing) begin
        lo_want <= lo_want & ~lo_granted(lo_pick & band_gnt);
        lo_have <= lo_next_have;
        if (lo_next_have == 3'b111) begin
          lo_writing <= 1'b1;
          lo_write <= 3'd0;
        end
      end
      else begin
        lo_write <= lo_write + 3'd1;
        if (lo_write == 3'd4) begin
          lo_writing <= 1'b0;
          lo_have <= 3'b000;
          lo_want <= 3'b111;
          lo_pair <= lo_pair + 5'd1;
          if (lo_pair == LUMA_PAIRS - 5'd1) begin
            lo_active <= 1'b0;
          end
        end
      end
    end
  end

  function automatic logic [2:0] lo_granted(input logic [5:0] gnt);
    lo_granted = '0;
    for (int b = 0; b < 6; b++) begin
      if (gnt[b]) begin
        lo_granted[lo_word_of[b]] = 1'b1;
      end
    end
  endfunction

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

  assign lo_buf_clk[3] = 1'b0;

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

  logic [2:0]  li_read;      // u_rband word being read
  logic        li_reading;
  logic        li_rd_1;
  logic [2:0]  li_read_1;
  logic [1:0]  li_buf_load;
  logic [2:0]  li_buf_clk;

  // A pair may come back once it has been written and read out of the
  // two-port memory's write port.
  assign rb_rd_en = li_active & li_reading & (li_pair < lo_pair || !lo_active);
  assign rb_rd_addr = 7'(li_pair) * 7'd5 + {4'd0, li_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_active <= 1'b0;
      li_reading <= 1'b0;
      li_pair <= 5'd0;
      li_read <= 3'd0;
      li_want <= 3'b000;
      li_rd_1 <= 1'b0;
    end
    else begin
      li_rd_1 <= rb_rd_en;
      if (start_in) begin
        li_active <= 1'b1;
        li_reading <= 1'b1;
        li_pair <= 5'd0;
        li_read <= 3'd0;
        li_want <= 3'b000;
      end
      else if (li_active) begin
        if (li_reading) begin
          if (rb_rd_en) begin
            li_read <= li_read + 3'd1;
          end
          if (li_rd_1 && li_read_1 == 3'd4) begin
            li_reading <= 1'b0;
            li_want <= 3'b111;
          end
        end
        else begin
          li_want <= li_want & ~li_granted(li_pick & band_gnt);
          if ((li_want & ~li_granted(li_pick & band_gnt)) == 3'b000) begin
            li_reading <= 1'b1;
            li_read <= 3'd0;
            li_pair <= li_pair + 5'd1;
            if (li_pair == LUMA_PAIRS - 5'd1) begin
              li_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  function automatic logic [2:0] li_granted(input logic [5:0] gnt);
    li_granted = '0;
    for (int b = 0; b < 6; b++) begin
      if (gnt[b]) begin
        li_granted[li_word_of[b]] = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    li_read_1 <= li_read;
  end

  assign li_buf_load[0] = li_rd_1 && (li_read_1 == 3'd0 || li_read_1 == 3'd1 || li_read_1 == 3'd2);
  assign li_buf_load[1] = li_rd_1 && (li_read_1 == 3'd3 || li_read_1 == 3'd4);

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

  assign li_buf_clk[2] = 1'b0;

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
  // Chroma: three tile words a pair, read from the source region and
  // written to the left band area of the next unit's region
  // ---------------------------------------------------------------------

  logic [2:0] ch_load;
  logic [2:0] ch_next_have;
  logic [2:0] ch_buf_clk;
  logic [5:0] rd_ch_1;
  logic [5:0] rd_ch_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ch_1 <= '0;
      rd_ch_2 <= '0;
    end
    else begin
      rd_ch_1 <= ch_pick & band_gnt & ~band_we;
      rd_ch_2 <= rd_ch_1;
    end
  end

  always_comb begin
    ch_load = '0;
    for (int b = 0; b < 6; b++) begin
      if (band_rvalid[b] && rd_ch_2[b]) begin
        ch_load[rd_word_2[b]] = 1'b1;
      end
    end
    ch_next_have = ch_have | ch_load;
  end

  function automatic logic [2:0] ch_granted(input logic [5:0] gnt);
    ch_granted = '0;
    for (int b = 0; b < 6; b++) begin
      if (gnt[b]) begin
        ch_granted[ch_word_of[b]] = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_active <= 1'b0;
      ch_writing <= 1'b0;
      ch_pair <= 5'd0;
      ch_want <= 3'b000;
      ch_have <= 3'b000;
    end
    else if (start_in) begin
      ch_active <= 1'b1;
      ch_writing <= 1'b0;
      ch_pair <= 5'd0;
      ch_want <= 3'b111;
      ch_have <= 3'b000;
    end
    else if (ch_active) begin
      if (!ch_writing) begin
        ch_want <= ch_want & ~ch_granted(ch_pick & band_gnt);
        ch_have <= ch_next_have;
        if (ch_next_have == 3'b111) begin
          ch_writing <= 1'b1;
          ch_want <= 3'b111;
        end
      end
      else begin
        ch_want <= ch_want & ~ch_granted(ch_pick & band_gnt);
        if ((ch_want & ~ch_granted(ch_pick & band_gnt)) == 3'b000) begin
          ch_writing <= 1'b0;
          ch_want <= 3'b111;
          ch_have <= 3'b000;
          ch_pair <= ch_pair + 5'd1;
          if (ch_pair == CHROMA_PAIRS - 5'd1) begin
            ch_active <= 1'b0;
          end
        end
      end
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
  // the walk that waits for band_ready.
  logic lo_idle;
  logic li_idle;
  logic ch_idle;

  assign lo_idle = !lo_active && rd_lo_1 == '0 && rd_lo_2 == '0;
  assign ch_idle = !ch_active && rd_ch_1 == '0 && rd_ch_2 == '0;
  assign li_idle = !li_active;
  assign out_done = lo_idle & (ch_idle | dropping);
  assign in_done = li_idle & ch_idle;

endmodule
