// Four-state run of wdf_engine from unknown flops and memories through both resets

`timescale 1ns/1ps

module wdf_engine_fourstate_tb;

  localparam real CORE_HALF_NS = 0.476;
  localparam real APB_HALF_NS = 5.0;
  localparam real RESET_NS = 120.0;
  localparam int CHECK_CYCLES = 600;
  localparam int PREADY_CYCLES = 200;
  localparam int READY_CYCLES = 400;
  localparam real WATCHDOG_NS = 5000.0;

  localparam logic [15:0] ID_REG = 16'h0000;
  localparam logic [15:0] CTRL_REG = 16'h0004;
  localparam logic [15:0] STATUS_REG = 16'h0008;
  localparam logic [15:0] UNMAPPED_REG = 16'h0018;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(APB_HALF_NS) apb_clk = !apb_clk;

  // ports
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_frame = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_frame;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  wdf_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_frame(in_frame),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_frame(out_frame),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // control outputs, sampled on the falling edge of their own clock
  logic checking = 1'b0;
  int   unknowns = 0;
  int   core_checks = 0;
  int   apb_checks = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({in_ready, out_valid, out_frame})) begin
        unknowns++;
        $error("core control output unknown at %0.3f ns: in_ready %b out_valid %b out_frame %b",
               $realtime, in_ready, out_valid, out_frame);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        $error("APB control output unknown at %0.3f ns: apb_pready %b apb_pslverr %b",
               $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // one APB access, setup then access phase until pready
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < PREADY_CYCLES);
    if (apb_pready !== 1'b1) begin
      $error("no pready within %0d apb_clk cycles at address %h", PREADY_CYCLES, address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A few ingress beats. No channel is active, so the engine drops them and flags LONG_FRAME.
  task automatic send_beats(input int count);
    int waited;
    for (int beat = 0; beat < count; beat++) begin
      @(posedge core_clk);
      in_valid <= 1'b1;
      in_frame <= beat == 0;
      in_data <= {32'h3F80_0000 + 32'(beat), 32'hBF80_0000 - 32'(beat)};
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (in_ready !== 1'b1 && waited < READY_CYCLES);
      if (in_ready !== 1'b1) begin
        $error("in_ready stayed low for %0d core_clk cycles", READY_CYCLES);
      end
      in_valid <= 1'b0;
    end
  endtask

  // From release 1.2 the core takes core_rst_n on its second or third core_clk edge and runs from
  // its unknown start state until then, so the design's assertions start once it is in reset.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    // both resets from the start, released apart
    #(RESET_NS);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // traffic on both clocks while the outputs are watched
    fork
      begin
        apb_access(1'b0, ID_REG, '0);
        apb_access(1'b1, CTRL_REG, 32'h1);
        apb_access(1'b0, STATUS_REG, '0);
        apb_access(1'b0, UNMAPPED_REG, '0);
        apb_access(1'b1, CTRL_REG, 32'h0);
      end
      begin
        repeat (20) @(posedge core_clk);
        send_beats(4);
      end
    join
    repeat (CHECK_CYCLES) @(posedge core_clk);

    if (core_checks < CHECK_CYCLES || apb_checks < 20) begin
      $error("only %0d core and %0d APB samples were checked", core_checks, apb_checks);
    end
    if (unknowns == 0 && core_checks >= CHECK_CYCLES) begin
      $display("FOURSTATE PASS: %0d core_clk and %0d apb_clk samples, no control output unknown",
               core_checks, apb_checks);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
