// Self-checking testbench of dbf_slice

`include "dbf_bench.svh"

module dbf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_bench_pkg::*;

  // The array width is not seen at the ports, so it stands here as a
  // constant and must follow LINES of the slice
  localparam int ARRAY_LINES = 2;

  localparam longint IDLE_LIMIT = 40000;
  localparam int DRAIN_CYCLES = 400;
  localparam int SHOWN_MISMATCHES = 6;

  // A refused set is lifted only after this many cycles without a transfer
  // on any channel. It is longer than a unit's walk, so a slice that had
  // taken the refused unit would have moved a block by then.
  localparam longint REFUSAL_WAIT = 3000;

  logic         clk;
  logic         rst_n;

  logic         blk_valid;
  logic         blk_ready;
  logic         blk_start;
  logic [159:0] blk_data;
  logic         side_valid;
  logic         side_ready;
  logic [63:0]  side_data;
  logic         line_valid;
  logic         line_ready;
  logic [159:0] line_data;
  logic         out_valid;
  logic         out_ready;
  logic [159:0] out_data;
  logic [35:0]  out_addr;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [63:0]  cfg_data;
  logic [3:0]   scan_out;

  dbf_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_start  (blk_start),
    .blk_data   (blk_data),
    .side_valid (side_valid),
    .side_ready (side_ready),
    .side_data  (side_data),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_data   (cfg_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // Run options
  string       test;
  int unsigned seed;
  bit          stall;
  real         period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stall = $test$plusargs("stall=1");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8417;
  end

  // Clock
  initial begin
    clk = 1'b0;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pipe, line store and host
  int          phase;
  logic        enable;
  logic        pipe_all_sent;
  logic        pipe_lines_done;
  logic [15:0] pipe_released;
  logic        pipe_progress;
  logic        host_all_sent;
  logic [7:0]  committed;
  logic        refusing;
  logic [3:0]  refused_tag;
  logic        lift_hold;
  logic        host_progress;
  int          cuts_over;
  logic [MAX_WAITS-1:0] waits_met;

  dbf_bench_pipe #(.INDEX(0), .IN_TOP(1'b0)) u_pipe (
    .clk         (clk),
    .phase       (phase),
    .enable      (enable),
    .stall       (stall),
    .seed        (seed),
    .open_units  (MAX_UNITS),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_start   (blk_start),
    .blk_data    (blk_data),
    .side_valid  (side_valid),
    .side_ready  (side_ready),
    .side_data   (side_data),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .cuts_over   (cuts_over),
    .all_sent    (pipe_all_sent),
    .lines_done  (pipe_lines_done),
    .released    (pipe_released),
    .progress    (pipe_progress)
  );

  dbf_bench_host #(.IN_TOP(1'b0)) u_host (
    .clk            (clk),
    .phase          (phase),
    .enable         (enable),
    .stall          (stall),
    .seed           (seed),
    .released       ({{7{16'hffff}}, pipe_released}),
    .lift_hold      (lift_hold),
    .commit_hold    (1'b0),
    .waits_met      (waits_met),
    .valid          (cfg_valid),
    .ready          (cfg_ready),
    .data           (cfg_data),
    .all_sent       (host_all_sent),
    .committed      (committed),
    .refusing       (refusing),
    .refused_tag    (refused_tag),
    .pending_commit (),
    .pending_tag    (),
    .progress       (host_progress)
  );

  dbf_bench_expect #(.MAX(1 << 15)) u_expect ();

  // Pin history, sampled at each rising edge: bit i is rst_n i+1 edges ago
  logic [2:0] rst_history;
  logic       armed;
  logic       exempt;
  longint     cycle;

  initial begin
    rst_history = '1;
    armed = 1'b0;
    cycle = 0;
  end

  assign exempt = !rst_n || !rst_history[0];

  // Protocol at every port
  dbf_bench_port_check #(.NAME("blk"), .WIDTH(161)) u_check_blk (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (blk_valid), .ready (blk_ready), .data ({blk_start, blk_data}));
  dbf_bench_port_check #(.NAME("side"), .WIDTH(64)) u_check_side (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (side_valid), .ready (side_ready), .data (side_data));
  dbf_bench_port_check #(.NAME("cfg"), .WIDTH(64)) u_check_cfg (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (cfg_valid), .ready (cfg_ready), .data (cfg_data));
  dbf_bench_port_check #(.NAME("line"), .WIDTH(160)) u_check_line (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (line_valid), .ready (line_ready), .data (line_data));
  dbf_bench_port_check #(.NAME("out"), .WIDTH(196)) u_check_out (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (out_valid), .ready (out_ready), .data ({out_addr, out_data}));

  // scan_out is not judged here. The RTL ties it low, but the same bench runs
  // on the final netlist, where the flow has stitched the chains and
  // scan_out carries each chain's last flop in functional mode too. The
  // chains are checked by the scan shift simulation of the netlists.

  // Outputs in and around reset. The slice registers rst_n before its first
  // use, so its outputs are low after every edge that follows an edge with
  // rst_n low, and cfg_ready rises at the second edge with rst_n high.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      armed <= 1'b1;
    rst_history <= {rst_history[1:0], rst_n};

    if (armed && !rst_history[1]) begin
      assert (!blk_ready && !side_ready && !cfg_ready && !line_valid && !out_valid)
      else
        fail_now("a valid or ready output is high after the second edge in reset or the first edge out of it");
    end
    if (armed && rst_history == 3'b011) begin
      assert (cfg_ready)
      else
        fail_now("cfg_ready is not high after the second edge out of reset");
    end
    if (armed && rst_history[0]) begin
      assert (!$isunknown({blk_ready, side_ready, cfg_ready, line_valid, out_valid}))
      else
        fail_now("a valid or ready output is unknown after reset");
      assert (committed[0] || (!blk_ready && !side_ready))
      else
        fail_now("blk_ready or side_ready rose before the first commit");
    end
  end

  // Output blocks against the expected picture
  string  mismatches [$];
  longint fail_at;
  bit     finished;

  initial begin
    fail_at = 0;
    finished = 1'b0;
  end

  function automatic void fail_now(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL: test %s: %s", test, reason);
    foreach (mismatches[i])
      $display("  %s", mismatches[i]);
    $finish;
  endfunction

  function automatic void mismatch(string text);
    if (mismatches.size() < SHOWN_MISMATCHES)
      mismatches.push_back(text);
    if (fail_at == 0)
      fail_at = cycle + 2000;
  endfunction

  // Cut pictures. Writes at a cut picture's addresses that the case does not
  // expect are counted, and so are line words after its regular parts.
  logic [319:0] cut_words [0:MAX_CUTS-1];
  int           cut_total;
  int           cut_blocks [0:MAX_CUTS-1];
  bit           cut_seen [logic [35:0]];

  initial begin
    cut_total = 0;
    cuts_over = 0;
  end

  function automatic int cut_of(logic [35:0] address);
    for (int c = 0; c < cut_total; c++)
      if (address >= cut_words[c][71:36] && address < cut_words[c][35:0])
        return c;
    return -1;
  endfunction

  // Host waits: kind 1 holds a command word until the expected blocks
  // from a to a + b have been written, kind 2 until the pipe has sent b
  // blocks of its unit a
  logic [63:0] wait_words [0:MAX_WAITS-1];
  int          wait_seen  [0:MAX_WAITS-1];
  logic [MAX_WAITS-1:0] last_met;

  initial begin
    for (int w = 0; w < MAX_WAITS; w++) begin
      wait_words[w] = '0;
      wait_seen[w] = 0;
    end
    waits_met = '0;
    last_met = '0;
  end

  always @(posedge clk) begin
    for (int w = 0; w < MAX_WAITS; w++)
      if (waits_met[w] && !last_met[w])
        $display("command word %0d released at cycle %0d", wait_words[w][59:40], cycle);
    last_met <= waits_met;
    for (int w = 0; w < MAX_WAITS; w++)
      case (wait_words[w][63:60])
        4'd1: waits_met[w] <= wait_seen[w] >= int'(wait_words[w][19:0]);
        4'd2: waits_met[w] <= phase >= 2 && (u_pipe.block_unit > int'(wait_words[w][39:20])
                                             || (u_pipe.block_unit == int'(wait_words[w][39:20])
                                                 && u_pipe.block_item >= int'(wait_words[w][19:0])));
        default: waits_met[w] <= 1'b0;
      endcase
  end

  always @(posedge clk) begin
    int i;
    int c;
    if (phase >= 2 && out_valid && out_ready) begin
      i = u_expect.find(out_addr);
      c = cut_of(out_addr);
      if (i >= 0 && !u_expect.seen[i]) begin
        for (int w = 0; w < MAX_WAITS; w++)
          if (wait_words[w][63:60] == 4'd1 && i >= int'(wait_words[w][39:20])
              && i < int'(wait_words[w][39:20] + wait_words[w][19:0]))
            wait_seen[w]++;
        while (cuts_over < cut_total && i >= int'(cut_words[cuts_over][87:72]))
          cuts_over++;
      end
      if (i < 0 && c >= 0 && cut_seen.exists(out_addr))
        mismatch($sformatf("address %h of a cut picture: written a second time, got %h", out_addr, out_data));
      else if (i < 0 && c >= 0) begin
        cut_blocks[c]++;
        cut_seen[out_addr] = 1'b1;
      end
      else if (i < 0)
        mismatch($sformatf("address %h: no block expected, got %h", out_addr, out_data));
      else if (u_expect.seen[i])
        mismatch($sformatf("address %h: written a second time, got %h", out_addr, out_data));
      else if (u_expect.blocks[i][159:0] != out_data)
        mismatch($sformatf("address %h: expected %h, got %h", out_addr, u_expect.blocks[i][159:0], out_data));
      if (i >= 0)
        u_expect.mark(i);
    end
    if (fail_at != 0 && (cycle >= fail_at || mismatches.size() >= SHOWN_MISMATCHES))
      fail_now("output blocks differ from the expected picture");
  end

  // Refused sets. From the refused commit until STD is rewritten, the pipe
  // must not get past the first unit of the refused tag, and the host holds
  // the rewrite until every channel has been quiet for REFUSAL_WAIT cycles.
  // A refused set counts as not committed, so if no other set has been
  // committed since reset, blk_ready and side_ready must stay low as well.
  // That miss is reported at the end, so that the lift and any later
  // refusal are still checked.
  int     refused_unit;
  longint refusal_start;
  longint quiet;
  logic   any_transfer;
  logic   granted;
  string  ready_miss;

  initial begin
    refused_unit = -1;
    refusal_start = 0;
    quiet = 0;
    granted = 1'b0;
    ready_miss = "";
  end

  assign any_transfer = (blk_valid && blk_ready) || (side_valid && side_ready)
                        || (line_valid && line_ready) || (out_valid && out_ready);
  assign lift_hold = !(refusing && quiet >= REFUSAL_WAIT);

  always @(posedge clk) begin
    granted <= committed[0] && (granted || !refusing);
    if (refusing && !granted && (blk_ready || side_ready) && ready_miss == "")
      ready_miss = $sformatf("blk_ready %b and side_ready %b at cycle %0d under a refused set, with no other set committed since reset",
                             blk_ready, side_ready, cycle);

    if (!refusing) begin
      if (refused_unit >= 0)
        $display("set of tag %0d refused for %0d cycles, unit %0d held at %s", refused_tag,
                 cycle - refusal_start, refused_unit, u_pipe.status());
      refused_unit <= -1;
      quiet <= 0;
    end else begin
      if (refused_unit < 0) begin
        refused_unit <= u_pipe.first_unit_of_tag(int'(refused_tag));
        refusal_start <= cycle;
      end else if (u_pipe.block_unit > refused_unit || u_pipe.side_unit > refused_unit) begin
        fail_now($sformatf("unit %0d of refused tag %0d was taken in full; %s", refused_unit, refused_tag,
                           u_pipe.status()));
      end
      quiet <= any_transfer ? 0 : quiet + 1;
    end
  end

  logic [31:0] random_out;

  initial
    random_out = 32'h1;

  always @(posedge clk) begin
    if (phase == 0)
      random_out <= seed_random(seed, 200);
    else
      random_out <= next_random(random_out);
    out_ready <= (phase != 0) && (!stall || random_out % 100 < stall_duty(cycle + 1100, READY_PERCENT));
  end

  // Watchdog
  longint idle;
  longint cycle_limit;

  initial begin
    idle = 0;
    cycle_limit = 200000;
  end

  always @(posedge clk) begin
    if (pipe_progress || host_progress || (out_valid && out_ready))
      idle <= 0;
    else
      idle <= idle + 1;
    if (idle > IDLE_LIMIT)
      fail_now($sformatf("no transfer for %0d cycles; %s; %s; %0d of %0d blocks out%s", IDLE_LIMIT,
                         u_pipe.status(), u_host.status(), u_expect.seen_total, u_expect.total,
                         u_expect.missing(4)));
    if (cycle > cycle_limit)
      fail_now($sformatf("past the cycle limit of %0d; %s; %s; %0d of %0d blocks out", cycle_limit,
                         u_pipe.status(), u_host.status(), u_expect.seen_total, u_expect.total));
  end

  // Sequence of a run. Reset moves on falling edges, away from the edges
  // where the slice samples it.
  task automatic enter_reset();
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  // The pipe and host offer their first words on the last edge in reset, so
  // they wait at the ports through the first cycle after reset ends
  task automatic leave_reset(int next_phase);
    @(negedge clk);
    phase = next_phase;
    repeat (3) @(posedge clk);
    @(negedge clk);
    enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Files of one checked stream: the case's own, or a part after a reset
  logic [31:0] counts [0:15];
  logic [31:0] measured [0:15];

  task automatic load_stream(int which);
    string reason;
    string folder;
    folder = case_folder(which);
    for (int i = 0; i < 16; i++) begin
      counts[i] = '0;
      measured[i] = '0;
    end
    if (!file_exists({folder, "counts.hex"}))
      fail_now($sformatf("missing case file %scounts.hex", folder));
    $readmemh({folder, "counts.hex"}, counts);
    if (file_exists({folder, "measure.hex"}))
      $readmemh({folder, "measure.hex"}, measured);
    if (counts[7] != 1)
      fail_now($sformatf("counts.hex gives %0d pipes, a slice case has one", counts[7]));
    reason = u_expect.load({folder, "expect.hex"}, int'(counts[5]));
    if (reason != "")
      fail_now(reason);
    cycle_limit = cycle + 100000 + 12000 * longint'(counts[3]);

    cut_total = 0;
    cuts_over = 0;
    cut_seen.delete();
    for (int c = 0; c < MAX_CUTS; c++) begin
      cut_words[c] = '0;
      cut_blocks[c] = 0;
    end
    if (file_exists({folder, "cut.hex"})) begin
      $readmemh({folder, "cut.hex"}, cut_words);
      while (cut_total < MAX_CUTS && cut_words[cut_total][35:0] != 0)
        cut_total++;
    end
    for (int w = 0; w < MAX_WAITS; w++) begin
      wait_words[w] = '0;
      wait_seen[w] = 0;
    end
    if (file_exists({folder, "waits.hex"}))
      $readmemh({folder, "waits.hex"}, wait_words);
  endtask

  initial begin
    bit     has_before;
    longint settle;
    int     which;
    int     longest;
    int     worst;

    rst_n = 1'b0;
    phase = 0;
    enable = 1'b0;
    repeat (4) @(posedge clk);
    which = 2;
    load_stream(which);

    // Cut stream, then a reset in mid-unit and mid-packet
    has_before = file_exists({case_folder(1), "counts.hex"});
    if (has_before) begin
      leave_reset(1);
      settle = 0;
      while (!(pipe_all_sent && host_all_sent) && settle < 6000) begin
        @(posedge clk);
        settle = (pipe_progress || host_progress) ? 0 : settle + 1;
      end
      repeat (3) @(posedge clk);
      $display("reset at cycle %0d: %s; %s", cycle, u_pipe.status(), u_host.status());
      enter_reset();
      repeat (4) @(posedge clk);
    end

    // The case's stream, then each part in a folder of its own after a reset
    forever begin
      leave_reset(which);
      forever begin
        @(posedge clk);
        if (pipe_all_sent && host_all_sent && pipe_lines_done && u_expect.seen_total == u_expect.total)
          break;
      end

      // No extra beat may follow
      repeat (DRAIN_CYCLES) @(posedge clk);
      @(negedge clk);
      if (fail_at != 0)
        fail_now("output blocks differ from the expected picture");
      if (!cfg_ready)
        fail_now("cfg_ready is low with every unit out and no command pending");
      if (ready_miss != "")
        fail_now(ready_miss);
      for (int c = 0; c < cut_total; c++) begin
        $display("cut picture %0d: %0d blocks and %0d line words besides its own", c, cut_blocks[c],
                 u_pipe.cut_lines[c]);
        if (cut_blocks[c] > int'(cut_words[c][143:128]))
          fail_now($sformatf("cut picture %0d: %0d blocks at its addresses beyond those expected, the bound is %0d", c,
                             cut_blocks[c], cut_words[c][143:128]));
        if (u_pipe.cut_lines[c] > int'(cut_words[c][159:144]))
          fail_now($sformatf("cut picture %0d: %0d line words beyond its own, the bound is %0d", c,
                             u_pipe.cut_lines[c], cut_words[c][159:144]));
      end
      if (!file_exists({case_folder(which + 1), "counts.hex"}))
        break;
      $display("%s: %0d blocks checked, %0d units, reset at cycle %0d", case_folder(which), u_expect.total,
               counts[3], cycle);
      enter_reset();
      repeat (4) @(posedge clk);
      which++;
      load_stream(which);
    end

    // Each measured picture gives its longest interval, and the workload's
    // figure is the worst of them
    worst = 0;
    for (int i = 0; i < 16; i++)
      if (measured[i][11:0] != 0) begin
        if (measured[i][11:0] < 4)
          fail_now($sformatf("measured picture %0d has fewer than four units, so there is no unit interval to measure", i));
        longest = u_pipe.longest_interval(int'(measured[i][23:12]), int'(measured[i][11:0]));
        if (longest > worst)
          worst = longest;
      end
    if (test == "workload" && worst == 0)
      fail_now("the workload measures no picture");
    if (!finished) begin
      for (int i = 0; i < 16; i++)
        if (measured[i][11:0] != 0) begin
          longest = u_pipe.longest_interval(int'(measured[i][23:12]), int'(measured[i][11:0]));
          $display("%s order %0d picture, units %0d to %0d, intervals%s, longest %0d",
                   STANDARD_NAMES[measured[i][30:28]], measured[i][27:24], measured[i][23:12],
                   measured[i][23:12] + measured[i][11:0] - 1,
                   u_pipe.intervals(int'(measured[i][23:12]), int'(measured[i][11:0])), longest);
          if (test != "workload")
            $display("FIGURE order%0d_unit_cycles %0d", measured[i][27:24], longest);
        end
      if (test == "workload") begin
        $display("FIGURE unit_cycles %0d", worst);
        $display("FIGURE array_lines %0d", ARRAY_LINES);
      end
      $display("%0d blocks checked, %0d units, %0d cycles", u_expect.total, counts[3], cycle);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
