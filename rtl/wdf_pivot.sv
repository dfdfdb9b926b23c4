// Pivot search and row permutation of the Newton elimination. Each search step compares one
// entry of the pivot column, taken on its permuted row, with the best so far and keeps the larger
// magnitude (the earlier row on a tie). The pivot and its reciprocal seed follow combinationally
// from the best entry, so they are ready in the next step; a zero or tiny pivot is replaced by a
// small value of its sign, and a NaN pivot gives a NaN reciprocal. Each exchange step records the permutation of its elimination step.
module wdf_pivot (
  input  logic                  clock,
  input  logic                  scan_enable,
  input  logic                  search,
  input  logic                  exchange,
  input  logic [1:0]            row,
  input  logic [1:0]            pivot_step,
  input  logic [3:0][3:0][31:0] jacobian,
  output logic [3:0][3:0][1:0]  permutation,
  output logic                  search_tiny,
  output logic [31:0]           pivot,
  output logic [31:0]           seed
);

  localparam logic [7:0]  TINY_FIELD = 8'd67;
  localparam logic [30:0] PIVOT_FLOOR = 31'h3580_0000;
  localparam logic [30:0] FLOOR_SEED = 31'h497f_8000;
  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;
  localparam logic [3:0][1:0] IDENTITY = {2'd3, 2'd2, 2'd1, 2'd0};

  logic [3:0][1:0] previous;
  logic [31:0]     candidate;
  logic            candidate_greater;
  logic            better;
  logic [31:0]     next_value;
  logic            search_clock;
  logic [31:0]     best_value;
  logic [1:0]      best_row;

  // Candidate on its permuted row
  assign previous = pivot_step == 2'd0 ? IDENTITY : permutation[pivot_step - 2'd1];
  assign candidate = jacobian[previous[row]][pivot_step];

  wdf_fp_compare u_compare (
    .a(candidate),
    .b(best_value),
    .magnitude_greater(candidate_greater),
    .a_finite()
  );

  assign better = row == pivot_step || candidate_greater;
  assign next_value = better ? candidate : best_value;
  assign search_tiny = next_value[30:23] < TINY_FIELD;

  // Best entry
  wdf_clock_gate u_search_gate (
    .clock(clock),
    .enable(search),
    .scan_enable(scan_enable),
    .gated_clock(search_clock)
  );

  always_ff @(posedge search_clock) begin
    best_value <= next_value;
    if (better) begin
      best_row <= row;
    end
  end

  // Permutation of each elimination step
  for (genvar step = 0; step < 4; step++) begin : snapshot
    logic            exchange_clock;
    logic [3:0][1:0] order;

    wdf_clock_gate u_gate (
      .clock(clock),
      .enable(exchange && pivot_step == 2'(step)),
      .scan_enable(scan_enable),
      .gated_clock(exchange_clock)
    );

    always_ff @(posedge exchange_clock) begin
      order <= previous;
      order[step] <= previous[best_row];
      order[best_row] <= previous[step];
    end

    assign permutation[step] = order;
  end

  // Pivot and reciprocal seed; a tiny pivot takes the floor, whose seed is a constant
  logic        pivot_nan;
  logic        pivot_tiny;
  logic [31:0] table_seed;

  assign pivot_tiny = best_value[30:23] < TINY_FIELD;

  wdf_recip_seed u_seed (
    .divisor(best_value),
    .seed(table_seed),
    .divisor_large(),
    .divisor_nan(pivot_nan)
  );

  always_comb begin
    if (pivot_nan) begin
      pivot = QUIET_NAN;
      seed = QUIET_NAN;
    end else if (pivot_tiny) begin
      pivot = {best_value[31], PIVOT_FLOOR};
      seed = {best_value[31], FLOOR_SEED};
    end else begin
      pivot = best_value;
      seed = table_seed;
    end
  end

endmodule
