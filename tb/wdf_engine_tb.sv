// Self-checking top-level testbench of wdf_engine, played from the reference model's vector files

module wdf_engine_tb;

  localparam int CHANNELS = 64;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 4096;
  localparam int READY_DEPTH = 4096;
  localparam int FRAME_DEPTH = 1024;
  localparam longint STALL_CYCLES = 40000;
  localparam int PREADY_CYCLES = 2000;
  localparam int POLL_LIMIT = 4000;
  localparam int SETTLE_APB_CYCLES = 30;
  localparam int SWEEP_CYCLES_MAX = 14;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;

  // lone sample, ingress to egress
  localparam int LONE_LATENCY = 972;

  // Aim of the host accesses at full load. While the ingress queue is full, in_ready rises as a
  // pass takes its samples, and lane 0's request of step t reaches its bank LAUNCH_TO_BANK + t
  // cycles later. An access reaches its bank about APB_TO_BANK cycles after it is started. The
  // steps are those of the program listing. A wrong aim moves the accesses off the lanes'
  // requests but weakens no check.
  localparam int LAUNCH_TO_BANK = 3;
  localparam int APB_TO_BANK = 10;
  localparam int WARM_WRITE_STEP = 766;
  localparam int STATE_WRITE_STEPS [8] = '{912, 914, 916, 926, 944, 946, 948, 958};

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SEND = 8'h03;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_MARK = 8'h07;
  localparam int FLAG_ERROR = 0;

  // registers
  localparam logic [15:0] ID_REG = 16'h0000;
  localparam logic [15:0] CTRL_REG = 16'h0004;
  localparam logic [15:0] STATUS_REG = 16'h0008;
  localparam logic [15:0] ERROR_REG = 16'h000C;
  localparam logic [15:0] TOL_REG = 16'h0010;
  localparam logic [15:0] PROGRAM_REG = 16'h0014;
  localparam logic [15:0] NONCONV0_REG = 16'h0020;
  localparam logic [15:0] NONCONV1_REG = 16'h0024;
  localparam logic [15:0] CHAN_REG = 16'h0100;
  localparam logic [15:0] COEF_WINDOW = 16'h2000;
  localparam logic [15:0] TABLE_WINDOW = 16'h4000;
  localparam logic [15:0] STATE_WINDOW = 16'h8000;
  localparam logic [15:0] WARM_WINDOW = 16'hA000;
  localparam logic [31:0] ID_BASE = 32'h5744_0000;
  localparam logic [31:0] STATUS_IDLE_MASK = 32'h00FF_FF01;

  typedef enum int {
    RESET_NONE,
    RESET_CORE,
    RESET_APB,
    RESET_BOTH
  } reset_kind_t;

  // clocks and resets
  real core_period_ns = 0.952;
  real apb_phase_ns;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // ports
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_frame = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic out_frame;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string vector_dir = "tests/cases/vectors";
  string scenario_name = "";
  int unsigned seed = 1;
  longint core_cycle = 0;
  real core_edge_at = 0.0;
  longint progress_cycle = 0;
  longint cycle_limit = 1_500_000;
  bit monitors_on = 1'b0;
  int lanes = 0;
  int program_length = 0;

  // vectors
  logic [95:0] script [SCRIPT_DEPTH];
  logic [99:0] beats [BEAT_DEPTH];
  logic [67:0] expected [BEAT_DEPTH];
  logic [31:0] ready_runs [READY_DEPTH];
  int script_length;
  int beat_total;
  int egress_total;

  // ingress driver
  bit ingress_enable = 1'b0;
  int in_next = 0;
  int in_limit = 0;
  longint beat_base [BEAT_DEPTH];
  longint in_accept_cycle [BEAT_DEPTH];
  longint ingress_stall_cycles = 0;
  int frame_starts = 0;
  int frame_backlog [FRAME_DEPTH];
  int frame_first_beat [FRAME_DEPTH];
  longint frame_offer_cycle [FRAME_DEPTH];
  int offered_beat = -1;

  // out_ready driver
  bit ready_active = 1'b0;
  bit ready_started = 1'b0;
  bit ready_level = 1'b1;
  int ready_index = 0;
  longint ready_left = 0;

  // egress checker
  bit egress_checking = 1'b0;
  int egress_count = 0;
  longint egress_cycle [BEAT_DEPTH];
  longint first_send_cycle = -1;

  // reset bookkeeping
  real core_reset_at = 0.0;
  real core_release_at = 0.0;
  longint core_release_cycle = 0;
  bit core_release_on_edge = 1'b0;
  real apb_reset_at = 0.0;
  real apb_release_at = 0.0;
  int transfer_cycles = 0;

  // failure

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (scenario %s, core cycle %0d, %0.3f ns)", test_name, reason,
             scenario_name, core_cycle, $realtime);
    $fatal(1, "stopped at the first failure");
  endtask

  // clocks

  task automatic start_clocks();
    fork
      begin
        #0.25;
        forever begin
          #(core_period_ns / 2.0);
          core_clk = ~core_clk;
        end
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(APB_PERIOD_NS / 2.0);
          apb_clk = ~apb_clk;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_at = $realtime;
  end

  // watchdog

  always @(posedge core_clk) begin
    if (!out_ready) begin
      progress_cycle = core_cycle;
    end
    if (core_cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d core cycles (ingress %0d of %0d, egress %0d of %0d)",
                     STALL_CYCLES, in_next, in_limit, egress_count, egress_total));
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
    end
  end

  // handshake outputs while their reset is asserted

  task automatic check_core_outputs(input string moment);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("in_ready %b, out_valid %b %s", in_ready, out_valid, moment));
    end
  endtask

  task automatic check_apb_outputs(input string moment);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b %s", apb_pready, moment));
    end
  endtask

  always @(negedge core_rst_n) begin
    #0.05;
    if (monitors_on && !core_rst_n) begin
      check_core_outputs("just after core_rst_n fell");
    end
  end

  always @(posedge core_clk) begin
    if (monitors_on && !core_rst_n && $realtime > core_reset_at) begin
      check_core_outputs("at a core_clk edge in core reset");
    end
    if (monitors_on && $isunknown({in_ready, out_valid})) begin
      fail($sformatf("in_ready %b, out_valid %b unknown after the reset", in_ready, out_valid));
    end
  end

  always @(negedge apb_rst_n) begin
    #0.05;
    if (monitors_on && !apb_rst_n) begin
      check_apb_outputs("just after apb_rst_n fell");
    end
  end

  always @(posedge apb_clk) begin
    if (monitors_on && !apb_rst_n && $realtime > apb_reset_at) begin
      check_apb_outputs("at an apb_clk edge in APB reset");
    end
    if (monitors_on && $isunknown(apb_pready)) begin
      fail("apb_pready unknown after the reset");
    end
  end

  // APB response held between transfers

  // apb_prdata and apb_pslverr may change only on the edge that raises apb_pready. They are
  // sampled between edges, and the APB reset, which clears apb_pslverr, is left out until its
  // synchronizer has released.
  logic [31:0] held_prdata;
  logic held_pslverr;
  bit held_valid = 1'b0;

  always @(negedge apb_clk) begin
    if (held_valid && apb_rst_n && $realtime > apb_release_at + 4.0 * APB_PERIOD_NS && !apb_pready
        && (apb_prdata !== held_prdata || apb_pslverr !== held_pslverr)) begin
      fail($sformatf("apb_prdata %h, apb_pslverr %b changed from %h, %b without apb_pready", apb_prdata,
                     apb_pslverr, held_prdata, held_pslverr));
    end
    held_prdata = apb_prdata;
    held_pslverr = apb_pslverr;
    held_valid = monitors_on && apb_rst_n;
  end

  // ingress driver

  always @(posedge core_clk) begin
    if (monitors_on && in_valid && in_ready) begin
      in_accept_cycle[in_next] = core_cycle;
      in_next = in_next + 1;
      progress_cycle = core_cycle;
    end else if (in_valid) begin
      ingress_stall_cycles = ingress_stall_cycles + 1;
    end

    if (ingress_enable && in_next < in_limit
        && core_cycle >= beat_base[in_next] + longint'(beats[in_next][99:68])) begin
      in_valid <= 1'b1;
      in_data <= beats[in_next][63:0];
      in_frame <= beats[in_next][64];
      if (offered_beat != in_next) begin
        offered_beat = in_next;
        if (beats[in_next][64] && frame_starts < FRAME_DEPTH) begin
          frame_backlog[frame_starts] = in_next - egress_count;
          frame_first_beat[frame_starts] = in_next;
          frame_offer_cycle[frame_starts] = core_cycle;
          frame_starts = frame_starts + 1;
        end
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // out_ready driver

  always @(posedge core_clk) begin
    while (ready_active && ready_left == 0) begin
      if (ready_index >= READY_DEPTH || ready_runs[ready_index][27:0] == 0) begin
        ready_active = 1'b0;
      end else begin
        ready_level = ready_runs[ready_index][28];
        ready_left = longint'(ready_runs[ready_index][27:0]);
        ready_index = ready_index + 1;
      end
    end
    if (ready_active) begin
      out_ready <= ready_level;
      ready_left = ready_left - 1;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // egress checker

  always @(posedge core_clk) begin
    if (monitors_on && out_valid && out_ready) begin
      progress_cycle = core_cycle;
      if (!egress_checking) begin
        fail($sformatf("egress beat %h (frame %b) while none is expected", out_data, out_frame));
      end
      if (egress_count >= egress_total) begin
        fail($sformatf("extra egress beat %h (frame %b) after all %0d expected beats",
                       out_data, out_frame, egress_total));
      end
      if (out_data !== expected[egress_count][63:0] || out_frame !== expected[egress_count][64]) begin
        fail($sformatf("egress beat %0d is %h frame %b, expected %h frame %b", egress_count,
                       out_data, out_frame, expected[egress_count][63:0], expected[egress_count][64]));
      end
      egress_cycle[egress_count] = core_cycle;
      egress_count = egress_count + 1;
    end
  end

  // waiting

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // APB master: one process drives every transfer, so that callers stay small

  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit response_error;
  bit response_done;
  real request_start;

  // APB memory accesses: apb_clk edges from the setup phase to the edge that ends the transfer
  int apb_wait_bound = 0;
  int apb_wait_max = 0;
  int memory_accesses = 0;

  function automatic bit memory_window(input logic [15:0] address);
    return address >= 16'h2000 && address < 16'hA800 && address[1:0] == 2'b00;
  endfunction

  // Accesses near a reset wait for the synchronizers as well and are left out.
  task automatic note_memory_wait(input bit write, input logic [15:0] address, input int cycles,
                                  input bit error);
    if (!memory_window(address) || error || !core_rst_n || !apb_rst_n
        || core_reset_at >= request_start || apb_reset_at >= request_start
        || request_start < core_release_at + 4.0 * APB_PERIOD_NS
        || request_start < apb_release_at + 4.0 * APB_PERIOD_NS) begin
      return;
    end
    memory_accesses = memory_accesses + 1;
    if (cycles > apb_wait_max) begin
      apb_wait_max = cycles;
    end
    if (apb_wait_bound > 0 && cycles > apb_wait_bound) begin
      fail($sformatf("APB %s of %h took %0d apb_clk cycles, more than the bound of %0d",
                     write ? "write" : "read", address, cycles, apb_wait_bound));
    end
  endtask

  // apb_clk cycles of a memory access, at most. The edge that ends the setup phase flips the
  // request toggle. From there to the acknowledge toggle a write with its bank free takes 11
  // core cycles at most (the request synchronizer, the access start, the memory sequencer and
  // the bank group), and tests/model/test_bank_wait.py gives the longest wait of a write at the
  // bank for each lane count, start-over included. The acknowledge synchronizer takes it on
  // the first apb_clk edge after that, and its second edge, the pready register and the edge
  // that ends the transfer follow. A read takes one cycle less at the bank.
  function automatic int memory_wait_bound(input int lane_count);
    int bank_wait;
    case (lane_count)
      3: bank_wait = 6;
      4: bank_wait = 7;
      5: bank_wait = 13;
      6: bank_wait = 14;
      default: bank_wait = 56;
    endcase
    return 5 + int'($floor(real'(11 + bank_wait) * core_period_ns / APB_PERIOD_NS));
  endfunction

  // APB register accesses, and accesses that end on a decode error: the acknowledge toggle
  // reaches the APB half 3.8 to 8.6 ns after the edge that ends the setup phase, crossing wires
  // and an extra synchronizer edge included, so the transfer ends on the fifth edge. One that starts
  // within four cycles of a release may take longer. After a core reset the APB half may see the
  // core in reset at the setup edge and issue the request one edge later. After an APB reset it
  // issues nothing before the third or fourth edge after the release, three edges more at worst.
  localparam int REGISTER_WAIT_BOUND = 5;
  localparam int CORE_RESET_EXTRA = 1;
  localparam int APB_RESET_EXTRA = 3;

  int apb_register_wait_max = 0;
  int register_accesses = 0;
  int apb_reset_wait_max = 0;
  int reset_accesses = 0;

  task automatic note_access_wait(input bit write, input logic [15:0] address, input int cycles,
                                  input bit error);
    int bound;
    int extra;
    bit memory;
    if (!core_rst_n || !apb_rst_n || core_reset_at >= request_start || apb_reset_at >= request_start
        || request_start < core_release_at || request_start < apb_release_at) begin
      return;
    end
    memory = memory_window(address);
    bound = memory ? apb_wait_bound : REGISTER_WAIT_BOUND;
    extra = 0;
    if (request_start < apb_release_at + 4.0 * APB_PERIOD_NS) begin
      extra = APB_RESET_EXTRA;
    end else if (request_start < core_release_at + 4.0 * APB_PERIOD_NS) begin
      extra = CORE_RESET_EXTRA;
    end
    if (extra > 0) begin
      reset_accesses = reset_accesses + 1;
      if (cycles > apb_reset_wait_max) begin
        apb_reset_wait_max = cycles;
      end
      if (apb_wait_bound > 0 && cycles > bound + extra) begin
        if (extra == APB_RESET_EXTRA) begin
          fail($sformatf("APB %s of %h, started %0.1f ns after the APB reset ended, took %0d apb_clk cycles, more than the bound of %0d",
                         write ? "write" : "read", address, request_start - apb_release_at, cycles, bound + extra));
        end
        fail($sformatf("APB %s of %h, started %0.1f ns after the core reset ended, took %0d apb_clk cycles, more than the bound of %0d",
                       write ? "write" : "read", address, request_start - core_release_at, cycles, bound + extra));
      end
    end else if (!memory) begin
      register_accesses = register_accesses + 1;
      if (cycles > apb_register_wait_max) begin
        apb_register_wait_max = cycles;
      end
      if (cycles != bound) begin
        fail($sformatf("APB register %s of %h took %0d apb_clk cycles, not %0d",
                       write ? "write" : "read", address, cycles, bound));
      end
    end
  endtask

  // A transfer starts at once and ends after the edge that completes it, or when the APB reset
  // cuts it off. The bus is driven 1 ns after apb_clk edges with blocking assignments: Verilator
  // reorders nonblocking ones from one process when a transfer follows another in the same step.
  real apb_edge_at = -1.0;

  always @(posedge apb_clk) begin
    apb_edge_at = $realtime;
  end

  always begin
    int waited;
    wait (request_pending);
    response_data = '0;
    response_error = 1'b0;
    response_done = 1'b0;
    if ($realtime == apb_edge_at) begin
      #1.0;
    end
    request_start = $realtime;
    if (apb_rst_n) begin

      // setup phase
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : $urandom;
      @(posedge apb_clk or negedge apb_rst_n);
      if (apb_rst_n) begin
        #1.0;
      end

      // access phase
      if (apb_rst_n) begin
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge apb_clk or negedge apb_rst_n);
          if (!apb_rst_n) begin
            break;
          end
          if (apb_pready) begin
            response_data = apb_prdata;
            response_error = apb_pslverr;
            response_done = 1'b1;
            progress_cycle = core_cycle;
            note_memory_wait(request_write, request_address, waited + 2, apb_pslverr);
            note_access_wait(request_write, request_address, waited + 2, apb_pslverr);
            break;
          end
          waited = waited + 1;
          if (waited > PREADY_CYCLES) begin
            fail($sformatf("APB transfer of %h got no apb_pready in %0d cycles", request_address,
                           PREADY_CYCLES));
          end
        end
      end
    end
    if (!apb_rst_n) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    request_pending = 1'b0;

    // the bus idles unless the next transfer follows at once
    if (apb_rst_n) begin
      #1.0;
      if (!request_pending) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_data;
    error = response_error;
    done = response_done;
  endtask

  task automatic apb_write_check(input logic [15:0] address, input logic [31:0] data,
                                 input bit want_error, input string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, address, data, rdata, error, done);
    if (!done) begin
      fail($sformatf("%s: APB write of %h was cut off", what, address));
    end
    if (error != want_error) begin
      fail($sformatf("%s: APB write of %h to %h ended with pslverr %b, expected %b", what, data,
                     address, error, want_error));
    end
  endtask

  task automatic apb_read_check(input logic [15:0] address, input logic [31:0] want,
                                input logic [31:0] mask, input bit want_error, input string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'h0, rdata, error, done);
    if (!done) begin
      fail($sformatf("%s: APB read of %h was cut off", what, address));
    end
    if (error != want_error) begin
      fail($sformatf("%s: APB read of %h ended with pslverr %b, expected %b", what, address, error,
                     want_error));
    end
    if (!want_error && (rdata & mask) !== (want & mask)) begin
      fail($sformatf("%s: APB read of %h gave %h, expected %h under mask %h", what, address, rdata,
                     want, mask));
    end
  endtask

  // An access that starts within four apb_clk cycles of the core reset's release may still end
  // with pslverr, so such a read is repeated until it does not.
  task automatic apb_read_settled(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    bit done;
    forever begin
      apb_transfer(1'b0, address, 32'h0, rdata, error, done);
      if (!done) begin
        fail($sformatf("APB read of %h was cut off", address));
      end
      if (!error) begin
        return;
      end
      if (request_start >= core_release_at + 4.0 * APB_PERIOD_NS) begin
        fail($sformatf("APB read of %h started %0.1f ns after the core reset ended with pslverr", address,
                       request_start - core_release_at));
      end
    end
  endtask

  // vectors

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
    end
    $fclose(handle);
  endtask

  task automatic load_scenario(input string name);
    string stem;
    logic [7:0] op;
    scenario_name = name;
    stem = {vector_dir, "/", name};
    require_file({stem, ".apb.hex"});
    require_file({stem, ".in.hex"});
    require_file({stem, ".out.hex"});
    require_file({stem, ".ready.hex"});
    foreach (script[index]) begin
      script[index] = '0;
    end
    foreach (ready_runs[index]) begin
      ready_runs[index] = '0;
    end
    $readmemh({stem, ".apb.hex"}, script);
    $readmemh({stem, ".in.hex"}, beats);
    $readmemh({stem, ".out.hex"}, expected);
    $readmemh({stem, ".ready.hex"}, ready_runs);

    // totals
    script_length = -1;
    beat_total = 0;
    egress_total = 0;
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      op = script[index][95:88];
      if (op == OP_END) begin
        script_length = index;
        break;
      end
      if (op == OP_SEND) begin
        beat_total += int'(script[index][63:32]);
      end
      if (op == OP_WAIT_EGRESS && int'(script[index][63:32]) > egress_total) begin
        egress_total = int'(script[index][63:32]);
      end
    end
    if (script_length < 0) begin
      fail($sformatf("APB script of %s has no end", name));
    end
    if (beat_total > BEAT_DEPTH || egress_total > BEAT_DEPTH) begin
      fail($sformatf("scenario %s has more beats than the bench holds", name));
    end
  endtask

  task automatic start_traffic_state();
    ingress_enable = 1'b1;
    in_next = 0;
    in_limit = 0;
    offered_beat = -1;
    ingress_stall_cycles = 0;
    frame_starts = 0;
    ready_active = 1'b0;
    ready_started = 1'b0;
    ready_index = 0;
    ready_left = 0;
    egress_count = 0;
    egress_checking = 1'b1;
    first_send_cycle = -1;
  endtask

  task automatic stop_traffic();
    ingress_enable = 1'b0;
    ready_active = 1'b0;
    egress_checking = 1'b0;
  endtask

  task automatic start_send(input int count);
    for (int index = in_limit; index < in_limit + count; index++) begin
      beat_base[index] = core_cycle;
    end
    in_limit = in_limit + count;
    if (first_send_cycle < 0) begin
      first_send_cycle = core_cycle;
    end
    if (!ready_started) begin
      ready_started = 1'b1;
      ready_index = 0;
      ready_left = 0;
      ready_active = 1'b1;
    end
  endtask

  task automatic wait_egress(input int target);
    while (egress_count < target) begin
      @(posedge core_clk);
    end
  endtask

  // pass launches, seen as in_ready rising again while the ingress queue is full
  longint launch_cycle = -1;
  int launch_count = 0;
  longint ingress_full_cycles = 0;

  always @(posedge core_clk) begin
    if (in_valid && !in_ready) begin
      ingress_full_cycles = ingress_full_cycles + 1;
    end else if (in_ready) begin
      if (ingress_full_cycles > 0) begin
        launch_cycle = core_cycle;
        launch_count = launch_count + 1;
      end
      ingress_full_cycles = 0;
    end
  end

  function automatic longint pass_quiet_cycles();
    return longint'(program_length + lanes + 20);
  endfunction

  task automatic start_at(input longint cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] rdata, input string what);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'h0, rdata, error, done);
    if (!done || error) begin
      fail($sformatf("%s: read of %h ended with pslverr %b", what, address, error));
    end
  endtask

  // Host accesses in every pass while the lanes use the same banks, until the egress queue is
  // full and the passes stop. Words that no lane writes are read and written with their own
  // value, and so is the structure word of channel 0, whose warm-start row lane 0 writes at
  // step 766 in every pass that starts a frame, so that the write meets the lane's write of
  // its row and must start over. A state word of channel 0 is read as lane 0 writes its row.
  task automatic banks_at_full_load();
    string what;
    logic [15:0] coef_address [4];
    logic [15:0] table_address [4];
    logic [15:0] warm_address;
    logic [31:0] coef_word [4];
    logic [31:0] table_word [4];
    logic [31:0] warm_word;
    logic [31:0] rdata;
    longint launch;
    int seen;
    int offset;
    int bank;
    int passes;

    what = "host accesses at full load";
    warm_address = WARM_WINDOW + 16'h0010;
    for (int index = 0; index < 4; index++) begin
      coef_address[index] = COEF_WINDOW + 16'(4 * index);
      table_address[index] = TABLE_WINDOW + 16'(4 * (4 * (256 * index + 6) + 3));
      read_word(coef_address[index], coef_word[index], what);
      read_word(table_address[index], table_word[index], what);
    end
    read_word(warm_address, warm_word, what);

    passes = 0;
    seen = launch_count;
    forever begin
      while (launch_count == seen && ingress_full_cycles <= pass_quiet_cycles()) begin
        @(posedge core_clk);
      end
      if (launch_count == seen) begin
        break;
      end
      seen = launch_count;
      launch = launch_cycle + LAUNCH_TO_BANK - APB_TO_BANK;
      offset = (5 * passes) % 17 - 8;
      bank = passes % 4;

      // adaptor coefficients in the up-sweep
      start_at(launch + 30 + offset);
      read_word(table_address[bank], rdata, what);
      if (rdata !== table_word[bank]) begin
        fail($sformatf("%s: table word %h reads %h, was %h", what, table_address[bank], rdata,
                       table_word[bank]));
      end
      start_at(launch + 100 + offset);
      apb_write_check(table_address[bank], table_word[bank], 1'b0, what);

      // channel 0's warm-start row as lane 0 writes it
      start_at(launch + WARM_WRITE_STEP - 2 + offset);
      apb_write_check(warm_address, warm_word, 1'b0, what);

      // root coefficients in the reflection
      start_at(launch + 830 + offset);
      read_word(coef_address[bank], rdata, what);
      if (rdata !== coef_word[bank]) begin
        fail($sformatf("%s: coefficient word %h reads %h, was %h", what, coef_address[bank], rdata,
                       coef_word[bank]));
      end

      // channel 0's state row as lane 0 writes it; the old or the new word may come back
      start_at(launch + STATE_WRITE_STEPS[passes % 8] + offset);
      read_word(STATE_WINDOW + 16'(4 * (16 + 8 * ((passes % 8) / 4) + passes % 4)), rdata, what);
      passes = passes + 1;
    end

    read_word(warm_address, rdata, what);
    if (rdata !== warm_word) begin
      fail($sformatf("%s: structure word %h reads %h, was %h", what, warm_address, rdata, warm_word));
    end
    for (int index = 0; index < 4; index++) begin
      read_word(coef_address[index], rdata, what);
      if (rdata !== coef_word[index]) begin
        fail($sformatf("%s: coefficient word %h reads %h after the lap, was %h", what,
                       coef_address[index], rdata, coef_word[index]));
      end
    end
    if (passes < 16) begin
      fail($sformatf("%s: only %0d passes seen while the ingress queue was full", what, passes));
    end
    $display("host accesses in %0d passes at full load", passes);
  endtask

  // With out_ready low, the egress queue full and the ingress queue full for longer than a pass,
  // no pass is in flight, so every sample accepted and not delivered waits in one of the queues.
  // STATUS must then count 128 in the ingress queue, and in the egress queue the rest, which is
  // the queue's 128 and the beat offered at the port.
  task automatic check_full_egress_status();
    string what;
    logic [31:0] rdata;
    bit error;
    bit done;
    int accepted;
    int delivered;
    int waiting;

    what = "STATUS with both queues full";
    if (egress_total != beat_total) begin
      fail($sformatf("%s: %0d egress beats for %0d ingress beats, the bench cannot count the queues",
                     what, egress_total, beat_total));
    end
    while (ingress_full_cycles <= pass_quiet_cycles() && !out_ready) begin
      @(posedge core_clk);
    end
    if (out_ready || ready_left < 200 || !out_valid) begin
      fail($sformatf("%s: out_ready %b, out_valid %b with %0d cycles of the low run left", what,
                     out_ready, out_valid, ready_left));
    end
    accepted = in_next;
    delivered = egress_count;
    apb_transfer(1'b0, STATUS_REG, 32'h0, rdata, error, done);
    if (!done || in_next != accepted || egress_count != delivered || in_ready || out_ready) begin
      fail($sformatf("%s: the queues moved during the read", what));
    end
    waiting = accepted - delivered - 128;
    $display("%s: %h, %0d accepted, %0d delivered", what, rdata, accepted, delivered);
    if (error || rdata !== {8'd0, 8'(waiting), 8'd128, 8'd0}) begin
      fail($sformatf("%s: reads %h with pslverr %b, expected BUSY 0, 128 queued and %0d waiting", what,
                     rdata, error, waiting));
    end
    if (waiting != 129) begin
      fail($sformatf("%s: %0d beats wait at egress, the full queue holds 129", what, waiting));
    end
  endtask

  // script player; reset_kind[h] fires in the traffic of send number reset_send[h], in order

  task automatic play(input string name, input reset_kind_t reset_kind [2], input int reset_send [2],
                      output bit interrupted);
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit error;
    bit done;
    int sends;
    int polls;
    int hook;
    string where;

    load_scenario(name);
    start_traffic_state();
    interrupted = 1'b0;
    hook = 0;
    sends = 0;
    for (int index = 0; index < script_length; index++) begin
      {op, flags, address, data, mask} = script[index];
      where = $sformatf("%s script entry %0d", name, index);
      case (op)
        OP_WRITE: begin
          apb_write_check(address, data, flags[FLAG_ERROR], where);
        end
        OP_READ: begin
          apb_read_check(address, data, mask, flags[FLAG_ERROR], where);
        end
        OP_SEND: begin
          start_send(int'(data));
          sends = sends + 1;
        end
        OP_WAIT_EGRESS: begin
          if (hook < 2 && reset_kind[hook] != RESET_NONE && sends == reset_send[hook] + 1) begin
            reset_in_traffic(reset_kind[hook], int'(data));
            if (reset_kind[hook] != RESET_APB) begin
              interrupted = 1'b1;
              return;
            end
            hook = hook + 1;
          end
          if (test_name == "backpressure" && sends == 1) begin
            banks_at_full_load();
            check_full_egress_status();
          end
          wait_egress(int'(data));
        end
        OP_POLL: begin
          polls = 0;
          forever begin
            apb_transfer(1'b0, address, 32'h0, rdata, error, done);
            if (!done || error) begin
              fail($sformatf("%s: poll of %h ended with pslverr %b", where, address, error));
            end
            if ((rdata & mask) == data) begin
              break;
            end
            polls = polls + 1;
            if (polls > POLL_LIMIT) begin
              fail($sformatf("%s: %h still reads %h after %0d polls, expected %h under mask %h",
                             where, address, rdata, POLL_LIMIT, data, mask));
            end
          end
        end
        OP_WAIT: begin
          wait_core_cycles(int'(data));
          progress_cycle = core_cycle;
        end
        OP_MARK: begin
          if (data == 1) begin
            $display("FIGURE window_start_ns %0d", longint'($realtime));
          end else begin
            $display("FIGURE window_end_ns %0d", longint'($realtime));
          end
        end
        default: begin
          fail($sformatf("%s: unknown operation %h", where, op));
        end
      endcase
    end
    if (hook < 2 && reset_kind[hook] != RESET_NONE) begin
      fail($sformatf("%s has no traffic for a reset after send %0d", name, reset_send[hook]));
    end

    // nothing more may leave the engine
    wait_core_cycles(2 * program_length + 200);
    if (egress_count != egress_total) begin
      fail($sformatf("%0d egress beats arrived, expected %0d", egress_count, egress_total));
    end
    if (in_next != beat_total) begin
      fail($sformatf("%0d of %0d ingress beats were taken", in_next, beat_total));
    end
    stop_traffic();
  endtask

  // resets

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    #(length_ns);
    core_rst_n = 1'b1;
    core_release_at = $realtime;
    core_release_cycle = core_cycle;
    core_release_on_edge = core_edge_at == $realtime;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    apb_rst_n = 1'b0;
    apb_reset_at = $realtime;
    #(length_ns);
    apb_rst_n = 1'b1;
    apb_release_at = $realtime;
  endtask

  // The APB half leaves reset on the second or third apb_clk edge after the release and sees no
  // access before that, so an access started in the first cycle after the release ends no earlier
  // than one started just after the first edge with the half out of reset. A release on an edge
  // may count that edge as the first.
  task automatic check_first_access_after_apb_reset(input string what, input real ended);
    real edge_zero;
    real first_edge;
    real earliest;
    edge_zero = apb_phase_ns + APB_PERIOD_NS / 2.0;
    first_edge = edge_zero + APB_PERIOD_NS * ($floor((apb_release_at - edge_zero) / APB_PERIOD_NS) + 1.0);
    if (first_edge - apb_release_at > APB_PERIOD_NS - 0.001) begin
      first_edge = first_edge - APB_PERIOD_NS;
    end
    earliest = first_edge + APB_PERIOD_NS * real'(transfer_cycles);
    if (transfer_cycles > 0 && ended < earliest - 0.001) begin
      fail($sformatf("%s: an access from the release ended %0.1f ns after it, too early for a reset APB half",
                     what, ended - apb_release_at));
    end
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'($urandom_range(0, 100000)) / 100000.0;
  endfunction

  // Both resets from power-up, in random order before the first core_clk edge and of random
  // length; no output is judged before they have acted.
  task automatic power_on_reset();
    fork
      begin
        #(random_ns(0.001, 0.2));
        pulse_core_reset(random_ns(RESET_NS, 1.5 * RESET_NS));
      end
      begin
        #(random_ns(0.001, 0.2));
        pulse_apb_reset(random_ns(RESET_NS, 1.5 * RESET_NS));
      end
      begin
        #0.25;
        monitors_on = 1'b1;
      end
    join
    wait_apb_cycles(SETTLE_APB_CYCLES);
    progress_cycle = core_cycle;
  endtask

  // A master that ignores the APB reset offers a transfer, which must not complete. It drives a
  // little after each edge, as the port would see it.
  task automatic offer_during_apb_reset(input real until_ns);
    @(posedge apb_clk);
    #1.0;
    if ($realtime + APB_PERIOD_NS >= until_ns) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = TOL_REG;
    apb_pwdata = 32'hDEAD_BEEF;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    while ($realtime + APB_PERIOD_NS + 2.0 < until_ns) begin
      @(posedge apb_clk);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // after a core reset the registers hold their reset values and the queues are empty
  task automatic check_core_reset_state(input string what);
    logic [31:0] rdata;
    apb_read_settled(CTRL_REG, rdata);
    if (rdata != 0) begin
      fail($sformatf("%s: CTRL reads %h after the core reset", what, rdata));
    end
    apb_read_check(ERROR_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
    apb_read_check(NONCONV0_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
    apb_read_check(NONCONV1_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
    apb_read_check(STATUS_REG, 32'h0, STATUS_IDLE_MASK, 1'b0, what);
    apb_read_check(CHAN_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
    apb_read_check(CHAN_REG + 16'(4 * (CHANNELS - 1)), 32'h0, 32'hFFFF_FFFF, 1'b0, what);
  endtask

  // The first access after a core reset is a TOL write. It may end with pslverr while the APB
  // half still sees the core in reset, and must then have had no effect.
  task automatic first_write_after_core_reset(input string what);
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit done;
    value = $urandom | 32'h1;
    apb_transfer(1'b1, TOL_REG, value, rdata, error, done);
    if (!done) begin
      fail($sformatf("%s: first write after the reset was cut off", what));
    end
    apb_read_settled(TOL_REG, rdata);
    if (rdata != (error ? 32'h0 : value)) begin
      fail($sformatf("%s: TOL reads %h after a first write of %h that ended with pslverr %b", what,
                     rdata, value, error));
    end
    apb_write_check(TOL_REG, 32'h0, 1'b0, what);
  endtask

  // The APB half learns of a core reset within three apb_clk cycles and ends a pending transfer
  // with pslverr in one more; only an answer already crossing may end it normally before that.
  task automatic check_pending_end(input string what, input real ended, input real asserted, input bit error);
    if (ended > asserted + 5.0 * APB_PERIOD_NS) begin
      fail($sformatf("%s pending at the core reset ended only %0.1f ns later", what, ended - asserted));
    end
    if (!error && ended > asserted + 4.0 * APB_PERIOD_NS) begin
      fail($sformatf("%s pending at the core reset ended %0.1f ns later without pslverr", what,
                     ended - asserted));
    end
  endtask

  task automatic reset_in_traffic(input reset_kind_t kind, input int target);
    int base;
    int fire;
    base = egress_count;
    fire = target - base >= 2 ? base + 1 + int'($urandom_range(0, target - base - 2)) : base;
    wait_egress(fire);
    wait_core_cycles(int'($urandom_range(0, 40)));
    case (kind)
      RESET_CORE: core_reset_in_traffic();
      RESET_APB: apb_reset_in_traffic();
      default: both_resets_in_traffic();
    endcase
  endtask

  // core reset with a window read pending; the read must end with pslverr unless its answer
  // was already crossing when the reset came
  task automatic core_reset_in_traffic();
    logic [31:0] rdata;
    bit error;
    bit done;
    real ended;
    real asserted;
    fork
      begin
        apb_transfer(1'b0, STATE_WINDOW, 32'h0, rdata, error, done);
        ended = $realtime;
      end
      begin
        #(random_ns(0.0, 40.0));
        asserted = $realtime;
        egress_checking = 1'b0;
        ready_active = 1'b0;
        fork
          pulse_core_reset(RESET_NS);
          begin
            #(RESET_NS / 2.0);
            ingress_enable = 1'b0;
          end
        join
      end
    join
    $display("core reset in traffic at %0.3f ns after %0d egress beats", asserted, egress_count);
    if (!done) begin
      fail("state window read was cut off by a core reset");
    end
    check_pending_end("state window read", ended, asserted, error);
    first_write_after_core_reset("core reset in traffic");
    check_core_reset_state("core reset in traffic");
    wait_core_cycles(2 * program_length);
  endtask

  // APB reset alone, with a read cut off; traffic goes on and is still checked
  task automatic apb_reset_in_traffic();
    logic [31:0] rdata;
    bit error;
    bit done;
    real asserted;
    fork
      apb_transfer(1'b0, TOL_REG, 32'h0, rdata, error, done);
      begin
        #(random_ns(0.0, 60.0));
        asserted = $realtime;
        fork
          pulse_apb_reset(RESET_NS);
          offer_during_apb_reset(asserted + RESET_NS);
        join
      end
    join

    // first cycle after the reset
    apb_read_check(ID_REG, ID_BASE | 32'(lanes), 32'hFFFF_FFFF, 1'b0, "first read after the APB reset");
    check_first_access_after_apb_reset("APB reset in traffic", $realtime);
    $display("APB reset in traffic at %0.3f ns after %0d egress beats", asserted, egress_count);
  endtask

  task automatic both_resets_in_traffic();
    real asserted;
    real core_length;
    real apb_length;
    bit core_first;
    real gap;
    core_first = 1'($urandom_range(0, 1));
    gap = random_ns(0.0, 20.0);
    core_length = random_ns(RESET_NS, RESET_NS + 20.0);
    apb_length = random_ns(RESET_NS, RESET_NS + 20.0);
    asserted = $realtime;
    fork
      begin
        #(core_first ? 0.0 : gap);
        egress_checking = 1'b0;
        ready_active = 1'b0;
        pulse_core_reset(core_length);
      end
      begin
        #(core_first ? gap : 0.0);
        fork
          pulse_apb_reset(apb_length);
          offer_during_apb_reset($realtime + apb_length);
        join
      end
      begin
        #(RESET_NS / 2.0);
        ingress_enable = 1'b0;
      end
    join
    $display("both resets in traffic at %0.3f ns after %0d egress beats", asserted, egress_count);
    first_write_after_core_reset("both resets in traffic");
    check_core_reset_state("both resets in traffic");
    wait_core_cycles(2 * program_length);
  endtask

  // one beat with in_frame = 0, offered through the core reset
  task automatic offer_lone_beat();
    beats[0] = {32'h0, 4'h0, 32'($urandom), 32'($urandom)};
    beat_base[0] = 0;
    in_next = 0;
    in_limit = 1;
    offered_beat = -1;
    ingress_enable = 1'b1;
  endtask

  // The core leaves reset on the second or third edge after the release and in_ready rises on
  // the next, so the beat moves on the fourth or fifth. With no channel active it is dropped
  // and sets LONG_FRAME.
  task automatic check_beat_after_core_reset(input string what);
    longint release_cycle;
    longint edges;
    int earliest;
    release_cycle = core_release_cycle;
    earliest = core_release_on_edge ? 3 : 4;
    fork
      first_write_after_core_reset(what);
      begin
        while (in_next == 0 && core_cycle < release_cycle + 10) begin
          @(posedge core_clk);
        end
      end
    join
    ingress_enable = 1'b0;
    if (in_next == 0) begin
      fail($sformatf("%s: a beat offered from the release was not taken", what));
    end
    edges = in_accept_cycle[0] - release_cycle + 1;
    if (edges < longint'(earliest) || edges > 5) begin
      fail($sformatf("%s: a beat offered from the release moved on edge %0d after it", what, edges));
    end
    apb_read_check(ERROR_REG, 32'h1, 32'h1, 1'b0, {what, ", LONG_FRAME after a beat with no channel"});
    apb_write_check(ERROR_REG, 32'h1, 1'b0, what);
    apb_read_check(ERROR_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
  endtask

  // apb_clk cycles of a TOL write with the engine idle
  task automatic measure_transfer(output int cycles);
    real start;
    logic [31:0] rdata;
    bit error;
    bit done;
    @(posedge apb_clk);
    start = $realtime;
    apb_transfer(1'b1, TOL_REG, 32'h0, rdata, error, done);
    if (!done || error) begin
      fail("TOL write failed with the engine idle");
    end
    cycles = int'(($realtime - start) / APB_PERIOD_NS + 0.5);
  endtask

  // A reset lands in cycle `offset` of a TOL write (at a random point of that apb_clk cycle),
  // lasts exactly the minimum length, and an access starts in the first cycle after it ends.
  task automatic sweep_case(input reset_kind_t kind, input int offset);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit done;
    logic [31:0] write_rdata;
    bit write_error;
    bit write_done;
    real ended;
    real asserted;
    real released;
    string what;
    bit core_first;
    real gap;

    what = $sformatf("%s reset in cycle %0d of a write",
                     kind == RESET_CORE ? "core" : kind == RESET_APB ? "APB" : "both", offset);
    previous = $urandom | 32'h1;
    value = $urandom | 32'h2;
    apb_write_check(TOL_REG, previous, 1'b0, what);
    core_first = 1'($urandom_range(0, 1));
    gap = random_ns(0.0, 10.0);
    @(posedge apb_clk);
    fork
      begin
        apb_transfer(1'b1, TOL_REG, value, write_rdata, write_error, write_done);
        ended = $realtime;

        // an access while the core is in reset
        if (kind == RESET_CORE && !core_rst_n) begin
          while ($realtime < asserted + 3.0 * APB_PERIOD_NS) begin
            @(posedge apb_clk);
          end
          if ($realtime + 5.0 * APB_PERIOD_NS < asserted + RESET_NS) begin
            apb_read_check(ID_REG, 32'h0, 32'h0, 1'b1, {what, ", read during the core reset"});
          end
        end
      end
      begin
        #(real'(offset) * APB_PERIOD_NS + random_ns(0.0, APB_PERIOD_NS));
        asserted = $realtime;
        case (kind)
          RESET_CORE: pulse_core_reset(RESET_NS);
          RESET_APB: begin
            fork
              pulse_apb_reset(RESET_NS);
              offer_during_apb_reset(asserted + RESET_NS);
            join
          end
          default: begin
            fork
              begin
                #(core_first ? 0.0 : gap);
                pulse_core_reset(RESET_NS);
              end
              begin
                #(core_first ? gap : 0.0);
                pulse_apb_reset(RESET_NS);
              end
            join
          end
        endcase
        released = $realtime;
      end
      if (kind != RESET_APB) begin
        wait (!core_rst_n);
        #1.0;
        offer_lone_beat();
      end
    join
    if ($realtime != released) begin
      fail($sformatf("%s: the write went on after the reset ended", what));
    end

    // the interrupted write
    if (kind == RESET_CORE && write_done && ended > asserted) begin
      check_pending_end(what, ended, asserted, write_error);
    end
    if (kind != RESET_CORE && write_done && ended > apb_reset_at) begin
      fail($sformatf("%s: write completed during the APB reset", what));
    end

    // first cycle after the reset
    if (kind != RESET_APB) begin
      check_beat_after_core_reset(what);
    end
    if (kind == RESET_APB) begin
      apb_transfer(1'b0, TOL_REG, 32'h0, rdata, error, done);
      if (!done || error) begin
        fail($sformatf("%s: first read after the reset ended with pslverr %b", what, error));
      end
      check_first_access_after_apb_reset(what, $realtime);
      if (rdata != value && (rdata != previous || (write_done && !write_error))) begin
        fail($sformatf("%s: TOL reads %h, written %h then %h", what, rdata, previous, value));
      end
      apb_write_check(TOL_REG, previous, 1'b0, what);
      apb_read_check(TOL_REG, previous, 32'hFFFF_FFFF, 1'b0, what);
    end else begin
      first_write_after_core_reset(what);
      apb_read_check(CTRL_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
    end
    apb_read_check(ID_REG, ID_BASE | 32'(lanes), 32'hFFFF_FFFF, 1'b0, what);
  endtask

  task automatic reset_sweeps();
    int cycles;
    reset_kind_t kind;
    measure_transfer(cycles);
    transfer_cycles = cycles;
    for (int index = 0; index < 3; index++) begin
      kind = index == 0 ? RESET_CORE : index == 1 ? RESET_APB : RESET_BOTH;
      for (int offset = 0; offset <= cycles + 1 && offset < SWEEP_CYCLES_MAX; offset++) begin
        sweep_case(kind, offset);
      end
    end
    $display("resets swept over %0d apb_clk cycles of a %0d-cycle write", cycles + 2, cycles);
  endtask

  // In scan mode the reset synchronizers pass core_rst_n straight through. The core leaves
  // reset at the release and in_ready rises on the next edge, so a beat offered through the
  // reset moves on the second edge, or on the first when the release falls on an edge.
  task automatic scan_mode_reset();
    string what;
    longint edges;
    what = "core reset in scan mode";
    scan_mode = 1'b1;
    #(random_ns(0.0, APB_PERIOD_NS));
    fork
      pulse_core_reset(RESET_NS);
      begin
        wait (!core_rst_n);
        #1.0;
        offer_lone_beat();
      end
    join
    while (in_next == 0 && core_cycle < core_release_cycle + 10) begin
      @(posedge core_clk);
    end
    ingress_enable = 1'b0;
    if (in_next == 0) begin
      fail($sformatf("%s: a beat offered from the release was not taken", what));
    end
    edges = in_accept_cycle[0] - core_release_cycle + 1;
    if (edges < (core_release_on_edge ? 1 : 2) || edges > 2) begin
      fail($sformatf("%s: a beat offered from the release moved on edge %0d after it", what, edges));
    end

    // the APB half follows apb_rst_n straight through as well, and has seen the core reset end
    while ($realtime < core_release_at + 4.0 * APB_PERIOD_NS) begin
      @(posedge apb_clk);
    end
    apb_read_check(ID_REG, ID_BASE | 32'(lanes), 32'hFFFF_FFFF, 1'b0, {what, ", read in scan mode"});

    // back to functional mode once the synchronizer has released too
    wait_core_cycles(4);
    scan_mode = 1'b0;
    first_write_after_core_reset(what);
    apb_read_check(ERROR_REG, 32'h1, 32'h1, 1'b0, {what, ", LONG_FRAME after a beat with no channel"});
    apb_write_check(ERROR_REG, 32'h1, 1'b0, what);
    apb_read_check(CTRL_REG, 32'h0, 32'hFFFF_FFFF, 1'b0, what);
  endtask

  // Each reset alone and both together, at the minimum length, with a register or memory access
  // started in each of the first five apb_clk cycles after the release; note_access_wait times
  // every one. After an APB reset alone the access must complete normally, and after a core
  // reset it may end with pslverr and no effect only if it starts within four cycles.
  task automatic accesses_after_resets();
    logic [15:0] address;
    logic [31:0] word;
    logic [31:0] rdata;
    bit error;
    bit done;
    reset_kind_t kind;
    string kind_name [3];
    string access_name [3];
    string what;
    bit core_first;
    real gap;
    int counted;

    kind_name = '{"core", "APB", "both"};
    access_name = '{"ID read", "state read", "state write"};
    address = STATE_WINDOW + 16'h1FFC;
    read_word(address, word, "accesses after resets");
    counted = reset_accesses;
    for (int index = 0; index < 3; index++) begin
      kind = index == 0 ? RESET_CORE : index == 1 ? RESET_APB : RESET_BOTH;
      for (int delay = 0; delay < 5; delay++) begin
        for (int access = 0; access < 3; access++) begin
          what = $sformatf("%s reset, %s in cycle %0d after the release", kind_name[index],
                           access_name[access], delay);
          wait_apb_cycles(2);
          #(random_ns(0.0, APB_PERIOD_NS));
          core_first = 1'($urandom_range(0, 1));
          gap = random_ns(0.0, 10.0);
          case (kind)
            RESET_CORE: pulse_core_reset(RESET_NS);
            RESET_APB: pulse_apb_reset(RESET_NS);
            default: begin
              fork
                begin
                  #(core_first ? 0.0 : gap);
                  pulse_core_reset(RESET_NS);
                end
                begin
                  #(core_first ? gap : 0.0);
                  pulse_apb_reset(RESET_NS);
                end
              join
            end
          endcase
          #(real'(delay) * APB_PERIOD_NS + random_ns(0.0, APB_PERIOD_NS));
          case (access)
            0: apb_transfer(1'b0, ID_REG, 32'h0, rdata, error, done);
            1: apb_transfer(1'b0, address, 32'h0, rdata, error, done);
            default: apb_transfer(1'b1, address, word, rdata, error, done);
          endcase
          if (!done) begin
            fail($sformatf("%s: cut off", what));
          end
          if (error && (kind == RESET_APB || request_start >= core_release_at + 4.0 * APB_PERIOD_NS)) begin
            fail($sformatf("%s: ended with pslverr", what));
          end
          if (!error && access < 2 && rdata !== (access == 0 ? ID_BASE | 32'(lanes) : word)) begin
            fail($sformatf("%s: read %h", what, rdata));
          end
        end
      end
    end
    if (reset_accesses - counted != 36) begin
      fail($sformatf("accesses after resets: %0d of 36 timed", reset_accesses - counted));
    end
    wait_apb_cycles(SETTLE_APB_CYCLES);
    $display("accesses after resets: %0d timed, at most %0d apb_clk cycles", reset_accesses - counted,
             apb_reset_wait_max);
  endtask

  // runs

  task automatic read_identity();
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b0, ID_REG, 32'h0, rdata, error, done);
    if (!done || error || rdata[31:16] != ID_BASE[31:16]) begin
      fail($sformatf("ID reads %h with pslverr %b", rdata, error));
    end
    lanes = int'(rdata[7:0]);
    if (lanes < 3 || lanes > 8) begin
      fail($sformatf("ID gives %0d lanes", lanes));
    end
    apb_transfer(1'b0, PROGRAM_REG, 32'h0, rdata, error, done);
    if (!done || error || rdata == 0 || rdata % 8 != 0 || rdata > 992) begin
      fail($sformatf("PROGRAM reads %0d with pslverr %b", rdata, error));
    end
    program_length = int'(rdata);
  endtask

  // steady state: egress beats grouped by pass, first and last group left out
  task automatic report_sample_cycles();
    int group_start [BEAT_DEPTH];
    int groups;
    real cycles;
    int samples;
    groups = 0;
    for (int index = 0; index < egress_count; index++) begin
      if (index == 0 || egress_cycle[index] - egress_cycle[index - 1] > 2 * lanes + 8) begin
        group_start[groups] = index;
        groups = groups + 1;
      end
    end
    if (groups < 4) begin
      fail($sformatf("only %0d passes seen at full load", groups));
    end
    samples = group_start[groups - 1] - group_start[1];
    cycles = real'(egress_cycle[group_start[groups - 1]] - egress_cycle[group_start[1]]) / real'(samples);
    $display("FIGURE sample_cycles %0.2f", cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", egress_cycle[egress_count - 1] - first_send_cycle);
    // a frame of 64 channels takes ceil(64 / L) passes, since its last channel closes a pass
    if (cycles > 1.01 * real'(program_length) * real'((64 + lanes - 1) / lanes) / 64.0) begin
      fail($sformatf("%0.2f cycles per sample at full load, passes should start every T = %0d cycles",
                     cycles, program_length));
    end
  endtask

  // a paced stream: no ingress stall and no backlog growing from frame to frame
  task automatic check_paced();
    int worst;
    worst = 0;
    for (int frame = 1; frame < frame_starts; frame++) begin
      if (frame_backlog[frame] > worst) begin
        worst = frame_backlog[frame];
      end
      if (frame_backlog[frame] > frame_backlog[1]) begin
        fail($sformatf("backlog grows to %0d samples at frame %0d", frame_backlog[frame], frame));
      end
    end
    if (frame_starts < 3) begin
      fail($sformatf("%0d frames in a paced run", frame_starts));
    end
    $display("FIGURE frame_backlog %0d", worst);
    $display("FIGURE ingress_stall_cycles %0d", ingress_stall_cycles);
    if (ingress_stall_cycles != 0) begin
      fail($sformatf("in_ready held beats back for %0d cycles at the frame rate", ingress_stall_cycles));
    end
  endtask

  // frames offered at the specified interval, so that the vectors match the lane count
  task automatic check_frame_interval(longint interval);
    for (int frame = 1; frame < frame_starts; frame++) begin
      if (frame_offer_cycle[frame] - frame_offer_cycle[frame - 1] != interval) begin
        fail($sformatf("frame %0d offered %0d cycles after frame %0d, the throughput gives %0d", frame,
                       frame_offer_cycle[frame] - frame_offer_cycle[frame - 1], frame - 1, interval));
      end
    end
  endtask

  // every beat of a frame leaves before the next frame's first beat is offered
  task automatic check_frame_margin(string figure);
    longint margin;
    longint least;
    if (egress_count != in_next) begin
      fail($sformatf("%0d egress beats for %0d ingress beats in a paced run", egress_count, in_next));
    end
    least = -1;
    for (int frame = 1; frame < frame_starts; frame++) begin
      margin = frame_offer_cycle[frame] - egress_cycle[frame_first_beat[frame] - 1];
      if (margin <= 0) begin
        fail($sformatf("the last beat of frame %0d left %0d cycles after frame %0d was offered", frame - 1,
                       -margin, frame));
      end
      if (least < 0 || margin < least) begin
        least = margin;
      end
    end
    $display("FIGURE %s %0d", figure, least);
  endtask

  // each lone sample, taken while the engine is empty, leaves after the fixed latency
  task automatic check_single();
    longint latency;
    int checked;
    if (egress_count != in_next) begin
      fail("a lone channel's beats must each give one egress beat");
    end
    checked = 0;
    for (int index = 0; index < egress_count; index++) begin
      if (index > 0 && in_accept_cycle[index] < in_accept_cycle[index - 1] + longint'(program_length)) begin
        continue;
      end
      latency = egress_cycle[index] - in_accept_cycle[index];
      if (latency != longint'(LONE_LATENCY)) begin
        fail($sformatf("beat %0d took %0d cycles from ingress to egress, expected %0d", index, latency,
                       LONE_LATENCY));
      end
      checked = checked + 1;
    end
    if (checked == 0) begin
      fail("no lone sample to time");
    end
    $display("FIGURE latency_cycles %0d", LONE_LATENCY);
    $display("%0d lone samples timed", checked);
  endtask

  // Some passes must launch T + d cycles after the previous one, for every d from 0 to L + 4, so
  // that the lane clock enable is seen high across a pass boundary and low for a single cycle. A
  // pass's first beat leaves a fixed time after its launch while out_ready stays high, so the
  // launches are as far apart as the first beats of their passes.
  task automatic check_launch_spacing();
    bit seen [int];
    longint pass_beat;
    longint beyond;
    string spacings;
    pass_beat = -1;
    spacings = "";
    for (int index = 0; index < egress_count; index++) begin
      if (index > 0 && egress_cycle[index] - egress_cycle[index - 1] <= 2 * lanes + 8) begin
        continue;
      end
      if (pass_beat >= 0) begin
        beyond = egress_cycle[index] - pass_beat - longint'(program_length);
        if (beyond >= 0 && beyond <= longint'(lanes + 4)) begin
          seen[int'(beyond)] = 1'b1;
          spacings = {spacings, $sformatf(" %0d", program_length + int'(beyond))};
        end
      end
      pass_beat = egress_cycle[index];
    end
    for (int extra = 0; extra <= lanes + 4; extra++) begin
      if (!seen.exists(extra)) begin
        fail($sformatf("no pass launched T + %0d = %0d cycles after the previous one", extra,
                       program_length + extra));
      end
    end
    $display("launch spacings up to T + %0d:%s", lanes + 4, spacings);
  endtask

  string plan_scenario [3];
  reset_kind_t plan_reset [3][2];
  int plan_send [3][2];
  int plan_length;
  bit interrupted;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($urandom(seed));
    apb_phase_ns = random_ns(0.0, APB_PERIOD_NS);
    $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk phase %0.3f ns", test_name, seed,
             core_period_ns, apb_phase_ns);

    start_clocks();
    power_on_reset();
    read_identity();
    $display("lanes %0d, program length %0d", lanes, program_length);
    apb_wait_bound = memory_wait_bound(lanes);

    // plan of the run
    plan_length = 1;
    plan_reset = '{default: '{default: RESET_NONE}};
    plan_send = '{default: '{default: 0}};
    case (test_name)
      "workload": plan_scenario[0] = "fullload";
      "idle": plan_scenario[0] = "idle";
      "partial16": plan_scenario[0] = "partial16";
      "single": plan_scenario[0] = "single";
      "backpressure": plan_scenario[0] = "backpressure";
      "frames": plan_scenario[0] = "frames";
      "paced_throughput": plan_scenario[0] = "paced_throughput";
      "paced32": plan_scenario[0] = "rate96k32";
      "edges": plan_scenario[0] = "edges";
      "circuits": begin
        plan_length = 2;
        plan_scenario = '{"circuits", "specials", ""};
      end
      "resets": begin
        // both resets in mid-traffic, then configured again from the start and each reset alone
        plan_length = 2;
        plan_scenario = '{"frames", "frames", ""};
        plan_reset = '{'{RESET_BOTH, RESET_NONE}, '{RESET_APB, RESET_CORE}, '{RESET_NONE, RESET_NONE}};
        plan_send = '{'{1, 0}, '{1, 6}, '{0, 0}};
        reset_sweeps();
        scan_mode_reset();
        accesses_after_resets();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    interrupted = 1'b1;
    for (int step = 0; step < plan_length; step++) begin
      // every scenario starts from the register values of a core reset
      if (step > 0 && !interrupted) begin
        #(random_ns(0.0, APB_PERIOD_NS));
        pulse_core_reset(RESET_NS);
        wait_apb_cycles(SETTLE_APB_CYCLES);
      end
      play(plan_scenario[step], plan_reset[step], plan_send[step], interrupted);
      if (interrupted != (plan_reset[step][0] inside {RESET_CORE, RESET_BOTH}
                          || plan_reset[step][1] inside {RESET_CORE, RESET_BOTH})) begin
        fail("a core reset must end the traffic, and nothing else may");
      end
    end

    case (test_name)
      "workload": report_sample_cycles();
      "partial16": check_paced();
      "paced32": begin
        check_paced();
        check_frame_margin("frame_margin_cycles");
      end
      "paced_throughput": begin
        check_frame_interval((64 * 1024 + lanes - 1) / lanes);
        check_paced();
        check_frame_margin("throughput_frame_margin_cycles");
      end
      "single": check_single();
      "frames": check_launch_spacing();
      default: ;
    endcase

    if (memory_accesses > 0) begin
      $display("%0d memory accesses, bound %0d apb_clk cycles", memory_accesses, apb_wait_bound);
      $display("FIGURE apb_wait_max %0d", apb_wait_max);
    end
    if (register_accesses > 0) begin
      $display("%0d register accesses, bound %0d apb_clk cycles", register_accesses, REGISTER_WAIT_BOUND);
      $display("FIGURE apb_register_wait_max %0d", apb_register_wait_max);
    end
    if (reset_accesses > 0) begin
      $display("%0d accesses within four apb_clk cycles of a reset's release", reset_accesses);
      $display("FIGURE apb_reset_wait_max %0d", apb_reset_wait_max);
    end
    $display("%0d core cycles", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
