// Slot map of the tile store: bank, address and shift of a block's first word
module slice_tile_map (
  input  logic              region,
  input  logic [1:0]        plane,
  input  logic signed [5:0] row,
  input  logic              band,   // left band block; col[0] is 0 for column -2, 1 for -1
  input  logic [3:0]        col,
  output logic [2:0]        bank,
  output logic [7:0]        addr,
  output logic [1:0]        shift
);

  // A word number w is bank w mod 6, address w div 6. Every term below is
  // kept as a pair (quotient, remainder) so that no division is needed.
  logic [4:0] n;
  logic [7:0] base_q;
  logic [2:0] base_m;
  logic [7:0] row_q;
  logic [2:0] row_m;
  logic [7:0] col_q;
  logic [2:0] col_m;
  logic [3:0] sum_m;
  logic       carry;

  assign n = 5'(row + 6'sd2);

  // Plane and band bases: luma rows at 0, luma band at 381, Cb at 438, Cr at 594
  always_comb begin
    case ({plane, band})
      3'b000:  {base_q, base_m} = {8'd0, 3'd0};
      3'b001:  {base_q, base_m} = {8'd63, 3'd3};
      3'b010:  {base_q, base_m} = {8'd73, 3'd0};
      3'b011:  {base_q, base_m} = {8'd72, 3'd3};
      3'b100:  {base_q, base_m} = {8'd99, 3'd0};
      3'b101:  {base_q, base_m} = {8'd98, 3'd3};
      default: {base_q, base_m} = {8'd0, 3'd0};
    endcase
  end

  // Row pitch: 21 words a luma row, 3 a luma band row, 15 a chroma row
  always_comb begin
    if (plane != 2'd0) begin
      row_q = {2'b00, n, 1'b0} + {4'd0, n[4:1]};
    end
    else if (band) begin
      row_q = {4'd0, n[4:1]};
    end
    else begin
      row_q = {2'b00, n, 1'b0} + {3'b000, n} + {4'd0, n[4:1]};
    end
    row_m = n[0] ? 3'd3 : 3'd0;
  end

  // Column: four blocks to five words, word floor(5c/4)
  always_comb begin
    if (band) begin
      col_q = 8'd0;
      col_m = {2'b00, col[0]};
    end
    else begin
      case (col)
        4'd0:    {col_q, col_m} = {8'd0, 3'd0};
        4'd1:    {col_q, col_m} = {8'd0, 3'd1};
        4'd2:    {col_q, col_m} = {8'd0, 3'd2};
        4'd3:    {col_q, col_m} = {8'd0, 3'd3};
        4'd4:    {col_q, col_m} = {8'd0, 3'd5};
        4'd5:    {col_q, col_m} = {8'd1, 3'd0};
        4'd6:    {col_q, col_m} = {8'd1, 3'd1};
        4'd7:    {col_q, col_m} = {8'd1, 3'd2};
        4'd8:    {col_q, col_m} = {8'd1, 3'd4};
        4'd9:    {col_q, col_m} = {8'd1, 3'd5};
        4'd10:   {col_q, col_m} = {8'd2, 3'd0};
        4'd11:   {col_q, col_m} = {8'd2, 3'd1};
        4'd12:   {col_q, col_m} = {8'd2, 3'd3};
        4'd13:   {col_q, col_m} = {8'd2, 3'd4};
        4'd14:   {col_q, col_m} = {8'd2, 3'd5};
        default: {col_q, col_m} = {8'd3, 3'd0};
      endcase
    end
  end

  assign sum_m = {1'b0, base_m} + {1'b0, row_m} + {1'b0, col_m};
  assign carry = sum_m >= 4'd6;
  assign bank = carry ? 3'(sum_m - 4'd6) : sum_m[2:0];
  assign addr = base_q + row_q + col_q + {7'd0, carry} + (region ? 8'd124 : 8'd0);
  assign shift = band ? {1'b1, col[0]} : col[1:0];

endmodule
