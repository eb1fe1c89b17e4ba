// Self-checking testbench of dbf_top

`include "dbf_bench.svh"

module dbf_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_bench_pkg::*;

  // The array width is not seen at the ports, so it stands here as a
  // constant and must follow LINES of the slice
  localparam int ARRAY_LINES = 2;

  localparam longint IDLE_LIMIT = 40000;
  localparam int DRAIN_CYCLES = 400;
  localparam int SHOWN_MISMATCHES = 6;

  // With +hold=1 a commit to slices that already hold a set waits for this
  // many cycles without a transfer. That is longer than a unit's walk, so a
  // slice that started a unit under the written set would have taken it.
  localparam longint COMMIT_WAIT = 3000;

  logic         clk;
  logic         rst_n;

  logic         blk_valid  [0:7];
  logic         blk_ready  [0:7];
  logic         blk_start  [0:7];
  logic [159:0] blk_data   [0:7];
  logic         side_valid [0:7];
  logic         side_ready [0:7];
  logic [63:0]  side_data  [0:7];
  logic         line_valid [0:7];
  logic         line_ready [0:7];
  logic [159:0] line_data  [0:7];
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         fbw_valid  [0:1];
  logic         fbw_ready  [0:1];
  logic [35:0]  fbw_addr   [0:1];
  logic [255:0] fbw_data   [0:1];
  logic [33:0]  scan_out;

  dbf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pipe0_blk_valid    (blk_valid[0]),
    .pipe0_blk_ready    (blk_ready[0]),
    .pipe0_blk_start    (blk_start[0]),
    .pipe0_blk_data     (blk_data[0]),
    .pipe0_side_valid   (side_valid[0]),
    .pipe0_side_ready   (side_ready[0]),
    .pipe0_side_data    (side_data[0]),
    .pipe0_line_valid   (line_valid[0]),
    .pipe0_line_ready   (line_ready[0]),
    .pipe0_line_data    (line_data[0]),
    .pipe1_blk_valid    (blk_valid[1]),
    .pipe1_blk_ready    (blk_ready[1]),
    .pipe1_blk_start    (blk_start[1]),
    .pipe1_blk_data     (blk_data[1]),
    .pipe1_side_valid   (side_valid[1]),
    .pipe1_side_ready   (side_ready[1]),
    .pipe1_side_data    (side_data[1]),
    .pipe1_line_valid   (line_valid[1]),
    .pipe1_line_ready   (line_ready[1]),
    .pipe1_line_data    (line_data[1]),
    .pipe2_blk_valid    (blk_valid[2]),
    .pipe2_blk_ready    (blk_ready[2]),
    .pipe2_blk_start    (blk_start[2]),
    .pipe2_blk_data     (blk_data[2]),
    .pipe2_side_valid   (side_valid[2]),
    .pipe2_side_ready   (side_ready[2]),
    .pipe2_side_data    (side_data[2]),
    .pipe2_line_valid   (line_valid[2]),
    .pipe2_line_ready   (line_ready[2]),
    .pipe2_line_data    (line_data[2]),
    .pipe3_blk_valid    (blk_valid[3]),
    .pipe3_blk_ready    (blk_ready[3]),
    .pipe3_blk_start    (blk_start[3]),
    .pipe3_blk_data     (blk_data[3]),
    .pipe3_side_valid   (side_valid[3]),
    .pipe3_side_ready   (side_ready[3]),
    .pipe3_side_data    (side_data[3]),
    .pipe3_line_valid   (line_valid[3]),
    .pipe3_line_ready   (line_ready[3]),
    .pipe3_line_data    (line_data[3]),
    .pipe4_blk_valid    (blk_valid[4]),
    .pipe4_blk_ready    (blk_ready[4]),
    .pipe4_blk_start    (blk_start[4]),
    .pipe4_blk_data     (blk_data[4]),
    .pipe4_side_valid   (side_valid[4]),
    .pipe4_side_ready   (side_ready[4]),
    .pipe4_side_data    (side_data[4]),
    .pipe4_line_valid   (line_valid[4]),
    .pipe4_line_ready   (line_ready[4]),
    .pipe4_line_data    (line_data[4]),
    .pipe5_blk_valid    (blk_valid[5]),
    .pipe5_blk_ready    (blk_ready[5]),
    .pipe5_blk_start    (blk_start[5]),
    .pipe5_blk_data     (blk_data[5]),
    .pipe5_side_valid   (side_valid[5]),
    .pipe5_side_ready   (side_ready[5]),
    .pipe5_side_data    (side_data[5]),
    .pipe5_line_valid   (line_valid[5]),
    .pipe5_line_ready   (line_ready[5]),
    .pipe5_line_data    (line_data[5]),
    .pipe6_blk_valid    (blk_valid[6]),
    .pipe6_blk_ready    (blk_ready[6]),
    .pipe6_blk_start    (blk_start[6]),
    .pipe6_blk_data     (blk_data[6]),
    .pipe6_side_valid   (side_valid[6]),
    .pipe6_side_ready   (side_ready[6]),
    .pipe6_side_data    (side_data[6]),
    .pipe6_line_valid   (line_valid[6]),
    .pipe6_line_ready   (line_ready[6]),
    .pipe6_line_data    (line_data[6]),
    .pipe7_blk_valid    (blk_valid[7]),
    .pipe7_blk_ready    (blk_ready[7]),
    .pipe7_blk_start    (blk_start[7]),
    .pipe7_blk_data     (blk_data[7]),
    .pipe7_side_valid   (side_valid[7]),
    .pipe7_side_ready   (side_ready[7]),
    .pipe7_side_data    (side_data[7]),
    .pipe7_line_valid   (line_valid[7]),
    .pipe7_line_ready   (line_ready[7]),
    .pipe7_line_data    (line_data[7]),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .fbw0_valid         (fbw_valid[0]),
    .fbw0_ready         (fbw_ready[0]),
    .fbw0_addr          (fbw_addr[0]),
    .fbw0_data          (fbw_data[0]),
    .fbw1_valid         (fbw_valid[1]),
    .fbw1_ready         (fbw_ready[1]),
    .fbw1_addr          (fbw_addr[1]),
    .fbw1_data          (fbw_data[1]),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (34'b0),
    .scan_out           (scan_out)
  );

  // Run options
  string       test;
  int unsigned seed;
  bit          stall;
  bit          hold;
  real         period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "top_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stall = $test$plusargs("stall=1");
    hold = $test$plusargs("hold=1");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8417;
  end

  // Clock
  initial begin
    clk = 1'b0;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pipes, line stores and host
  int               phase;
  logic             enable;
  logic [7:0]       pipe_all_sent;
  logic [7:0]       pipe_lines_done;
  logic [7:0][15:0] pipe_released;
  logic [7:0]       pipe_progress;
  logic             host_all_sent;
  logic [7:0]       committed;
  logic [7:0]       pending_commit;
  logic [3:0]       pending_tag;
  logic             commit_hold;
  logic             host_progress;
  int               open_units [0:7];

  for (genvar p = 0; p < 8; p++) begin : gen_pipe
    dbf_bench_pipe #(.INDEX(p), .IN_TOP(1'b1)) u_pipe (
      .clk         (clk),
      .phase       (phase),
      .enable      (enable),
      .stall       (stall),
      .seed        (seed),
      .open_units  (open_units[p]),
      .blk_valid   (blk_valid[p]),
      .blk_ready   (blk_ready[p]),
      .blk_start   (blk_start[p]),
      .blk_data    (blk_data[p]),
      .side_valid  (side_valid[p]),
      .side_ready  (side_ready[p]),
      .side_data   (side_data[p]),
      .line_valid  (line_valid[p]),
      .line_ready  (line_ready[p]),
      .line_data   (line_data[p]),
      .cuts_over   (0),
      .all_sent    (pipe_all_sent[p]),
      .lines_done  (pipe_lines_done[p]),
      .released    (pipe_released[p]),
      .progress    (pipe_progress[p])
    );
  end

  dbf_bench_host #(.IN_TOP(1'b1)) u_host (
    .clk            (clk),
    .phase          (phase),
    .enable         (enable),
    .stall          (stall),
    .seed           (seed),
    .released       (pipe_released),
    .lift_hold      (1'b0),
    .commit_hold    (commit_hold),
    .waits_met      ('0),
    .valid          (cmd_valid),
    .ready          (cmd_ready),
    .data           (cmd_data),
    .all_sent       (host_all_sent),
    .committed      (committed),
    .refusing       (),
    .refused_tag    (),
    .pending_commit (pending_commit),
    .pending_tag    (pending_tag),
    .progress       (host_progress)
  );

  dbf_bench_expect #(.MAX(1 << 18)) u_expect ();

  // Pin history, sampled at each rising edge: bit i is the pin i+1 edges ago
  logic [7:0] rst_history;
  logic       armed;
  logic       exempt;
  logic       held_in_reset;
  longint     cycle;

  initial begin
    rst_history = '1;
    armed = 1'b0;
    cycle = 0;
  end

  // The pin is asynchronous, and the top registers it three times before a
  // slice port, where the slice registers it once more. The outputs are
  // therefore held low from the fifth edge that samples the pin low through
  // the second edge that samples it high.
  assign held_in_reset = rst_history[4:0] == 5'b0 || rst_history[5:1] == 5'b0 || rst_history[6:2] == 5'b0;
  assign exempt = !rst_n || rst_history[6:0] != 7'h7f;

  // Protocol at every port
  for (genvar p = 0; p < 8; p++) begin : gen_check
    dbf_bench_port_check #(.NAME("blk"), .PIPE(p), .WIDTH(161)) u_check_blk (
      .clk (clk), .armed (armed), .exempt (exempt),
      .valid (blk_valid[p]), .ready (blk_ready[p]), .data ({blk_start[p], blk_data[p]}));
    dbf_bench_port_check #(.NAME("side"), .PIPE(p), .WIDTH(64)) u_check_side (
      .clk (clk), .armed (armed), .exempt (exempt),
      .valid (side_valid[p]), .ready (side_ready[p]), .data (side_data[p]));
    dbf_bench_port_check #(.NAME("line"), .PIPE(p), .WIDTH(160)) u_check_line (
      .clk (clk), .armed (armed), .exempt (exempt),
      .valid (line_valid[p]), .ready (line_ready[p]), .data (line_data[p]));
  end
  dbf_bench_port_check #(.NAME("fbw0"), .WIDTH(292)) u_check_fbw0 (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (fbw_valid[0]), .ready (fbw_ready[0]), .data ({fbw_addr[0], fbw_data[0]}));
  dbf_bench_port_check #(.NAME("fbw1"), .WIDTH(292)) u_check_fbw1 (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (fbw_valid[1]), .ready (fbw_ready[1]), .data ({fbw_addr[1], fbw_data[1]}));
  dbf_bench_port_check #(.NAME("cmd"), .WIDTH(64)) u_check_cmd (
    .clk (clk), .armed (armed), .exempt (exempt),
    .valid (cmd_valid), .ready (cmd_ready), .data (cmd_data));

  // scan_out is not judged here. The RTL ties it low, but the same bench runs
  // on the final netlist, where the flow has stitched the chains and
  // scan_out carries each chain's last flop in functional mode too. The
  // chains are checked by the scan shift simulation of the netlists.

  // Outputs in and around reset
  always @(posedge clk) begin
    logic [7:0] readies;
    logic [7:0] side_readies;
    logic [7:0] line_valids;
    cycle <= cycle + 1;
    if (!rst_n)
      armed <= 1'b1;
    rst_history <= {rst_history[6:0], rst_n};

    for (int p = 0; p < 8; p++) begin
      readies[p] = blk_ready[p];
      side_readies[p] = side_ready[p];
      line_valids[p] = line_valid[p];
    end
    if (armed && held_in_reset) begin
      assert (readies == 0 && side_readies == 0 && line_valids == 0 && !cmd_ready && !fbw_valid[0] && !fbw_valid[1])
      else
        fail_now("a valid or ready output is high while the cluster is in reset");
    end
    if (armed && rst_n && rst_history[0]) begin
      assert (!$isunknown({readies, side_readies, line_valids, cmd_ready, fbw_valid[0], fbw_valid[1]}))
      else
        fail_now("a valid or ready output is unknown after reset");
      assert (((readies | side_readies) & ~committed) == 0)
      else
        fail_now($sformatf("blk_ready or side_ready of pipes %b rose before a commit reached them",
                           (readies | side_readies) & ~committed));
    end
  end

  // Which pipe each expected address belongs to
  logic [207:0] pipe_blocks [0:MAX_BODY-1];
  int           pipe_of [logic [35:0]];
  int           pipe_seen [0:7];

  function automatic string load_pipes(int which);
    logic [31:0] counts [0:15];
    string folder;
    int total;
    pipe_of.delete();
    for (int p = 0; p < 8; p++) begin
      folder = {case_folder(which), $sformatf("pipe%0d/", p)};
      for (int i = 0; i < 16; i++)
        counts[i] = '0;
      if (!file_exists({folder, "counts.hex"}))
        return $sformatf("missing case file %scounts.hex", folder);
      if (!file_exists({folder, "expect.hex"}))
        return $sformatf("missing case file %sexpect.hex", folder);
      $readmemh({folder, "counts.hex"}, counts);
      total = int'(counts[5]);
      if (total > MAX_BODY)
        return $sformatf("%sexpect.hex is larger than the bench array", folder);
      if (total > 0)
        $readmemh({folder, "expect.hex"}, pipe_blocks);
      for (int i = 0; i < total; i++) begin
        if (pipe_of.exists(pipe_blocks[i][195:160]))
          return $sformatf("address %h is expected from pipes %0d and %0d", pipe_blocks[i][195:160],
                           pipe_of[pipe_blocks[i][195:160]], p);
        pipe_of[pipe_blocks[i][195:160]] = p;
      end
    end
    return "";
  endfunction

  // Write beats against the expected picture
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

  function automatic void check_beat(int channel, logic [35:0] address, logic [255:0] data);
    int i;
    logic [255:0] expected;
    i = u_expect.find(address);
    if (i < 0) begin
      mismatch($sformatf("fbw%0d address %h: no block expected, got %h", channel, address, data));
      return;
    end
    expected = widen(u_expect.blocks[i][159:0]);
    if (u_expect.seen[i])
      mismatch($sformatf("fbw%0d address %h: written a second time, got %h", channel, address, data));
    else if (!pipe_of.exists(address) || (pipe_of[address] >= 4) != (channel == 1))
      mismatch($sformatf("fbw%0d address %h: block of pipe %0d on the wrong channel", channel, address,
                         pipe_of.exists(address) ? pipe_of[address] : -1));
    else if (expected != data)
      mismatch($sformatf("fbw%0d address %h: expected %h, got %h", channel, address, expected, data));
    if (!u_expect.seen[i] && pipe_of.exists(address))
      pipe_seen[pipe_of[address]]++;
    u_expect.mark(i);
  endfunction

  always @(posedge clk) begin
    if (phase == 2)
      for (int k = 0; k < 2; k++)
        if (fbw_valid[k] && fbw_ready[k])
          check_beat(k, fbw_addr[k], fbw_data[k]);
    if (fail_at != 0 && (cycle >= fail_at || mismatches.size() >= SHOWN_MISMATCHES))
      fail_now("write beats differ from the expected picture");
  end

  logic [31:0] random_fbw [0:1];

  initial begin
    random_fbw[0] = 32'h1;
    random_fbw[1] = 32'h1;
  end

  always @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      if (phase == 0)
        random_fbw[k] <= seed_random(seed, 300 + k);
      else
        random_fbw[k] <= next_random(random_fbw[k]);
      fbw_ready[k] <= (phase != 0) && (!stall || random_fbw[k] % 100 < stall_duty(cycle + 1100 + 400 * k, READY_PERCENT));
    end

  // Rounds. A pipe's rounds.hex gives, for each round, the command words
  // that must have been sent and the blocks of that pipe that must be out
  // before the round starts (bits 63:48 and 19:0), the pipe's delay after
  // the start (47:32) and its first unit in the round (31:20). A case
  // without rounds.hex opens every unit at once.
  logic [63:0] round_words [0:7][0:15];
  int          round_total;
  int          round_next;
  longint      round_start;

  initial begin
    round_total = 0;
    round_next = 0;
    round_start = -1;
    for (int p = 0; p < 8; p++) begin
      open_units[p] = MAX_UNITS;
      pipe_seen[p] = 0;
    end
  end

  function automatic string load_rounds();
    logic [63:0] words [0:15];
    string path;
    int count;
    round_total = 0;
    for (int p = 0; p < 8; p++) begin
      path = {case_folder(2), $sformatf("pipe%0d/rounds.hex", p)};
      if (!file_exists(path)) begin
        if (round_total != 0)
          return $sformatf("%s is missing, other pipes have rounds", path);
        continue;
      end
      for (int k = 0; k < 16; k++)
        words[k] = '0;
      $readmemh(path, words);
      count = 0;
      for (int k = 0; k < 16; k++)
        if (words[k] != 0 || k == 0)
          count = k + 1;
      if (p > 0 && count != round_total)
        return $sformatf("%s lists %0d rounds, pipe 0 lists %0d", path, count, round_total);
      round_total = count;
      for (int k = 0; k < 16; k++)
        round_words[p][k] = words[k];
    end
    if (round_total > 0 && file_exists({case_folder(1), "counts.hex"}))
      return "a case with rounds has no stream before a reset";
    for (int p = 0; p < 8; p++)
      open_units[p] = (round_total > 0) ? int'(round_words[p][0][31:20]) : MAX_UNITS;
    return "";
  endfunction

  function automatic bit round_may_start(int k);
    for (int p = 0; p < 8; p++)
      if (u_host.next_word < int'(round_words[p][k][63:48]) || pipe_seen[p] < int'(round_words[p][k][19:0]))
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit all_open;
    if (phase == 2 && round_next < round_total) begin
      if (round_start < 0) begin
        if (round_may_start(round_next))
          round_start <= cycle;
      end else begin
        all_open = 1'b1;
        for (int p = 0; p < 8; p++)
          if (cycle >= round_start + longint'(round_words[p][round_next][47:32]))
            open_units[p] <= (round_next + 1 < round_total) ? int'(round_words[p][round_next + 1][31:20]) : MAX_UNITS;
          else
            all_open = 1'b0;
        if (all_open) begin
          round_next <= round_next + 1;
          round_start <= -1;
        end
      end
    end
  end

  // Longest unit interval of measured picture k of a pipe, and a line of
  // its intervals
  function automatic int pipe_longest(int p, int k, output string text);
    logic [31:0] word;
    int longest;
    case (p)
      0: word = gen_pipe[0].u_pipe.measured[k];
      1: word = gen_pipe[1].u_pipe.measured[k];
      2: word = gen_pipe[2].u_pipe.measured[k];
      3: word = gen_pipe[3].u_pipe.measured[k];
      4: word = gen_pipe[4].u_pipe.measured[k];
      5: word = gen_pipe[5].u_pipe.measured[k];
      6: word = gen_pipe[6].u_pipe.measured[k];
      default: word = gen_pipe[7].u_pipe.measured[k];
    endcase
    text = "";
    if (word[11:0] == 0)
      return -1;
    case (p)
      0: longest = gen_pipe[0].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      1: longest = gen_pipe[1].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      2: longest = gen_pipe[2].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      3: longest = gen_pipe[3].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      4: longest = gen_pipe[4].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      5: longest = gen_pipe[5].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      6: longest = gen_pipe[6].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
      default: longest = gen_pipe[7].u_pipe.longest_interval(int'(word[23:12]), int'(word[11:0]));
    endcase
    case (p)
      0: text = gen_pipe[0].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      1: text = gen_pipe[1].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      2: text = gen_pipe[2].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      3: text = gen_pipe[3].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      4: text = gen_pipe[4].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      5: text = gen_pipe[5].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      6: text = gen_pipe[6].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
      default: text = gen_pipe[7].u_pipe.intervals(int'(word[23:12]), int'(word[11:0]));
    endcase
    text = $sformatf("pipe %0d %s, units %0d to %0d, intervals%s, longest %0d", p, STANDARD_NAMES[word[30:28]],
                     word[23:12], word[23:12] + word[11:0] - 1, text, longest);
    return longest;
  endfunction

  // Watchdog
  longint idle;
  longint cycle_limit;

  initial begin
    idle = 0;
    cycle_limit = 200000;
  end

  function automatic string pipe_status();
    string text;
    text = "";
    text = {text, "\n  pipe0: ", gen_pipe[0].u_pipe.status()};
    text = {text, "\n  pipe1: ", gen_pipe[1].u_pipe.status()};
    text = {text, "\n  pipe2: ", gen_pipe[2].u_pipe.status()};
    text = {text, "\n  pipe3: ", gen_pipe[3].u_pipe.status()};
    text = {text, "\n  pipe4: ", gen_pipe[4].u_pipe.status()};
    text = {text, "\n  pipe5: ", gen_pipe[5].u_pipe.status()};
    text = {text, "\n  pipe6: ", gen_pipe[6].u_pipe.status()};
    text = {text, "\n  pipe7: ", gen_pipe[7].u_pipe.status()};
    return text;
  endfunction

  always @(posedge clk) begin
    if (pipe_progress != 0 || host_progress || (fbw_valid[0] && fbw_ready[0]) || (fbw_valid[1] && fbw_ready[1]))
      idle <= 0;
    else
      idle <= idle + 1;
    if (idle > IDLE_LIMIT)
      fail_now($sformatf("no transfer for %0d cycles; %s; %0d of %0d blocks out%s%s", IDLE_LIMIT,
                         u_host.status(), u_expect.seen_total, u_expect.total, pipe_status(), u_expect.missing(4)));
    if (cycle > cycle_limit)
      fail_now($sformatf("past the cycle limit of %0d; %s; %0d of %0d blocks out%s", cycle_limit,
                         u_host.status(), u_expect.seen_total, u_expect.total, pipe_status()));
  end

  // Sets written but not committed. While a commit is pending to slices that
  // have taken one before, none of their pipes may send its first unit with
  // the commit's tag in full, because a unit starts only under a committed
  // set of its tag. The skid buffers may still take a few of its words.
  assign commit_hold = hold && idle < COMMIT_WAIT;

  for (genvar p = 0; p < 8; p++) begin : gen_commit
    int     held_unit;
    longint held_from;

    initial held_unit = -1;

    always @(posedge clk)
      if (!pending_commit[p]) begin
        if (held_unit >= 0 && hold)
          $display("pipe %0d: commit of tag %0d pending for %0d cycles, unit %0d held at %s", p, pending_tag,
                   cycle - held_from, held_unit, gen_pipe[p].u_pipe.status());
        held_unit <= -1;
      end else if (held_unit < 0) begin
        held_unit <= gen_pipe[p].u_pipe.first_unit_of_tag(int'(pending_tag));
        held_from <= cycle;
      end else if (gen_pipe[p].u_pipe.block_unit > held_unit || gen_pipe[p].u_pipe.side_unit > held_unit) begin
        fail_now($sformatf("pipe %0d sent unit %0d of tag %0d in full before the commit of that tag; %s", p,
                           held_unit, pending_tag, gen_pipe[p].u_pipe.status()));
      end
  end

  // Sequence of a run. The pin moves between clock edges.
  task automatic enter_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(negedge clk);
    enable = 1'b0;
  endtask

  // Inputs are offered from the first cycle after the pin rises
  task automatic leave_reset(int next_phase);
    @(negedge clk);
    phase = next_phase;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    enable = 1'b1;
  endtask

  initial begin
    string  reason;
    bit     has_before;
    longint settle;
    int     worst;
    int     round_worst;
    int     longest;
    string  text;
    logic [31:0] counts [0:15];

    rst_n = 1'b0;
    phase = 0;
    enable = 1'b0;
    repeat (6) @(posedge clk);

    for (int i = 0; i < 16; i++)
      counts[i] = '0;
    if (!file_exists({case_folder(2), "counts.hex"}))
      fail_now($sformatf("missing case file %scounts.hex", case_folder(2)));
    $readmemh({case_folder(2), "counts.hex"}, counts);
    if (counts[7] != 8)
      fail_now($sformatf("counts.hex gives %0d pipes, a top case has eight", counts[7]));
    reason = u_expect.load({case_folder(2), "expect.hex"}, int'(counts[5]));
    if (reason != "")
      fail_now(reason);
    reason = load_pipes(2);
    if (reason != "")
      fail_now(reason);
    reason = load_rounds();
    if (reason != "")
      fail_now(reason);
    for (int i = 0; i < u_expect.total; i++)
      if (!pipe_of.exists(u_expect.blocks[i][195:160]))
        fail_now($sformatf("address %h of expect.hex is in no pipe's expect.hex", u_expect.blocks[i][195:160]));
    cycle_limit = 100000 + 12000 * longint'(counts[3]);

    // Cut streams, then a reset in mid-unit and mid-packet
    has_before = file_exists({case_folder(1), "counts.hex"});
    if (has_before) begin
      leave_reset(1);
      settle = 0;
      while (!(pipe_all_sent == 8'hff && host_all_sent) && settle < 6000) begin
        @(posedge clk);
        settle = (pipe_progress != 0 || host_progress) ? 0 : settle + 1;
      end
      repeat (3) @(posedge clk);
      $display("reset at cycle %0d: %s%s", cycle, u_host.status(), pipe_status());
      enter_reset();
      repeat (4) @(posedge clk);
    end

    leave_reset(2);
    forever begin
      @(posedge clk);
      if (pipe_all_sent == 8'hff && host_all_sent && pipe_lines_done == 8'hff
          && u_expect.seen_total == u_expect.total)
        break;
    end

    // No extra beat may follow
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (fail_at != 0)
      fail_now("write beats differ from the expected picture");
    if (!cmd_ready)
      fail_now("cmd_ready is low with every unit out and no command pending");
    // Each measured picture gives its longest interval, and the workload's
    // figure is the worst of them
    worst = 0;
    for (int k = 0; k < 16; k++) begin
      round_worst = -1;
      for (int p = 0; p < 8; p++) begin
        longest = pipe_longest(p, k, text);
        if (longest < 0)
          continue;
        if (longest == 0)
          fail_now($sformatf("measured picture %0d of pipe %0d has fewer than four units", k, p));
        $display("measured picture %0d: %s", k, text);
        if (longest > round_worst)
          round_worst = longest;
      end
      if (round_worst > 0) begin
        if (k < round_total)
          $display("round %0d, pipe p starting %0d p cycles after pipe 0: longest %0d", k,
                   round_words[1][k][47:32], round_worst);
        if (round_worst > worst)
          worst = round_worst;
      end
    end
    if (test == "top_workload" && worst == 0)
      fail_now("the workload measures no picture");
    if (!finished) begin
      if (test == "top_workload") begin
        $display("FIGURE unit_cycles %0d", worst);
        $display("FIGURE array_lines %0d", ARRAY_LINES);
      end
      $display("%0d blocks checked, %0d cycles", u_expect.total, cycle);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
