// Unit test of slice_tile_map against the linear slot map of doc/loop.rst.
// +bad checks against a wrong luma pitch and must fail.
module loop_map_tb;

  logic              region;
  logic [1:0]        plane;
  logic signed [5:0] row;
  logic              band;
  logic [3:0]        col;
  logic [2:0]        bank;
  logic [7:0]        addr;
  logic [1:0]        shift;

  slice_tile_map dut (
    .region (region),
    .plane  (plane),
    .row    (row),
    .band   (band),
    .col    (col),
    .bank   (bank),
    .addr   (addr),
    .shift  (shift)
  );

  int errors;
  int checked;
  int pitch_y;

  initial begin
    errors = 0;
    checked = 0;
    pitch_y = $test$plusargs("bad") ? 20 : 21;
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 3; p++) begin
        for (int n = -2; n < (p == 0 ? 16 : 8); n++) begin
          for (int c = -2; c < (p == 0 ? 16 : 8); c++) begin
            int word;
            int want_shift;
            word = r * 744;
            if (c < 0) begin
              if (p == 0) begin
                word += 381 + 3 * (n + 2) + c + 2;
              end
              else begin
                word += (p == 1 ? 438 : 594) + 15 * (n + 2) - 3 + c + 2;
              end
              want_shift = c + 4;
            end
            else begin
              if (p == 0) begin
                word += pitch_y * (n + 2) + (5 * c) / 4;
              end
              else begin
                word += (p == 1 ? 438 : 594) + 15 * (n + 2) + (5 * c) / 4;
              end
              want_shift = c % 4;
            end
            region = r[0];
            plane = p[1:0];
            row = 6'(n);
            band = c < 0;
            col = c < 0 ? 4'(c + 2) : 4'(c);
            #1;
            checked++;
            if (int'(bank) != word % 6 || int'(addr) != word / 6 || int'(shift) != want_shift) begin
              errors++;
              if (errors < 5) begin
                $display("region %0d plane %0d row %0d col %0d: got bank %0d addr %0d shift %0d, want word %0d",
                         r, p, n, c, bank, addr, shift, word);
              end
            end
          end
        end
      end
    end
    $display("%0d blocks checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
