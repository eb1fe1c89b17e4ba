// Unit testbench of top_cmd against a model of the command packet rules
module top_cmd_tb;

  logic            clk = 1'b0;
  logic            rst_n;
  logic            cmd_valid;
  logic            cmd_ready;
  logic [63:0]     cmd_data;
  logic [7:0]      cfg_valid;
  logic [7:0]      cfg_ready;
  logic [7:0][63:0] cfg_data;

  always #5 clk = ~clk;

  top_cmd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_data  (cfg_data)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Model of the packet rules
  logic [63:0] expected [8][$];
  bit          model_open;
  logic [7:0]  model_mask;
  int          model_left;

  function automatic logic [63:0] header(logic [7:0] mask, logic [7:0] address, logic [3:0] tag, logic [7:0] length);
    return {1'b1, mask, address, tag, length, 35'd0};
  endfunction

  function automatic logic [63:0] payload(int value);
    return {1'b0, 31'h5a5a0000 ^ 31'(value), 32'(value * 7919)};
  endfunction

  function automatic void model_word(logic [63:0] word);
    if (word[63]) begin
      model_open = (word[62:55] != 8'h00) && (word[42:35] != 8'h00) && (word[34:0] == 35'd0);
      model_mask = word[62:55];
      model_left = int'(word[42:35]);
      if (model_open) begin
        for (int s = 0; s < 8; s++) begin
          if (model_mask[s]) expected[s].push_back(word);
        end
      end
    end
    else if (model_open) begin
      for (int s = 0; s < 8; s++) begin
        if (model_mask[s]) expected[s].push_back(word);
      end
      model_left--;
      if (model_left == 0) model_open = 1'b0;
    end
  endfunction

  function automatic void model_reset();
    model_open = 1'b0;
    for (int s = 0; s < 8; s++) expected[s].delete();
  endfunction

  // Host side: words wait in send_queue, valid holds until the word is taken
  logic [63:0] send_queue [$];
  int          valid_percent = 100;
  int          ready_percent [8];
  bit          took;
  int          accepted = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(negedge clk) begin
    if (!cmd_valid || took) begin
      if (send_queue.size() != 0 && chance(valid_percent)) begin
        cmd_valid <= 1'b1;
        cmd_data <= send_queue.pop_front();
      end
      else begin
        cmd_valid <= 1'b0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      cfg_ready[s] <= chance(ready_percent[s]);
    end
  end

  // Monitors. Outputs are checked low from the second edge of a reset on.
  bit in_reset = 1'b0;

  always @(posedge clk) begin
    cycle++;
    took = cmd_valid && cmd_ready;
    if (!rst_n) begin
      if (in_reset) begin
        if (cmd_ready) fail("cmd_ready high in reset");
        if (cfg_valid != 8'h00) fail("cfg_valid high in reset");
      end
      in_reset = 1'b1;
    end
    else begin
      in_reset = 1'b0;
      if (took) begin
        accepted++;
        model_word(cmd_data);
      end
      for (int s = 0; s < 8; s++) begin
        if (cfg_valid[s] && cfg_ready[s]) begin
          if (expected[s].size() == 0) begin
            fail($sformatf("slice %0d got %h, nothing expected", s, cfg_data[s]));
          end
          else begin
            logic [63:0] want;
            want = expected[s].pop_front();
            if (cfg_data[s] !== want) fail($sformatf("slice %0d got %h, expected %h", s, cfg_data[s], want));
          end
        end
      end
    end
  end

  task automatic all_ready(int percent);
    for (int s = 0; s < 8; s++) ready_percent[s] = percent;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int left;
    for (int i = 0; i < limit; i++) begin
      left = send_queue.size() + int'(cmd_valid);
      for (int s = 0; s < 8; s++) left += expected[s].size();
      if (left == 0) break;
      @(posedge clk);
    end
    wait_cycles(10);
    for (int s = 0; s < 8; s++) begin
      if (expected[s].size() != 0) fail($sformatf("slice %0d missing %0d words", s, expected[s].size()));
    end
    if (send_queue.size() != 0) fail("host words not taken");
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    model_reset();
    wait_cycles(length);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Random traffic: good packets, bad headers, stray payload and cut packets
  task automatic random_traffic(int packets);
    for (int p = 0; p < packets; p++) begin
      int kind;
      int length;
      logic [63:0] word;
      kind = int'($urandom % 10);
      length = 1 + int'($urandom % 6);
      word = header(8'($urandom), 8'($urandom), 4'($urandom), 8'(length));
      if (kind == 0) word[62:55] = 8'h00;
      if (kind == 1) word[42:35] = 8'h00;
      if (kind == 2) word[$urandom % 35] = 1'b1;
      if (kind == 3) begin
        send_queue.push_back(payload(p));
      end
      send_queue.push_back(word);
      if (kind == 4) length = int'($urandom % length);
      for (int i = 0; i < length; i++) send_queue.push_back(payload(p * 16 + i));
    end
  endtask

  initial begin
    int stall_accepted;
    int window;

    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    cfg_ready = 8'h00;
    all_ready(100);
    model_reset();

    // A word waits at the port through reset and is taken from the second cycle after it
    send_queue.push_back(header(8'h01, 8'h00, 4'h1, 8'd1));
    send_queue.push_back(payload(1));
    wait_cycles(8);
    if (cmd_ready) fail("cmd_ready high in reset");
    @(negedge clk);
    rst_n <= 1'b1;
    #1;
    if (cmd_ready) fail("cmd_ready high in the first cycle out of reset");
    @(posedge clk);
    #1;
    if (!cmd_ready) fail("cmd_ready low after the first cycle out of reset");
    drain(200);

    // Payload after reset is dropped
    apply_reset(4);
    send_queue.push_back(payload(2));
    send_queue.push_back(payload(3));
    send_queue.push_back(header(8'h02, 8'h01, 4'h2, 8'd2));
    send_queue.push_back(payload(4));
    send_queue.push_back(payload(5));
    drain(200);

    // Mask broadcast
    send_queue.push_back(header(8'hff, 8'h02, 4'h3, 8'd3));
    for (int i = 0; i < 3; i++) send_queue.push_back(payload(10 + i));
    send_queue.push_back(header(8'ha5, 8'h40, 4'h3, 8'd4));
    for (int i = 0; i < 4; i++) send_queue.push_back(payload(20 + i));
    drain(200);

    // Malformed headers, each followed by payload that must be dropped
    send_queue.push_back(header(8'h00, 8'h00, 4'h4, 8'd2));
    send_queue.push_back(payload(30));
    send_queue.push_back(payload(31));
    send_queue.push_back(header(8'h10, 8'h00, 4'h4, 8'd0));
    send_queue.push_back(payload(32));
    send_queue.push_back(header(8'h10, 8'h00, 4'h4, 8'd1) | 64'd1);
    send_queue.push_back(payload(33));
    send_queue.push_back(header(8'h10, 8'h00, 4'h4, 8'd1) | (64'd1 << 34));
    send_queue.push_back(payload(34));
    drain(200);

    // A header before the payload is complete starts the new packet
    send_queue.push_back(header(8'h0f, 8'h00, 4'h5, 8'd5));
    send_queue.push_back(payload(40));
    send_queue.push_back(payload(41));
    send_queue.push_back(header(8'hf0, 8'h00, 4'h5, 8'd2));
    send_queue.push_back(payload(42));
    send_queue.push_back(payload(43));
    send_queue.push_back(payload(44));
    drain(200);

    // Random traffic with random valid and ready
    valid_percent = 70;
    for (int s = 0; s < 8; s++) ready_percent[s] = 20 + 10 * s;
    random_traffic(600);
    drain(40000);
    valid_percent = 100;
    all_ready(100);

    // A stalled slice holds the channel for every slice
    ready_percent[5] = 0;
    send_queue.push_back(header(8'h20, 8'h00, 4'h6, 8'd12));
    for (int i = 0; i < 12; i++) send_queue.push_back(payload(50 + i));
    send_queue.push_back(header(8'h01, 8'h00, 4'h6, 8'd2));
    send_queue.push_back(payload(70));
    send_queue.push_back(payload(71));
    wait_cycles(300);
    stall_accepted = accepted;
    wait_cycles(100);
    if (accepted != stall_accepted) fail("channel moved while slice 5 stalled");
    if (cmd_ready) fail("cmd_ready high while slice 5 stalled");
    if (expected[0].size() != 0) fail("slice 0 packet passed the stalled one");
    ready_percent[5] = 100;
    drain(400);

    // Reset in mid-packet: the rest of the packet is dropped
    send_queue.push_back(header(8'h3c, 8'h00, 4'h7, 8'd40));
    for (int i = 0; i < 40; i++) send_queue.push_back(payload(80 + i));
    wait_cycles(20);
    apply_reset(3);
    wait_cycles(60);
    send_queue.delete();
    send_queue.push_back(header(8'hc3, 8'h00, 4'h7, 8'd3));
    for (int i = 0; i < 3; i++) send_queue.push_back(payload(130 + i));
    drain(400);

    // Throughput with every slice ready
    send_queue.push_back(header(8'hff, 8'h00, 4'h8, 8'd255));
    for (int i = 0; i < 255; i++) send_queue.push_back(payload(200 + i));
    wait_cycles(20);
    window = accepted;
    wait_cycles(200);
    window = accepted - window;
    $display("FIGURE cmd_words_per_100_cycles %0d", window / 2);
    if (window < 155) fail($sformatf("throughput %0d words in 200 cycles", window));
    drain(1000);

    if (errors == 0) begin
      $display("PASS top_cmd");
    end
    else begin
      $display("FAIL top_cmd, %0d errors", errors);
    end
    $finish;
  end

endmodule
