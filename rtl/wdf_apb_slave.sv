// APB half of the register bridge, in apb_clk. An access flips request_toggle with its address,
// direction and write data held beside it, and it ends when the acknowledge toggle returns through
// the synchronizer with the core half's read data and error. While the core domain is seen in reset
// every access ends with pslverr, and the request toggle copies the acknowledge toggle so that no
// stale request survives the reset.
module wdf_apb_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        core_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic core_in_reset;
  logic acknowledge_seen;
  logic busy;
  logic aligned;
  logic selected;
  logic issue;
  logic complete;
  logic respond;
  logic request_clock;
  logic read_data_clock;
  logic ready;

  // core domain inputs
  wdf_sync u_core_reset_sync (
    .clock(clock),
    .data_in(core_reset),
    .data_out(core_in_reset)
  );

  wdf_sync u_acknowledge_sync (
    .clock(clock),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  // handshake state
  assign aligned = request_toggle == acknowledge_seen;
  assign selected = psel && !ready;
  assign issue = selected && !busy && aligned && !core_in_reset;
  assign complete = busy && aligned && !core_in_reset;
  assign respond = selected && penable && !busy && core_in_reset || busy && (aligned || core_in_reset);

  // Both halves clear their toggles only while both are in reset. With the core alone in reset,
  // the request toggle copies the acknowledge toggle, which the core cannot change then.
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      if (core_in_reset) begin
        request_toggle <= 1'b0;
      end
    end else if (core_in_reset) begin
      busy <= 1'b0;
      request_toggle <= acknowledge_seen;
    end else if (issue) begin
      busy <= 1'b1;
      request_toggle <= !request_toggle;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // held request
  wdf_clock_gate u_request_gate (
    .clock(clock),
    .enable(issue),
    .scan_enable(scan_enable),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= pwrite;
    request_address <= paddr;
    request_write_data <= pwdata;
  end

  // response, with pready cleared as soon as the reset is asserted
  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= respond;
    end
  end

  assign pready = ready && !reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      pslverr <= 1'b0;
    end else if (respond) begin
      pslverr <= core_in_reset || response_error;
    end
  end

  wdf_clock_gate u_read_data_gate (
    .clock(clock),
    .enable(complete),
    .scan_enable(scan_enable),
    .gated_clock(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    prdata <= response_read_data;
  end

endmodule
