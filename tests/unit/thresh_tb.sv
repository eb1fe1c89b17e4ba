// Unit test of slice_thresh against the model's threshold table
module thresh_tb;

  logic                 clk = 1'b0;
  logic                 valid = 1'b0;
  logic [2:0]           std = 3'd0;
  logic                 chroma = 1'b0;
  dbf_pkg::edge_entry_t entry = '0;
  logic [3:0]           beta_off = 4'd0;
  logic [3:0]           tc_off = 4'd0;
  logic [2:0]           sharp = 3'd0;
  logic [9:0]           t0;
  logic [9:0]           t1;
  logic [9:0]           t2;
  logic [11:0]          t0_flat_bias;

  always #5 clk = ~clk;

  // Every row changes the configuration, which slice_thresh allows only
  // while valid is low, so valid stays low
  slice_thresh dut (
    .clk          (clk),
    .valid        (valid),
    .std          (std),
    .next_chroma  (chroma),
    .next_entry   (entry),
    .beta_off     (beta_off),
    .tc_off       (tc_off),
    .sharp        (sharp),
    .t0           (t0),
    .t1           (t1),
    .t2           (t2),
    .t0_flat_bias (t0_flat_bias)
  );

  // Bias of the large-block flatness compare, 1 - ((3 * t0) >> 4)
  function automatic logic [11:0] flat_bias(input logic [9:0] t0_value);
    return 12'(1 - ((3 * int'(t0_value)) >> 4));
  endfunction

  // Rows in flight, with their line, the falling edge at which they were
  // presented and the expected t0, t1, t2
  int          pending_row [$];
  int          pending_edge [$];
  logic [29:0] pending_expect [$];
  int          falling_edge = 0;
  int          checked = 0;
  int          failed = 0;

  // The entry presented before edge N has its thresholds out of edge N + 1,
  // so the outputs seen at a falling edge belong to the row presented two
  // falling edges earlier
  task automatic next_edge(input string path);
    int          row;
    logic [29:0] expect_t;
    logic [11:0] expect_bias;

    @(negedge clk);
    falling_edge++;
    if (pending_row.size() == 0 || pending_edge[0] != falling_edge - 2) begin
      return;
    end
    row = pending_row.pop_front();
    void'(pending_edge.pop_front());
    expect_t = pending_expect.pop_front();
    expect_bias = flat_bias(expect_t[29:20]);
    checked++;
    if ({t0, t1, t2} !== expect_t || t0_flat_bias !== expect_bias) begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH %s line %0d: expected %0h %0h %0h bias %0h got %0h %0h %0h bias %0h", path, row,
                 expect_t[29:20], expect_t[19:10], expect_t[9:0], expect_bias, t0, t1, t2, t0_flat_bias);
      end
    end
  endtask

  task automatic run();
    string path;
    int    fd;
    int    row;
    int    got;
    string text;
    logic [31:0] f [10];

    if (!$value$plusargs("thresholds=%s", path)) begin
      path = "tests/cases/filter/thresholds.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    row = 0;
    while (!$feof(fd)) begin
      text = "";
      got = $fgets(text, fd);
      row++;
      if (got != 0 && text.len() >= 2 && text.substr(0, 1) != "//") begin
        got = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9]);
        if (got != 10) begin
          $fatal(1, "FAIL %s line %0d: %0d fields", path, row, got);
        end
        next_edge(path);
        std = f[0][2:0];
        chroma = f[1][0];
        entry = '0;
        entry.bs = f[2][2:0];
        entry.qp = f[3][5:0];
        beta_off = f[4][3:0];
        tc_off = f[5][3:0];
        sharp = f[6][2:0];
        pending_row.push_back(row);
        pending_edge.push_back(falling_edge);
        pending_expect.push_back({f[7][9:0], f[8][9:0], f[9][9:0]});
      end
    end
    while (pending_row.size() != 0) begin
      next_edge(path);
    end
    $fclose(fd);
    if (checked == 0) begin
      $fatal(1, "FAIL no thresholds in %s", path);
    end
    if (failed != 0) begin
      $fatal(1, "FAIL slice_thresh: %0d of %0d rows wrong", failed, checked);
    end
    $display("PASS slice_thresh: %0d rows", checked);
  endtask

  initial begin
    run();
    $finish;
  end

endmodule
