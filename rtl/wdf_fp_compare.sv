// Magnitude comparison of two binary32 values as unsigned integers of their low 31 bits, for
// the pivot search. NaN compares above infinity. The convergence test |a| <= tolerance is the
// inverse of magnitude_greater with the tolerance on b.
module wdf_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        magnitude_greater,
  output logic        a_finite
);

  assign magnitude_greater = a[30:0] > b[30:0];
  assign a_finite = a[30:23] != 8'hff;

endmodule
