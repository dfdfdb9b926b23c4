// Wave digital filter engine: LANES lanes run one channel sample each per pass, sharing the
// coefficient, table, state and warm-start banks by a fixed rotation of program steps. The
// scheduler forms passes from the ingress queue, the sequencer sends the program's control words
// down the lane row, and the egress queue collects one probe beat per sample in lane order.
// APB reaches the registers and the memory windows through a toggle-handshake bridge.
module wdf_engine #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_frame,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_frame,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import wdf_program_pkg::*;

  // chains are stitched in layout
  assign scan_out = 16'd0;

  // resets
  logic core_reset;
  logic apb_reset;

  wdf_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  wdf_reset_sync u_apb_reset_sync (
    .clock(apb_clk),
    .reset_n(apb_rst_n),
    .scan_mode(scan_mode),
    .reset(apb_reset)
  );

  // APB bridge and register access
  logic        access_start;
  logic        access_abort;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  wdf_apb_bridge u_apb_bridge (
    .apb_clock(apb_clk),
    .apb_reset(apb_reset),
    .core_clock(core_clk),
    .core_reset(core_reset),
    .scan_enable(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_start(access_start),
    .access_abort(access_abort),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  logic        register_select;
  logic        register_write;
  logic [6:0]  register_index;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;
  logic        memory_write;
  logic [31:0] memory_write_data;
  logic        coef_apb_request;
  logic [1:0]  coef_apb_bank;
  logic [7:0]  coef_apb_row;
  logic        coef_apb_word;
  logic        coef_apb_done;
  logic [31:0] coef_apb_read_data;
  logic        table_apb_request;
  logic [1:0]  table_apb_bank;
  logic [7:0]  table_apb_row;
  logic [1:0]  table_apb_word;
  logic        table_apb_done;
  logic [31:0] table_apb_read_data;
  logic        state_apb_request;
  logic [1:0]  state_apb_bank;
  logic [7:0]  state_apb_row;
  logic        state_apb_word;
  logic        state_apb_done;
  logic [31:0] state_apb_read_data;
  logic        warm_apb_request;
  logic [5:0]  warm_apb_row;
  logic [2:0]  warm_apb_word;
  logic        warm_apb_done;
  logic [31:0] warm_apb_read_data;

  wdf_memory_access u_memory_access (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .access_start(access_start),
    .access_abort(access_abort),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .register_select(register_select),
    .register_write(register_write),
    .register_index(register_index),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .register_error(register_error),
    .memory_write(memory_write),
    .memory_write_data(memory_write_data),
    .coefficient_request(coef_apb_request),
    .coefficient_bank(coef_apb_bank),
    .coefficient_row(coef_apb_row),
    .coefficient_word(coef_apb_word),
    .coefficient_done(coef_apb_done),
    .coefficient_read_data(coef_apb_read_data),
    .table_request(table_apb_request),
    .table_bank(table_apb_bank),
    .table_row(table_apb_row),
    .table_word(table_apb_word),
    .table_done(table_apb_done),
    .table_read_data(table_apb_read_data),
    .state_request(state_apb_request),
    .state_bank(state_apb_bank),
    .state_row(state_apb_row),
    .state_word(state_apb_word),
    .state_done(state_apb_done),
    .state_read_data(state_apb_read_data),
    .warm_request(warm_apb_request),
    .warm_row(warm_apb_row),
    .warm_word(warm_apb_word),
    .warm_done(warm_apb_done),
    .warm_read_data(warm_apb_read_data)
  );

  // registers and channel table
  logic         run;
  logic [31:0]  tolerance;
  logic [95:0]  nonlinear_grid;
  logic [127:0] nonlinear_coupling;
  logic [63:0]  channel_active;
  logic [5:0]   table_channel;
  logic [28:0]  table_entry;
  logic         long_frame;
  logic         short_frame;
  logic [63:0]  nonconvergence_set;
  logic         busy;
  logic [7:0]   ingress_occupancy;
  logic [7:0]   egress_occupancy;

  wdf_regs #(
    .LANES(LANES)
  ) u_regs (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .register_select(register_select),
    .register_write(register_write),
    .register_index(register_index),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .register_error(register_error),
    .pass_busy(busy),
    .ingress_occupancy(ingress_occupancy),
    .egress_occupancy(egress_occupancy),
    .program_length(10'(PROGRAM_LENGTH)),
    .long_frame_set(long_frame),
    .short_frame_set(short_frame),
    .nonconvergence_set(nonconvergence_set),
    .run(run),
    .tolerance(tolerance),
    .nonlinear_grid(nonlinear_grid),
    .nonlinear_coupling(nonlinear_coupling),
    .channel_active(channel_active),
    .channel_select(table_channel),
    .channel_entry(table_entry)
  );

  // ingress queue and scheduler
  logic        head_valid;
  logic [5:0]  head_channel;
  logic        head_frame;
  logic        head_last;
  logic        head_take;
  logic        data_read;
  logic [63:0] read_data;
  logic [7:0]  egress_free;
  logic        egress_written;
  logic        pass_start;
  logic        handoff_valid;
  logic        lane_clock_enable;
  logic [5:0]  handoff_channel;
  logic        handoff_frame;
  logic [31:0] handoff_e0;
  logic [31:0] handoff_e1;
  logic [28:0] handoff_entry;

  wdf_ingress u_ingress (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_frame(in_frame),
    .channel_active(channel_active),
    .long_frame(long_frame),
    .short_frame(short_frame),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_frame(head_frame),
    .head_last(head_last),
    .head_take(head_take),
    .data_read(data_read),
    .read_data(read_data),
    .occupancy(ingress_occupancy)
  );

  wdf_scheduler #(
    .LANES(LANES),
    .PROGRAM_LENGTH(PROGRAM_LENGTH)
  ) u_scheduler (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .run(run),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_frame(head_frame),
    .head_last(head_last),
    .head_take(head_take),
    .data_read(data_read),
    .read_data(read_data),
    .egress_free(egress_free),
    .egress_write(egress_written),
    .table_channel(table_channel),
    .table_entry(table_entry),
    .pass_start(pass_start),
    .handoff_valid(handoff_valid),
    .handoff_channel(handoff_channel),
    .handoff_frame(handoff_frame),
    .handoff_e0(handoff_e0),
    .handoff_e1(handoff_e1),
    .handoff_entry(handoff_entry),
    .busy(busy),
    .lane_clock_enable(lane_clock_enable)
  );

  // sequencer and lane row
  logic [CONTROL_WIDTH-1:0] control [LANES+1];
  logic [LANES:0]           first;
  logic                     sequencer_clock;

  // The sequencer takes pass_start a cycle after the lane gates open and sends its last word
  // a cycle before the gates close, so it runs behind a gate with their enable.
  wdf_clock_gate u_sequencer_gate (
    .clock(core_clk),
    .enable(lane_clock_enable),
    .scan_enable(scan_en),
    .gated_clock(sequencer_clock)
  );

  wdf_sequencer u_sequencer (
    .clock(sequencer_clock),
    .reset(core_reset),
    .scan_enable(scan_en),
    .pass_start(pass_start),
    .control(control[0]),
    .first(first[0])
  );

  logic [LANES-1:0]       coef_request;
  logic [2*LANES-1:0]     coef_bank;
  logic [8*LANES-1:0]     coef_row;
  logic [LANES-1:0]       state_request;
  logic [LANES-1:0]       state_write;
  logic [2*LANES-1:0]     state_bank;
  logic [8*LANES-1:0]     state_row;
  logic [64*LANES-1:0]    state_write_data;
  logic [LANES-1:0]       table_request;
  logic [2*LANES-1:0]     table_bank;
  logic [8*LANES-1:0]     table_row;
  logic [LANES-1:0]       warm_request;
  logic [LANES-1:0]       warm_write;
  logic [6*LANES-1:0]     warm_row;
  logic [256*LANES-1:0]   warm_write_data;
  logic [4*64-1:0]        coef_read_data;
  logic [4*64-1:0]        state_read_data;
  logic [4*128-1:0]       table_read_data;
  logic [255:0]           warm_read_data;
  logic [LANES-1:0]       egress_valid;
  logic [64*LANES-1:0]    egress_data;
  logic [LANES-1:0]       egress_frame;
  logic [6*LANES-1:0]     egress_channel;
  logic [LANES-1:0]       egress_nonconv;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;

    wdf_clock_gate u_clock_gate (
      .clock(core_clk),
      .enable(lane_clock_enable),
      .scan_enable(scan_en),
      .gated_clock(lane_clock)
    );

    wdf_lane u_lane (
      .clock(lane_clock),
      .reset(core_reset),
      .scan_enable(scan_en),
      .control_in(control[lane]),
      .first_in(first[lane]),
      .control_out(control[lane+1]),
      .first_out(first[lane+1]),
      .sample_valid(handoff_valid),
      .sample_channel(handoff_channel),
      .sample_frame(handoff_frame),
      .sample_e0(handoff_e0),
      .sample_e1(handoff_e1),
      .sample_entry(handoff_entry),
      .tol(tolerance),
      .nl_grid(nonlinear_grid),
      .nl_couple(nonlinear_coupling),
      .coef_request(coef_request[lane]),
      .coef_bank(coef_bank[2*lane +: 2]),
      .coef_row(coef_row[8*lane +: 8]),
      .coef_read_data(coef_read_data),
      .state_request(state_request[lane]),
      .state_write(state_write[lane]),
      .state_bank(state_bank[2*lane +: 2]),
      .state_row(state_row[8*lane +: 8]),
      .state_write_data(state_write_data[64*lane +: 64]),
      .state_read_data(state_read_data),
      .table_request(table_request[lane]),
      .table_bank(table_bank[2*lane +: 2]),
      .table_row(table_row[8*lane +: 8]),
      .table_read_data(table_read_data),
      .warm_request(warm_request[lane]),
      .warm_write(warm_write[lane]),
      .warm_row(warm_row[6*lane +: 6]),
      .warm_write_data(warm_write_data[256*lane +: 256]),
      .warm_read_data(warm_read_data),
      .egress_valid(egress_valid[lane]),
      .egress_data(egress_data[64*lane +: 64]),
      .egress_frame(egress_frame[lane]),
      .egress_channel(egress_channel[6*lane +: 6]),
      .egress_nonconv(egress_nonconv[lane])
    );
  end

  // An edge that the lane gates hold back must find the lane row quiet, with nothing handed over,
  // no word or first bit on the chain and no request or egress beat out of a lane.
  for (genvar lane = 0; lane <= LANES; lane++) begin : g_quiet
    assert property (@(posedge core_clk) disable iff (core_reset) lane_clock_enable || (control[lane] == '0 && !first[lane]));
  end

  // Nor may an operand, multiply-add or align stage of a lane hold a valid bit on such an edge.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_quiet_pipeline
    assert property (@(posedge core_clk) disable iff (core_reset) lane_clock_enable
                     || !(g_lane[lane].u_lane.operand_valid
                          || g_lane[lane].u_lane.u_fma.stage1_valid
                          || g_lane[lane].u_lane.u_fma.stage2_valid
                          || g_lane[lane].u_lane.u_fma.stage3_valid
                          || g_lane[lane].u_lane.u_align.valid_a
                          || g_lane[lane].u_lane.u_align.valid_b
                          || g_lane[lane].u_lane.u_align.offset_valid));
  end

  // A lane without a sample in the pass keeps its register-file read addresses still
  for (genvar lane = 0; lane < LANES; lane++) begin : g_still_decode
    assert property (@(posedge core_clk) disable iff (core_reset)
                     !(g_lane[lane].u_lane.active || g_lane[lane].u_lane.first_in)
                     |=> $stable(g_lane[lane].u_lane.read_address));
  end

  assert property (@(posedge core_clk) disable iff (core_reset) lane_clock_enable || !handoff_valid);
  assert property (@(posedge core_clk) disable iff (core_reset) lane_clock_enable || (coef_request | state_request | table_request | warm_request | egress_valid) == '0);

  // non-convergence flags by channel
  always_comb begin
    nonconvergence_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (egress_valid[lane] && egress_nonconv[lane]) begin
        nonconvergence_set[egress_channel[6*lane +: 6]] = 1'b1;
      end
    end
  end

  // bank groups
  wdf_bank_group #(
    .LANES(LANES),
    .WIDTH(64)
  ) u_coef_banks (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .lane_request(coef_request),
    .lane_write('0),
    .lane_bank(coef_bank),
    .lane_row(coef_row),
    .lane_write_data('0),
    .bank_read_data(coef_read_data),
    .apb_request(coef_apb_request),
    .apb_write(memory_write),
    .apb_bank(coef_apb_bank),
    .apb_row(coef_apb_row),
    .apb_word(coef_apb_word),
    .apb_write_data(memory_write_data),
    .apb_done(coef_apb_done),
    .apb_read_data(coef_apb_read_data)
  );

  wdf_bank_group #(
    .LANES(LANES),
    .WIDTH(64)
  ) u_state_banks (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .lane_request(state_request),
    .lane_write(state_write),
    .lane_bank(state_bank),
    .lane_row(state_row),
    .lane_write_data(state_write_data),
    .bank_read_data(state_read_data),
    .apb_request(state_apb_request),
    .apb_write(memory_write),
    .apb_bank(state_apb_bank),
    .apb_row(state_apb_row),
    .apb_word(state_apb_word),
    .apb_write_data(memory_write_data),
    .apb_done(state_apb_done),
    .apb_read_data(state_apb_read_data)
  );

  wdf_bank_group #(
    .LANES(LANES),
    .WIDTH(128)
  ) u_table_banks (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .lane_request(table_request),
    .lane_write('0),
    .lane_bank(table_bank),
    .lane_row(table_row),
    .lane_write_data('0),
    .bank_read_data(table_read_data),
    .apb_request(table_apb_request),
    .apb_write(memory_write),
    .apb_bank(table_apb_bank),
    .apb_row(table_apb_row),
    .apb_word(table_apb_word),
    .apb_write_data(memory_write_data),
    .apb_done(table_apb_done),
    .apb_read_data(table_apb_read_data)
  );

  wdf_bank_group #(
    .LANES(LANES),
    .WIDTH(256)
  ) u_warm_bank (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .lane_request(warm_request),
    .lane_write(warm_write),
    .lane_bank('0),
    .lane_row(warm_row),
    .lane_write_data(warm_write_data),
    .bank_read_data(warm_read_data),
    .apb_request(warm_apb_request),
    .apb_write(memory_write),
    .apb_bank(1'b0),
    .apb_row(warm_apb_row),
    .apb_word(warm_apb_word),
    .apb_write_data(memory_write_data),
    .apb_done(warm_apb_done),
    .apb_read_data(warm_apb_read_data)
  );

  // egress queue
  wdf_egress #(
    .LANES(LANES)
  ) u_egress (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .lane_write(egress_valid),
    .lane_data(egress_data),
    .lane_frame(egress_frame),
    .beat_written(egress_written),
    .free_entries(egress_free),
    .occupancy(egress_occupancy),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_frame(out_frame)
  );

endmodule
