// Fused multiply-add result = a * b + c in IEEE binary32, rounded once to nearest even, with
// subnormal operands read as zero and subnormal results flushed to a zero of the same sign.
// The operands come from the caller's registers in the first cycle, which reduces the partial
// products to a carry-save pair and aligns c against it in a 74-bit window. The second cycle
// adds the three and takes the magnitude, the third counts leading zeros and shifts by whole
// bytes, and the fourth finishes the shift and rounds; the result is valid during that cycle.
module wdf_fma (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        operand_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  function automatic logic [99:0] compress(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    logic [49:0] sum;
    logic [49:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y | x & z | y & z) << 1;
    return {carry, sum};
  endfunction

  // Sklansky prefix adder giving x + y and x + y + 1 from one carry tree
  function automatic logic [99:0] add_compound(input logic [49:0] x, input logic [49:0] y);
    logic [49:0] half_sum;
    logic [49:0] group_generate;
    logic [49:0] group_propagate;
    logic [49:0] sum;
    logic [49:0] sum_plus_one;
    int unsigned block_end;
    half_sum = x ^ y;
    group_generate = x & y;
    group_propagate = half_sum;
    for (int level = 0; level < 6; level++) begin
      for (int unsigned bit_index = 0; bit_index < 50; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          block_end = ((bit_index >> level) << level) - 1;
          group_generate[bit_index] = group_generate[bit_index] | group_propagate[bit_index] & group_generate[block_end];
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[block_end];
        end
      end
    end
    sum = half_sum ^ {group_generate[48:0], 1'b0};
    sum_plus_one = half_sum ^ {group_generate[48:0] | group_propagate[48:0], 1'b1};
    return {sum_plus_one, sum};
  endfunction

  // x + carry_in, with the run of ones below each bit found by a Sklansky tree
  function automatic logic [30:0] round_increment(input logic [30:0] x, input logic carry_in);
    logic [30:0] ones_through;
    int unsigned block_end;
    ones_through = x;
    for (int level = 0; level < 5; level++) begin
      for (int unsigned bit_index = 0; bit_index < 31; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          block_end = ((bit_index >> level) << level) - 1;
          ones_through[bit_index] = ones_through[bit_index] & ones_through[block_end];
        end
      end
    end
    return x ^ {{30{carry_in}} & ones_through[29:0], carry_in};
  endfunction

  // leading zeros of a 74-bit value by a binary tree, 0 to 73 for a nonzero value
  function automatic logic [6:0] count_leading_zeros(input logic [73:0] value);
    logic [127:0] found;
    logic [6:0] count [128];
    found = {value, 54'd0};
    for (int node = 0; node < 128; node++) begin
      count[node] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        count[node] = found[2 * node + 1] ? count[2 * node + 1] : count[2 * node] | 7'(1 << (level - 1));
        found[node] = found[2 * node + 1] | found[2 * node];
      end
    end
    return count[0];
  endfunction

  // Cycle 1: classify, multiply, align

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];

  logic a_zero;
  logic b_zero;
  logic c_zero;
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;

  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  assign a_infinite = a_exponent == 8'hff && a[22:0] == 23'd0;
  assign b_infinite = b_exponent == 8'hff && b[22:0] == 23'd0;
  assign c_infinite = c_exponent == 8'hff && c[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hff && b[22:0] != 23'd0;
  assign c_nan = c_exponent == 8'hff && c[22:0] != 23'd0;

  // special results
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic invalid;
  logic infinite;
  logic infinite_sign;
  logic subtract;
  assign product_sign = a[31] ^ b[31];
  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign invalid = a_nan | b_nan | c_nan | a_infinite & b_zero | b_infinite & a_zero
                 | product_infinite & c_infinite & (product_sign ^ c[31]);
  assign infinite = product_infinite | c_infinite;
  assign infinite_sign = product_infinite ? product_sign : c[31];
  assign subtract = product_sign ^ c[31];

  // The hidden bits are always set here, which keeps the exponent decode off the tree's path.
  // A zero or subnormal operand clears the product at the end of the tree instead.
  logic [23:0] a_significand;
  logic [26:0] b_extended;
  logic [23:0] c_significand;
  assign a_significand = {1'b1, a[22:0]};
  assign b_extended = {3'b001, b[22:0], 1'b0};
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Radix-4 Booth rows, each a 26-bit two's complement multiple of a. The sign extensions are
  // replaced by a leading 1 and the inverted sign, with {~s, s, s} on the first row; their
  // constants sum to 2^51, so the rows add up to the product modulo 2^50. The +1 that
  // completes a negative row sits in the free bits below the next row. A digit of -0 is
  // taken as +0, so every multiple comes from one AND-OR of a and its complement.
  logic [12:0] select_plus_one;
  logic [12:0] select_plus_two;
  logic [12:0] select_minus_one;
  logic [12:0] select_minus_two;
  logic [12:0] booth_negative;
  logic [24:0] booth_multiple [13];
  logic [49:0] booth_row [13];

  always_comb begin
    for (int digit = 0; digit < 13; digit++) begin
      select_plus_one[digit] = ~b_extended[2 * digit + 2] & (b_extended[2 * digit + 1] ^ b_extended[2 * digit]);
      select_plus_two[digit] = ~b_extended[2 * digit + 2] & b_extended[2 * digit + 1] & b_extended[2 * digit];
      select_minus_one[digit] = b_extended[2 * digit + 2] & (b_extended[2 * digit + 1] ^ b_extended[2 * digit]);
      select_minus_two[digit] = b_extended[2 * digit + 2] & ~b_extended[2 * digit + 1] & ~b_extended[2 * digit];
      booth_negative[digit] = select_minus_one[digit] | select_minus_two[digit];
      booth_multiple[digit] = {25{select_plus_one[digit]}} & {1'b0, a_significand}
                            | {25{select_plus_two[digit]}} & {a_significand, 1'b0}
                            | {25{select_minus_one[digit]}} & ~{1'b0, a_significand}
                            | {25{select_minus_two[digit]}} & ~{a_significand, 1'b0};
    end

    booth_row[0] = {22'd0, ~booth_negative[0], booth_negative[0], booth_negative[0], booth_multiple[0]};
    for (int digit = 1; digit < 13; digit++) begin
      booth_row[digit] = 50'({1'b1, ~booth_negative[digit], booth_multiple[digit]}) << (2 * digit)
                       | 50'(booth_negative[digit - 1]) << (2 * digit - 2);
    end
  end

  // rows of 3:2 compressors, 13 rows to 2
  logic [49:0] level1 [9];
  logic [49:0] level2 [6];
  logic [49:0] level3 [4];
  logic [49:0] level4 [3];
  logic [49:0] tree_sum;
  logic [49:0] tree_carry;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(booth_row[3 * group], booth_row[3 * group + 1], booth_row[3 * group + 2]);
    end
    level1[8] = booth_row[12];

    for (int group = 0; group < 3; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);
  end

  // The product occupies window bits 47:0. The addend starts with its point 50 bits up, two
  // bits clear of the product, and is shifted right by a + b - c - 100. The shifter takes the
  // low 7 bits of that distance unclamped, because any distance from 74 to 127 already clears
  // the window. Shorter distances place the addend at the top, longer ones clear it.
  // The offsets are -99 and -149 in 10 bits, because each inverted term brings a -1: the
  // distance is a + b - c - 100 and the sticky margin a + b - c - trailing zeros - 151.
  localparam logic [9:0] DISTANCE_OFFSET = 10'h39d;
  localparam logic [9:0] MARGIN_OFFSET = 10'h36b;

  // exponent sums in carry-save form, each finished by one short adder
  logic [9:0] a_wide;
  logic [9:0] b_wide;
  logic [9:0] c_inverted;
  logic [9:0] exponent_sum;
  logic [9:0] exponent_carry;
  logic [9:0] distance_sum;
  logic [9:0] distance_carry;
  logic signed [9:0] shift_distance;
  logic align_top;
  logic align_far;
  logic signed [9:0] exponent_base;
  assign a_wide = {2'b00, a_exponent};
  assign b_wide = {2'b00, b_exponent};
  assign c_inverted = ~{2'b00, c_exponent};
  assign exponent_sum = a_wide ^ b_wide ^ c_inverted;
  assign exponent_carry = (a_wide & b_wide | a_wide & c_inverted | b_wide & c_inverted) << 1;
  assign distance_sum = exponent_sum ^ exponent_carry ^ DISTANCE_OFFSET;
  assign distance_carry = (exponent_sum & exponent_carry | exponent_sum & DISTANCE_OFFSET | exponent_carry & DISTANCE_OFFSET) << 1;
  assign shift_distance = signed'(distance_sum + distance_carry);
  assign align_top = product_zero | ~c_zero & shift_distance <= 10'sd0;
  assign align_far = shift_distance > 10'sd127;
  assign exponent_base = align_top ? signed'({2'b00, c_exponent}) : signed'(a_wide + b_wide - 10'd100);

  // Addend bits fall below the window when the distance exceeds 50 plus the addend's
  // trailing zeros. That test has its own adder, so it does not wait for the distance.
  logic [73:0] shifted_addend;
  logic [73:0] addend;
  logic [4:0] addend_trailing_zeros;
  logic [9:0] zeros_inverted;
  logic [9:0] margin_partial_sum;
  logic [9:0] margin_partial_carry;
  logic [9:0] margin_sum;
  logic [9:0] margin_carry;
  logic [9:0] sticky_margin;
  logic addend_sticky;
  assign shifted_addend = 74'({c_significand, 50'd0} >> shift_distance[6:0]);
  assign addend = align_top ? {c_significand, 50'd0} : align_far ? 74'd0 : shifted_addend;

  always_comb begin
    addend_trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (c[bit_index]) begin
        addend_trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign zeros_inverted = ~{5'd0, addend_trailing_zeros};
  assign margin_partial_sum = exponent_sum ^ exponent_carry ^ zeros_inverted;
  assign margin_partial_carry = (exponent_sum & exponent_carry | exponent_sum & zeros_inverted | exponent_carry & zeros_inverted) << 1;
  assign margin_sum = margin_partial_sum ^ margin_partial_carry ^ MARGIN_OFFSET;
  assign margin_carry = (margin_partial_sum & margin_partial_carry | margin_partial_sum & MARGIN_OFFSET
                       | margin_partial_carry & MARGIN_OFFSET) << 1;
  assign sticky_margin = margin_sum + margin_carry;
  assign addend_sticky = ~align_top & ~c_zero & ~sticky_margin[9];

  // The carry row is zero in bits 6 and 4:0 by the shape of the tree, so those have no register.
  logic stage1_valid;
  logic [49:0] stage1_product_sum;
  logic [49:7] stage1_product_carry;
  logic stage1_product_carry_bit5;
  logic [73:0] stage1_addend;
  logic stage1_addend_sticky;
  logic stage1_subtract;
  logic signed [9:0] stage1_exponent;
  logic stage1_product_sign;
  logic stage1_addend_sign;
  logic stage1_invalid;
  logic stage1_infinite;
  logic stage1_infinite_sign;

  // stage registers load only behind a valid bit
  logic stage1_clock;

  wdf_clock_gate u_stage1_gate (
    .clock(clock),
    .enable(operand_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage1_clock)
  );

  // An effective subtraction adds the ones' complement of the addend
  always_ff @(posedge stage1_clock) begin
    stage1_product_sum <= product_zero ? 50'd0 : tree_sum;
    stage1_product_carry <= product_zero ? 43'd0 : tree_carry[49:7];
    stage1_product_carry_bit5 <= ~product_zero & tree_carry[5];
    stage1_addend <= addend ^ {74{subtract}};
    stage1_addend_sticky <= addend_sticky;
    stage1_subtract <= subtract;
    stage1_exponent <= exponent_base;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= c[31];
    stage1_invalid <= invalid;
    stage1_infinite <= infinite;
    stage1_infinite_sign <= infinite_sign;
  end

  // Cycle 2: add and take the magnitude

  // Addend bits shifted out below the window stand for a positive fraction of one unit, so
  // the +1 that completes the two's complement is added only when none were shifted out.
  // The product is below 2^48, so the addend's upper bits only take the carry into bit 48.
  // The lower sum is exact because it is taken modulo 2^50, like the product rows.
  logic [49:0] product_carry;
  logic [49:0] low_sum;
  logic [49:0] low_carry;
  logic [49:0] low_total;
  logic [49:0] low_total_plus_one;
  logic [26:0] high_term;
  logic [26:0] high_term_plus_one;
  logic [74:0] total;
  logic [74:0] total_plus_one;
  logic negative;
  logic increment;
  logic [73:0] magnitude;
  logic nonzero_sign;
  assign product_carry = {stage1_product_carry, 1'b0, stage1_product_carry_bit5, 5'd0};
  assign {low_carry, low_sum} = compress(stage1_product_sum, product_carry, {2'b00, stage1_addend[47:0]});
  assign {low_total_plus_one, low_total} = add_compound(low_sum, low_carry);
  assign high_term = {stage1_subtract, stage1_addend[73:48]};
  assign high_term_plus_one = high_term + 27'd1;
  assign total = {low_total[48] ? high_term_plus_one : high_term, low_total[47:0]};
  assign total_plus_one = {low_total_plus_one[48] ? high_term_plus_one : high_term, low_total_plus_one[47:0]};
  assign negative = stage1_subtract & total[74];
  assign increment = stage1_subtract & ~stage1_addend_sticky & ~negative;
  assign magnitude = negative ? ~total[73:0] : increment ? total_plus_one[73:0] : total[73:0];
  assign nonzero_sign = stage1_infinite ? stage1_infinite_sign : negative ? stage1_addend_sign : stage1_product_sign;

  logic stage2_valid;
  logic [73:0] stage2_magnitude;
  logic stage2_sticky;
  logic signed [9:0] stage2_exponent;
  logic stage2_sign;
  logic stage2_zero_sign;
  logic stage2_invalid;
  logic stage2_infinite;

  logic stage2_clock;

  wdf_clock_gate u_stage2_gate (
    .clock(clock),
    .enable(stage1_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_magnitude <= magnitude;
    stage2_sticky <= stage1_addend_sticky;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= nonzero_sign;
    stage2_zero_sign <= stage1_product_sign & stage1_addend_sign;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
  end

  // Cycle 3: count leading zeros, shift by bytes

  // The bits that the byte shift moves below bit 42 are ORed from the unshifted magnitude,
  // one candidate per shift, beside the count.
  logic [6:0] leading_zeros;
  logic [73:0] coarse;
  logic [15:0] low_bits_set;
  logic exact_zero;
  logic signed [9:0] normalized_exponent;
  assign leading_zeros = count_leading_zeros(stage2_magnitude);
  assign coarse = stage2_magnitude << {leading_zeros[6:3], 3'b000};
  assign exact_zero = stage2_magnitude == 74'd0;
  assign normalized_exponent = stage2_exponent - signed'({3'b000, leading_zeros});

  always_comb begin
    low_bits_set = '0;
    for (int bytes = 0; bytes < 6; bytes++) begin
      low_bits_set[bytes] = (stage2_magnitude & ((74'd1 << (42 - 8 * bytes)) - 74'd1)) != 74'd0;
    end
  end

  logic stage3_valid;
  logic [31:0] stage3_window;
  logic [2:0] stage3_fine_shift;
  logic stage3_sticky;
  logic signed [9:0] stage3_exponent;
  logic stage3_zero;
  logic stage3_sign;
  logic stage3_invalid;
  logic stage3_infinite;

  logic stage3_clock;

  wdf_clock_gate u_stage3_gate (
    .clock(clock),
    .enable(stage2_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_window <= coarse[73:42];
    stage3_fine_shift <= leading_zeros[2:0];
    stage3_sticky <= stage2_sticky | low_bits_set[leading_zeros[6:3]];
    stage3_exponent <= normalized_exponent;
    stage3_zero <= exact_zero;
    stage3_sign <= exact_zero & ~stage2_infinite ? stage2_zero_sign : stage2_sign;
    stage3_invalid <= stage2_invalid;
    stage3_infinite <= stage2_infinite;
  end

  // valid bits
  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Cycle 4: finish the shift, round, pack

  // The rounding increment is added to the packed exponent and mantissa, so a carry out of
  // the significand raises the exponent, 254 becomes the infinity code and 0 becomes the
  // smallest normal. Tininess is thus judged after rounding, and a packed exponent of 0 that
  // remains is flushed.
  logic [31:0] fine;
  logic guard;
  logic sticky;
  logic round_up;
  logic [30:0] packed_magnitude;
  logic overflow;
  logic underflow;
  assign fine = stage3_window << stage3_fine_shift;
  assign guard = fine[7];
  assign sticky = stage3_sticky | (stage3_window[6:0] & 7'(7'h7f >> stage3_fine_shift)) != 7'd0;
  assign round_up = guard & (sticky | fine[8]);
  assign packed_magnitude = round_increment({stage3_exponent[7:0], fine[30:8]}, round_up);
  assign overflow = stage3_exponent >= 10'sd255;
  assign underflow = stage3_zero | stage3_exponent < 10'sd0 | packed_magnitude[30:23] == 8'd0;

  always_comb begin
    if (stage3_invalid) begin
      result = QUIET_NAN;
    end else if (stage3_infinite | overflow) begin
      result = {stage3_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {stage3_sign, 31'd0};
    end else begin
      result = {stage3_sign, packed_magnitude};
    end
  end

  assign result_valid = stage3_valid;

endmodule
