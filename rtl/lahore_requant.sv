// Requantizer for one group of 16 / COLUMNS output channels, one channel per
// cycle. Each channel goes through six stages: bias and scale select, bias
// add, the scale product reduced to carry-save form, the product's carry
// propagation, the shift with its guard and sticky bits, and round half to
// even with ReLU and INT8 saturation. The array drains a zero row with a zero
// sum and the bias is cleared here, so the result is exactly 0.
module lahore_requant #(
  parameter  int COLUMNS = 2,
  localparam int STEPS = 16 / COLUMNS,
  localparam int STEP_BITS = (COLUMNS == 4) ? 2 : 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [STEP_BITS-1:0] in_step,
  input  logic                 in_zero,
  input  logic [31:0]          in_accumulator,

  input  logic [STEPS*32-1:0]  bias,
  input  logic [STEPS*16-1:0]  scale,
  input  logic [5:0]           shift,
  input  logic                 relu,

  output logic                 result_valid,
  output logic [7:0]           result_data
);

  // stage valids
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign result_valid = valid[6];

  // stage clocks
  logic [6:1] stage_clock;
  logic [6:1] stage_enable;

  assign stage_enable = {valid[5:1], in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    lahore_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage] | rst),
      .test_enable(scan_en),
      .gated_clock(stage_clock[stage])
    );
  end

  // bias and scale select
  logic signed [31:0] addend;
  logic signed [31:0] channel_bias;
  logic        [15:0] channel_scale;

  always_ff @(posedge stage_clock[1]) begin
    addend <= $signed(in_accumulator);
    channel_bias <= in_zero ? 32'sd0 : $signed(bias[in_step*32 +: 32]);
    channel_scale <= scale[in_step*16 +: 16];
  end

  // bias add
  logic signed [32:0] total;
  logic        [15:0] total_scale;

  always_ff @(posedge stage_clock[2]) begin
    total <= 33'(addend) + 33'(channel_bias);
    total_scale <= channel_scale;
  end

  // scale product in carry-save form
  // Radix-4 Booth digits of the scale select zero, one or two times the sum
  // for nine partial products. A negative digit inverts its product, and the
  // missing +1 goes into the next product's free bit two places below its
  // offset. Every sum is taken modulo 2^49, where the exact product fits.
  function automatic logic [97:0] carry_save(input logic [48:0] first, input logic [48:0] second, input logic [48:0] third);
    logic [48:0] sum;
    logic [48:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [18:0]        recoded;
  logic [8:0]         digit_negative;
  logic signed [33:0] magnitude [9];
  logic [48:0]        partial [9];
  logic [48:0]        level1 [6];
  logic [48:0]        level2 [4];
  logic [48:0]        level3 [3];

  always_comb begin
    recoded = {2'b00, total_scale, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      case (recoded[2*digit +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude[digit] = 34'(total);
        3'b011, 3'b100: magnitude[digit] = 34'(total) <<< 1;
        default: magnitude[digit] = 34'sd0;
      endcase
      digit_negative[digit] = recoded[2*digit+2] & ~(recoded[2*digit+1] & recoded[2*digit]);
      partial[digit] = (49'(magnitude[digit]) ^ {49{digit_negative[digit]}}) << (2 * digit);
      if (digit > 0) begin
        partial[digit][2*digit-2] = digit_negative[digit-1];
      end
    end

    for (int group = 0; group < 3; group++) begin
      {level1[2*group+1], level1[2*group]} = carry_save(partial[3*group], partial[3*group+1], partial[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level2[2*group+1], level2[2*group]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  logic [48:0] product_sum;
  logic [48:0] product_carry;
  logic [5:0]  product_shift;
  logic        product_relu;

  always_ff @(posedge stage_clock[3]) begin
    {product_carry, product_sum} <= carry_save(level3[0], level3[1], level3[2]);
    product_shift <= shift;
    product_relu <= relu;
  end

  // full product
  logic signed [48:0] scaled;
  logic        [5:0]  scaled_shift;
  logic               scaled_relu;

  always_ff @(posedge stage_clock[4]) begin
    scaled <= product_sum + product_carry;
    scaled_shift <= product_shift;
    scaled_relu <= product_relu;
  end

  // shift with guard and sticky
  logic signed [48:0] quotient;
  logic               guard;
  logic               sticky;
  logic               fits;

  always_comb begin
    quotient = scaled >>> scaled_shift;
    guard = 1'b0;
    sticky = 1'b0;
    for (int bit_index = 0; bit_index < 49; bit_index++) begin
      if (7'(bit_index) + 7'd1 == {1'b0, scaled_shift}) begin
        guard = scaled[bit_index];
      end
      if (7'(bit_index) + 7'd1 < {1'b0, scaled_shift}) begin
        sticky = sticky | scaled[bit_index];
      end
    end
    // Past bit 48 the guard bit is a copy of the sign.
    if (scaled_shift > 6'd49) begin
      guard = scaled[48];
    end
    fits = (quotient[48:7] == '0) | (quotient[48:7] == '1);
  end

  logic [7:0] floor_low;
  logic       negative;
  logic       in_range;
  logic       round_up;
  logic       clamp_relu;

  always_ff @(posedge stage_clock[5]) begin
    floor_low <= quotient[7:0];
    negative <= quotient[48];
    in_range <= fits;
    round_up <= guard & (sticky | quotient[0]);
    clamp_relu <= scaled_relu;
  end

  // round, ReLU and saturate
  logic [8:0] rounded;
  logic [7:0] saturated;

  always_comb begin
    rounded = {floor_low[7], floor_low} + {8'd0, round_up};
    if (!in_range) begin
      saturated = negative ? 8'h80 : 8'h7f;
    end else if (rounded[8] != rounded[7]) begin
      saturated = 8'h7f;
    end else begin
      saturated = rounded[7:0];
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    result_data <= (clamp_relu & saturated[7]) ? 8'h00 : saturated;
  end

endmodule
