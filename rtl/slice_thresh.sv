// Edge thresholds from qP or filter level, scaled to 10-bit samples. The
// index arithmetic and the VP9 and AV1 limits depend only on the entry and the
// unit's configuration, so we compute them from the next entry a cycle ahead
// and register them at edge 1. Stage 2 then holds only the table lookups and
// the pick by standard.
module slice_thresh (
  input  logic                 clk,
  input  logic                 valid,
  input  logic [2:0]           std,
  input  logic                 next_chroma,
  input  dbf_pkg::edge_entry_t next_entry,
  input  logic [3:0]           beta_off,
  input  logic [3:0]           tc_off,
  input  logic [2:0]           sharp,
  output logic [9:0]           t0,
  output logic [9:0]           t1,
  output logic [9:0]           t2,
  output logic [11:0]          t0_flat_bias
);

  // H.264 alpha', ITU-T H.264 table 8-16
  function automatic logic [7:0] h264_alpha(input logic [7:0] index);
    if (!index[7] && index > 8'd51) begin
      return 8'd255;
    end
    case (index)
      7'd16, 7'd17: return 8'd4;
      7'd18:        return 8'd5;
      7'd19:        return 8'd6;
      7'd20:        return 8'd7;
      7'd21:        return 8'd8;
      7'd22:        return 8'd9;
      7'd23:        return 8'd10;
      7'd24:        return 8'd12;
      7'd25:        return 8'd13;
      7'd26:        return 8'd15;
      7'd27:        return 8'd17;
      7'd28:        return 8'd20;
      7'd29:        return 8'd22;
      7'd30:        return 8'd25;
      7'd31:        return 8'd28;
      7'd32:        return 8'd32;
      7'd33:        return 8'd36;
      7'd34:        return 8'd40;
      7'd35:        return 8'd45;
      7'd36:        return 8'd50;
      7'd37:        return 8'd56;
      7'd38:        return 8'd63;
      7'd39:        return 8'd71;
      7'd40:        return 8'd80;
      7'd41:        return 8'd90;
      7'd42:        return 8'd101;
      7'd43:        return 8'd113;
      7'd44:        return 8'd127;
      7'd45:        return 8'd144;
      7'd46:        return 8'd162;
      7'd47:        return 8'd182;
      7'd48:        return 8'd203;
      7'd49:        return 8'd226;
      7'd50, 7'd51: return 8'd255;
      default:      return 8'd0;
    endcase
  endfunction

  // H.264 beta', ITU-T H.264 table 8-16
  function automatic logic [4:0] h264_beta(input logic [7:0] index);
    if (!index[7] && index > 8'd51) begin
      return 5'd18;
    end
    case (index)
      7'd16, 7'd17, 7'd18:        return 5'd2;
      7'd19, 7'd20, 7'd21, 7'd22: return 5'd3;
      7'd23, 7'd24, 7'd25:        return 5'd4;
      7'd26, 7'd27:               return 5'd6;
      7'd28, 7'd29:               return 5'd7;
      7'd30, 7'd31:               return 5'd8;
      7'd32, 7'd33:               return 5'd9;
      7'd34, 7'd35:               return 5'd10;
      7'd36, 7'd37:               return 5'd11;
      7'd38, 7'd39:               return 5'd12;
      7'd40, 7'd41:               return 5'd13;
      7'd42, 7'd43:               return 5'd14;
      7'd44, 7'd45:               return 5'd15;
      7'd46, 7'd47:               return 5'd16;
      7'd48, 7'd49:               return 5'd17;
      7'd50, 7'd51:               return 5'd18;
      default:                    return 5'd0;
    endcase
  endfunction

  // H.264 tC0' for bS 1, 2 and 3, ITU-T H.264 table 8-17
  function automatic logic [14:0] h264_tc0(input logic [7:0] index);
    if (!index[7] && index > 8'd51) begin
      return {5'd25, 5'd17, 5'd13};
    end
    case (index)
      7'd17, 7'd18, 7'd19, 7'd20:        return {5'd1, 5'd0, 5'd0};
      7'd21, 7'd22:                      return {5'd1, 5'd1, 5'd0};
      7'd23, 7'd24, 7'd25, 7'd26:        return {5'd1, 5'd1, 5'd1};
      7'd27, 7'd28, 7'd29, 7'd30:        return {5'd2, 5'd1, 5'd1};
      7'd31, 7'd32:                      return {5'd3, 5'd2, 5'd1};
      7'd33:                             return {5'd3, 5'd2, 5'd2};
      7'd34:                             return {5'd4, 5'd2, 5'd2};
      7'd35, 7'd36:                      return {5'd4, 5'd3, 5'd2};
      7'd37:                             return {5'd5, 5'd3, 5'd3};
      7'd38, 7'd39:                      return {5'd6, 5'd4, 5'd3};
      7'd40:                             return {5'd7, 5'd5, 5'd4};
      7'd41:                             return {5'd8, 5'd5, 5'd4};
      7'd42:                             return {5'd9, 5'd6, 5'd4};
      7'd43:                             return {5'd10, 5'd7, 5'd5};
      7'd44:                             return {5'd11, 5'd8, 5'd6};
      7'd45:                             return {5'd13, 5'd8, 5'd6};
      7'd46:                             return {5'd14, 5'd10, 5'd7};
      7'd47:                             return {5'd16, 5'd11, 5'd8};
      7'd48:                             return {5'd18, 5'd12, 5'd9};
      7'd49:                             return {5'd20, 5'd13, 5'd10};
      7'd50:                             return {5'd23, 5'd15, 5'd11};
      7'd51:                             return {5'd25, 5'd17, 5'd13};
      default:                           return 15'd0;
    endcase
  endfunction

  // HEVC and VVC beta', ITU-T H.265 table 8-12 and ITU-T H.266 table 43
  // (HEVC indices stop at 51)
  function automatic logic [6:0] beta_prime(input logic [7:0] index, input logic [7:0] top);
    if (!index[7] && index > top) begin
      return top == 8'd51 ? 7'd64 : 7'd88;
    end
    case (index)
      7'd16: return 7'd6;
      7'd17: return 7'd7;
      7'd18: return 7'd8;
      7'd19: return 7'd9;
      7'd20: return 7'd10;
      7'd21: return 7'd11;
      7'd22: return 7'd12;
      7'd23: return 7'd13;
      7'd24: return 7'd14;
      7'd25: return 7'd15;
      7'd26: return 7'd16;
      7'd27: return 7'd17;
      7'd28: return 7'd18;
      7'd29: return 7'd20;
      7'd30: return 7'd22;
      7'd31: return 7'd24;
      7'd32: return 7'd26;
      7'd33: return 7'd28;
      7'd34: return 7'd30;
      7'd35: return 7'd32;
      7'd36: return 7'd34;
      7'd37: return 7'd36;
      7'd38: return 7'd38;
      7'd39: return 7'd40;
      7'd40: return 7'd42;
      7'd41: return 7'd44;
      7'd42: return 7'd46;
      7'd43: return 7'd48;
      7'd44: return 7'd50;
      7'd45: return 7'd52;
      7'd46: return 7'd54;
      7'd47: return 7'd56;
      7'd48: return 7'd58;
      7'd49: return 7'd60;
      7'd50: return 7'd62;
      7'd51: return 7'd64;
      7'd52: return 7'd66;
      7'd53: return 7'd68;
      7'd54: return 7'd70;
      7'd55: return 7'd72;
      7'd56: return 7'd74;
      7'd57: return 7'd76;
      7'd58: return 7'd78;
      7'd59: return 7'd80;
      7'd60: return 7'd82;
      7'd61: return 7'd84;
      7'd62: return 7'd86;
      7'd63: return 7'd88;
      default: return 7'd0;
    endcase
  endfunction

  // HEVC tC', ITU-T H.265 table 8-12
  function automatic logic [4:0] hevc_tc(input logic [7:0] index);
    if (!index[7] && index > 8'd53) begin
      return 5'd24;
    end
    case (index)
      7'd18, 7'd19, 7'd20, 7'd21, 7'd22, 7'd23, 7'd24, 7'd25, 7'd26: return 5'd1;
      7'd27, 7'd28, 7'd29, 7'd30: return 5'd2;
      7'd31, 7'd32, 7'd33, 7'd34: return 5'd3;
      7'd35, 7'd36, 7'd37:        return 5'd4;
      7'd38, 7'd39:               return 5'd5;
      7'd40, 7'd41:               return 5'd6;
      7'd42:                      return 5'd7;
      7'd43:                      return 5'd8;
      7'd44:                      return 5'd9;
      7'd45:                      return 5'd10;
      7'd46:                      return 5'd11;
      7'd47:                      return 5'd13;
      7'd48:                      return 5'd14;
      7'd49:                      return 5'd16;
      7'd50:                      return 5'd18;
      7'd51:                      return 5'd20;
      7'd52:                      return 5'd22;
      7'd53:                      return 5'd24;
      default:                    return 5'd0;
    endcase
  endfunction

  // VVC tC' for 10-bit samples, ITU-T H.266 table 43
  function automatic logic [8:0] vvc_tc(input logic [7:0] index);
    if (!index[7] && index > 8'd65) begin
      return 9'd395;
    end
    case (index)
      7'd18:                      return 9'd3;
      7'd19, 7'd20, 7'd21, 7'd22: return 9'd4;
      7'd23, 7'd24, 7'd25, 7'd26: return 9'd5;
      7'd27, 7'd28:               return 9'd7;
      7'd29:                      return 9'd8;
      7'd30:                      return 9'd9;
      7'd31, 7'd32:               return 9'd10;
      7'd33:                      return 9'd11;
      7'd34:                      return 9'd13;
      7'd35:                      return 9'd14;
      7'd36:                      return 9'd15;
      7'd37:                      return 9'd17;
      7'd38:                      return 9'd19;
      7'd39:                      return 9'd21;
      7'd40:                      return 9'd24;
      7'd41:                      return 9'd25;
      7'd42:                      return 9'd29;
      7'd43:                      return 9'd33;
      7'd44:                      return 9'd36;
      7'd45:                      return 9'd41;
      7'd46:                      return 9'd45;
      7'd47:                      return 9'd51;
      7'd48:                      return 9'd57;
      7'd49:                      return 9'd64;
      7'd50:                      return 9'd71;
      7'd51:                      return 9'd80;
      7'd52:                      return 9'd89;
      7'd53:                      return 9'd100;
      7'd54:                      return 9'd112;
      7'd55:                      return 9'd125;
      7'd56:                      return 9'd141;
      7'd57:                      return 9'd157;
      7'd58:                      return 9'd177;
      7'd59:                      return 9'd198;
      7'd60:                      return 9'd222;
      7'd61:                      return 9'd250;
      7'd62:                      return 9'd280;
      7'd63:                      return 9'd314;
      7'd64:                      return 9'd352;
      7'd65:                      return 9'd395;
      default:                    return 9'd0;
    endcase
  endfunction

  logic signed [7:0] qp;
  logic signed [7:0] beta_step;
  logic signed [7:0] tc_step;
  logic signed [7:0] bs_step;

  assign qp = $signed({2'b00, next_entry.qp});
  assign beta_step = $signed({{3{beta_off[3]}}, beta_off, 1'b0});
  assign tc_step = $signed({{3{tc_off[3]}}, tc_off, 1'b0});
  assign bs_step = $signed({4'b0000, next_entry.bs, 1'b0}) - 8'sd2;

  // Table indices before clipping. Each table saturates its own index, so
  // that the clip compares run beside the table rather than ahead of it.
  logic [7:0] next_index_a;
  logic [7:0] next_index_b;
  logic [7:0] next_index_tc;

  assign next_index_a = qp + tc_step;
  assign next_index_b = qp + beta_step;
  assign next_index_tc = qp + bs_step + tc_step;

  // VP9 and AV1 limits from level and sharpness. Every candidate of blimit
  // is summed beside the limit compares and picked at the end.
  logic [5:0] level;
  logic [5:0] half_level;
  logic [5:0] quarter_level;
  logic [5:0] sharp_limit;
  logic       sharp_half;
  logic       sharp_quarter;
  logic       limit_clipped;
  logic       limit_one;
  logic [5:0] next_limit;
  logic [7:0] blimit_plain;
  logic [7:0] blimit_half;
  logic [7:0] blimit_quarter;
  logic [7:0] blimit_clipped;
  logic [7:0] blimit_one;
  logic [7:0] next_blimit;

  assign level = next_entry.qp;
  assign half_level = level >> 1;
  assign quarter_level = level >> 2;
  assign sharp_limit = 6'd9 - {3'b000, sharp};
  assign sharp_quarter = sharp > 3'd4;
  assign sharp_half = sharp != 3'd0 && !sharp_quarter;

  assign limit_clipped = (sharp_half && half_level > sharp_limit) || (sharp_quarter && quarter_level > sharp_limit);
  assign limit_one = sharp_quarter ? level < 6'd4 : (sharp_half ? level < 6'd2 : level == 6'd0);

  assign blimit_plain = {1'b0, level, 1'b0} + 8'd4 + {2'b00, level};
  assign blimit_half = {1'b0, level, 1'b0} + 8'd4 + {2'b00, half_level};
  assign blimit_quarter = {1'b0, level, 1'b0} + 8'd4 + {2'b00, quarter_level};
  assign blimit_clipped = {1'b0, level, 1'b0} + 8'd4 + {2'b00, sharp_limit};
  assign blimit_one = {1'b0, level, 1'b0} + 8'd5;

  // One-hot pick of the limit and its blimit
  logic pick_clipped;
  logic pick_one;
  logic pick_quarter;
  logic pick_half;
  logic pick_plain;

  assign pick_clipped = limit_clipped;
  assign pick_one = !limit_clipped && limit_one;
  assign pick_quarter = !limit_clipped && !limit_one && sharp_quarter;
  assign pick_half = !limit_clipped && !limit_one && sharp_half;
  assign pick_plain = !limit_one && sharp == 3'd0;

  assign next_limit = ({6{pick_clipped}} & sharp_limit) | {5'd0, pick_one} | ({6{pick_quarter}} & quarter_level)
    | ({6{pick_half}} & half_level) | ({6{pick_plain}} & level);
  assign next_blimit = ({8{pick_clipped}} & blimit_clipped) | ({8{pick_one}} & blimit_one)
    | ({8{pick_quarter}} & blimit_quarter) | ({8{pick_half}} & blimit_half) | ({8{pick_plain}} & blimit_plain);

  // Edge 1 registers, with the standard decoded so that stage 2 starts from
  // local registers alone
  logic       is_h264;
  logic       is_hevc;
  logic       is_vvc;
  logic       is_vpx;
  logic [7:0] index_a;
  logic [7:0] index_b;
  logic [7:0] index_tc;
  logic [2:0] bs;
  logic [7:0] blimit;
  logic [5:0] limit;
  logic [1:0] thresh;

  always_ff @(posedge clk) begin
    is_h264 <= std == dbf_pkg::STD_H264;
    is_hevc <= std == dbf_pkg::STD_HEVC;
    is_vvc <= std == dbf_pkg::STD_VVC;
    is_vpx <= std == dbf_pkg::STD_VP9 || std == dbf_pkg::STD_AV1;
    index_a <= next_index_a;
    index_b <= next_index_b;
    index_tc <= next_index_tc;
    bs <= next_entry.bs;
    blimit <= next_blimit;
    limit <= next_limit;
    thresh <= level[5:4];
  end

  // H.264 tC0 column by bS
  logic [14:0] tc0_row;
  logic [4:0]  tc0;

  assign tc0_row = h264_tc0(index_a);

  always_comb begin
    case (bs)
      3'd1:    tc0 = tc0_row[4:0];
      3'd2:    tc0 = tc0_row[9:5];
      3'd3:    tc0 = tc0_row[14:10];
      default: tc0 = 5'd0;
    endcase
  end

  // Selection by standard, scaled from 8-bit to 10-bit samples
  logic [9:0] next_t0;
  logic [9:0] next_t1;
  logic [9:0] next_t2;

  assign next_t0 = ({10{is_h264}} & {h264_alpha(index_a), 2'b00})
    | ({10{is_hevc}} & {1'b0, beta_prime(index_b, 8'd51), 2'b00})
    | ({10{is_vvc}} & {1'b0, beta_prime(index_b, 8'd63), 2'b00})
    | ({10{is_vpx}} & {blimit, 2'b00});
  assign next_t1 = ({10{is_h264}} & {3'b000, h264_beta(index_b), 2'b00})
    | ({10{is_hevc}} & {3'b000, hevc_tc(index_tc), 2'b00})
    | ({10{is_vvc}} & {1'b0, vvc_tc(index_tc)})
    | ({10{is_vpx}} & {2'b00, limit, 2'b00});
  assign next_t2 = ({10{is_h264}} & {3'b000, tc0, 2'b00})
    | ({10{is_vpx}} & {6'd0, thresh, 2'b00});

  // 1 - ((3 * t0) >> 4), the bias of the filter's large-block flatness
  // compare (slice_filter, edge 3), registered here beside t0 so that its
  // adder lies in this stage and not ahead of the compare
  logic [11:0] next_t0_flat_bias;

  assign next_t0_flat_bias = ~12'($signed(13'(next_t0) + (13'(next_t0) << 1) - 13'd32) >>> 4);

  always_ff @(posedge clk) begin
    t0 <= next_t0;
    t1 <= next_t1;
    t2 <= next_t2;
    t0_flat_bias <= next_t0_flat_bias;
  end

  // The edge 1 registers read the configuration a cycle before the entry
  // reaches stage 2. The configuration is loaded only when a walk starts, and
  // a walk starts only after the last segment of the previous walk has left
  // the loop, so it must not change under a valid entry.
  logic [2:0] entry_std;
  logic [3:0] entry_beta_off;
  logic [3:0] entry_tc_off;
  logic [2:0] entry_sharp;

  always_ff @(posedge clk) begin
    entry_std <= std;
    entry_beta_off <= beta_off;
    entry_tc_off <= tc_off;
    entry_sharp <= sharp;
  end

  // The assertion judges nothing until valid has been low once (it is low
  // through reset), since a simulation may start from any state (the
  // gate-level runs start from random states). Nothing but the assertion
  // reads this flag, so synthesis drops it.
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!valid) begin
      assert_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (assert_armed && valid) begin
      assert (std == entry_std && beta_off == entry_beta_off && tc_off == entry_tc_off && sharp == entry_sharp)
        else $error("slice_thresh: configuration changed under a valid entry");
    end
  end

  logic unused;
  assign unused = next_chroma ^ next_entry.spare ^ (^next_entry.len_p) ^ (^next_entry.len_q);

endmodule
