// Reciprocal of alpha for the gain
// Alpha arrives as a raw accumulator. We clamp it, find its leading one, take a
// 16-bit mantissa and refine a 64-entry seed with two Newton-Raphson steps,
// giving 1/alpha as rm * 2^-rsh. The last step is combinational and is
// registered in the bin's context.
module recip
  import howse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       start,
  input  logic                       start_ctx,
  input  logic signed [ACC_BITS-1:0] alpha,

  output logic                       almost_done,
  output logic                       almost_done_ctx,
  output logic                       done,
  output logic                       done_ctx,
  output logic [14:0]                rm,
  output logic [4:0]                 rsh
);

  localparam int ALPHA_BITS = 40;
  localparam logic signed [ACC_BITS-1:0] ALPHA_FLOOR = ACC_BITS'(1 << 15);

  // Valid and context along the pipeline
  logic [5:1] valid_q;
  logic [5:1] ctx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], start};
    end
  end

  always_ff @(posedge clk) begin
    ctx_q <= {ctx_q[4:1], start_ctx};
  end

  assign almost_done = valid_q[4];
  assign almost_done_ctx = ctx_q[4];
  assign done = valid_q[5];
  assign done_ctx = ctx_q[5];

  // Stage 1: clamp and leading one
  logic                  floor_1;
  logic                  big_1;
  logic [ALPHA_BITS-1:0] clamped_1;
  logic [5:0]            length_1;
  logic                  floor_1_q;
  logic [ALPHA_BITS-1:0] alpha_1_q;
  logic [5:0]            length_1_q;

  assign floor_1 = alpha < ALPHA_FLOOR;
  assign big_1 = ~alpha[ACC_BITS-1] & (alpha[ACC_BITS-2:ALPHA_BITS] != '0);
  assign clamped_1 = big_1 ? '1 : alpha[ALPHA_BITS-1:0];

  always_comb begin
    length_1 = '0;
    for (int i = 0; i < ALPHA_BITS; i++) begin
      if (clamped_1[i]) begin
        length_1 = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      floor_1_q <= floor_1;
      alpha_1_q <= clamped_1;
      length_1_q <= length_1;
    end
  end

  // Stage 2: mantissa and seed
  logic [15:0] mantissa_2;
  logic [7:0]  seed_2;
  logic        floor_2_q;
  logic [15:0] mantissa_2_q;
  logic [7:0]  seed_2_q;
  logic [4:0]  rsh_2_q;

  assign mantissa_2 = 16'(alpha_1_q >> (length_1_q - 6'd16));

  // Seed: 2^23 divided by the middle of each of 64 mantissa intervals
  always_comb begin
    case (mantissa_2[14:9])
      6'd0: seed_2 = 8'd254;
      6'd1: seed_2 = 8'd250;
      6'd2: seed_2 = 8'd246;
      6'd3: seed_2 = 8'd243;
      6'd4: seed_2 = 8'd239;
      6'd5: seed_2 = 8'd236;
      6'd6: seed_2 = 8'd232;
      6'd7: seed_2 = 8'd229;
      6'd8: seed_2 = 8'd226;
      6'd9: seed_2 = 8'd223;
      6'd10: seed_2 = 8'd220;
      6'd11: seed_2 = 8'd217;
      6'd12: seed_2 = 8'd214;
      6'd13: seed_2 = 8'd211;
      6'd14: seed_2 = 8'd209;
      6'd15: seed_2 = 8'd206;
      6'd16: seed_2 = 8'd204;
      6'd17: seed_2 = 8'd201;
      6'd18: seed_2 = 8'd199;
      6'd19: seed_2 = 8'd196;
      6'd20: seed_2 = 8'd194;
      6'd21: seed_2 = 8'd192;
      6'd22: seed_2 = 8'd189;
      6'd23: seed_2 = 8'd187;
      6'd24: seed_2 = 8'd185;
      6'd25: seed_2 = 8'd183;
      6'd26: seed_2 = 8'd181;
      6'd27: seed_2 = 8'd179;
      6'd28: seed_2 = 8'd177;
      6'd29: seed_2 = 8'd175;
      6'd30: seed_2 = 8'd173;
      6'd31: seed_2 = 8'd172;
      6'd32: seed_2 = 8'd170;
      6'd33: seed_2 = 8'd168;
      6'd34: seed_2 = 8'd166;
      6'd35: seed_2 = 8'd165;
      6'd36: seed_2 = 8'd163;
      6'd37: seed_2 = 8'd161;
      6'd38: seed_2 = 8'd160;
      6'd39: seed_2 = 8'd158;
      6'd40: seed_2 = 8'd157;
      6'd41: seed_2 = 8'd155;
      6'd42: seed_2 = 8'd154;
      6'd43: seed_2 = 8'd152;
      6'd44: seed_2 = 8'd151;
      6'd45: seed_2 = 8'd150;
      6'd46: seed_2 = 8'd148;
      6'd47: seed_2 = 8'd147;
      6'd48: seed_2 = 8'd146;
      6'd49: seed_2 = 8'd144;
      6'd50: seed_2 = 8'd143;
      6'd51: seed_2 = 8'd142;
      6'd52: seed_2 = 8'd141;
      6'd53: seed_2 = 8'd139;
      6'd54: seed_2 = 8'd138;
      6'd55: seed_2 = 8'd137;
      6'd56: seed_2 = 8'd136;
      6'd57: seed_2 = 8'd135;
      6'd58: seed_2 = 8'd134;
      6'd59: seed_2 = 8'd133;
      6'd60: seed_2 = 8'd132;
      6'd61: seed_2 = 8'd131;
      6'd62: seed_2 = 8'd130;
      6'd63: seed_2 = 8'd129;
      default: seed_2 = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      floor_2_q <= floor_1_q;
      mantissa_2_q <= mantissa_2;
      seed_2_q <= seed_2;
      rsh_2_q <= floor_1_q ? 5'd7 : 5'(length_1_q - 6'd9);
    end
  end

  // Stage 3: first correction, 2 - mantissa * seed
  // 2^17 - floor(p / 2^7) is written as one floor of a difference, so that the
  // subtraction joins the product's adder tree.
  logic [24:0] difference_3;
  logic        floor_3_q;
  logic [15:0] mantissa_3_q;
  logic [7:0]  seed_3_q;
  logic [16:0] correction_3_q;
  logic [4:0]  rsh_3_q;

  assign difference_3 = 25'h1000000 + 25'd127 - 25'(mantissa_2_q * seed_2_q);

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      floor_3_q <= floor_2_q;
      mantissa_3_q <= mantissa_2_q;
      seed_3_q <= seed_2_q;
      correction_3_q <= 17'(difference_3 >> 7);
      rsh_3_q <= rsh_2_q;
    end
  end

  // Stage 4: first estimate
  logic [24:0] product_4;
  logic        floor_4_q;
  logic [15:0] mantissa_4_q;
  logic [15:0] estimate_4_q;
  logic [4:0]  rsh_4_q;

  assign product_4 = seed_3_q * correction_3_q;

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      floor_4_q <= floor_3_q;
      mantissa_4_q <= mantissa_3_q;
      estimate_4_q <= 16'(product_4 >> 8);
      rsh_4_q <= rsh_3_q;
    end
  end

  // Stage 5: second correction
  // Over all mantissas the second correction lies in 2^16 .. 2^16 + 7, so only
  // its three low bits are kept (checked exhaustively against the model).
  logic [32:0] difference_5;
  logic        floor_5_q;
  logic [15:0] estimate_5_q;
  logic [2:0]  excess_5_q;
  logic [4:0]  rsh_5_q;

  assign difference_5 = 33'h80000000 + 33'h7fff - 33'(mantissa_4_q * estimate_4_q);

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      floor_5_q <= floor_4_q;
      estimate_5_q <= estimate_4_q;
      excess_5_q <= 3'(difference_5 >> 15);
      rsh_5_q <= rsh_4_q;
    end
  end

  // Stage 6: second estimate, halved
  // The estimate stays below 2^16, so the halved value needs no clamp at 2^15 - 1.
  logic [18:0] product_6;
  logic [15:0] estimate_6;

  assign product_6 = estimate_5_q * excess_5_q;
  assign estimate_6 = estimate_5_q + 16'(product_6 >> 16);
  assign rm = floor_5_q ? 15'h7fff : 15'(estimate_6 >> 1);
  assign rsh = rsh_5_q;

endmodule
