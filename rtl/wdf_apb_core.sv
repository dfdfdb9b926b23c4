// Core half of the register bridge, in core_clk. A flip of the synchronized request toggle copies
// the held address, direction and write data into core registers and starts the access in the
// memory access sequencer, whose completion flips the acknowledge toggle. While the APB domain is
// seen in reset, an access not yet performed is dropped and the acknowledge toggle copies the
// request toggle, so the APB half never sees an acknowledge it did not ask for.
module wdf_apb_core (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        apb_reset,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge_toggle,
  output logic        access_start,
  output logic        access_abort,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done
);

  logic apb_in_reset;
  logic request_seen;
  logic active;
  logic start;
  logic capture_clock;

  // APB domain inputs
  wdf_sync u_apb_reset_sync (
    .clock(clock),
    .data_in(apb_reset),
    .data_out(apb_in_reset)
  );

  wdf_sync u_request_sync (
    .clock(clock),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  assign start = request_seen != acknowledge_toggle && !active && !apb_in_reset;
  assign access_abort = apb_in_reset;

  // access state
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      access_start <= 1'b0;
      if (apb_in_reset) begin
        acknowledge_toggle <= 1'b0;
      end
    end else if (apb_in_reset) begin
      active <= 1'b0;
      access_start <= 1'b0;
      acknowledge_toggle <= request_seen;
    end else begin
      access_start <= start;
      if (start) begin
        active <= 1'b1;
      end else if (access_done) begin
        active <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // request capture
  wdf_clock_gate u_capture_gate (
    .clock(clock),
    .enable(start),
    .scan_enable(scan_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_write_data;
  end

endmodule
