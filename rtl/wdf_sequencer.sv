// Program sequencer of the lane row. A pass_start pulse restarts the step counter at zero, and
// the control word of every step from 0 to PROGRAM_LENGTH - 1 is looked up in the program ROM and
// registered for lane 0, so lane 0 runs step 0 in the cycle after the pulse. Outside a pass the
// registered word is zero, which every lane reads as a step without operation or memory request.
module wdf_sequencer #(
  parameter int PROGRAM_LENGTH = wdf_program_pkg::PROGRAM_LENGTH
) (
  input  logic                                    clock,
  input  logic                                    reset,
  input  logic                                    scan_enable,
  input  logic                                    pass_start,
  output logic [wdf_program_pkg::CONTROL_WIDTH-1:0] control,
  output logic                                    first
);

  localparam logic [9:0] LAST_STEP = 10'(PROGRAM_LENGTH - 1);

  logic       running;
  logic [9:0] next_step;
  logic [9:0] lookup_step;
  logic       continuing;
  logic [wdf_program_pkg::CONTROL_WIDTH-1:0] rom_word;

  // ROM lookup of the step that goes out next
  assign continuing = running && next_step <= LAST_STEP;
  assign lookup_step = pass_start ? 10'd0 : next_step;

  wdf_program_rom u_rom (
    .step(lookup_step),
    .word(rom_word)
  );

  // Step counter, clocked only in a pass
  logic step_clock;

  wdf_clock_gate u_step_gate (
    .clock(clock),
    .enable(pass_start || continuing),
    .scan_enable(scan_enable),
    .gated_clock(step_clock)
  );

  always_ff @(posedge step_clock) begin
    next_step <= pass_start ? 10'd1 : next_step + 10'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= pass_start || continuing;
    end
  end

  // Control word to lane 0
  always_ff @(posedge clock) begin
    if (reset) begin
      control <= '0;
      first <= 1'b0;
    end else begin
      control <= pass_start || continuing ? rom_word : '0;
      first <= pass_start;
    end
  end

endmodule
