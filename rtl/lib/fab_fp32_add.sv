// FP32 adder

module fab_fp32_add #(
  // 2; 3 with a register between the normalize shift and the rounding; 4
  // with another between the operand order and the alignment shift
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam int LATENCY = STAGES;

  // Operand fields
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign fraction_a = a[22:0];
  assign fraction_b = b[22:0];

  // Classify
  logic zero_a;
  logic zero_b;
  logic top_a;
  logic top_b;
  logic nan;
  logic special;
  logic special_sign;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign top_a = exponent_a == 8'hff;
  assign top_b = exponent_b == 8'hff;
  assign nan = (top_a & (fraction_a != 23'd0)) | (top_b & (fraction_b != 23'd0)) | (top_a & top_b & (sign_a ^ sign_b));
  assign special = top_a | top_b;
  assign special_sign = top_a ? sign_a : sign_b;

  // Compare exponents
  logic [8:0] distance;
  logic       swap;

  assign distance = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign swap = distance[8];

  // Order the operands. When b is larger, a enters the shifter one place
  // down and the shift is the one's complement of the distance, so no
  // second subtractor is needed.
  logic [22:0] large_fraction;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic [24:0] small_significand;

  fab_fp32_add_select #(.WIDTH(57)) u_order (
    .first      ({sign_b, exponent_b, fraction_b, 2'b01, fraction_a}),
    .second     ({sign_a, exponent_a, fraction_a, 1'b1, fraction_b, 1'b0}),
    .pick_first (swap),
    .pick_second(~swap),
    .selected   ({large_sign, large_exponent, large_fraction, small_significand})
  );

  // Clamp the shift. A shift of 32 or more clears the value in the last
  // step, and a zero operand is shifted out whole and leaves no sticky bit.
  logic       small_zero;
  logic [7:0] shift_raw;
  logic       clamp;
  logic [4:0] shift;
  logic [4:0] keep;

  assign small_zero = swap ? zero_a : zero_b;
  assign shift_raw = distance[7:0] ^ {8{swap}};
  assign clamp = small_zero | (shift_raw[7:5] != 3'd0);

  // The subtraction and the wrap-around case (see below) depend on the
  // operands only, so they are formed ahead of the order register
  logic subtract;
  logic wrap;

  assign subtract = sign_a ^ sign_b;
  assign wrap = subtract & (exponent_a == exponent_b) & (fraction_b > fraction_a);

  // Ordered operands, registered here in the four-stage adder
  logic        order_sign;
  logic [7:0]  order_exponent;
  logic [22:0] order_fraction;
  logic [24:0] order_small;
  logic [4:0]  order_shift;
  logic        order_clamp;
  logic        order_small_zero;
  logic        order_subtract;
  logic        order_wrap;
  logic        order_nan;
  logic        order_special;
  logic        order_special_sign;
  logic        order_both_zero;
  logic        order_zero_sign;

  if (STAGES == 4) begin : g_order_stage
    always_ff @(posedge clk) begin
      order_sign <= large_sign;
      order_exponent <= large_exponent;
      order_fraction <= large_fraction;
      order_small <= small_significand;
      order_shift <= shift_raw[4:0];
      order_clamp <= clamp;
      order_small_zero <= small_zero;
      order_subtract <= subtract;
      order_wrap <= wrap;
      order_nan <= nan;
      order_special <= special;
      order_special_sign <= special_sign;
      order_both_zero <= zero_a & zero_b;
      order_zero_sign <= sign_a & sign_b;
    end
  end else begin : g_order_direct
    assign order_sign = large_sign;
    assign order_exponent = large_exponent;
    assign order_fraction = large_fraction;
    assign order_small = small_significand;
    assign order_shift = shift_raw[4:0];
    assign order_clamp = clamp;
    assign order_small_zero = small_zero;
    assign order_subtract = subtract;
    assign order_wrap = wrap;
    assign order_nan = nan;
    assign order_special = special;
    assign order_special_sign = special_sign;
    assign order_both_zero = zero_a & zero_b;
    assign order_zero_sign = sign_a & sign_b;
  end

  assign shift = {order_shift[4:1], order_shift[0] & ~order_clamp};
  assign keep = {~order_shift[4:1], ~order_shift[0] & ~order_clamp};

  // Align
  logic [23:0] small_upper;
  logic [1:0]  small_round;
  logic        small_sticky;
  logic [2:0]  small_lower;
  logic        lower_zero;

  fab_fp32_add_align u_align (
    .significand(order_small),
    .shift      (shift),
    .keep       (keep),
    .upper      (small_upper),
    .lower      (small_round),
    .sticky     (small_sticky)
  );

  assign small_lower = {small_round, (small_sticky | order_clamp) & ~order_small_zero};
  assign lower_zero = small_lower == 3'd0;

  // Add, or subtract as the complement of (~large + small), so the
  // inversion sits on the early operand. The carry-in takes the borrow of
  // the lower places. When b is larger at equal exponents the sum itself
  // is the magnitude once its carry-out wraps around, and the fraction
  // compare gives that carry early. The complement is taken after the
  // register.
  logic [23:0] total;
  logic        carry;
  logic        invert;
  logic [2:0]  lower;

  fab_fp32_add_magnitude u_magnitude (
    .augend  ({1'b1, order_fraction} ^ {24{order_subtract}}),
    .addend  (small_upper),
    .carry_in(order_wrap | (order_subtract & ~lower_zero)),
    .total   (total),
    .carry   (carry)
  );

  assign invert = order_subtract & ~order_wrap;
  assign lower = order_subtract ? (3'd0 - small_lower) : small_lower;

  // Stage 1 register. The library's flop has only an inverted output, so a
  // flop holds the complement where its input is formed here and its
  // output feeds a submodule. Either way the inverter folds into logic.
  logic [23:0] total_q;
  logic        carry_n_q;
  logic [2:0]  lower_n_q;
  logic        invert_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        nan_q;
  logic        special_q;
  logic        both_zero_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    carry_n_q <= ~(~order_subtract & carry);
    lower_n_q <= ~lower;
    invert_q <= invert;
    exponent_q <= order_exponent;
    sign_q <= order_special ? order_special_sign : order_sign ^ order_wrap;
    nan_q <= order_nan;
    special_q <= order_special;
    both_zero_q <= order_both_zero;
    zero_sign_q <= order_zero_sign;
  end

  // Complete the difference
  logic [27:0] magnitude_q;

  assign magnitude_q = {~carry_n_q, total_q ^ {24{invert_q}}, ~lower_n_q};

  // Normalize
  logic [4:0]  leading;
  logic [27:0] normalized;

  fab_fp32_add_leading u_leading (
    .value(magnitude_q),
    .count(leading)
  );

  fab_fp32_add_normalize u_normalize (
    .value     (magnitude_q),
    .shift     (leading),
    .keep      (~leading),
    .normalized(normalized)
  );

  // Rounding inputs, registered here in the three- and four-stage adders
  logic [26:0] round_value;
  logic [4:0]  round_leading;
  logic [7:0]  round_exponent;
  logic        round_top;
  logic        round_bottom;
  logic        round_sign;
  logic        round_nan;
  logic        round_special;
  logic        round_both_zero;
  logic        round_zero_sign;

  if (STAGES >= 3) begin : g_round_stage
    always_ff @(posedge clk) begin
      round_value <= normalized[26:0];
      round_leading <= leading;
      round_exponent <= exponent_q;
      round_top <= magnitude_q[27];
      round_bottom <= magnitude_q[0];
      round_sign <= sign_q;
      round_nan <= nan_q;
      round_special <= special_q;
      round_both_zero <= both_zero_q;
      round_zero_sign <= zero_sign_q;
    end
  end else begin : g_round_direct
    assign round_value = normalized[26:0];
    assign round_leading = leading;
    assign round_exponent = exponent_q;
    assign round_top = magnitude_q[27];
    assign round_bottom = magnitude_q[0];
    assign round_sign = sign_q;
    assign round_nan = nan_q;
    assign round_special = special_q;
    assign round_both_zero = both_zero_q;
    assign round_zero_sign = zero_sign_q;
  end

  // Round to nearest even. A rounding carry out of the fraction steps the
  // exponent, and reaches infinity from the largest exponent.
  logic        round_up;
  logic [9:0]  biased;
  logic        overflow;
  logic        underflow;
  logic [30:0] word_n;

  assign round_up = round_value[3] & (round_value[4] | (round_value[2:0] != 3'd0));
  assign biased = {2'd0, round_exponent} + 10'd1 - {5'd0, round_leading};
  assign overflow = (round_exponent[7:1] == 7'h7f) & round_top;
  assign underflow = biased[9] | (biased == 10'd0);

  fab_fp32_add_increment u_increment (
    .value        ({biased[7:0], round_value[26:4]}),
    .carry_in     (round_up),
    .incremented_n(word_n)
  );

  // Select the result, specials first
  logic        zero;
  logic [31:0] result;

  assign zero = round_both_zero | ((round_leading == 5'd27) & ~round_bottom);

  always_comb begin
    if (round_nan) begin
      result = fab_pkg::FP32_NAN;
    end else if (round_special | overflow) begin
      result = {round_sign, 31'h7f800000};
    end else if (zero) begin
      result = {round_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {round_sign, 31'd0};
    end else begin
      result = {round_sign, ~word_n};
    end
  end

  // Last stage register, holding the complement for the same reason
  logic [31:0] sum_n_q;

  always_ff @(posedge clk) begin
    sum_n_q <= ~result;
  end

  assign sum = ~sum_n_q;

endmodule
