// Unit test of slice_filter against the model's filter vectors
module filter_tb;

  parameter int LINES = 2;

  localparam int MAX_VECTORS = 20000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic [2:0] std = 3'd0;
  logic       chroma = 1'b0;
  logic [2:0] bs = 3'd0;
  logic [2:0] len_p = 3'd0;
  logic [2:0] len_q = 3'd0;
  logic [9:0] t0 = 10'd0;
  logic [9:0] t1 = 10'd0;
  logic [9:0] t2 = 10'd0;
  logic [9:0] line [4][16];
  logic       out_valid;
  logic [9:0] out_line [4][16];

  always #5 clk = ~clk;

  // Segment fields one cycle after the next_* ports, as the loop gives them.
  // In the slice, slice_thresh registers the flatness bias beside t0.
  logic       in_valid_d = 1'b0;
  logic [2:0] std_d;
  logic       chroma_d;
  logic [2:0] bs_d;
  logic [2:0] len_p_d;
  logic [2:0] len_q_d;
  logic [9:0] t0_d;
  logic [11:0] t0_flat_bias_d;
  logic [9:0] t1_d;
  logic [9:0] t2_d;
  logic [9:0] line_d [4][16];
  always @(posedge clk) begin
    in_valid_d <= in_valid;
    std_d <= std;
    chroma_d <= chroma;
    bs_d <= bs;
    len_p_d <= len_p;
    len_q_d <= len_q;
    t0_d <= t0;
    // Flatness bias as slice_thresh registers it beside t0
    t0_flat_bias_d <= 12'(1 - ((3 * int'(t0)) >> 4));
    t1_d <= t1;
    t2_d <= t2;
    line_d <= line;
  end
  slice_filter #(.LINES(LINES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid_d),
    .std       (std_d),
    .chroma    (chroma_d),
    .bs        (bs_d),
    .len_p     (len_p_d),
    .len_q     (len_q_d),
    .next_std    (std),
    .next_chroma (chroma),
    .next_len_p  (len_p),
    .next_len_q  (len_q),
    .t0        (t0_d),
    .t0_flat_bias (t0_flat_bias_d),
    .t1        (t1_d),
    .t2        (t2_d),
    .line      (line_d),
    .out_valid (out_valid),
    .out_line  (out_line)
  );

  // Vectors
  logic [2:0]   v_std [MAX_VECTORS];
  logic         v_chroma [MAX_VECTORS];
  logic [2:0]   v_bs [MAX_VECTORS];
  logic [2:0]   v_len_p [MAX_VECTORS];
  logic [2:0]   v_len_q [MAX_VECTORS];
  logic [9:0]   v_t0 [MAX_VECTORS];
  logic [9:0]   v_t1 [MAX_VECTORS];
  logic [9:0]   v_t2 [MAX_VECTORS];
  logic [639:0] v_in [MAX_VECTORS];
  logic [639:0] v_out [MAX_VECTORS];
  int           v_row [MAX_VECTORS];
  int           count;

  task automatic read_vectors(input string path);
    int fd;
    int row;
    int got;
    string text;
    logic [31:0] f_std;
    logic [31:0] f_chroma;
    logic [31:0] f_bs;
    logic [31:0] f_len_p;
    logic [31:0] f_len_q;
    logic [31:0] f_t0;
    logic [31:0] f_t1;
    logic [31:0] f_t2;
    logic [639:0] f_in;
    logic [639:0] f_out;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    count = 0;
    row = 0;
    while (!$feof(fd)) begin
      text = "";
      got = $fgets(text, fd);
      row++;
      if (got != 0 && text.len() >= 2 && text.substr(0, 1) != "//") begin
        got = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h", f_std, f_chroma, f_bs, f_len_p, f_len_q, f_t0, f_t1, f_t2, f_in, f_out);
        if (got != 10) begin
          $fatal(1, "FAIL %s line %0d: %0d fields", path, row, got);
        end
        if (count == MAX_VECTORS) begin
          $fatal(1, "FAIL more than %0d vectors", MAX_VECTORS);
        end
        v_std[count] = f_std[2:0];
        v_chroma[count] = f_chroma[0];
        v_bs[count] = f_bs[2:0];
        v_len_p[count] = f_len_p[2:0];
        v_len_q[count] = f_len_q[2:0];
        v_t0[count] = f_t0[9:0];
        v_t1[count] = f_t1[9:0];
        v_t2[count] = f_t2[9:0];
        v_in[count] = f_in;
        v_out[count] = f_out;
        v_row[count] = row;
        count++;
      end
    end
    $fclose(fd);
  endtask

  // Issue: the array registers present a segment at edge 1 and slice_thresh
  // presents its thresholds one cycle later
  int issued;
  int issue_gap;

  task automatic present(input int n);
    in_valid <= 1'b1;
    std <= v_std[n];
    chroma <= v_chroma[n];
    bs <= v_bs[n];
    len_p <= v_len_p[n];
    len_q <= v_len_q[n];
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 16; k++) begin
        line[i][k] <= v_in[n][10*(16*i+k) +: 10];
      end
    end
  endtask

  // Check
  int checked;
  int failed;
  int failed_by_std [5];
  int total_by_std [5];
  int expect_index [$];

  always @(posedge clk) begin
    if (out_valid) begin
      int n;
      logic [639:0] got_out;
      if (expect_index.size() == 0) begin
        $fatal(1, "FAIL out_valid with no segment in flight");
      end
      n = expect_index.pop_front();
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 16; k++) begin
          got_out[10*(16*i+k) +: 10] = out_line[i][k];
        end
      end
      checked++;
      total_by_std[v_std[n]]++;
      if (got_out !== v_out[n]) begin
        failed++;
        failed_by_std[v_std[n]]++;
        if (failed <= 400) begin
          $display("MISMATCH vector line %0d: std %0d chroma %0d bs %0d len %0d/%0d t %0h %0h %0h",
                   v_row[n], v_std[n], v_chroma[n], v_bs[n], v_len_p[n], v_len_q[n], v_t0[n], v_t1[n], v_t2[n]);
          for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 16; k++) begin
              if (got_out[10*(16*i+k) +: 10] !== v_out[n][10*(16*i+k) +: 10]) begin
                $display("  line %0d sample %0d: in %0d expected %0d got %0d", i, k,
                         v_in[n][10*(16*i+k) +: 10], v_out[n][10*(16*i+k) +: 10], got_out[10*(16*i+k) +: 10]);
              end
            end
          end
        end
      end
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/filter/vectors.txt";
    end
    read_vectors(path);
    if (count == 0) begin
      $fatal(1, "FAIL no vectors in %s", path);
    end
    // +back_to_back issues every cycle at LINES = 2 as well, which the
    // issue assertion in slice_filter must reject
    issue_gap = LINES == 4 || $test$plusargs("back_to_back") ? 1 : 2;
    checked = 0;
    failed = 0;
    for (int s = 0; s < 5; s++) begin
      failed_by_std[s] = 0;
      total_by_std[s] = 0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      present(n);
      expect_index.push_back(n);
      @(posedge clk);
      t0 <= v_t0[n];
      t1 <= v_t1[n];
      t2 <= v_t2[n];
      if (issue_gap == 2) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (12) @(posedge clk);

    for (int s = 0; s < 5; s++) begin
      $display("standard %0d: %0d segments, %0d wrong", s, total_by_std[s], failed_by_std[s]);
    end
    if (checked != count) begin
      $fatal(1, "FAIL %0d segments issued, %0d came out", count, checked);
    end
    if (failed != 0) begin
      $fatal(1, "FAIL slice_filter LINES=%0d: %0d of %0d segments wrong", LINES, failed, checked);
    end
    $display("PASS slice_filter LINES=%0d: %0d segments", LINES, checked);
    $finish;
  end

endmodule
