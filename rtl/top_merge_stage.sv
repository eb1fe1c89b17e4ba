// One stage of a merge chain. It takes a block from the chain (through) or from
// the local tap. Ties go to the through input for THROUGH_WEIGHT blocks and
// then to the local tap once, so with every input busy each slice behind the
// stage gets an equal share. The through ready never depends on the through
// valid. With SPARE set the stage is a skid buffer whose ready to both inputs
// comes from its own flops, which ends the ready path at this stage. LATE_READY
// is set on a skid stage whose out_ready comes from a port, and then no
// clock-gate enable depends on out_ready.
module top_merge_stage #(
  parameter int THROUGH_WEIGHT = 1,
  parameter bit SPARE = 1'b1,
  parameter bit LATE_READY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         through_valid,
  output logic         through_ready,
  input  logic [195:0] through_word,

  input  logic         local_valid,
  output logic         local_ready,
  input  logic [195:0] local_word,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [195:0] out_word
);

  localparam logic [1:0] WEIGHT = 2'(THROUGH_WEIGHT);

  logic       room;
  logic [1:0] through_count;
  logic       through_turn;

  // Weighted round-robin
  assign through_turn = through_count < WEIGHT;
  assign through_ready = room & (through_turn | ~local_valid);
  assign local_ready = room & (~through_turn | ~through_valid);

  logic         through_take;
  logic         local_take;
  logic         in_valid;
  logic [195:0] in_word;

  assign through_take = through_valid & through_ready;
  assign local_take = local_valid & local_ready;
  assign in_valid = through_take | local_take;
  assign in_word = local_take ? local_word : through_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_count <= 2'd0;
    end
    else if (local_take) begin
      through_count <= 2'd0;
    end
    else if (through_take && through_turn) begin
      through_count <= through_count + 2'd1;
    end
  end

  // Output register
  logic out_free;
  logic out_clk;
  logic out_load;

  assign out_free = ~out_valid | out_ready;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  if (SPARE) begin : g_skid
    logic         spare_valid;
    logic [195:0] spare_word;
    logic         spare_load;
    logic         spare_clk;
    logic [195:0] out_next;

    assign room = ~spare_valid;
    assign out_next = spare_valid ? spare_word : in_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        spare_valid <= 1'b0;
      end
      else begin
        out_valid <= ~out_free | spare_valid | in_valid;
        spare_valid <= ~out_free & (spare_valid | in_valid);
      end
    end

    clock_gate u_spare_gate (
      .clk     (clk),
      .en      (spare_load),
      .test_en (test_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_word <= in_word;
    end

    if (LATE_READY) begin : g_late
      // Both gates open on the stage's own flops, and a multiplexer on out_free
      // holds the output word through a stall. The tree clocks the gates about
      // 200 ps ahead of their registers, too early for a ready from a port. The
      // spare also loads when the port takes the output word, but it is read
      // only while spare_valid is set.
      assign out_load = spare_valid | in_valid;
      assign spare_load = out_valid & in_valid;

      always_ff @(posedge out_clk) begin
        if (out_free) begin
          out_word <= out_next;
        end
      end
    end
    else begin : g_early
      assign out_load = out_free & (spare_valid | in_valid);
      assign spare_load = ~out_free & in_valid;

      always_ff @(posedge out_clk) begin
        out_word <= out_next;
      end
    end
  end
  else begin : g_single
    assign room = out_free;
    assign out_load = in_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end
      else begin
        out_valid <= ~out_free | in_valid;
      end
    end

    always_ff @(posedge out_clk) begin
      out_word <= in_word;
    end
  end

endmodule
