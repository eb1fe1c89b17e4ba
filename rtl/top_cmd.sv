// Command channel of the cluster. The head of a skid buffer checks each header,
// tracks the open packet and drops words outside one. A word is dispatched
// only when every slice in its mask holds a credit, one for each free word of
// its tap FIFO, which comes back when the slice takes the word. Dispatched
// words reach the tap FIFOs through one spine register for each spine half.
module top_cmd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [63:0]      cmd_data,

  output logic [7:0]       cfg_valid,
  input  logic [7:0]       cfg_ready,
  output logic [7:0][63:0] cfg_data
);

  localparam logic [2:0] FIFO_WORDS = 3'd4;

  // Input skid buffer
  logic        head_valid;
  logic [63:0] head_word;
  logic        spare_valid;
  logic [63:0] spare_word;
  logic        accept;
  logic        head_take;
  logic        head_free;

  assign accept = cmd_valid & cmd_ready;
  assign head_free = ~head_valid | head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end
    else begin
      head_valid <= ~head_free | spare_valid | accept;
      spare_valid <= ~head_free & (spare_valid | accept);
      cmd_ready <= head_free | ~(spare_valid | accept);
    end
  end

  logic head_clk;
  logic spare_clk;

  // The word registers load whenever a word could arrive, not only when one
  // does, so no gate enable sees cmd_valid. The tree clocks the gates about
  // 200 ps ahead of the registers, too early for the port's 420 ps budget. A
  // word loaded without valid is never read, since head_valid and spare_valid
  // still follow accept, and cmd_ready is low while the spare is full.
  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_free),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (cmd_ready),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= spare_valid ? spare_word : cmd_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= cmd_data;
  end

  // Header fields
  logic       is_header;
  logic [7:0] header_mask;
  logic [7:0] header_length;
  logic       header_good;

  assign is_header = head_word[63];
  assign header_mask = head_word[62:55];
  assign header_length = head_word[42:35];
  assign header_good = (|header_mask) & (|header_length) & ~(|head_word[34:0]);

  // Packet state
  logic       packet_open;
  logic [7:0] packet_mask;
  logic [7:0] packet_left;
  logic [7:0] word_mask;

  assign word_mask = is_header ? (header_good ? header_mask : 8'h00) : (packet_open ? packet_mask : 8'h00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end
    else if (head_take) begin
      if (is_header) begin
        packet_open <= header_good;
      end
      else if (packet_open) begin
        packet_open <= packet_left != 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      if (is_header) begin
        packet_mask <= header_mask;
        packet_left <= header_length;
      end
      else begin
        packet_left <= packet_left - 8'd1;
      end
    end
  end

  // Credits
  logic [7:0][2:0] credit;
  logic [7:0]      credit_free;
  logic [7:0]      credit_return;
  logic [7:0]      dispatch;

  for (genvar s = 0; s < 8; s++) begin : g_credit_free
    assign credit_free[s] = credit[s] != 3'd0;
  end

  // A rejected header or a word outside a packet has an empty mask and is dropped
  assign head_take = head_valid & ~(|(word_mask & ~credit_free));
  assign dispatch = head_take ? word_mask : 8'h00;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        credit[s] <= FIFO_WORDS;
      end
      else begin
        credit[s] <= credit[s] - {2'b00, dispatch[s]} + {2'b00, credit_return[s]};
      end
    end
  end

  // Dispatch register at the head
  logic [7:0]  dispatch_valid;
  logic [63:0] dispatch_word;
  logic        dispatch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 8'h00;
    end
    else begin
      dispatch_valid <= dispatch;
    end
  end

  clock_gate u_dispatch_gate (
    .clk     (clk),
    .en      (|dispatch),
    .test_en (test_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_word <= head_word;
  end

  // Spine registers, half 0 for slices 0, 1, 4, 5 and half 1 for 2, 3, 6, 7
  logic [1:0][3:0]  half_dispatch;
  logic [1:0][3:0]  spine_valid;
  logic [1:0][63:0] spine_word;

  assign half_dispatch[0] = {dispatch_valid[5], dispatch_valid[4], dispatch_valid[1], dispatch_valid[0]};
  assign half_dispatch[1] = {dispatch_valid[7], dispatch_valid[6], dispatch_valid[3], dispatch_valid[2]};

  for (genvar h = 0; h < 2; h++) begin : g_spine
    logic        spine_clk;
    logic [3:0]  valid;
    logic [63:0] word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 4'h0;
      end
      else begin
        valid <= half_dispatch[h];
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (|half_dispatch[h]),
      .test_en (test_en),
      .gclk    (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      word <= dispatch_word;
    end

    assign spine_valid[h] = valid;
    assign spine_word[h] = word;
  end

  // Tap FIFOs
  for (genvar s = 0; s < 8; s++) begin : g_tap
    localparam int HALF = (s % 4) / 2;
    localparam int LANE = (s / 4) * 2 + s % 2;

    top_cmd_fifo u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_en  (test_en),
      .wr_valid (spine_valid[HALF][LANE]),
      .wr_data  (spine_word[HALF]),
      .rd_valid (cfg_valid[s]),
      .rd_ready (cfg_ready[s]),
      .rd_data  (cfg_data[s]),
      .credit   (credit_return[s])
    );
  end

endmodule
