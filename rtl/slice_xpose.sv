// Register array between the tile banks and the filter. A segment's words
// come from the banks through a one-hot bank select, and its four lines are
// cut from them by block shift and edge direction before the array
// registers, so the filter starts from registered lines. Each block also
// keeps its other 96 bits of the two words for the write-back.
// The banks have no write mask, so the write-back rebuilds whole words from
// the filtered blocks and the other blocks' bits, kept from the segment's own
// read or taken from the write of the segment just before. P and Q are
// written seven edges after their read. P2 and Q2 of a long horizontal
// segment are read an edge earlier and written an edge later, nine edges
// after their read. The selects of both directions are decoded a
// cycle ahead into one-hot registers, so bank data meets only AND-OR logic.
module slice_xpose #(
  parameter int LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Segment from slice_seq, two cycles before the edge of its P and Q read.
  // Blocks are P2, P, Q, Q2; each is given by its first word and its place
  // in the word (shift 0 to 3).
  input  logic         seg_go,
  input  logic         seg_dir,        // 0 vertical edge, 1 horizontal edge
  input  logic         seg_hlong,      // P2 and Q2 read a cycle early, written a cycle late
  input  logic [3:0]   seg_blk_valid,
  input  logic [2:0]   seg_blk_bank  [4],
  input  logic [7:0]   seg_blk_addr  [4],
  input  logic [1:0]   seg_blk_shift [4],

  // Bank read data
  input  logic [127:0] bank_rdata [6],

  // Lines to slice_filter and back
  output logic [9:0]   array_line [4][16],
  input  logic         filter_out_valid,
  input  logic [9:0]   filter_out_line [4][16],

  // Loop writes to slice_tile
  output logic [5:0]   loop_wr_en,
  output logic [7:0]   loop_wr_addr [6],
  output logic [127:0] loop_wr_data [6]
);

  // ---------------------------------------------------------------------
  // Word access functions
  // ---------------------------------------------------------------------

  // A block with shift k takes bits 32k and up of its first word and bits
  // below 32k + 32 of its second word; the rest (96 bits) is other blocks'.
  function automatic logic [95:0] other_of(input logic [127:0] w0, input logic [127:0] w1,
                                           input logic [1:0] shift);
    case (shift)
      2'd0:    other_of = w1[127:32];
      2'd1:    other_of = {w1[127:64], w0[31:0]};
      2'd2:    other_of = {w1[127:96], w0[63:0]};
      default: other_of = w0[95:0];
    endcase
  endfunction

  function automatic logic [5:0] bank_hot(input logic [2:0] bank);
    bank_hot = 6'd1 << bank;
  endfunction

  // ---------------------------------------------------------------------
  // Segment descriptor, one cycle before the first capture
  // ---------------------------------------------------------------------

  // Word slot s is word s[0] of block s[2:1]
  typedef struct packed {
    logic            dir;
    logic            hlong;
    logic [3:0]      valid;
    logic [3:0][1:0] shift;
    logic [7:0][5:0] hot;
    logic [7:0][7:0] addr;
  } desc_t;

  desc_t go_desc;

  always_comb begin
    go_desc.dir = seg_dir;
    go_desc.hlong = seg_hlong;
    go_desc.valid = seg_blk_valid;
    for (int i = 0; i < 4; i++) begin
      go_desc.shift[i] = seg_blk_shift[i];
      go_desc.hot[2 * i] = bank_hot(seg_blk_bank[i]);
      go_desc.addr[2 * i] = seg_blk_addr[i];
      go_desc.hot[2 * i + 1] = seg_blk_bank[i] == 3'd5 ? 6'd1 : bank_hot(seg_blk_bank[i] + 3'd1);
      go_desc.addr[2 * i + 1] = seg_blk_bank[i] == 3'd5 ? seg_blk_addr[i] + 8'd1 : seg_blk_addr[i];
    end
  end

  logic  d0_valid;
  desc_t d0;
  logic  d0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
    end
    else begin
      d0_valid <= seg_go;
    end
  end

  clock_gate u_d0_gate (
    .clk     (clk),
    .en      (seg_go),
    .test_en (test_en),
    .gclk    (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0 <= go_desc;
  end

  // ---------------------------------------------------------------------
  // Capture selects
  // ---------------------------------------------------------------------

  function automatic logic outer_pair(input int i);
    outer_pair = i == 0 || i == 3;
  endfunction

  // Selects for the capture at the next edge: the early P2 and Q2 of a long
  // horizontal segment one cycle after seg_go, every other block the cycle
  // after that. Each block takes a bank for each of its two words, a line
  // cut (edge direction by shift) and its shift for the other bits.
  logic [3:0]            cap_en;
  logic [3:0][7:0][5:0]  cap_sel;
  logic [3:0][3:0][7:0]  cap_line;
  logic [3:0][3:0]       cap_other;
  logic [3:0]            cap_en_next;
  logic [7:0][5:0]       cap_sel_next;
  logic [3:0][7:0]       cap_line_next;
  logic [3:0][3:0]       cap_other_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cap_en_next[i] = 1'b0;
      cap_sel_next[2 * i] = go_desc.hot[2 * i];
      cap_sel_next[2 * i + 1] = go_desc.hot[2 * i + 1];
      cap_line_next[i] = 8'd1 << {go_desc.dir, go_desc.shift[i]};
      cap_other_next[i] = 4'd1 << go_desc.shift[i];
      if (seg_go && seg_hlong && seg_blk_valid[i] && outer_pair(i)) begin
        cap_en_next[i] = 1'b1;
      end
      if (d0_valid && d0.valid[i] && !(d0.hlong && outer_pair(i))) begin
        cap_en_next[i] = 1'b1;
        cap_sel_next[2 * i] = d0.hot[2 * i];
        cap_sel_next[2 * i + 1] = d0.hot[2 * i + 1];
        cap_line_next[i] = 8'd1 << {d0.dir, d0.shift[i]};
        cap_other_next[i] = 4'd1 << d0.shift[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_en <= '0;
    end
    else begin
      cap_en <= cap_en_next;
    end
  end

  always_ff @(posedge clk) begin
    cap_other <= cap_other_next;
  end

  // Four copies of the bank selects and line cuts, copy g for quarter g of
  // each slot word and for line g of each block, so that no select drives
  // more than 40 loads on the bank-to-array path. Each copy has a clock gate
  // of its own because synthesis merges flops with equal inputs and clocks.
  logic [3:0] select_clk;

  for (genvar g = 0; g < 4; g++) begin : g_select
    clock_gate u_select_gate (
      .clk     (clk),
      .en      (|cap_en_next),
      .test_en (test_en),
      .gclk    (select_clk[g])
    );

    always_ff @(posedge select_clk[g]) begin
      cap_sel[g] <= cap_sel_next;
      for (int i = 0; i < 4; i++) begin
        cap_line[i][g] <= cap_line_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Bank-to-array select and line cut
  // ---------------------------------------------------------------------

  // One-hot AND-OR of the bank outputs into the two words of each block
  logic [7:0][127:0] slot_in;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_in[s] = '0;
      for (int b = 0; b < 6; b++) begin
        for (int g = 0; g < 4; g++) begin
          slot_in[s][32 * g +: 32] = slot_in[s][32 * g +: 32] | ({32{cap_sel[g][s][b]}} & bank_rdata[b][32 * g +: 32]);
        end
      end
    end
  end

  // Line l of a vertical edge is row l of the four blocks, of a horizontal
  // edge column l. Each sample bit is a one-hot choice of eight bits of the
  // block's two words (edge direction by block shift). The array holds the
  // lines and, for the write-back, the block's other 96 bits.
  logic [3:0][3:0][3:0][9:0] line_in;
  logic [3:0][95:0]          other_in;
  logic [3:0][3:0][3:0][9:0] block_line;
  logic [3:0][95:0]          block_other;
  logic [3:0]                block_clk;

  for (genvar i = 0; i < 4; i++) begin : g_block
    for (genvar l = 0; l < 4; l++) begin : g_line
      for (genvar j = 0; j < 4; j++) begin : g_sample
        for (genvar t = 0; t < 10; t++) begin : g_bit
          logic [7:0] source;
          for (genvar c = 0; c < 8; c++) begin : g_choice
            // c[2] is the direction, c[1:0] the shift
            localparam int BLOCK_BIT = c[2] ? 40 * j + 10 * l + t : 40 * l + 10 * j + t;
            localparam int PAIR_BIT = BLOCK_BIT + 32 * c[1:0];
            assign source[c] = slot_in[2 * i + PAIR_BIT / 128][PAIR_BIT % 128];
          end
          assign line_in[i][l][j][t] = |(source & cap_line[i][l]);
        end
      end
    end

    always_comb begin
      other_in[i] = '0;
      for (int k = 0; k < 4; k++) begin
        other_in[i] = other_in[i] | ({96{cap_other[i][k]}} & other_of(slot_in[2 * i], slot_in[2 * i + 1], 2'(k)));
      end
    end

    clock_gate u_block_gate (
      .clk     (clk),
      .en      (cap_en[i]),
      .test_en (test_en),
      .gclk    (block_clk[i])
    );

    always_ff @(posedge block_clk[i]) begin
      block_line[i] <= line_in[i];
      block_other[i] <= other_in[i];
    end

    for (genvar l = 0; l < 4; l++) begin : g_out_line
      for (genvar j = 0; j < 4; j++) begin : g_out_sample
        assign array_line[l][4 * i + j] = block_line[i][l][j];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Segment in the array
  // ---------------------------------------------------------------------

  // The descriptor moves on with the P and Q capture, one edge after the
  // capture selects
  logic  d0_valid_1;
  logic  d1_valid;
  desc_t d1;
  logic  d1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid_1 <= 1'b0;
      d1_valid <= 1'b0;
    end
    else begin
      d0_valid_1 <= d0_valid;
      d1_valid <= d0_valid_1;
    end
  end

  clock_gate u_d1_gate (
    .clk     (clk),
    .en      (d0_valid_1),
    .test_en (test_en),
    .gclk    (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1 <= d0;
  end

  // ---------------------------------------------------------------------
  // Saved bits of other blocks
  // ---------------------------------------------------------------------

  // Only the two ends of a segment can share a word with a block outside
  // it: the first and last block of a vertical run, P and Q of a horizontal
  // edge. Their other bits are kept from the read, in a ring of three
  // entries; P2 and Q2 of a long horizontal segment have an entry of their
  // own, since at most one such segment is between read and write-back.
  logic [1:0] first_block;
  logic [1:0] last_block;

  assign first_block = d1.dir ? 2'd1 : (d1.valid[0] ? 2'd0 : 2'd1);
  assign last_block = d1.dir ? 2'd2 : (d1.valid[3] ? 2'd3 : 2'd2);

  logic [2:0]            ring_load;
  logic [1:0]            ring_index;
  desc_t [2:0]           ring_desc;
  logic [2:0][1:0]       ring_first;
  logic [2:0][1:0]       ring_last;
  logic [2:0][1:0][95:0] ring_other;
  logic [2:0]       ring_clk;
  logic [1:0][95:0] outer_other;
  logic             outer_load;
  logic             outer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_index <= 2'd0;
    end
    else if (d1_valid) begin
      ring_index <= ring_index == 2'd2 ? 2'd0 : ring_index + 2'd1;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_ring
    assign ring_load[e] = d1_valid && ring_index == e;

    clock_gate u_ring_gate (
      .clk     (clk),
      .en      (ring_load[e]),
      .test_en (test_en),
      .gclk    (ring_clk[e])
    );

    always_ff @(posedge ring_clk[e]) begin
      ring_desc[e] <= d1;
      ring_first[e] <= first_block;
      ring_last[e] <= last_block;
      ring_other[e][0] <= block_other[first_block];
      ring_other[e][1] <= block_other[last_block];
    end
  end

  assign outer_load = d1_valid & d1.hlong;

  clock_gate u_outer_gate (
    .clk     (clk),
    .en      (outer_load),
    .test_en (test_en),
    .gclk    (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    outer_other[0] <= block_other[0];
    outer_other[1] <= block_other[3];
  end

  // ---------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------

  // Segment timing after its P and Q read edge e: array from e + 1, ring
  // entry from e + 2, write enables formed in cycle e + 4 and presented in
  // e + 5, P and Q data in cycle e + 6 for the edge e + 7; for a long
  // horizontal segment P2 and Q2 enables presented in cycle e + 6 and data
  // in cycle e + 7 for the edge e + 8.
  logic [4:0]      stage_valid;
  logic [4:0][1:0] stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], d1_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[3:0], ring_index};
  end

  logic       main_addr_valid;
  desc_t      main_addr_desc;
  logic       outer_addr_valid;
  desc_t      outer_addr_desc;
  logic       main_data_valid;

  assign main_addr_valid = stage_valid[2];
  assign main_addr_desc = ring_desc[stage_index[2]];
  assign outer_addr_valid = stage_valid[3] & ring_desc[stage_index[3]].hlong;
  assign outer_addr_desc = ring_desc[stage_index[3]];
  assign main_data_valid = stage_valid[4];

  // Blocks written at e + 7 (all but the early pair of a long horizontal
  // segment) and at e + 8
  function automatic logic [3:0] main_set(input desc_t d);
    main_set = d.hlong ? (d.valid & 4'b0110) : d.valid;
  endfunction

  function automatic logic [3:0] outer_set(input desc_t d);
    outer_set = d.hlong ? (d.valid & 4'b1001) : 4'b0000;
  endfunction

  // Enables and addresses, two cycles before the bank edge. They are
  // formed a cycle earlier and leave from registers, because the tile's
  // arbitration and the other users' grants follow them in the same cycle.
  logic [5:0]      wr_en_next;
  logic [5:0][7:0] wr_addr_next;
  logic [5:0][7:0] wr_addr_reg;

  logic [3:0] main_addr_set;
  logic [3:0] outer_addr_set;

  assign main_addr_set = main_set(main_addr_desc);
  assign outer_addr_set = outer_set(outer_addr_desc);

  always_comb begin
    wr_en_next = '0;
    wr_addr_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (main_addr_valid && main_addr_set[s / 2]) begin
        wr_en_next = wr_en_next | main_addr_desc.hot[s];
        for (int b = 0; b < 6; b++) begin
          if (main_addr_desc.hot[s][b]) begin
            wr_addr_next[b] = main_addr_desc.addr[s];
          end
        end
      end
      if (outer_addr_valid && outer_addr_set[s / 2]) begin
        wr_en_next = wr_en_next | outer_addr_desc.hot[s];
        for (int b = 0; b < 6; b++) begin
          if (outer_addr_desc.hot[s][b]) begin
            wr_addr_next[b] = outer_addr_desc.addr[s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_wr_en <= '0;
    end
    else begin
      loop_wr_en <= wr_en_next;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_reg <= wr_addr_next;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      loop_wr_addr[b] = wr_addr_reg[b];
    end
  end

  // The same enables and addresses in the cycle of their data
  logic [5:0]      wr_en_1;
  logic [5:0][7:0] wr_addr_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_1 <= '0;
    end
    else begin
      wr_en_1 <= loop_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      wr_addr_1[b] <= loop_wr_addr[b];
    end
  end

  logic              wr_hlong;
  logic [1:0][95:0]  wr_other;
  logic              wr_load;
  logic              wr_clk;
  logic [3:0][159:0] wr_block;

  // New blocks: from the filter for P and Q, from the late register for P2
  // and Q2 of a long horizontal segment
  logic [3:0][159:0] filter_block;
  logic [1:0][159:0] outer_block;
  logic              outer_block_clk;
  logic              outer_take;

  // Block selects of the write, one-hot per block: the filter's lines as
  // rows (vertical edge) or as columns (horizontal edge), or the late
  // register. Registered a cycle ahead with the merge selects, in four
  // copies, copy l for line l of the filter and row l of the late register.
  logic [3:0][3:0] wr_rows;
  logic [3:0][3:0] wr_columns;
  logic [3:0][1:0] wr_late;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      filter_block[i] = '0;
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 4; j++) begin
          filter_block[i][40 * l + 10 * j +: 10] = {10{wr_rows[l][i]}} & filter_out_line[l][4 * i + j];
        end
      end
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 4; j++) begin
          filter_block[i][40 * j + 10 * l +: 10] = filter_block[i][40 * j + 10 * l +: 10]
                                                   | ({10{wr_columns[l][i]}} & filter_out_line[l][4 * i + j]);
        end
      end
    end
  end

  assign outer_take = main_data_valid & wr_hlong;

  clock_gate u_outer_block_gate (
    .clk     (clk),
    .en      (outer_take),
    .test_en (test_en),
    .gclk    (outer_block_clk)
  );

  always_ff @(posedge outer_block_clk) begin
    outer_block[0] <= filter_block[0];
    outer_block[1] <= filter_block[3];
  end

  always_comb begin
    wr_block = filter_block;
    for (int l = 0; l < 4; l++) begin
      wr_block[0][40 * l +: 40] = wr_block[0][40 * l +: 40] | ({40{wr_late[l][0]}} & outer_block[0][40 * l +: 40]);
      wr_block[3][40 * l +: 40] = wr_block[3][40 * l +: 40] | ({40{wr_late[l][1]}} & outer_block[1][40 * l +: 40]);
    end
  end

  // Write of the segment before, kept for two cycles: it is the one write
  // between a segment's read and write-back that may change the segment's
  // saved words
  logic [5:0]        last_en;
  logic [5:0][7:0]   last_addr;
  logic [5:0][127:0] last_data;
  logic [5:0]        last_clk;
  logic              last_load;
  logic              last_age;

  assign last_load = main_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_en <= '0;
      last_age <= 1'b0;
    end
    else begin
      last_age <= last_load;
      if (last_load) begin
        last_en <= wr_en_1;
      end
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_last
    clock_gate u_last_gate (
      .clk     (clk),
      .en      (last_load & wr_en_1[b]),
      .test_en (test_en),
      .gclk    (last_clk[b])
    );

    always_ff @(posedge last_clk[b]) begin
      last_addr[b] <= wr_addr_1[b];
      last_data[b] <= loop_wr_data[b];
    end
  end

  // Saved bits of the write, from the ring a cycle ahead
  assign wr_load = stage_valid[3] | (stage_valid[4] & ring_desc[stage_index[4]].hlong);

  clock_gate u_wr_gate (
    .clk     (clk),
    .en      (wr_load),
    .test_en (test_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (stage_valid[3]) begin
      wr_hlong <= ring_desc[stage_index[3]].hlong;
      wr_other <= ring_other[stage_index[3]];
    end
    else begin
      wr_hlong <= ring_desc[stage_index[4]].hlong;
      wr_other <= outer_other;
    end
  end

  // Merge selects, decoded in the cycle before the data and registered per
  // bank. Each 32-bit quarter of a bank word takes one quarter of a new
  // block, one quarter of the saved bits, or the word of the write before.
  logic            sel_main;
  logic            sel_write;
  desc_t           sel_desc;
  logic [3:0]      sel_set;
  logic [1:0]      sel_first;
  logic [1:0]      sel_last;
  logic [5:0]      keep_hit;

  assign sel_main = stage_valid[3];
  assign sel_write = stage_valid[3] | (stage_valid[4] & ring_desc[stage_index[4]].hlong);

  always_comb begin
    if (sel_main) begin
      sel_desc = ring_desc[stage_index[3]];
      sel_set = main_set(ring_desc[stage_index[3]]);
      sel_first = ring_first[stage_index[3]];
      sel_last = ring_last[stage_index[3]];
    end
    else begin
      sel_desc = ring_desc[stage_index[4]];
      sel_set = outer_set(ring_desc[stage_index[4]]);
      sel_first = 2'd0;
      sel_last = 2'd3;
    end
  end

  // The write before hits when it wrote the same address of the bank; its
  // registers are taken as they will be in the cycle of the data
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      logic       hit_en;
      logic [7:0] hit_addr;
      hit_en = last_load ? wr_en_1[b] : last_en[b];
      hit_addr = last_load && wr_en_1[b] ? wr_addr_1[b] : last_addr[b];
      keep_hit[b] = sel_main && (last_age || last_load) && hit_en && hit_addr == loop_wr_addr[b];
    end
  end

  // Select indices: bank, word quarter, then block and block quarter (own),
  // first or last block and same or lower quarter (saved bits)
  logic [5:0][3:0][3:0][4:0] own_sel_next;
  logic [5:0][3:0][1:0][1:0] saved_sel_next;
  logic [5:0][3:0]           keep_sel_next;
  logic [5:0][3:0][3:0][4:0] own_sel;
  logic [5:0][3:0][1:0][1:0] saved_sel;
  logic [5:0][3:0]           keep_sel;

  always_comb begin
    own_sel_next = '0;
    saved_sel_next = '0;
    keep_sel_next = '0;
    for (int b = 0; b < 6; b++) begin
      for (int q = 0; q < 4; q++) begin
        logic own;
        own = 1'b0;

        // Block quarter k lands in quarter k + shift of the first word, or in
        // quarter k + shift - 4 of the second
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 5; k++) begin
            if (sel_write && sel_set[i]) begin
              if (k <= q && sel_desc.hot[2 * i][b] && int'(sel_desc.shift[i]) == q - k) begin
                own_sel_next[b][q][i][k] = 1'b1;
                own = 1'b1;
              end
              if (k > q && sel_desc.hot[2 * i + 1][b] && int'(sel_desc.shift[i]) == 4 + q - k) begin
                own_sel_next[b][q][i][k] = 1'b1;
                own = 1'b1;
              end
            end
          end
        end

        // Saved bits below the block in its first word, above it in its second
        if (sel_write && loop_wr_en[b] && !own) begin
          if (keep_hit[b]) begin
            keep_sel_next[b][q] = 1'b1;
          end
          else begin
            for (int p = 0; p < 2; p++) begin
              for (int i = 0; i < 4; i++) begin
                if ((p == 0 ? sel_first : sel_last) == 2'(i)) begin
                  if (sel_desc.hot[2 * i][b] && q < int'(sel_desc.shift[i])) begin
                    saved_sel_next[b][q][p][0] = 1'b1;
                  end
                  if (sel_desc.hot[2 * i + 1][b] && q > int'(sel_desc.shift[i])) begin
                    saved_sel_next[b][q][p][1] = 1'b1;
                  end
                end
              end
            end
          end
        end
      end
    end
  end

  // Every block of a P and Q write is taken from the filter, the outer pair
  // of a long horizontal segment too, for the late register. Outside a
  // write the block selects may hold, because the merge selects are zero.
  // Each copy has a clock gate of its own because synthesis merges flops
  // with equal inputs and clocks.
  logic [3:0] rows_next;
  logic [3:0] columns_next;
  logic [1:0] late_next;
  logic [3:0] block_select_clk;

  assign rows_next = {4{sel_main & !sel_desc.dir}} & sel_desc.valid;
  assign columns_next = {4{sel_main & sel_desc.dir}} & sel_desc.valid;
  assign late_next = {2{!sel_main}} & {sel_set[3], sel_set[0]};

  for (genvar g = 0; g < 4; g++) begin : g_block_select
    clock_gate u_block_select_gate (
      .clk     (clk),
      .en      (sel_write),
      .test_en (test_en),
      .gclk    (block_select_clk[g])
    );

    always_ff @(posedge block_select_clk[g]) begin
      wr_rows[g] <= rows_next;
      wr_columns[g] <= columns_next;
      wr_late[g] <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_sel <= '0;
      saved_sel <= '0;
      keep_sel <= '0;
    end
    else begin
      own_sel <= own_sel_next;
      saved_sel <= saved_sel_next;
      keep_sel <= keep_sel_next;
    end
  end

  // Bank words: a one-hot AND-OR per quarter, zero in a bank that the loop
  // does not write, so that the tile can OR it with the other users' data
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int q = 0; q < 4; q++) begin
        logic [31:0] word;
        word = {32{keep_sel[b][q]}} & last_data[b][32 * q +: 32];
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 5; k++) begin
            word = word | ({32{own_sel[b][q][i][k]}} & wr_block[i][32 * k +: 32]);
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (q < 3) begin
            word = word | ({32{saved_sel[b][q][p][0]}} & wr_other[p][32 * q +: 32]);
          end
          if (q > 0) begin
            word = word | ({32{saved_sel[b][q][p][1]}} & wr_other[p][32 * (q - 1) +: 32]);
          end
        end
        loop_wr_data[b][32 * q +: 32] = word;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Loop bound
  // ---------------------------------------------------------------------

  // Every block written back is checked at the tile port against its own
  // read edge. P and Q, and every block of other segments, are read at edge
  // e and written at e + 7. P2 and Q2 of a long horizontal segment are read
  // at e - 1 and written at e + 8, nine edges. A block's words must leave
  // with their read addresses two cycles before its write edge, so a block
  // that is written late or not at all fires the check.
  logic [7:0] edge_count;
  logic [7:0] read_edge [3];
  logic [3:0] write_due [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= '0;
    end
    else begin
      edge_count <= edge_count + 8'd1;
    end
  end

  // d1_valid is high in cycle e + 1, after the array has taken P and Q
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (ring_load[e]) begin
        read_edge[e] <= edge_count - 8'd1;
      end
    end
  end

  function automatic logic [7:0] own_read(input logic [7:0] pair_read, input logic hlong, input int i);
    own_read = (hlong && outer_pair(i)) ? pair_read - 8'd1 : pair_read;
  endfunction

  function automatic logic [7:0] loop_edges(input logic hlong, input int i);
    loop_edges = (hlong && outer_pair(i)) ? 8'd9 : 8'd7;
  endfunction

  // Both words of block i of a segment presented to the tile in this cycle
  function automatic logic presented(input desc_t d, input int i, input logic [5:0] en,
                                     input logic [7:0] addr [6]);
    presented = 1'b1;
    for (int w = 0; w < 2; w++) begin
      if ((en & d.hot[2 * i + w]) == 6'd0) begin
        presented = 1'b0;
      end
      for (int b = 0; b < 6; b++) begin
        if (d.hot[2 * i + w][b] && addr[b] != d.addr[2 * i + w]) begin
          presented = 1'b0;
        end
      end
    end
  endfunction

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
    if (!rst_n) begin
      for (int e = 0; e < 3; e++) begin
        write_due[e] <= '0;
      end
    end
    else begin
      for (int e = 0; e < 3; e++) begin
        for (int i = 0; i < 4; i++) begin
          logic [7:0] read_at;
          read_at = own_read(read_edge[e], ring_desc[e].hlong, i);
          if (write_due[e][i] && 8'(edge_count + 8'd2) == 8'(read_at + loop_edges(ring_desc[e].hlong, i))) begin
            write_due[e][i] <= 1'b0;
            if (assert_armed) begin
              assert (presented(ring_desc[e], i, loop_wr_en, loop_wr_addr))
                else $error("slice_xpose: loop bound missed, block %0d read at edge %0d not written at edge %0d",
                            i, read_at, 8'(read_at + loop_edges(ring_desc[e].hlong, i)));
            end
          end
        end
        if (ring_load[e]) begin
          write_due[e] <= d1.valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (LINES == 2)
        else $error("slice_xpose: LINES = %0d is not supported, only 2", LINES);
      if (main_data_valid) begin
        assert (filter_out_valid)
          else $error("slice_xpose: filtered segment missing at its write-back");
      end
      for (int e = 0; e < 3; e++) begin
        assert (!(ring_load[e] && write_due[e] != 4'd0))
          else $error("slice_xpose: ring entry %0d reloaded before its blocks were written", e);
      end
    end
  end

endmodule
