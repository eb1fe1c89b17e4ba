// Tap FIFO of one slice's command words, with its credit return
module top_cmd_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        credit
);

  localparam int WORDS = 4;

  // One-hot pointers, so the read is a plain AND-OR of the words
  logic [WORDS-1:0] wr_select;
  logic [WORDS-1:0] rd_select;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             pop;

  assign pop = rd_valid & rd_ready;
  assign count_next = count + {2'b00, wr_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_select <= 4'b0001;
      rd_select <= 4'b0001;
      count <= 3'd0;
      rd_valid <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      if (wr_valid) begin
        wr_select <= {wr_select[WORDS-2:0], wr_select[WORDS-1]};
      end
      if (pop) begin
        rd_select <= {rd_select[WORDS-2:0], rd_select[WORDS-1]};
      end
      count <= count_next;
      rd_valid <= count_next != 3'd0;
      credit <= pop;
    end
  end

  // Storage, one gated word each
  logic [WORDS-1:0][63:0] entry;

  for (genvar i = 0; i < WORDS; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .en      (wr_valid & wr_select[i]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  always_comb begin
    rd_data = 64'd0;
    for (int i = 0; i < WORDS; i++) begin
      rd_data = rd_data | (entry[i] & {64{rd_select[i]}});
    end
  end

endmodule
