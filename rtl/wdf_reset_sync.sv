// Reset synchronizer: asserts at once, releases on the second clock edge
module wdf_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // scan drives the reset straight from the port
  assign reset = scan_mode ? !reset_n : second_stage;

endmodule
