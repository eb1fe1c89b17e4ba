// Configuration sets of the slice and the program loader.
// Command words pass a two-entry skid buffer and are decoded from its head.
// A header whose first register is a set register picks the set that holds
// its tag, or else a free set. It stalls while there is neither, and while
// the set with its tag is committed or still holds a unit, and then takes
// that set as it is released. A commit admits the units of one picture, and
// the set is released once every unit that it admitted has left. A stream
// start ends every commit of the stream before it. Program words go to
// slice_dec, which takes them only while it holds no unit.
module slice_cfg
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cfg_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [2:0]  cfg_std      [2],
  output logic [1:0]  cfg_order    [2],
  output logic [15:0] cfg_width    [2],
  output logic [15:0] cfg_height   [2],
  output logic [35:0] cfg_y_base   [2],
  output logic [35:0] cfg_cb_base  [2],
  output logic [35:0] cfg_cr_base  [2],
  output logic [15:0] cfg_pitch_y  [2],
  output logic [15:0] cfg_pitch_c  [2],
  output logic [3:0]  cfg_beta_off [2],
  output logic [3:0]  cfg_tc_off   [2],
  output logic [4:0]  cfg_cb_off   [2],
  output logic [4:0]  cfg_cr_off   [2],
  output logic [2:0]  cfg_sharp    [2],

  // Units admitted (slice_in) and units gone (slice_out)
  input  logic        admit_valid,
  input  logic        admit_set,
  input  logic        admit_last,
  input  logic        stream_head_valid,
  input  logic [3:0]  stream_head_tag,
  input  logic        unit_done_valid,
  input  logic        unit_done_set,

  output logic [1:0]  set_valid,
  output logic [3:0]  set_tag      [2],
  output logic        any_commit,

  output logic        prog_wr_valid,
  input  logic        prog_wr_ready,
  output logic [5:0]  prog_wr_addr,
  output logic [27:0] prog_wr_data
);

  // Register addresses
  localparam logic [8:0] ADDR_STD     = 9'h000;
  localparam logic [8:0] ADDR_SIZE    = 9'h001;
  localparam logic [8:0] ADDR_Y_BASE  = 9'h002;
  localparam logic [8:0] ADDR_CB_BASE = 9'h003;
  localparam logic [8:0] ADDR_CR_BASE = 9'h004;
  localparam logic [8:0] ADDR_PITCH   = 9'h005;
  localparam logic [8:0] ADDR_OFFSETS = 9'h006;
  localparam logic [8:0] ADDR_COMMIT  = 9'h00F;
  localparam logic [8:0] ADDR_PROGRAM = 9'h040;

  localparam int REGS = 7;

  // Input skid buffer
  // The slice mask (bits 62:55) is the top's business, so it is not kept
  logic        head_valid;
  logic [55:0] head_data;
  logic        skid_valid;
  logic [55:0] skid_data;
  logic [55:0] in_data;
  logic        head_pop;
  logic        in_take;
  logic        skid_valid_next;

  assign in_take = cfg_valid & cfg_ready;
  assign in_data = {cfg_data[63], cfg_data[54:0]};

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (head_pop) begin
        skid_valid_next = 1'b0;
      end
    end
    else begin
      if (in_take && head_valid && !head_pop) begin
        skid_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      cfg_ready <= !skid_valid_next;
      if (!head_valid || head_pop) begin
        head_valid <= skid_valid | in_take;
      end
    end
  end

  logic head_load;
  logic skid_load;
  logic head_clock;
  logic skid_clock;

  assign head_load = (!head_valid || head_pop) && (skid_valid || in_take);
  assign skid_load = in_take && head_valid && !head_pop;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_en),
    .gclk    (head_clock)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // Word fields
  logic       head_is_header;
  logic [7:0] header_addr;
  logic [3:0] header_tag;
  logic [7:0] header_length;
  logic       header_needs_set;

  assign head_is_header = head_data[55];
  assign header_addr = head_data[54:47];
  assign header_tag = head_data[46:43];
  assign header_length = head_data[42:35];
  assign header_needs_set = header_addr < 8'h40;

  // Set state
  logic [1:0] set_taken;
  logic [1:0] set_busy;
  logic [1:0] set_release;
  logic [1:0] tag_match;
  logic       match_any;
  logic       match_busy;
  logic       match_set;
  logic       free_any;
  logic       free_set;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tag_match[s] = set_taken[s] & (set_tag[s] == header_tag);
    end
  end

  assign match_any = |tag_match;
  assign match_busy = |(tag_match & set_busy & ~set_release);
  assign match_set = tag_match[1] & !tag_match[0];
  assign free_any = !(&set_taken);
  assign free_set = set_taken[0];

  // Packet state
  logic       packet_open;
  logic [8:0] packet_addr;
  logic [7:0] packet_left;
  logic       packet_set;

  logic header_take;
  logic header_allocates;
  logic payload_take;
  logic payload_is_program;

  assign payload_is_program = packet_addr[8:6] == ADDR_PROGRAM[8:6];

  // A set that is committed or holds a unit is never written. Its header
  // waits, and takes the set again, uncommitted, in the cycle of its release.
  // A refused set counts as not committed, so its STD can still be rewritten.
  always_comb begin
    header_take = 1'b0;
    header_allocates = 1'b0;
    payload_take = 1'b0;
    prog_wr_valid = 1'b0;
    if (head_valid && head_is_header) begin
      if (!header_needs_set || (match_any && !match_busy)) begin
        header_take = 1'b1;
      end
      else if (!match_any && free_any) begin
        header_take = 1'b1;
        header_allocates = 1'b1;
      end
    end
    if (head_valid && !head_is_header && packet_open) begin
      if (payload_is_program) begin
        prog_wr_valid = 1'b1;
        payload_take = prog_wr_ready;
      end
      else begin
        payload_take = 1'b1;
      end
    end
  end

  // Payload words with no open packet are dropped
  assign head_pop = header_take | payload_take | (head_valid & !head_is_header & !packet_open);

  assign prog_wr_addr = packet_addr[5:0];
  assign prog_wr_data = head_data[27:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end
    else if (header_take) begin
      packet_open <= header_length != 8'd0;
    end
    else if (payload_take && packet_left == 8'd1) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      packet_addr <= {1'b0, header_addr};
      packet_left <= header_length;
      packet_set <= match_any ? match_set : free_set;
    end
    else if (payload_take) begin
      packet_addr <= packet_addr + 9'd1;
      packet_left <= packet_left - 8'd1;
    end
  end

  // Set allocation, commit and release
  logic       set_write;
  logic       commit_write;
  logic [1:0] set_committed;
  logic [1:0] set_refused;
  logic [1:0] set_accepted;
  logic [1:0] set_ended;
  logic       commit_last;
  logic [1:0] stream_first;
  logic [1:0] stream_old;
  logic [3:0] set_units [2];

  assign set_write = payload_take & !payload_is_program;
  assign commit_write = set_write & (packet_addr == ADDR_COMMIT);

  // A commit ends when its picture's bottom-right unit is admitted, and the
  // set is released when the last unit that it admitted has left.
  for (genvar s = 0; s < 2; s++) begin : g_use
    assign set_busy[s] = set_accepted[s] | (set_units[s] != 4'd0);
    assign set_release[s] = set_ended[s] & (set_units[s] == 4'd0);
  end

  // While a header with the stream start waits in slice_in, every commit
  // ends but the one with its tag and any made after that one. The pictures
  // of the ended commits never come: the one that the pipe cut, and those
  // that the host committed ahead for the stream before.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign stream_first[s] = set_committed[s] & (set_tag[s] == stream_head_tag);
    assign stream_old[s] = stream_head_valid & set_committed[s] & !stream_first[s]
                           & !(stream_first[1-s] & (commit_last == 1'(s)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_taken <= 2'b00;
      set_committed <= 2'b00;
      set_ended <= 2'b00;
      commit_last <= 1'b0;
      set_units[0] <= 4'd0;
      set_units[1] <= 4'd0;
      any_commit <= 1'b0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        if (set_release[s]) begin
          set_taken[s] <= header_take & header_needs_set & tag_match[s];
          set_committed[s] <= 1'b0;
          set_ended[s] <= 1'b0;
        end
        else begin
          if (header_allocates && free_set == s[0]) begin
            set_taken[s] <= 1'b1;
          end
          else if (commit_write && packet_set == s[0]) begin
            set_committed[s] <= 1'b1;
          end
          if (admit_valid && admit_set == s[0] && admit_last) begin
            set_ended[s] <= 1'b1;
          end
          if (stream_old[s]) begin
            set_ended[s] <= 1'b1;
          end
        end
        set_units[s] <= set_units[s] + {3'd0, admit_valid && admit_set == s[0]}
                        - {3'd0, unit_done_valid && unit_done_set == s[0]};
      end
      if (commit_write) begin
        commit_last <= packet_set;
      end
      // A refused set is not a commit, so readiness waits for an accepted one
      if (|set_valid) begin
        any_commit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (header_allocates && free_set == s[0]) begin
        set_tag[s] <= header_tag;
      end
    end
  end

  // H.264 and VP9 are walked only in raster order, so a set that pairs them
  // with a 128x128 order starts no unit until STD is rewritten. The pipe
  // stalls at that picture rather than the slice writing wrong samples.
  assign set_accepted = set_committed & ~set_refused;
  assign set_valid = set_accepted & ~set_ended;

  // Assertions judge nothing until the module has seen reset. Nothing but
  // the assertions reads this flag, so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      assert (!(unit_done_valid && set_units[unit_done_set] == 4'd0))
        else $error("slice_cfg: a unit leaves a set that holds no unit");
      assert (!(admit_valid && (!set_valid[admit_set] || set_units[admit_set] == 4'd15)))
        else $error("slice_cfg: a unit is admitted under a set that is not open or is full");
    end
  end

  // Set registers, one clock gate for each register of a set
  logic [REGS-1:0] reg_write [2];
  logic [REGS-1:0] reg_clock [2];
  logic [8:0]      reg_addr  [REGS];

  assign reg_addr[0] = ADDR_STD;
  assign reg_addr[1] = ADDR_SIZE;
  assign reg_addr[2] = ADDR_Y_BASE;
  assign reg_addr[3] = ADDR_CB_BASE;
  assign reg_addr[4] = ADDR_CR_BASE;
  assign reg_addr[5] = ADDR_PITCH;
  assign reg_addr[6] = ADDR_OFFSETS;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar r = 0; r < REGS; r++) begin : g_reg
      assign reg_write[s][r] = set_write & (packet_set == 1'(s)) & (packet_addr == reg_addr[r]);

      clock_gate u_gate (
        .clk     (clk),
        .en      (reg_write[s][r]),
        .test_en (test_en),
        .gclk    (reg_clock[s][r])
      );
    end

    logic [2:0]  std_q;
    logic [1:0]  order_q;
    logic [15:0] width_q;
    logic [15:0] height_q;
    logic [35:0] y_base_q;
    logic [35:0] cb_base_q;
    logic [35:0] cr_base_q;
    logic [15:0] pitch_y_q;
    logic [15:0] pitch_c_q;
    logic [3:0]  beta_off_q;
    logic [3:0]  tc_off_q;
    logic [4:0]  cb_off_q;
    logic [4:0]  cr_off_q;
    logic [2:0]  sharp_q;

    always_ff @(posedge reg_clock[s][0]) begin
      std_q <= head_data[2:0];
      order_q <= head_data[4:3];
    end

    always_ff @(posedge reg_clock[s][1]) begin
      width_q <= head_data[15:0];
      height_q <= head_data[31:16];
    end

    always_ff @(posedge reg_clock[s][2]) begin
      y_base_q <= head_data[35:0];
    end

    always_ff @(posedge reg_clock[s][3]) begin
      cb_base_q <= head_data[35:0];
    end

    always_ff @(posedge reg_clock[s][4]) begin
      cr_base_q <= head_data[35:0];
    end

    always_ff @(posedge reg_clock[s][5]) begin
      pitch_y_q <= head_data[15:0];
      pitch_c_q <= head_data[31:16];
    end

    always_ff @(posedge reg_clock[s][6]) begin
      beta_off_q <= head_data[3:0];
      tc_off_q <= head_data[7:4];
      cb_off_q <= head_data[12:8];
      cr_off_q <= head_data[17:13];
      sharp_q <= head_data[20:18];
    end

    assign set_refused[s] = order_q != ORDER_RASTER && (std_q == STD_H264 || std_q == STD_VP9);

    assign cfg_std[s] = std_q;
    assign cfg_order[s] = order_q;
    assign cfg_width[s] = width_q;
    assign cfg_height[s] = height_q;
    assign cfg_y_base[s] = y_base_q;
    assign cfg_cb_base[s] = cb_base_q;
    assign cfg_cr_base[s] = cr_base_q;
    assign cfg_pitch_y[s] = pitch_y_q;
    assign cfg_pitch_c[s] = pitch_c_q;
    assign cfg_beta_off[s] = beta_off_q;
    assign cfg_tc_off[s] = tc_off_q;
    assign cfg_cb_off[s] = cb_off_q;
    assign cfg_cr_off[s] = cr_off_q;
    assign cfg_sharp[s] = sharp_q;
  end

endmodule
