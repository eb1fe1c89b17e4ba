// Unit testbench of one merge row (top_merge and top_fbw) with four slice sources
module top_merge_tb;

  logic              clk = 1'b0;
  logic              rst_n;
  logic [3:0]        slice_valid;
  logic [3:0]        slice_ready;
  logic [3:0][159:0] slice_data;
  logic [3:0][35:0]  slice_addr;
  logic              fbw_valid;
  logic              fbw_ready;
  logic [35:0]       fbw_addr;
  logic [255:0]      fbw_data;

  always #5 clk = ~clk;

  logic         chain_valid;
  logic         chain_ready;
  logic [195:0] chain_word;
  logic         tap_valid;
  logic         tap_ready;
  logic [195:0] tap_word;

  top_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .slice_valid (slice_valid),
    .slice_ready (slice_ready),
    .slice_data  (slice_data),
    .slice_addr  (slice_addr),
    .chain_valid (chain_valid),
    .chain_ready (chain_ready),
    .chain_word  (chain_word),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_word    (tap_word)
  );

  top_fbw u_fbw (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .chain_valid (chain_valid),
    .chain_ready (chain_ready),
    .chain_word  (chain_word),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_word    (tap_word),
    .fbw_valid   (fbw_valid),
    .fbw_ready   (fbw_ready),
    .fbw_addr    (fbw_addr),
    .fbw_data    (fbw_data)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Blocks carry their slice in address bits 35:34 and a count below
  logic [195:0] pending  [4][$];
  logic [195:0] expected [4][$];
  int           sequence_number [4];
  int           valid_percent [4];
  int           ready_percent = 100;
  int           delivered [4];
  bit           took [4];

  function automatic logic [195:0] make_block(int slice);
    logic [159:0] data;
    logic [35:0]  address;
    for (int w = 0; w < 5; w++) data[32*w +: 32] = $urandom;
    address = {2'(slice), 29'(sequence_number[slice]), 5'd0};
    sequence_number[slice]++;
    return {address, data};
  endfunction

  task automatic queue_blocks(int slice, int count);
    for (int i = 0; i < count; i++) pending[slice].push_back(make_block(slice));
  endtask

  // Slice side: valid holds until the block is taken
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!slice_valid[s] || took[s]) begin
        if (pending[s].size() != 0 && chance(valid_percent[s])) begin
          logic [195:0] block;
          block = pending[s].pop_front();
          slice_valid[s] <= 1'b1;
          slice_addr[s] <= block[195:160];
          slice_data[s] <= block[159:0];
        end
        else begin
          slice_valid[s] <= 1'b0;
        end
      end
    end
    fbw_ready <= chance(ready_percent);
  end

  // Monitors. Outputs are checked low from the second edge of a reset on.
  bit           in_reset = 1'b0;
  bit           held = 1'b0;
  logic [291:0] held_beat;

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 4; s++) took[s] = slice_valid[s] && slice_ready[s];
    if (!rst_n) begin
      if (in_reset) begin
        if (fbw_valid) fail("fbw_valid high in reset");
        if (slice_ready != 4'h0) fail("slice ready high in reset");
      end
      in_reset = 1'b1;
      held = 1'b0;
    end
    else begin
      in_reset = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (took[s]) expected[s].push_back({slice_addr[s], slice_data[s]});
      end
      if (held && !(fbw_valid && {fbw_addr, fbw_data} == held_beat)) begin
        fail("write beat changed while waiting for ready");
      end
      held = fbw_valid && !fbw_ready;
      held_beat = {fbw_addr, fbw_data};
      if (fbw_valid && fbw_ready) check_beat();
    end
  end

  function automatic void check_beat();
    logic [159:0] data;
    int           slice;
    logic [195:0] want;
    for (int n = 0; n < 16; n++) begin
      if (fbw_data[16*n +: 6] != 6'd0) fail($sformatf("container %0d low bits %h", n, fbw_data[16*n +: 6]));
      data[10*n +: 10] = fbw_data[16*n + 6 +: 10];
    end
    slice = int'(fbw_addr[35:34]);
    if (expected[slice].size() == 0) begin
      fail($sformatf("beat %h for slice %0d, none expected", fbw_addr, slice));
    end
    else begin
      want = expected[slice].pop_front();
      if ({fbw_addr, data} !== want) fail($sformatf("slice %0d beat %h, expected %h", slice, fbw_addr, want[195:160]));
    end
    delivered[slice]++;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int left;
    for (int i = 0; i < limit; i++) begin
      left = 0;
      for (int s = 0; s < 4; s++) left += pending[s].size() + expected[s].size() + int'(slice_valid[s]);
      if (left == 0) break;
      @(posedge clk);
    end
    wait_cycles(10);
    for (int s = 0; s < 4; s++) begin
      if (pending[s].size() + expected[s].size() != 0) fail($sformatf("slice %0d blocks not delivered", s));
    end
  endtask

  // Counts beats of each slice over a window of busy cycles
  task automatic measure(int window, output int counts [4], output int total);
    int start [4];
    wait_cycles(30);
    for (int s = 0; s < 4; s++) start[s] = delivered[s];
    wait_cycles(window);
    total = 0;
    for (int s = 0; s < 4; s++) begin
      counts[s] = delivered[s] - start[s];
      total += counts[s];
    end
  endtask

  task automatic clear_pending();
    for (int s = 0; s < 4; s++) pending[s].delete();
  endtask

  initial begin
    int counts [4];
    int total;

    rst_n = 1'b0;
    slice_valid = 4'h0;
    slice_data = '0;
    slice_addr = '0;
    fbw_ready = 1'b1;
    for (int s = 0; s < 4; s++) valid_percent[s] = 100;

    // Blocks offered through reset are taken only after it
    for (int s = 0; s < 4; s++) queue_blocks(s, 3);
    wait_cycles(6);
    @(negedge clk);
    rst_n <= 1'b1;
    drain(200);

    // Every slice busy, write channel always ready: a quarter each, one beat a cycle
    for (int s = 0; s < 4; s++) queue_blocks(s, 1000);
    measure(400, counts, total);
    $display("FIGURE merge_share %0d %0d %0d %0d of %0d", counts[0], counts[1], counts[2], counts[3], total);
    if (total < 398) fail($sformatf("four slices gave %0d beats in 400 cycles", total));
    for (int s = 0; s < 4; s++) begin
      if (counts[s] < 98) fail($sformatf("slice %0d got %0d of 400 beats", s, counts[s]));
    end
    drain(5000);

    // Two slices fill the channel
    queue_blocks(0, 600);
    queue_blocks(3, 600);
    measure(400, counts, total);
    $display("FIGURE merge_two_slices %0d of 400", total);
    if (total < 398) fail($sformatf("two slices gave %0d beats in 400 cycles", total));
    drain(2000);

    // One slice alone is limited by its tap to a beat every two cycles
    queue_blocks(2, 400);
    measure(400, counts, total);
    $display("FIGURE merge_one_slice %0d of 400", total);
    if (total < 199) fail($sformatf("one slice gave %0d beats in 400 cycles", total));
    drain(2000);

    // Shares hold while the write channel is ready half the time
    ready_percent = 50;
    for (int s = 0; s < 4; s++) queue_blocks(s, 600);
    measure(800, counts, total);
    $display("FIGURE merge_share_half_ready %0d %0d %0d %0d of %0d", counts[0], counts[1], counts[2], counts[3], total);
    for (int s = 0; s < 4; s++) begin
      if (counts[s] < total / 4 - 4) fail($sformatf("slice %0d got %0d of %0d beats", s, counts[s], total));
    end
    drain(10000);

    // Random valid and ready
    ready_percent = 70;
    for (int s = 0; s < 4; s++) begin
      valid_percent[s] = 15 + 25 * s;
      queue_blocks(s, 800);
    end
    drain(40000);

    // Reset with blocks in flight: outputs drop, then traffic resumes
    ready_percent = 30;
    for (int s = 0; s < 4; s++) begin
      valid_percent[s] = 100;
      queue_blocks(s, 50);
    end
    wait_cycles(40);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(4);
    clear_pending();
    for (int s = 0; s < 4; s++) expected[s].delete();
    @(negedge clk);
    rst_n <= 1'b1;
    for (int s = 0; s < 4; s++) queue_blocks(s, 20);
    ready_percent = 100;
    drain(2000);

    if (errors == 0) begin
      $display("PASS top_merge");
    end
    else begin
      $display("FAIL top_merge, %0d errors", errors);
    end
    $finish;
  end

endmodule
