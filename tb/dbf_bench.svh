// Pipe, host, expectation and port-check models shared by the slice and top testbenches

package dbf_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_UNITS  = 4096;
  localparam int MAX_SIDE   = 1 << 16;
  localparam int MAX_BODY   = 1 << 15;
  localparam int MAX_TOP    = 1 << 14;
  localparam int MAX_LINE   = 1 << 14;
  localparam int MAX_CMD    = 1 << 14;
  localparam int MAX_CUTS   = 16;
  localparam int MAX_WAITS  = 16;

  // Flags in bits 2:0 of a unit's entry in units.hex
  localparam int UNIT_CUT        = 0;
  localparam int UNIT_SAME_PROGRAM = 1;
  localparam int UNIT_RIGHT      = 2;

  // Stall duty in percent, so a stalled run still ends well inside its budget
  localparam int OFFER_PERCENT = 70;
  localparam int READY_PERCENT = 75;

  // A stalled channel moves its duty through phases of 512 cycles: the plain
  // duty, no stall, a quarter of the duty and the plain duty again. Queues
  // then both run dry and fill up, which a steady duty seldom does.
  function automatic int stall_duty(longint cycle, int percent);
    case (int'((cycle >> 9) & 3))
      1: return 100;
      2: return percent / 4;
      default: return percent;
    endcase
  endfunction

  localparam string STANDARD_NAMES [0:7] = '{"H.264", "HEVC", "VVC", "VP9", "AV1", "?", "?", "?"};

  // Main part of a full-width bottom band: luma 2 x 14 blocks, chroma 2 x 6 a plane
  localparam int MAIN_LINE_WORDS = 52;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_random(int unsigned seed, int stream);
    logic [31:0] x;
    x = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ (stream * 32'hc2b2_ae35);
    if (x == 0)
      x = 32'h1234_5678;
    return next_random(next_random(x));
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_folder(int phase);
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (phase == 1)
      return {"tests/cases/", test, "/before/"};
    if (phase > 2)
      return {"tests/cases/", test, $sformatf("/part%0d/", phase - 2)};
    return {"tests/cases/", test, "/"};
  endfunction

  // Sample n of a block as {sample, 6'b0} in bits 16n+15:16n
  function automatic logic [255:0] widen(logic [159:0] block);
    logic [255:0] wide;
    for (int n = 0; n < 16; n++)
      wide[16*n +: 16] = {block[10*n +: 10], 6'b0};
    return wide;
  endfunction

endpackage


// One reconstruction pipe with its line store. Phase 1 plays the files of
// before/, phase 2 the main files of the case. The pipe offers blocks and
// side words of units below open_units only.
module dbf_bench_pipe #(
  parameter int INDEX = 0,
  parameter bit IN_TOP = 1'b0
) (
  input  logic         clk,
  input  int           phase,
  input  logic         enable,
  input  logic         stall,
  input  int unsigned  seed,
  input  int           open_units,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_start,
  output logic [159:0] blk_data,
  output logic         side_valid,
  input  logic         side_ready,
  output logic [63:0]  side_data,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [159:0] line_data,
  input  int           cuts_over,
  output logic         all_sent,
  output logic         lines_done,
  output logic [15:0]  released,
  output logic         progress
);
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_bench_pkg::*;

  logic [31:0]  counts      [0:15];
  logic [63:0]  side_words  [0:MAX_SIDE-1];
  logic [159:0] body_blocks [0:MAX_BODY-1];
  logic [63:0]  unit_words  [0:MAX_UNITS-1];
  logic [31:0]  top_entries [0:MAX_TOP-1];
  logic [159:0] line_store  [0:MAX_LINE-1];
  bit           line_have   [0:MAX_LINE-1];
  logic [31:0]  measured    [0:15];

  // Unit tables
  int unit_body   [0:MAX_UNITS-1];
  int unit_top    [0:MAX_UNITS-1];
  int unit_lines  [0:MAX_UNITS-1];
  int body_base   [0:MAX_UNITS-1];
  int top_base    [0:MAX_UNITS-1];
  int line_base   [0:MAX_UNITS-1];
  int side_end    [0:MAX_UNITS-1];
  int unit_tag    [0:MAX_UNITS-1];
  int unit_column [0:MAX_UNITS-1];
  int unit_row    [0:MAX_UNITS-1];
  bit unit_first  [0:MAX_UNITS-1];
  bit unit_cut    [0:MAX_UNITS-1];
  longint start_cycle [0:MAX_UNITS-1];

  // Line words in the order the slice sends them
  int part_unit  [0:2*MAX_UNITS-1];
  int part_first [0:2*MAX_UNITS-1];
  int part_count [0:2*MAX_UNITS-1];
  int part_total;

  // Line words that follow the regular parts of a cut picture are counted
  // and dropped, up to the first line word of the next picture (as cut.hex
  // gives it) or, if that picture sends none, up to its first block
  logic [319:0] cut_entries [0:MAX_CUTS-1];
  int cut_part  [0:MAX_CUTS-1];
  int cut_lines [0:MAX_CUTS-1];
  int cut_total;
  int cut_next;

  int stream_unit [0:MAX_UNITS-1];
  int stream_total;

  int unit_total;
  int side_total;
  int body_total;
  int top_total;
  int line_total;
  int current_phase;
  string folder;

  // Cursors
  int block_unit;
  int block_item;
  int side_next;
  int side_unit;
  int part_next;
  int part_offset;
  int lines_received;
  longint cycle;
  logic [31:0] random_block;
  logic [31:0] random_side;
  logic [31:0] random_line;

  initial begin
    current_phase = 0;
    unit_total = 0;
    side_total = 0;
    body_total = 0;
    top_total = 0;
    line_total = 0;
    part_total = 0;
    cut_total = 0;
    cut_next = 0;
    stream_total = 0;
    block_unit = 0;
    block_item = 0;
    side_next = 0;
    side_unit = 0;
    part_next = 0;
    part_offset = 0;
    lines_received = 0;
    cycle = 0;
    blk_valid = 1'b0;
    blk_start = 1'b0;
    blk_data = '0;
    side_valid = 1'b0;
    side_data = '0;
    line_ready = 1'b0;
    progress = 1'b0;
    random_block = 32'h1;
    random_side = 32'h1;
    random_line = 32'h1;
  end

  function automatic void fail(string reason);
    if (IN_TOP)
      $display("BENCH FAIL: pipe %0d: %s", INDEX, reason);
    else
      $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void read_file(string name, int words);
    string path;
    path = {folder, name};
    if (!file_exists(path))
      fail($sformatf("missing case file %s", path));
    if (words == 0)
      return;
    case (name)
      "side.hex": $readmemh(path, side_words);
      "body.hex": $readmemh(path, body_blocks);
      "units.hex": $readmemh(path, unit_words);
      "top.hex": $readmemh(path, top_entries);
      default: fail($sformatf("no reader for %s", name));
    endcase
  endfunction

  // Unit v with the same tag and row one column to the right of unit u,
  // before that tag starts a new picture at unit (0, 0)
  function automatic bit has_right_neighbour(int u);
    if (unit_words[u][UNIT_RIGHT])
      return 1'b1;
    for (int v = u + 1; v < unit_total; v++) begin
      if (unit_tag[v] == unit_tag[u] && unit_column[v] == 0 && unit_row[v] == 0)
        return 1'b0;
      if (unit_tag[v] == unit_tag[u] && unit_row[v] == unit_row[u] && unit_column[v] == unit_column[u] + 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int left_neighbour(int v);
    if (unit_column[v] == 0)
      return -1;
    for (int u = v - 1; u >= 0; u--) begin
      if (unit_tag[u] == unit_tag[v] && unit_row[u] == unit_row[v] && unit_column[u] == unit_column[v] - 1)
        return u;
      if (unit_tag[u] == unit_tag[v] && unit_column[u] == 0 && unit_row[u] == 0)
        return -1;
    end
    return -1;
  endfunction

  function automatic void add_part(int unit, int first, int count);
    if (count <= 0)
      return;
    part_unit[part_total] = unit;
    part_first[part_total] = first;
    part_count[part_total] = count;
    part_total++;
  endfunction

  function automatic void load(int which);
    int body_sum;
    int side_sum;
    int top_sum;
    int line_sum;
    int corner_left [0:MAX_UNITS-1];
    int main_words;
    logic [63:0] header;
    logic [31:0] entry;
    int source;

    folder = case_folder(which);
    if (IN_TOP)
      folder = {folder, $sformatf("pipe%0d/", INDEX)};
    for (int i = 0; i < 16; i++)
      counts[i] = '0;
    if (!file_exists({folder, "counts.hex"}))
      fail($sformatf("missing case file %scounts.hex", folder));
    $readmemh({folder, "counts.hex"}, counts);
    side_total = int'(counts[1]);
    body_total = int'(counts[2]);
    unit_total = int'(counts[3]);
    top_total = int'(counts[4]);
    line_total = int'(counts[6]);
    if (side_total > MAX_SIDE || body_total > MAX_BODY || unit_total > MAX_UNITS
        || top_total > MAX_TOP || line_total > MAX_LINE)
      fail($sformatf("case %s is larger than the bench arrays", folder));
    read_file("side.hex", side_total);
    read_file("body.hex", body_total);
    read_file("units.hex", unit_total);
    read_file("top.hex", top_total);
    for (int c = 0; c < MAX_CUTS; c++)
      cut_entries[c] = '0;
    if (which >= 2 && file_exists({folder, "cut.hex"}))
      $readmemh({folder, "cut.hex"}, cut_entries);
    for (int i = 0; i < 16; i++)
      measured[i] = '0;
    if (which == 2 && file_exists({folder, "measure.hex"}))
      $readmemh({folder, "measure.hex"}, measured);

    // Unit tables. A cut stream in before/ is clamped to the words present.
    body_sum = 0;
    side_sum = 0;
    top_sum = 0;
    line_sum = 0;
    stream_total = 0;
    for (int u = 0; u < unit_total; u++) begin
      unit_body[u] = int'(unit_words[u][63:48]);
      unit_top[u] = int'(unit_words[u][31:24]);
      unit_lines[u] = int'(unit_words[u][23:16]);
      unit_cut[u] = unit_words[u][UNIT_CUT];
      if (side_sum < side_total) begin
        header = side_words[side_sum];
        if (!header[63])
          fail($sformatf("%s: side word %0d opens unit %0d but is no header", folder, side_sum, u));
        unit_first[u] = header[62];
        unit_tag[u] = int'(header[61:58]);
        unit_column[u] = int'(header[57:46]);
        unit_row[u] = int'(header[45:34]);
      end else begin
        unit_first[u] = 1'b0;
        unit_tag[u] = -1;
        unit_column[u] = -1;
        unit_row[u] = -1;
      end
      if ((unit_first[u] && !unit_words[u][UNIT_SAME_PROGRAM]) || u == 0) begin
        stream_unit[stream_total] = u;
        stream_total++;
      end
      if (which == 1 && body_sum + unit_body[u] > body_total) begin
        unit_body[u] = body_total - body_sum;
        unit_top[u] = 0;
      end
      if (which == 1 && top_sum + unit_top[u] > top_total)
        unit_top[u] = top_total - top_sum;
      body_base[u] = body_sum;
      top_base[u] = top_sum;
      line_base[u] = line_sum;
      side_sum += int'(unit_words[u][47:32]);
      side_end[u] = (side_sum > side_total) ? side_total : side_sum;
      body_sum += unit_body[u];
      top_sum += unit_top[u];
      line_sum += unit_lines[u];
    end
    if (which >= 2 && (body_sum != body_total || side_sum != side_total || top_sum != top_total
                       || line_sum != line_total))
      fail($sformatf("%s: units.hex adds up to %0d body, %0d side, %0d top, %0d line words, counts.hex says %0d, %0d, %0d, %0d",
                     folder, body_sum, side_sum, top_sum, line_sum, body_total, side_total, top_total, line_total));
    if (line_sum > MAX_LINE)
      fail($sformatf("%s: more line words than the bench holds", folder));

    // The stream before a reset stops halfway through its last unit's blocks
    // and side words, so the reset finds a unit being filled
    if (which == 1 && unit_total > 0) begin
      int last;
      int side_start;
      last = unit_total - 1;
      side_start = (last > 0) ? side_end[last - 1] : 0;
      unit_body[last] = (unit_body[last] + 1) / 2;
      unit_top[last] = 0;
      side_total = side_start + (side_end[last] - side_start + 1) / 2;
      side_end[last] = side_total;
    end

    // Every top-band entry names an earlier unit's line word
    for (int u = 0; u < unit_total; u++)
      for (int k = 0; k < unit_top[u]; k++) begin
        entry = top_entries[top_base[u] + k];
        source = int'(entry[23:8]);
        if (which >= 2 && (source >= u || int'(entry[7:0]) >= unit_lines[source]))
          fail($sformatf("%s: top.hex entry %0d of unit %0d names line word %0d of unit %0d", folder, k, u,
                         entry[7:0], source));
      end

    cut_total = 0;
    cut_next = 0;

    // Order of line words on the channel. A unit with a right neighbour sends
    // its main part when its walk ends and its corner when that neighbour's
    // left edge is done, which is ahead of the neighbour's own main part. The
    // last unit of a row sends both parts together.
    part_total = 0;
    for (int u = 0; u < unit_total; u++)
      corner_left[u] = 0;
    for (int v = 0; v < unit_total; v++) begin
      int w;

      // Corners still held for a cut picture never come as parts
      if (unit_cut[v]) begin
        if (cut_total >= MAX_CUTS)
          fail($sformatf("%s: more cut units than the bench holds", folder));
        for (int k = 0; k < v; k++)
          if (unit_tag[k] == unit_tag[v])
            corner_left[k] = 0;
        cut_part[cut_total] = part_total;
        cut_lines[cut_total] = 0;
        cut_total++;
        continue;
      end
      w = left_neighbour(v);
      if (w >= 0 && corner_left[w] > 0) begin
        add_part(w, unit_lines[w] - corner_left[w], corner_left[w]);
        corner_left[w] = 0;
      end
      if (has_right_neighbour(v)) begin
        main_words = (unit_lines[v] < MAIN_LINE_WORDS) ? unit_lines[v] : MAIN_LINE_WORDS;
        add_part(v, 0, main_words);
        corner_left[v] = unit_lines[v] - main_words;
      end else begin
        add_part(v, 0, unit_lines[v]);
      end
    end
    for (int u = 0; u < unit_total; u++)
      add_part(u, unit_lines[u] - corner_left[u], corner_left[u]);

    for (int i = 0; i < line_sum; i++)
      line_have[i] = 1'b0;
    block_unit = 0;
    block_item = 0;
    side_next = 0;
    side_unit = 0;
    part_next = 0;
    part_offset = 0;
    lines_received = 0;
    random_block = seed_random(seed, 3 * INDEX);
    random_side = seed_random(seed, 3 * INDEX + 1);
    random_line = seed_random(seed, 3 * INDEX + 2);
    current_phase = which;
  endfunction

  // Next block item: a body block, or a top-band block once its line word is in
  function automatic bit next_block(output logic [159:0] data, output logic start);
    logic [31:0] entry;
    int slot;
    data = '0;
    start = 1'b0;
    if (block_unit >= unit_total)
      return 1'b0;
    if (block_item < unit_body[block_unit]) begin
      data = body_blocks[body_base[block_unit] + block_item];
      start = (block_item == 0);
      return 1'b1;
    end
    entry = top_entries[top_base[block_unit] + block_item - unit_body[block_unit]];
    slot = line_base[int'(entry[23:8])] + int'(entry[7:0]);
    if (slot >= MAX_LINE || !line_have[slot])
      return 1'b0;
    data = line_store[slot];
    return 1'b1;
  endfunction

  function automatic void advance_block();
    block_item++;
    while (block_unit < unit_total && block_item >= unit_body[block_unit] + unit_top[block_unit]) begin
      block_unit++;
      block_item = 0;
    end
  endfunction

  function automatic void take_line(logic [159:0] data);
    int slot;
    lines_received++;
    while (cut_next < cut_total && !cut_entries[cut_next][88] && cuts_over > cut_next)
      cut_next++;
    if (current_phase >= 2 && cut_next < cut_total && part_next >= cut_part[cut_next]) begin
      if (cut_entries[cut_next][88] && data == cut_entries[cut_next][319:160]) begin
        cut_next++;
      end else begin
        cut_lines[cut_next]++;
        return;
      end
    end
    if (part_next >= part_total) begin
      if (current_phase >= 2)
        fail($sformatf("line word %0d arrived, the case lists %0d", lines_received, line_total));
      return;
    end
    slot = line_base[part_unit[part_next]] + part_first[part_next] + part_offset;
    line_store[slot] = data;
    line_have[slot] = 1'b1;
    part_offset++;
    if (part_offset == part_count[part_next]) begin
      part_next++;
      part_offset = 0;
    end
  endfunction

  function automatic logic [15:0] released_streams();
    int done;
    int count;
    if (block_unit >= unit_total && side_next >= side_total)
      return 16'hffff;
    done = (block_unit < side_unit) ? block_unit : side_unit;
    count = 0;
    for (int k = 0; k < stream_total; k++)
      if (stream_unit[k] <= done)
        count++;
    return 16'(count);
  endfunction

  always @(posedge clk) begin
    logic [159:0] data;
    logic start;
    bit moved;

    cycle++;
    moved = 1'b0;
    if (phase != current_phase) begin
      if (phase != 0)
        load(phase);
      else
        current_phase = 0;
      blk_valid <= 1'b0;
      side_valid <= 1'b0;
      line_ready <= 1'b0;
    end else if (current_phase != 0) begin

      // Transfers at this edge
      if (blk_valid && blk_ready) begin
        moved = 1'b1;
        if (blk_start && current_phase == 2 && block_item == 0)
          start_cycle[block_unit] = cycle;
        advance_block();
      end
      if (side_valid && side_ready) begin
        moved = 1'b1;
        side_next++;
        while (side_unit < unit_total && side_end[side_unit] <= side_next)
          side_unit++;
      end
      if (line_valid && line_ready) begin
        moved = 1'b1;
        take_line(line_data);
      end

      // Offers for the next cycle
      random_block = next_random(random_block);
      random_side = next_random(random_side);
      random_line = next_random(random_line);
      if (!enable) begin
        blk_valid <= 1'b0;
        side_valid <= 1'b0;
        line_ready <= 1'b0;
      end else begin
        if (!(blk_valid && !blk_ready)) begin
          if (block_unit < open_units && next_block(data, start) && (!stall || random_block % 100 < stall_duty(cycle, OFFER_PERCENT))) begin
            blk_valid <= 1'b1;
            blk_data <= data;
            blk_start <= start;
          end else begin
            blk_valid <= 1'b0;
          end
        end
        if (!(side_valid && !side_ready)) begin
          if (side_next < side_total && side_unit < open_units && (!stall || random_side % 100 < stall_duty(cycle + 300, OFFER_PERCENT))) begin
            side_valid <= 1'b1;
            side_data <= side_words[side_next];
          end else begin
            side_valid <= 1'b0;
          end
        end
        line_ready <= !stall || (random_line % 100 < stall_duty(cycle + 700, READY_PERCENT));
      end
    end
    progress <= moved;
    all_sent <= (current_phase != 0) && block_unit >= unit_total && side_next >= side_total;
    lines_done <= (current_phase != 0) && part_next >= part_total;
    released <= (current_phase != 0) ? released_streams() : 16'd0;
  end

  // First unit of a tag that the pipe has not sent in full
  function automatic int first_unit_of_tag(int tag);
    int from;
    from = (block_unit < side_unit) ? block_unit : side_unit;
    for (int u = from; u < unit_total; u++)
      if (unit_tag[u] == tag)
        return u;
    return unit_total;
  endfunction

  // Longest interval between blk_start transfers of consecutive units of a
  // picture, leaving out the intervals into its first three units
  function automatic int longest_interval(int first, int count);
    int longest;
    longest = 0;
    for (int u = first + 3; u < first + count && u < unit_total; u++)
      if (int'(start_cycle[u] - start_cycle[u - 1]) > longest)
        longest = int'(start_cycle[u] - start_cycle[u - 1]);
    return longest;
  endfunction

  function automatic string intervals(int first, int count);
    string text;
    text = "";
    for (int u = first + 1; u < first + count && u < unit_total; u++)
      text = {text, $sformatf(" %0d", start_cycle[u] - start_cycle[u - 1])};
    return text;
  endfunction

  function automatic string status();
    int wait_slot;
    logic [31:0] entry;
    string waiting;
    waiting = "";
    if (block_unit < unit_total && block_item >= unit_body[block_unit]) begin
      entry = top_entries[top_base[block_unit] + block_item - unit_body[block_unit]];
      wait_slot = line_base[int'(entry[23:8])] + int'(entry[7:0]);
      if (!line_have[wait_slot])
        waiting = $sformatf(", waiting for line word %0d of unit %0d", entry[7:0], entry[23:8]);
    end
    if (cut_next < cut_total && part_next >= cut_part[cut_next])
      waiting = {waiting, $sformatf(", %0d line words dropped for cut picture %0d", cut_lines[cut_next], cut_next)};
    return $sformatf("unit %0d of %0d (item %0d), side %0d of %0d, line words %0d of %0d%s",
                     block_unit, unit_total, block_item, side_next, side_total, lines_received, line_total, waiting);
  endfunction

endmodule


// The host: command words from cmd.hex. A packet that loads a decision
// program to a slice is held until that pipe has sent every unit before the
// stream that the program belongs to. A commit to a set whose STD pairs
// H.264 or VP9 with order 1 or 2 raises refusing, and the STD write that
// lifts the refusal waits while lift_hold is high. A commit to a slice that
// has taken a commit before waits while commit_hold is high, and
// pending_commit names the slices that it is for. A word named in waits.hex
// waits for its bit of waits_met.
module dbf_bench_host #(
  parameter bit IN_TOP = 1'b0
) (
  input  logic             clk,
  input  int               phase,
  input  logic             enable,
  input  logic             stall,
  input  int unsigned      seed,
  input  logic [7:0][15:0] released,
  input  logic             lift_hold,
  input  logic             commit_hold,
  input  logic [MAX_WAITS-1:0] waits_met,
  output logic             valid,
  input  logic             ready,
  output logic [63:0]      data,
  output logic             all_sent,
  output logic [7:0]       committed,
  output logic             refusing,
  output logic [3:0]       refused_tag,
  output logic [7:0]       pending_commit,
  output logic [3:0]       pending_tag,
  output logic             progress
);
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_bench_pkg::*;

  logic [31:0]      counts      [0:15];
  logic [63:0]      words       [0:MAX_CMD-1];
  logic [7:0][15:0] need        [0:MAX_CMD-1];
  logic [7:0]       commit_mask [0:MAX_CMD-1];
  bit               refuse_at   [0:MAX_CMD-1];
  bit               lift_at     [0:MAX_CMD-1];
  logic [3:0]       word_tag    [0:MAX_CMD-1];
  int               word_wait   [0:MAX_CMD-1];
  logic [63:0]      wait_words  [0:MAX_WAITS-1];
  int word_total;
  int next_word;
  int current_phase;
  logic [31:0] random_valid;

  initial begin
    word_total = 0;
    next_word = 0;
    current_phase = 0;
    valid = 1'b0;
    data = '0;
    committed = '0;
    refusing = 1'b0;
    refused_tag = '0;
    pending_commit = '0;
    pending_tag = '0;
    progress = 1'b0;
    all_sent = 1'b0;
    random_valid = 32'h1;
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL: host: %s", reason);
    $finish;
  endfunction

  function automatic void load(int which);
    string folder;
    logic [63:0] word;
    logic [7:0] mask;
    logic [7:0] open_mask;
    int open_address;
    int open_left;
    logic [3:0] open_tag;
    bit loads_program;
    bit in_program [0:7];
    int program_runs [0:7];
    bit std_refused [0:15];
    bit held_refused [0:15];

    folder = case_folder(which);
    for (int i = 0; i < 16; i++)
      counts[i] = '0;
    if (!file_exists({folder, "counts.hex"}))
      fail($sformatf("missing case file %scounts.hex", folder));
    if (!file_exists({folder, "cmd.hex"}))
      fail($sformatf("missing case file %scmd.hex", folder));
    $readmemh({folder, "counts.hex"}, counts);
    word_total = int'(counts[0]);
    if (word_total > MAX_CMD)
      fail($sformatf("%scmd.hex is larger than the bench array", folder));
    if (word_total > 0)
      $readmemh({folder, "cmd.hex"}, words);

    // A word named in waits.hex is held until the bench reports its wait met
    for (int i = 0; i < MAX_CMD; i++)
      word_wait[i] = -1;
    if (file_exists({folder, "waits.hex"})) begin
      for (int w = 0; w < MAX_WAITS; w++)
        wait_words[w] = '0;
      $readmemh({folder, "waits.hex"}, wait_words);
      for (int w = 0; w < MAX_WAITS; w++)
        if (wait_words[w][63:60] != 0)
          word_wait[int'(wait_words[w][59:40])] = w;
    end

    // Packet framing as top_cmd sees it
    open_mask = '0;
    open_address = 0;
    open_left = 0;
    open_tag = '0;
    for (int p = 0; p < 8; p++) begin
      in_program[p] = 1'b0;
      program_runs[p] = 0;
    end
    for (int t = 0; t < 16; t++) begin
      std_refused[t] = 1'b0;
      held_refused[t] = 1'b0;
    end
    for (int i = 0; i < word_total; i++) begin
      word = words[i];
      need[i] = '0;
      commit_mask[i] = '0;
      refuse_at[i] = 1'b0;
      lift_at[i] = 1'b0;
      word_tag[i] = open_tag;
      if (word[63]) begin
        mask = IN_TOP ? word[62:55] : 8'h01;
        if (mask == 0 || word[42:35] == 0 || word[34:0] != 0) begin
          open_left = 0;
        end else begin
          open_mask = mask;
          open_address = int'(word[54:47]);
          open_left = int'(word[42:35]);
          open_tag = word[46:43];
          loads_program = open_address >= 'h40;
          for (int p = 0; p < 8; p++)
            if (mask[p]) begin
              if (loads_program && !in_program[p]) begin
                program_runs[p]++;
                need[i][p] = 16'(program_runs[p]);
              end
              in_program[p] = loads_program;
            end
        end
      end else if (open_left > 0) begin
        word_tag[i] = open_tag;
        if (open_address == 'h00) begin
          if (word[4:3] != 0 && word[4:3] != 3 && (word[2:0] == 0 || word[2:0] == 3)) begin
            std_refused[open_tag] = 1'b1;
          end else begin
            std_refused[open_tag] = 1'b0;
            if (held_refused[open_tag]) begin
              lift_at[i] = 1'b1;
              held_refused[open_tag] = 1'b0;
            end
          end
        end
        if (open_address == 'h0f) begin
          commit_mask[i] = open_mask;
          if (std_refused[open_tag]) begin
            refuse_at[i] = 1'b1;
            held_refused[open_tag] = 1'b1;
          end
        end
        open_address++;
        open_left--;
      end
    end

    // Before a reset the host ends with half of a register packet, to a tag
    // that no set holds yet, so the reset cuts a packet that the slice is taking
    if (which == 1) begin
      for (int i = 0; i < word_total; i++) begin
        word = words[i];
        if (word[63] && word[62:55] != 0 && word[54:47] < 'h40 && word[42:35] >= 2 && word[34:0] == 0
            && i + int'(word[42:35]) < word_total) begin
          int half;
          half = int'(word[42:35]) / 2;
          if (word_total + 1 + half > MAX_CMD)
            break;
          words[word_total] = word;
          words[word_total][46:43] = word[46:43] ^ 4'h8;
          if (IN_TOP)
            words[word_total][62:55] = 8'hff;
          need[word_total] = '0;
          commit_mask[word_total] = '0;
          refuse_at[word_total] = 1'b0;
          lift_at[word_total] = 1'b0;
          for (int k = 1; k <= half; k++) begin
            words[word_total + k] = words[i + k];
            need[word_total + k] = '0;
            commit_mask[word_total + k] = '0;
            refuse_at[word_total + k] = 1'b0;
            lift_at[word_total + k] = 1'b0;
          end
          word_total += 1 + half;
          break;
        end
      end
    end

    next_word = 0;
    committed <= '0;
    refusing <= 1'b0;
    random_valid = seed_random(seed, 100);
    current_phase = which;
  endfunction

  function automatic bit word_free(int i);
    for (int p = 0; p < 8; p++)
      if (need[i][p] != 0 && released[p] < need[i][p])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit moved;
    bit recommit;
    logic [7:0] ever_committed;
    moved = 1'b0;
    ever_committed = committed;
    if (phase != current_phase) begin
      if (phase != 0)
        load(phase);
      else
        current_phase = 0;
      valid <= 1'b0;
      pending_commit <= '0;
    end else if (current_phase != 0) begin
      if (valid && ready) begin
        moved = 1'b1;
        ever_committed = committed | commit_mask[next_word];
        committed <= ever_committed;
        if (refuse_at[next_word]) begin
          refusing <= 1'b1;
          refused_tag <= word_tag[next_word];
        end
        if (lift_at[next_word])
          refusing <= 1'b0;
        next_word++;
      end
      random_valid = next_random(random_valid);
      recommit = next_word < word_total && (commit_mask[next_word] & ever_committed) != 0;
      pending_commit <= recommit ? commit_mask[next_word] : 8'h00;
      if (recommit)
        pending_tag <= word_tag[next_word];
      if (!enable) begin
        valid <= 1'b0;
      end else if (!(valid && !ready)) begin
        if (next_word < word_total && word_free(next_word) && !(lift_at[next_word] && lift_hold)
            && !(recommit && commit_hold)
            && !(word_wait[next_word] >= 0 && !waits_met[word_wait[next_word]])
            && (!stall || random_valid % 100 < OFFER_PERCENT)) begin
          valid <= 1'b1;
          data <= words[next_word];
        end else begin
          valid <= 1'b0;
        end
      end
    end
    progress <= moved;
    all_sent <= (current_phase != 0) && next_word >= word_total;
  end

  function automatic string status();
    if (refusing)
      return $sformatf("command word %0d of %0d, set of tag %0d refused", next_word, word_total, refused_tag);
    return $sformatf("command word %0d of %0d", next_word, word_total);
  endfunction

endmodule


// Expected blocks of a case, looked up by address
module dbf_bench_expect #(
  parameter int MAX = 1 << 15
) ();
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_bench_pkg::*;

  logic [207:0] blocks [0:MAX-1];
  bit           seen   [0:MAX-1];
  int           index_of [logic [35:0]];
  int           total;
  int           seen_total;

  initial begin
    total = 0;
    seen_total = 0;
  end

  // Returns an empty string or the reason the files can't be used
  function automatic string load(string path, int count);
    if (!file_exists(path))
      return $sformatf("missing case file %s", path);
    if (count > MAX)
      return $sformatf("%s is larger than the bench array", path);
    index_of.delete();
    total = count;
    seen_total = 0;
    if (count > 0)
      $readmemh(path, blocks);
    for (int i = 0; i < count; i++) begin
      seen[i] = 1'b0;
      if (index_of.exists(blocks[i][195:160]))
        return $sformatf("%s lists address %h twice", path, blocks[i][195:160]);
      index_of[blocks[i][195:160]] = i;
    end
    return "";
  endfunction

  function automatic int find(logic [35:0] address);
    if (!index_of.exists(address))
      return -1;
    return index_of[address];
  endfunction

  function automatic void mark(int i);
    if (!seen[i])
      seen_total++;
    seen[i] = 1'b1;
  endfunction

  function automatic string missing(int limit);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < total && shown < limit; i++)
      if (!seen[i]) begin
        text = {text, $sformatf("\n  missing address %h", blocks[i][195:160])};
        shown++;
      end
    return text;
  endfunction

endmodule


// Valid/ready rules on one channel: valid holds until its transfer, and data
// holds while valid waits
module dbf_bench_port_check #(
  parameter string NAME = "channel",
  parameter int PIPE = -1,
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             armed,
  input logic             exempt,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic             last_valid;
  logic             last_ready;
  logic [WIDTH-1:0] last_data;
  logic             last_checked;

  initial begin
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    last_checked = 1'b0;
  end

  function automatic string port_name();
    if (PIPE >= 0)
      return $sformatf("pipe%0d_%s", PIPE, NAME);
    return NAME;
  endfunction

  always @(posedge clk) begin
    if (armed && !exempt && last_checked && last_valid && !last_ready) begin
      assert (valid)
      else begin
        $display("BENCH FAIL: %s: valid dropped without a transfer", port_name());
        $finish;
      end
      assert (data == last_data)
      else begin
        $display("BENCH FAIL: %s: data changed while valid waited for ready", port_name());
        $finish;
      end
    end
    last_checked <= armed && !exempt;
    last_valid <= valid;
    last_ready <= ready;
    last_data <= data;
  end

endmodule
