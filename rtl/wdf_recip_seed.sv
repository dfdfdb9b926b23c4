// Reciprocal seed of a pivot d = 1.m * 2^(E - 127): R = round(2^18 / (512 + 2 * m8 + 1)) from
// the top 8 mantissa bits, taken at the middle of their interval, gives y0 = R/256 * 2^(126 - E)
// with the sign of d. Pivots from 2^126 up, infinities and NaN are flagged.
module wdf_recip_seed (
  input  logic [31:0] divisor,
  output logic [31:0] seed,
  output logic        divisor_large,
  output logic        divisor_nan
);

  // 256 entries of the low 8 bits of R; bit 8 is always set
  function automatic logic [2047:0] seed_entries();
    logic [2047:0] entries;
    int denominator;
    for (int entry = 0; entry < 256; entry++) begin
      denominator = 513 + 2 * entry;
      entries[8 * entry +: 8] = 8'(((1 << 19) + denominator) / (2 * denominator));
    end
    return entries;
  endfunction

  localparam logic [2047:0] SEED_ENTRIES = seed_entries();

  logic [7:0] exponent;
  logic [7:0] entry;
  assign exponent = divisor[30:23];
  assign entry = SEED_ENTRIES[8 * divisor[22:15] +: 8];

  assign divisor_large = exponent >= 8'd253;
  assign divisor_nan = exponent == 8'hff && divisor[22:0] != 23'd0;
  assign seed = divisor_large ? {divisor[31], 31'd0} : {divisor[31], 8'd253 - exponent, entry, 15'd0};

endmodule
