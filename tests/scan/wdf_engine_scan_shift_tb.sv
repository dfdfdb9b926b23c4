// Scan shift through every chain of the placed netlist at 100 MHz

`timescale 1ns/1ps

module wdf_engine_scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int REPORT_LIMIT = 10;

  `include "scan_chain_map.svh"

  // Both clocks shift from one tester clock, as in the shift constraints.
  logic tester_clock = 1'b0;

  always #(HALF_PERIOD_NS) tester_clock = !tester_clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_frame;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  wdf_engine dut (
    .core_clk(tester_clock),
    .core_rst_n(1'b1),
    .apb_clk(tester_clock),
    .apb_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_frame(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_frame(out_frame),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern bit of a chain at a shift, from a 32-bit mixing hash
  function automatic logic pattern_bit(input int chain, input int shift);
    logic [31:0] mixed;
    mixed = 32'(shift) * 32'h9E37_79B9 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  // Every scan flop drives the next one from QN, so each inverts the bit that it passes on.
  // After n shifts, the flop at position p holds the bit shifted in at n - p - 1, inverted
  // p + 1 times at its QN.
  int order_checks = 0;
  int order_errors = 0;

  task automatic check_flop(input int chain, input int position, input int shifts, input logic value);
    logic expected;
    order_checks++;
    expected = pattern_bit(chain, shifts - position - 1) ^ !position[0];
    if (value !== expected) begin
      order_errors++;
      if (order_errors <= REPORT_LIMIT) begin
        $display("chain %0d position %0d holds %b after %0d shifts, expected %b",
                 chain, position, value, shifts, expected);
      end
    end
  endtask

  int longest = 0;
  int output_errors [CHAIN_COUNT];
  int output_checks [CHAIN_COUNT];

  initial begin
    if (CHAIN_COUNT != $bits(scan_out)) begin
      $error("the chain table lists %0d chains for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      output_errors[chain] = 0;
      output_checks[chain] = 0;
    end

    // Load the longest chain, look at every flop, then shift it all out again.
    for (int shifts = 0; shifts <= 2 * longest; shifts++) begin
      if (shifts == longest) begin
        check_chain_order(shifts);
      end

      // scan_out after each shift, then the next bit in, half a period before the edge
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shifts >= CHAIN_LENGTH[chain]) begin
          output_checks[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, shifts - CHAIN_LENGTH[chain]) ^ CHAIN_LENGTH[chain][0])) begin
            output_errors[chain]++;
            if (output_errors[chain] <= REPORT_LIMIT) begin
              $display("scan_out[%0d] is %b after %0d shifts, expected the bit shifted in at %0d",
                       chain, scan_out[chain], shifts, shifts - CHAIN_LENGTH[chain]);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, shifts);
      end
      @(posedge tester_clock);
      @(negedge tester_clock);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  %5d flops  %5d bits out  %5d wrong", chain, CHAIN_LENGTH[chain],
               output_checks[chain], output_errors[chain]);
    end
    $display("%0d of %0d flops out of their place", order_errors, order_checks);
    if (order_checks == CHAIN_LENGTH.sum() && order_errors == 0 && output_errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
