// One gradient lane: FP8 decode, then alignment to B and B + 1 with stochastic rounding.
module decode_align_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        stage2_valid,
  input  logic [7:0]  gradient,
  input  logic        format,
  input  logic [7:0]  scale,
  input  logic [7:0]  random_byte,

  input  logic        stage3_valid,
  input  logic [7:0]  base_scale,

  output logic [33:0] addend
);

  localparam logic [7:0] RANDOM_MASK = 8'((37 * (LANE / 4)) % 256);

  // DECODE
  logic [3:0] e4m3_exponent;
  logic [4:0] e5m2_exponent;
  logic       e4m3_normal;
  logic       e5m2_normal;
  logic [3:0] e4m3_mantissa;
  logic [3:0] e5m2_mantissa;
  logic [4:0] e4m3_power;
  logic [4:0] e5m2_power;
  logic       e4m3_invalid;
  logic       e5m2_invalid;
  logic       decode_invalid;
  logic [3:0] decode_mantissa;
  logic [4:0] decode_power;
  logic [8:0] decode_shift;

  assign e4m3_exponent = gradient[6:3];
  assign e5m2_exponent = gradient[6:2];
  assign e4m3_normal = e4m3_exponent != 4'd0;
  assign e5m2_normal = e5m2_exponent != 5'd0;
  assign e4m3_mantissa = {e4m3_normal, gradient[2:0]};
  assign e5m2_mantissa = {1'b0, e5m2_normal, gradient[1:0]};
  assign e4m3_power = e4m3_normal ? {1'b0, e4m3_exponent} : 5'd1;
  assign e5m2_power = e5m2_normal ? e5m2_exponent : 5'd1;
  assign e4m3_invalid = gradient[6:0] == 7'h7F;
  assign e5m2_invalid = e5m2_exponent == 5'h1F;

  assign decode_invalid = (format ? e5m2_invalid : e4m3_invalid) | (scale == 8'hFF);
  assign decode_mantissa = decode_invalid ? 4'd0 : (format ? e5m2_mantissa : e4m3_mantissa);
  assign decode_power = format ? e5m2_power : e4m3_power;

  // Shift count at base scale 0, offset by 3 so that right shifts of up to three bits stay positive.
  assign decode_shift = {4'd0, decode_power} + {1'b0, scale} + (format ? 9'd0 : 9'd7);

  // STAGE 3 REGISTERS
  logic       stage3_clock;
  logic       stage3_sign;
  logic       stage3_invalid;
  logic [3:0] stage3_mantissa;
  logic [8:0] stage3_shift;
  logic [7:0] stage3_random;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_sign <= gradient[7];
    stage3_invalid <= decode_invalid;
    stage3_mantissa <= decode_mantissa;
    stage3_shift <= decode_shift;
    stage3_random <= random_byte ^ RANDOM_MASK;
  end

  // ALIGN
  // The mantissa is placed with eight fraction bits, V = floor(M x 2^(k + 8)), and the B + 1
  // alignment is V shifted right by one more bit. Shift counts from 27 up saturate any nonzero
  // mantissa, and negative ones leave nothing.
  logic [9:0]  shift_count;
  logic        shift_negative;
  logic        shift_large;
  logic [29:0] shifted;
  logic [26:0] value;
  logic        mantissa_nonzero;
  logic        saturated_base;
  logic        saturated_next;
  logic        round_base;
  logic        round_next;
  logic [14:0] magnitude_base;
  logic [14:0] magnitude_next;

  assign shift_count = {1'b0, stage3_shift} - {2'b00, base_scale};
  assign shift_negative = shift_count[9];
  assign shift_large = !shift_count[9] && (shift_count[8:0] >= 9'd27);
  assign shifted = {26'd0, stage3_mantissa} << shift_count[4:0];
  assign value = (shift_negative || shift_large) ? 27'd0 : shifted[29:3];
  assign mantissa_nonzero = stage3_mantissa != 4'd0;

  assign saturated_base = (shift_large && mantissa_nonzero) || (value[26:23] != 4'd0);
  assign saturated_next = (shift_large && mantissa_nonzero) || (value[26:24] != 3'd0);

  // ROUND
  // The carry of fraction plus random byte is a compare. Only a value below 2^11 has fraction
  // bits, so the carry needs a four-bit increment.
  assign round_base = stage3_random > ~value[7:0];
  assign round_next = stage3_random > ~value[8:1];

  assign magnitude_base = saturated_base ? 15'h7FFF : {value[22:12], value[11:8] + {3'd0, round_base}};
  assign magnitude_next = saturated_next ? 15'h7FFF : {value[23:13], value[12:9] + {3'd0, round_next}};

  // STAGE 4 REGISTERS
  logic stage4_clock;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  // A negative gradient leaves its magnitudes inverted, and the adder adds the sign as carry-in.
  always_ff @(posedge stage4_clock) begin
    addend[14:0] <= magnitude_base ^ {15{stage3_sign}};
    addend[29:15] <= magnitude_next ^ {15{stage3_sign}};
    addend[30] <= stage3_sign;
    addend[31] <= saturated_base;
    addend[32] <= saturated_next;
    addend[33] <= stage3_invalid;
  end

endmodule
