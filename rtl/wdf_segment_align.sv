// Aligns a port voltage to its nonlinearity table, whose 256 segments of width 2^k start at
// base * 2^k. The first cycle takes q = floor(v / 2^k), limited to +-2^22, and registers the
// segment index q - base clamped to 0..255. The next two cycles form the local offset
// x = v - (base + index) * 2^k, which continues linearly beyond either end of the table, and
// round it once to nearest even; NaN voltages count as zero and subnormal offsets flush.
module wdf_segment_align (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic              voltage_valid,
  input  logic [31:0]       voltage,
  input  logic signed [7:0] grid_exponent,
  input  logic signed [15:0] segment_base,
  output logic              index_valid,
  output logic [7:0]        segment_index,
  output logic              offset_valid,
  output logic [31:0]       offset
);

  // leading zeros of a 50-bit value by a binary tree, 0 to 49 for a nonzero value
  function automatic logic [5:0] count_leading_zeros(input logic [49:0] value);
    logic [63:0] found;
    logic [5:0] count [64];
    found = {value, 14'd0};
    for (int node = 0; node < 64; node++) begin
      count[node] = 6'd0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        count[node] = found[2 * node + 1] ? count[2 * node + 1] : count[2 * node] | 6'(1 << (level - 1));
        found[node] = found[2 * node + 1] | found[2 * node];
      end
    end
    return count[0];
  endfunction

  // Cycle A: voltage in grid units, segment index

  logic [7:0] exponent;
  logic voltage_zero;
  logic voltage_infinite;
  logic negative;
  logic [23:0] significand;
  assign exponent = voltage[30:23];
  assign voltage_zero = exponent == 8'd0 || exponent == 8'hff && voltage[22:0] != 23'd0;
  assign voltage_infinite = exponent == 8'hff && voltage[22:0] == 23'd0;
  assign negative = voltage[31] & ~voltage_zero;
  assign significand = {1'b1, voltage[22:0]};

  // |v| / 2^k = significand * 2^-right_shift. A shift of 1 or less reaches 2^22 and
  // saturates, where the index can only be 0 or 255; a shift of 64 or more leaves only
  // bits below the fraction window. The index path takes the shifter's output unmasked and
  // applies those cases in its final select.
  logic signed [9:0] right_shift;
  logic saturate;
  logic [50:0] fixed_point;
  logic [22:0] integer_part;
  logic [26:0] fraction;
  assign right_shift = 10'sd150 + 10'(grid_exponent) - signed'({2'b00, exponent});
  assign saturate = voltage_infinite | ~voltage_zero & right_shift <= 10'sd1;
  assign fixed_point = right_shift[8:6] != 3'd0 ? 51'd0 : {significand & {24{~voltage_zero}}, 27'd0} >> right_shift[5:0];
  assign integer_part = fixed_point[49:27];
  assign fraction = saturate ? 27'd0 : fixed_point[26:0];

  // Bits under the binary point and under the fraction window, found from the trailing
  // zeros beside the shift rather than from its result: the quotient is inexact when the
  // shift exceeds the trailing zeros, and has residual bits when it exceeds them by 27.
  logic [4:0] trailing_zeros;
  logic signed [9:0] inexact_margin;
  logic signed [9:0] residual_margin;
  logic inexact;
  logic residual;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (voltage[bit_index]) begin
        trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign inexact_margin = 10'sd149 + 10'(grid_exponent) - signed'({2'b00, exponent}) - signed'({5'd0, trailing_zeros});
  assign residual_margin = 10'sd122 + 10'(grid_exponent) - signed'({2'b00, exponent}) - signed'({5'd0, trailing_zeros});
  assign inexact = ~voltage_zero & ~saturate & ~inexact_margin[9];
  assign residual = ~voltage_zero & ~saturate & ~residual_margin[9];

  // The floor of a negative value is -(integer + 1) when inexact, so q - base takes the
  // complemented integer and a carry in when exact. The sign of q - base - 256 is formed
  // beside it and tells an index above the table.
  logic [23:0] integer_term;
  logic [23:0] base_negated;
  logic [23:0] base_negated_less_256;
  logic exact_negative;
  logic [23:0] difference;
  logic [23:0] difference_less_256;
  logic [23:0] saturated_difference;
  logic [7:0] index;
  assign integer_term = {1'b0, integer_part} ^ {24{negative}};
  assign base_negated = 24'(-32'(segment_base));
  assign base_negated_less_256 = 24'(-32'(segment_base) - 256);
  assign exact_negative = negative & ~inexact;
  assign difference = integer_term + base_negated + 24'(exact_negative);
  assign difference_less_256 = integer_term + base_negated_less_256 + 24'(exact_negative);
  assign saturated_difference = base_negated + (negative ? 24'hc0_0000 : 24'h40_0000);

  always_comb begin
    if (saturate) begin
      index = negative ? 8'd0 : 8'hff;
    end else if (difference[23]) begin
      index = 8'd0;
    end else if (~difference_less_256[23]) begin
      index = 8'hff;
    end else begin
      index = difference[7:0];
    end
  end

  // A voltage below one grid unit with base + index = 0 is the offset itself. Its bits can
  // lie below the fraction window, so it passes through unchanged.
  logic base_zero;
  logic base_low;
  logic pass_through;
  assign base_zero = segment_base == 16'sd0;
  assign base_low = segment_base[15:8] == 8'hff && segment_base[7:0] != 8'd0;
  assign pass_through = ~voltage_zero & ~voltage_infinite & right_shift >= 10'sd24 & (base_zero | ~negative & base_low);

  // The magnitude's top bit, bit 49, weighs 2^(k + 22), which is a biased exponent of 149 + k.
  logic valid_a;
  logic [23:0] difference_a;
  logic [26:0] fraction_a;
  logic residual_a;
  logic negative_a;
  logic pass_through_a;
  logic signed [9:0] exponent_base_a;

  logic stage_a_clock;

  wdf_clock_gate u_stage_a_gate (
    .clock(clock),
    .enable(voltage_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    segment_index <= index;
    difference_a <= saturate ? saturated_difference : difference;
    fraction_a <= pass_through ? {significand, 3'd0} : fraction;
    residual_a <= residual & ~pass_through;
    negative_a <= negative;
    pass_through_a <= pass_through;
    exponent_base_a <= pass_through ? signed'({2'b00, exponent}) : 10'sd149 + 10'(grid_exponent);
  end

  // Cycle A+1: magnitude of the offset in grid units, leading zeros

  // The offset is t = m + f in grid units, with m = q - base - index and f the fraction of
  // v / 2^k. Its magnitude comes from m or its complement beside f or its complement;
  // residual bits under the window are a positive fraction of one unit in every case.
  logic below_table;
  logic above_table;
  logic [22:0] excess;
  logic [22:0] difference_negated;
  logic [26:0] fraction_negated;
  logic fraction_zero;
  logic [49:0] magnitude;
  logic offset_negative;
  assign below_table = difference_a[23];
  assign above_table = ~difference_a[23] & difference_a[22:8] != 15'd0;
  assign excess = difference_a[22:0] - 23'd255;
  assign difference_negated = -difference_a[22:0];
  assign fraction_negated = -fraction_a;
  assign fraction_zero = fraction_a == 27'd0;
  assign offset_negative = pass_through_a ? negative_a : below_table;

  always_comb begin
    if (pass_through_a) begin
      magnitude = {fraction_a, 23'd0};
    end else if (~below_table) begin
      magnitude = {above_table ? excess : 23'd0, ~negative_a ? fraction_a : residual_a ? ~fraction_a : fraction_negated};
    end else if (negative_a) begin
      magnitude = {residual_a | ~fraction_zero ? ~difference_a[22:0] : difference_negated, fraction_a};
    end else if (residual_a) begin
      magnitude = {~difference_a[22:0], ~fraction_a};
    end else begin
      magnitude = {fraction_zero ? difference_negated : ~difference_a[22:0], fraction_negated};
    end
  end

  logic valid_b;
  logic [49:0] magnitude_b;
  logic [5:0] leading_zeros_b;
  logic residual_b;
  logic negative_b;
  logic signed [9:0] exponent_base_b;

  logic stage_b_clock;

  wdf_clock_gate u_stage_b_gate (
    .clock(clock),
    .enable(valid_a),
    .scan_enable(scan_enable),
    .gated_clock(stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    magnitude_b <= magnitude;
    leading_zeros_b <= count_leading_zeros(magnitude);
    residual_b <= residual_a;
    negative_b <= offset_negative;
    exponent_base_b <= exponent_base_a;
  end

  // Cycle A+2: normalize, round, pack

  // As in the FMA, the rounding increment goes into the packed exponent and mantissa.
  logic [49:0] normalized;
  logic round_up;
  logic signed [9:0] biased_exponent;
  logic [30:0] packed_magnitude;
  logic exact_zero;
  logic overflow;
  logic underflow;
  logic [31:0] rounded_offset;
  assign normalized = magnitude_b << leading_zeros_b;
  assign round_up = normalized[25] & (residual_b | normalized[24:0] != 25'd0 | normalized[26]);
  assign biased_exponent = exponent_base_b - signed'({4'd0, leading_zeros_b});
  assign packed_magnitude = {biased_exponent[7:0], normalized[48:26]} + 31'(round_up);
  assign exact_zero = magnitude_b == 50'd0;
  assign overflow = biased_exponent >= 10'sd255;
  assign underflow = biased_exponent < 10'sd0 | packed_magnitude[30:23] == 8'd0;

  always_comb begin
    if (exact_zero) begin
      rounded_offset = 32'd0;
    end else if (overflow) begin
      rounded_offset = {negative_b, 8'hff, 23'd0};
    end else if (underflow) begin
      rounded_offset = {negative_b, 31'd0};
    end else begin
      rounded_offset = {negative_b, packed_magnitude};
    end
  end

  logic offset_clock;

  wdf_clock_gate u_offset_gate (
    .clock(clock),
    .enable(valid_b),
    .scan_enable(scan_enable),
    .gated_clock(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset <= rounded_offset;
  end

  // valid bits
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      valid_a <= voltage_valid;
      valid_b <= valid_a;
      offset_valid <= valid_b;
    end
  end

  assign index_valid = valid_a;

endmodule
