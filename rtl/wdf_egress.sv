// The lanes write their beats in lane order, at most one per cycle, into the queue macro, and the
// frame bits into a flip-flop side array. The port is driven from an output register loaded from
// the macro's read data, so out_valid, out_data and out_frame leave from flip-flops. The next beat
// is read a cycle ahead, and read again in every cycle in which the output register cannot take
// it, because the macro does not hold its read data.
module wdf_egress #(
  parameter int LANES = 6
) (
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [LANES-1:0]    lane_write,
  input  logic [64*LANES-1:0] lane_data,
  input  logic [LANES-1:0]    lane_frame,
  output logic                beat_written,

  output logic [7:0]          free_entries,
  output logic [7:0]          occupancy,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [63:0]         out_data,
  output logic                out_frame
);

  logic [7:0] write_pointer;
  logic [7:0] fetch_pointer;
  logic       fetched;
  logic [7:0] stored;

  // Lane collector
  logic [63:0] write_data;
  logic        write_frame;

  always_comb begin
    write_data = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_data = write_data | (lane_data[64*lane +: 64] & {64{lane_write[lane]}});
    end
  end

  assign beat_written = |lane_write;
  assign write_frame = |(lane_frame & lane_write);

  // Read ahead
  // out_ready only selects between the two prepared read requests.
  logic        load;
  logic [7:0]  fetch_following;
  logic [7:0]  fetch_next;
  logic        read_issue;
  logic [63:0] read_data;

  assign load = fetched & (~out_valid | out_ready);
  assign fetch_following = fetch_pointer + 1'b1;
  assign fetch_next = load ? fetch_following : fetch_pointer;
  assign read_issue = load ? write_pointer != fetch_following : write_pointer != fetch_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 8'd0;
      fetch_pointer <= 8'd0;
      fetched <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(beat_written);
      fetch_pointer <= fetch_next;
      fetched <= read_issue;
    end
  end

  assign stored = write_pointer - fetch_pointer;
  assign free_entries = 8'd128 - stored;
  assign occupancy = stored + 8'(out_valid);

  // Probe data
  wdf_regfile_128x64 u_queue (
    .clk           (clock),
    .write_enable  (beat_written),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read_enable   (read_issue),
    .read_address  (fetch_next[6:0]),
    .read_data     (read_data)
  );

  // Frame bits, one clock gate per group of eight
  logic [127:0] frame_bits;

  for (genvar group = 0; group < 16; group++) begin : g_frame
    logic       group_clock;
    logic [7:0] group_bits;

    wdf_clock_gate u_gate (
      .clock       (clock),
      .enable      (beat_written && write_pointer[6:3] == 4'(group)),
      .scan_enable (scan_en),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (write_pointer[2:0] == 3'(entry)) begin
          group_bits[entry] <= write_frame;
        end
      end
    end

    assign frame_bits[8*group +: 8] = group_bits;
  end

  // Output register
  logic output_clock;

  wdf_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (load || reset),
    .scan_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= read_data;
  end

  // out_frame is a control output, so it has a known value from reset on
  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_frame <= 1'b0;
    end else begin
      out_frame <= frame_bits[fetch_pointer[6:0]];
    end
  end

  // out_valid falls as soon as reset is asserted, so no beat leaves on the first reset edge.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
    end
  end

endmodule
