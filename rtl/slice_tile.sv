// Tile store: six single-port banks of 256 words, used by the loop, the band
// copies, the drain and the fill. The sequencer and the array fix the loop's
// reads and writes two cycles ahead, so every other user sees which banks are
// free and takes them in the order band, drain, fill. Fill blocks arrive in
// raster order: a word that two blocks share is written with the earlier
// block's part kept from the previous write, and a partial word is written at
// once when the fill pauses or moves to another row.
module slice_tile
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Fill from slice_in, one block a transfer
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_region,
  input  blk_pos_t     fill_pos,
  input  logic [159:0] fill_data,
  output logic [1:0]   fill_pending,

  // Loop reads (slice_seq), for the bank edge two cycles ahead
  input  logic [5:0]   loop_rd_en,
  input  logic [7:0]   loop_rd_addr [6],

  // Loop writes (slice_xpose): enable and address for the bank edge two
  // cycles ahead, data in the cycle just before that edge
  input  logic [5:0]   loop_wr_en,
  input  logic [7:0]   loop_wr_addr [6],
  input  logic [127:0] loop_wr_data [6],

  // Band copies (slice_band), one word a bank; a grant takes the access,
  // and write data follows in the cycle after the grant
  input  logic [5:0]   band_req,
  input  logic [5:0]   band_we,
  input  logic [7:0]   band_addr  [6],
  input  logic [127:0] band_wdata [6],
  output logic [5:0]   band_gnt,
  output logic [5:0]   band_rvalid,

  // Drain reads (slice_out)
  input  logic [5:0]   drain_req,
  input  logic [7:0]   drain_addr [6],
  output logic [5:0]   drain_gnt,
  output logic [5:0]   drain_rvalid,

  // Read data of every bank, valid in the cycle after the edge of its read
  output logic [127:0] bank_rdata [6]
);

  // ---------------------------------------------------------------------
  // Fill input register, with the block's words already mapped
  // ---------------------------------------------------------------------

  logic         in_valid;
  logic         in_region;
  blk_pos_t     in_pos;
  logic [159:0] in_data;
  logic         in_take;
  logic         in_accept;
  logic         in_clk;
  logic [2:0]   fill_bank;
  logic [7:0]   fill_addr;
  logic [1:0]   fill_shift;
  logic [2:0]   fill_bank2;
  logic [5:0]   fill_first_hot;
  logic [5:0]   fill_second_hot;

  slice_tile_map u_fill_map (
    .region (fill_region),
    .plane  (fill_pos.plane),
    .row    (fill_pos.row),
    .band   (1'b0),
    .col    (fill_pos.col),
    .bank   (fill_bank),
    .addr   (fill_addr),
    .shift  (fill_shift)
  );

  assign fill_bank2 = fill_bank == 3'd5 ? 3'd0 : fill_bank + 3'd1;
  assign fill_first_hot = 6'd1 << fill_bank;
  assign fill_second_hot = 6'd1 << fill_bank2;

  assign fill_ready = !in_valid | in_accept;
  assign in_take = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else if (in_take) begin
      in_valid <= 1'b1;
    end
    else if (in_accept) begin
      in_valid <= 1'b0;
    end
  end

  clock_gate u_in_gate (
    .clk     (clk),
    .en      (in_take),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  // Bank masks of the block's words: the first word's bank, and the second
  // word's bank when the block ends a word (shift 3)
  logic [7:0]   in_addr;
  logic [7:0]   in_addr2;
  logic [1:0]   in_shift;
  logic [5:0]   in_first_hot;
  logic [5:0]   in_second_hot;
  logic [5:0]   in_bank2_hot;

  always_ff @(posedge in_clk) begin
    in_region <= fill_region;
    in_pos <= fill_pos;
    in_data <= fill_data;
    in_addr <= fill_addr;
    in_addr2 <= fill_bank == 3'd5 ? fill_addr + 8'd1 : fill_addr;
    in_shift <= fill_shift;
    in_first_hot <= fill_first_hot;
    in_second_hot <= fill_shift == 2'd3 ? fill_second_hot : 6'd0;
    in_bank2_hot <= fill_second_hot;
  end

  // ---------------------------------------------------------------------
  // Fill words
  // ---------------------------------------------------------------------

  // Tail: the second word of the last block, whose upper part belongs to
  // the next block of the row. Dirty until it has been written.
  logic         tail_valid;
  logic         tail_dirty;
  logic         tail_region;
  logic [1:0]   tail_plane;
  logic [5:0]   tail_row;
  logic [3:0]   tail_col;
  logic [5:0]   tail_hot;
  logic [7:0]   tail_addr;
  logic [127:0] tail_data;
  logic         tail_clk;
  logic         tail_load;
  logic         tail_flush;
  logic         in_cont;

  // The block continues the tail's word when it follows it in the same row.
  // The flag is registered from the next tail and block, since the fill
  // handshake and the input gates of slice_in are formed from it.
  logic         next_tail_valid;
  logic         next_tail_region;
  logic [1:0]   next_tail_plane;
  logic [5:0]   next_tail_row;
  logic [3:0]   next_tail_col;
  logic         next_in_region;
  blk_pos_t     next_in_pos;
  logic [1:0]   next_in_shift;

  assign next_tail_valid = rst_n && (in_accept ? in_shift != 2'd3 : tail_valid);
  assign next_tail_region = tail_load ? in_region : tail_region;
  assign next_tail_plane = tail_load ? in_pos.plane : tail_plane;
  assign next_tail_row = tail_load ? in_pos.row : tail_row;
  assign next_tail_col = tail_load ? in_pos.col : tail_col;
  assign next_in_region = in_take ? fill_region : in_region;
  assign next_in_pos = in_take ? fill_pos : in_pos;
  assign next_in_shift = in_take ? fill_shift : in_shift;

  always_ff @(posedge clk) begin
    in_cont <= next_tail_valid && next_tail_region == next_in_region && next_tail_plane == next_in_pos.plane
               && next_tail_row == next_in_pos.row && next_tail_col + 4'd1 == next_in_pos.col
               && next_in_shift != 2'd0;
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
    if (rst_n && assert_armed && in_valid) begin
      assert (in_cont == (tail_valid && tail_region == in_region && tail_plane == in_pos.plane
                          && tail_row == in_pos.row && tail_col + 4'd1 == in_pos.col && in_shift != 2'd0))
        else $error("slice_tile: continuation flag %0d is stale", in_cont);
    end
  end

  // Words of the block: first word with the tail below it, second word
  logic [127:0] first_word;
  logic [127:0] second_word;

  always_comb begin
    case (in_shift)
      2'd0: begin
        first_word = in_data[127:0];
        second_word = {96'd0, in_data[159:128]};
      end
      2'd1: begin
        first_word = {in_data[95:0], tail_data[31:0]};
        second_word = {64'd0, in_data[159:96]};
      end
      2'd2: begin
        first_word = {in_data[63:0], tail_data[63:0]};
        second_word = {32'd0, in_data[159:64]};
      end
      default: begin
        first_word = {in_data[31:0], tail_data[95:0]};
        second_word = in_data[159:32];
      end
    endcase
  end

  // Pending words, one a bank
  logic [5:0]        pend_valid;
  logic [5:0]        pend_region;
  logic [5:0][7:0]   pend_addr;
  logic [5:0][127:0] pend_data;
  logic [5:0]   pend_load;
  logic [5:0]   pend_clk;
  logic [127:0] pend_next [6];
  logic [7:0]   pend_addr_next [6];
  logic         pend_region_next [6];
  logic [5:0]   fill_gnt;

  logic         need_flush;
  logic         first_free;
  logic         second_free;

  assign need_flush = tail_valid & tail_dirty & !in_cont;
  assign first_free = !(|(pend_valid & in_first_hot));
  assign second_free = !(|(pend_valid & in_second_hot));

  always_comb begin
    in_accept = 1'b0;
    tail_flush = 1'b0;
    if (in_valid) begin
      if (need_flush) begin
        tail_flush = !(|(pend_valid & tail_hot));
      end
      else begin
        in_accept = first_free & second_free;
      end
    end
    else if (tail_valid && tail_dirty) begin
      tail_flush = !(|(pend_valid & tail_hot));
    end
  end

  assign tail_load = in_accept & (in_shift != 2'd3);

  always_comb begin
    pend_load = '0;
    for (int b = 0; b < 6; b++) begin
      pend_next[b] = first_word;
      pend_addr_next[b] = in_addr;
      pend_region_next[b] = in_region;
      if (tail_flush && tail_hot[b]) begin
        pend_load[b] = 1'b1;
        pend_next[b] = tail_data;
        pend_addr_next[b] = tail_addr;
        pend_region_next[b] = tail_region;
      end
      if (in_accept && in_first_hot[b]) begin
        pend_load[b] = 1'b1;
      end
      if (in_accept && in_second_hot[b]) begin
        pend_load[b] = 1'b1;
        pend_next[b] = second_word;
        pend_addr_next[b] = in_addr2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end
    else begin
      pend_valid <= (pend_valid & ~fill_gnt) | pend_load;
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_pend
    clock_gate u_pend_gate (
      .clk     (clk),
      .en      (pend_load[b]),
      .test_en (test_en),
      .gclk    (pend_clk[b])
    );

    always_ff @(posedge pend_clk[b]) begin
      pend_data[b] <= pend_next[b];
      pend_addr[b] <= pend_addr_next[b];
      pend_region[b] <= pend_region_next[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_dirty <= 1'b0;
    end
    else if (in_accept) begin
      tail_valid <= in_shift != 2'd3;
      tail_dirty <= in_shift != 2'd3;
    end
    else if (tail_flush) begin
      tail_dirty <= 1'b0;
    end
  end

  clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_region <= in_region;
    tail_plane <= in_pos.plane;
    tail_row <= in_pos.row;
    tail_col <= in_pos.col;
    tail_hot <= in_bank2_hot;
    tail_addr <= in_addr2;
    tail_data <= second_word;
  end

  always_comb begin
    fill_pending = '0;
    for (int b = 0; b < 6; b++) begin
      if (pend_valid[b]) begin
        fill_pending[pend_region[b]] = 1'b1;
      end
    end
    if (tail_valid && tail_dirty) begin
      fill_pending[tail_region] = 1'b1;
    end
    if (in_valid) begin
      fill_pending[in_region] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Arbitration, for the bank edge two cycles ahead
  // ---------------------------------------------------------------------

  logic [5:0] loop_use;
  logic [5:0] band_rd_gnt;
  logic [5:0] band_wr_gnt;

  assign loop_use = loop_rd_en | loop_wr_en;
  assign band_gnt = band_req & ~loop_use;
  assign band_wr_gnt = band_gnt & band_we;
  assign band_rd_gnt = band_gnt & ~band_we;
  assign drain_gnt = drain_req & ~loop_use & ~band_req;
  assign fill_gnt = pend_valid & ~loop_use & ~band_req & ~drain_req;

  // Bank inputs, each a one-hot AND-OR. The array's write data is zero in a
  // bank that the loop does not write. Write data is not registered here:
  // the array's comes from its merge in the cycle before the edge, the
  // band's from its buffers and the fill's from its pending word, both of
  // which hold until the edge.
  logic [5:0]   bank_ce;
  logic [5:0]   bank_we;
  logic [7:0]   bank_addr  [6];
  logic [5:0]   loop_wr_only;
  logic [5:0]   wdata_band;
  logic [5:0]   wdata_fill;
  logic [127:0] bank_wdata [6];
  logic [5:0]   band_rd_1;
  logic [5:0]   drain_rd_1;

  assign loop_wr_only = loop_wr_en & ~loop_rd_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      wdata_band <= '0;
      wdata_fill <= '0;
      band_rd_1 <= '0;
      drain_rd_1 <= '0;
      band_rvalid <= '0;
      drain_rvalid <= '0;
    end
    else begin
      bank_ce <= loop_use | band_gnt | drain_gnt | fill_gnt;
      bank_we <= loop_wr_en | band_wr_gnt | fill_gnt;
      wdata_band <= band_wr_gnt;
      wdata_fill <= fill_gnt;
      band_rd_1 <= band_rd_gnt;
      drain_rd_1 <= drain_gnt;
      band_rvalid <= band_rd_1;
      drain_rvalid <= drain_rd_1;
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_addr[b] <= ({8{loop_rd_en[b]}} & loop_rd_addr[b])
                      | ({8{loop_wr_only[b]}} & loop_wr_addr[b])
                      | ({8{band_gnt[b]}} & band_addr[b])
                      | ({8{drain_gnt[b]}} & drain_addr[b])
                      | ({8{fill_gnt[b]}} & pend_addr[b]);
    end

    assign bank_wdata[b] = loop_wr_data[b]
                           | ({128{wdata_band[b]}} & band_wdata[b])
                           | ({128{wdata_fill[b]}} & pend_data[b]);
  end

  mem_sp_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mem_sp_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mem_sp_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mem_sp_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  mem_sp_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  mem_sp_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

endmodule
