// Unit test of slice_thresh against the model's threshold table
module thresh_tb;

  logic                 clk = 1'b0;
  logic [2:0]           std = 3'd0;
  logic                 chroma = 1'b0;
  dbf_pkg::edge_entry_t entry = '0;
  logic [3:0]           beta_off = 4'd0;
  logic [3:0]           tc_off = 4'd0;
  logic [2:0]           sharp = 3'd0;
  logic [9:0]           t0;
  logic [9:0]           t1;
  logic [9:0]           t2;

  always #5 clk = ~clk;

  slice_thresh dut (
    .clk      (clk),
    .std      (std),
    .chroma   (chroma),
    .entry    (entry),
    .beta_off (beta_off),
    .tc_off   (tc_off),
    .sharp    (sharp),
    .t0       (t0),
    .t1       (t1),
    .t2       (t2)
  );

  task automatic run();
    string path;
    int    fd;
    int    row;
    int    got;
    int    checked;
    int    failed;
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
    checked = 0;
    failed = 0;
    while (!$feof(fd)) begin
      text = "";
      got = $fgets(text, fd);
      row++;
      if (got != 0 && text.len() >= 2 && text.substr(0, 1) != "//") begin
        got = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9]);
        if (got != 10) begin
          $fatal(1, "FAIL %s line %0d: %0d fields", path, row, got);
        end
        @(negedge clk);
        std = f[0][2:0];
        chroma = f[1][0];
        entry = '0;
        entry.bs = f[2][2:0];
        entry.qp = f[3][5:0];
        beta_off = f[4][3:0];
        tc_off = f[5][3:0];
        sharp = f[6][2:0];
        @(negedge clk);
        checked++;
        if (t0 !== f[7][9:0] || t1 !== f[8][9:0] || t2 !== f[9][9:0]) begin
          failed++;
          if (failed <= 20) begin
            $display("MISMATCH line %0d: std %0h chroma %0h bs %0h qp %0h offsets %0h %0h sharp %0h: expected %0h %0h %0h got %0h %0h %0h",
                     row, f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], t0, t1, t2);
          end
        end
      end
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
