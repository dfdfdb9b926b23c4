// One multiply-add lane. It executes the control word of each program step for its channel
// sample: the operands are read from the register file and the capture registers in the step and
// registered for the fused multiply-add, whose result is written back at the end of step t + 4.
// Memory requests leave registered at the end of their step and read data is captured at the end
// of step t + 3. A lane without a sample, or a converged lane in the Newton steps, issues nothing.
module wdf_lane
  import wdf_program_pkg::*;
  import wdf_lane_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic                     first_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic                     first_out,

  input  logic                     sample_valid,
  input  logic [5:0]               sample_channel,
  input  logic                     sample_frame,
  input  logic [31:0]              sample_e0,
  input  logic [31:0]              sample_e1,
  input  logic [28:0]              sample_entry,

  input  logic [31:0]              tol,
  input  logic [4*24-1:0]          nl_grid,
  input  logic [4*32-1:0]          nl_couple,

  output logic                     coef_request,
  output logic [1:0]               coef_bank,
  output logic [7:0]               coef_row,
  input  logic [4*64-1:0]          coef_read_data,

  output logic                     state_request,
  output logic                     state_write,
  output logic [1:0]               state_bank,
  output logic [7:0]               state_row,
  output logic [63:0]              state_write_data,
  input  logic [4*64-1:0]          state_read_data,

  output logic                     table_request,
  output logic [1:0]               table_bank,
  output logic [7:0]               table_row,
  input  logic [4*128-1:0]         table_read_data,

  output logic                     warm_request,
  output logic                     warm_write,
  output logic [5:0]               warm_row,
  output logic [255:0]             warm_write_data,
  input  logic [255:0]             warm_read_data,

  output logic                     egress_valid,
  output logic [63:0]              egress_data,
  output logic                     egress_frame,
  output logic [5:0]               egress_channel,
  output logic                     egress_nonconv
);

  localparam logic [31:0] EXPONENT_ONE = 32'h0080_0000;
  localparam logic [31:0] FLOAT_ONE = 32'h3f80_0000;
  localparam logic [31:0] FLOAT_TWO = 32'h4000_0000;
  localparam logic [31:0] FLOAT_HALF = 32'h3f00_0000;
  localparam logic [7:0]  UPDATE_LIMIT_FIELD = 8'd191;

  // A step is decoded as it arrives and executed from the chain register a cycle later
  control_t incoming;
  control_t control;

  assign incoming = control_t'(control_in);
  assign control = control_t'(control_out);

  // Control chain: no group gate, since the lanes behind depend on it. The lane gate above
  // stops it only between passes.
  always_ff @(posedge clock) begin
    if (reset) begin
      control_out <= '0;
      first_out <= 1'b0;
    end else begin
      control_out <= control_in;
      first_out <= first_in;
    end
  end

  // Sample of the pass
  logic        sample_clock;
  logic        active;
  logic [5:0]  channel;
  logic        frame;
  logic [31:0] excitation0;
  logic [31:0] excitation1;
  logic [28:1] entry;

  wdf_clock_gate u_sample_gate (
    .clock(clock),
    .enable(first_in),
    .scan_enable(scan_enable),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    channel <= sample_channel;
    frame <= sample_frame;
    excitation0 <= sample_e0;
    excitation1 <= sample_e1;
    entry <= sample_entry[28:1];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
    end else if (first_in) begin
      active <= sample_valid;
    end
  end

  // The program makes no request before step 8, so every step reads the registered sample
  logic        active_now;
  logic [5:0]  channel_now;
  logic [28:1] entry_now;
  logic [4:0]  block;
  logic [4:0]  adaptor_set;
  logic [3:0]  nonlinear;
  logic [1:0][5:0] probe_select;

  assign active_now = active;
  assign channel_now = channel;
  assign entry_now = entry;
  assign block = entry_now[5:1];
  assign adaptor_set = entry_now[10:6];
  assign nonlinear = entry_now[14:11];
  assign probe_select[0] = entry_now[22:17];
  assign probe_select[1] = entry_now[28:23];

  // Ebers-Moll coupling of paired nonlinear ports
  logic [3:0][31:0] coupling;

  for (genvar port = 0; port < 4; port++) begin : pairing
    logic paired;

    assign paired = entry_now[15 + port / 2] && nonlinear[port] && nonlinear[port ^ 1];
    assign coupling[port] = paired ? nl_couple[32*port +: 32] : 32'd0;
  end

  // Capture registers and subtree structure
  logic [3:0][1:0][31:0] coefficient_capture;
  logic [3:0][1:0][31:0] state_capture;
  logic [3:0][31:0]      gamma_capture;
  logic [255:0]          warm;
  logic [31:0]           parallel;

  for (genvar slot = 0; slot < 32; slot++) begin : structure
    assign parallel[slot] = warm[128 + 4*slot + 3];
  end

  // Decode
  logic                 converged;
  logic [2:0][6:0]      read_address;
  a_source_t            a_source;
  logic [1:0]           a_port;
  logic                 a_negate;
  b_source_t            b_source;
  logic [1:0]           b_port;
  logic                 b_negate;
  c_source_t            c_source;
  logic [1:0]           c_port;
  logic                 c_negate;
  logic [1:0]           coefficient_bank;
  logic                 coefficient_half;
  logic                 a_coefficient_zero;
  logic                 c_coefficient_zero;
  logic                 issue;
  logic                 newton;
  logic                 write_register;
  logic [6:0]           write_address;
  logic                 write_zero;
  logic                 write_state;
  logic                 write_egress;
  logic [3:0][3:0][1:0] permutation;

  logic [2:0][6:0] read_address_next;
  a_source_t a_source_next;
  logic [1:0] a_port_next;
  logic a_negate_next;
  b_source_t b_source_next;
  logic [1:0] b_port_next;
  logic b_negate_next;
  c_source_t c_source_next;
  logic [1:0] c_port_next;
  logic c_negate_next;
  logic [1:0] coefficient_bank_next;
  logic coefficient_half_next;
  logic a_coefficient_zero_next;
  logic c_coefficient_zero_next;
  logic issue_next;
  logic newton_next;
  logic write_register_next;
  logic [6:0] write_address_next;
  logic write_zero_next;
  logic write_state_next;
  logic write_egress_next;

  wdf_lane_decode u_decode (
    .operation(incoming.op),
    .index(incoming.index),
    .column(incoming.column),
    .pivot_step(incoming.step),
    .nonlinear(nonlinear),
    .parallel(parallel),
    .permutation(permutation),
    .probe_select(probe_select),
    .read_address(read_address_next),
    .a_source(a_source_next),
    .a_port(a_port_next),
    .a_negate(a_negate_next),
    .b_source(b_source_next),
    .b_port(b_port_next),
    .b_negate(b_negate_next),
    .c_source(c_source_next),
    .c_port(c_port_next),
    .c_negate(c_negate_next),
    .coefficient_bank(coefficient_bank_next),
    .coefficient_half(coefficient_half_next),
    .a_coefficient_zero(a_coefficient_zero_next),
    .c_coefficient_zero(c_coefficient_zero_next),
    .issue(issue_next),
    .newton(newton_next),
    .write_register(write_register_next),
    .write_address(write_address_next),
    .write_zero(write_zero_next),
    .write_state(write_state_next),
    .write_egress(write_egress_next)
  );

  // Decoded fields of the step that executes next cycle. They load only for a lane with a
  // sample, so an idle lane's register-file read multiplexers stay still for the whole pass.
  logic decode_enable;
  logic decode_clock;

  assign decode_enable = reset || (first_in ? sample_valid : active);

  wdf_clock_gate u_decode_gate (
    .clock(clock),
    .enable(decode_enable),
    .scan_enable(scan_enable),
    .gated_clock(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (reset) begin
      issue <= 1'b0;
      write_register <= 1'b0;
      write_state <= 1'b0;
      write_egress <= 1'b0;
    end else begin
      issue <= issue_next;
      write_register <= write_register_next;
      write_state <= write_state_next;
      write_egress <= write_egress_next;
    end
  end

  always_ff @(posedge decode_clock) begin
    read_address <= read_address_next;
    a_source <= a_source_next;
    a_port <= a_port_next;
    a_negate <= a_negate_next;
    b_source <= b_source_next;
    b_port <= b_port_next;
    b_negate <= b_negate_next;
    c_source <= c_source_next;
    c_port <= c_port_next;
    c_negate <= c_negate_next;
    coefficient_bank <= coefficient_bank_next;
    coefficient_half <= coefficient_half_next;
    a_coefficient_zero <= a_coefficient_zero_next;
    c_coefficient_zero <= c_coefficient_zero_next;
    newton <= newton_next;
    write_address <= write_address_next;
    write_zero <= write_zero_next;
  end

  // Step enables: no sample, or a converged channel in a Newton step, does nothing
  logic       enabled;
  logic [4:0] slot;
  logic [1:0] port;
  logic       search;
  logic       exchange;
  logic       update;
  logic       iterate;
  logic       align;

  assign enabled = active_now && !(newton && converged);
  assign slot = control.index;
  assign port = slot[1:0];
  assign search = enabled && control.op == OP_SRCH;
  assign exchange = enabled && control.op == OP_NR4;
  assign update = enabled && control.op == OP_VUP;
  assign iterate = enabled && control.op == OP_ITER;
  assign align = enabled && control.op == OP_ALIGN;

  // Register file
  logic                            result_valid;
  logic [31:0]                     result;
  logic [31:0]                     write_data;
  logic [2:0][31:0]                read_data;
  logic [REGISTER_WORDS-1:0][31:0] words;
  logic                            stage4_register;
  logic [6:0]                      stage4_address;
  logic                            stage4_zero;

  assign write_data = stage4_zero ? 32'd0 : result;

  wdf_register_file u_register_file (
    .clock(clock),
    .scan_enable(scan_enable),
    .write_enable(result_valid && stage4_register),
    .write_address(stage4_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .words(words)
  );

  // Voltage update checks on the update word
  logic [31:0] change;
  logic        usable;
  logic        change_greater;
  logic        change_finite;
  logic        change_nan;
  logic        slow;

  assign change = words[BASE_A | 7'(port)];
  assign usable = change[30:23] < UPDATE_LIMIT_FIELD;

  wdf_fp_compare u_tolerance_compare (
    .a(change),
    .b(tol),
    .magnitude_greater(change_greater),
    .a_finite(change_finite)
  );

  assign change_nan = !change_finite && change[22:0] != 23'd0;

  assign slow = (change_greater || change_nan) && nonlinear[port];

  // Pivot search
  logic [3:0][3:0][31:0] jacobian;
  logic                  search_tiny;
  logic [31:0]           pivot;
  logic [31:0]           seed;

  for (genvar row = 0; row < 4; row++) begin : jacobian_row
    for (genvar column = 0; column < 4; column++) begin : jacobian_column
      assign jacobian[row][column] = words[BASE_J | 7'(4*row + column)];
    end
  end

  wdf_pivot u_pivot (
    .clock(clock),
    .scan_enable(scan_enable),
    .search(search),
    .exchange(exchange),
    .row(port),
    .pivot_step(control.step),
    .jacobian(jacobian),
    .permutation(permutation),
    .search_tiny(search_tiny),
    .pivot(pivot),
    .seed(seed)
  );

  // Convergence and non-convergence flags
  logic bad;
  logic not_converged;
  logic nonconv;
  logic done;

  assign done = !bad && !not_converged;

  always_ff @(posedge clock) begin
    if (reset || first_in) begin
      converged <= 1'b0;
      bad <= 1'b0;
      not_converged <= 1'b0;
      nonconv <= 1'b0;
    end else begin
      if (iterate) begin
        converged <= done;
        bad <= 1'b0;
        not_converged <= 1'b0;
        nonconv <= nonconv || bad || (slot[1:0] == 2'd3 && !done);
      end else if (update) begin
        bad <= bad || !usable;
        not_converged <= not_converged || slow;
      end else if (search && port == 2'd3) begin
        nonconv <= nonconv || search_tiny;
      end
    end
  end

  // Segment alignment of a port voltage; its registered index goes out as the table row
  logic        index_valid;
  logic [7:0]  segment_index;
  logic        offset_valid;
  logic [31:0] segment_offset;

  wdf_segment_align u_align (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .voltage_valid(align),
    .voltage(words[BASE_V | 7'(port)]),
    .grid_exponent(nl_grid[24*port + 16 +: 8]),
    .segment_base(nl_grid[24*port +: 16]),
    .index_valid(index_valid),
    .segment_index(segment_index),
    .offset_valid(offset_valid),
    .offset(segment_offset)
  );

  // Evaluation registers
  logic [63:0]      slope_linear;
  logic [3:0][31:0] offset;
  logic [3:0][31:0] constant;

  // Element wave of a slot
  logic [31:0] element_state;
  logic [31:0] element;

  assign element_state = state_capture[slot[1:0]][slot[2]];

  always_comb begin
    case (warm[128 + 4*slot +: 3])
      3'd1: element = element_state;
      3'd2: element = {~element_state[31], element_state[30:0]};
      3'd3: element = excitation0;
      3'd4: element = excitation1;
      default: element = 32'd0;
    endcase
  end

  // Operand sources beside the read ports
  logic [1:0][31:0] probe_incident;
  logic [1:0][31:0] probe_wave;
  logic [31:0] a_side;
  logic [31:0] b_side;
  logic [31:0] c_side;
  logic [31:0] selected_offset;

  assign selected_offset = offset[port];

  always_comb begin
    case (a_source)
      A_ELEMENT: a_side = element;
      A_GAMMA: a_side = gamma_capture[slot[1:0]];
      A_WARM: a_side = warm[32*port +: 32];
      A_COEFFICIENT: a_side = a_coefficient_zero ? 32'd0 : coefficient_capture[coefficient_bank][coefficient_half];
      A_ONE: a_side = FLOAT_ONE;
      A_COUPLING: a_side = coupling[port];
      A_OFFSET: a_side = selected_offset;
      A_DOUBLE_OFFSET: a_side = selected_offset[30:23] == 8'd0 ? selected_offset : selected_offset + EXPONENT_ONE;
      A_PIVOT: a_side = pivot;
      A_SEED: a_side = seed;
      A_PROBE_INCIDENT: a_side = probe_incident[slot[0]];
      A_PROBE_WAVE: a_side = probe_wave[slot[0]];
      default: a_side = 32'd0;
    endcase
  end

  always_comb begin
    case (b_source)
      B_ONE: b_side = FLOAT_ONE;
      B_TWO: b_side = FLOAT_TWO;
      B_HALF: b_side = FLOAT_HALF;
      B_COUPLING: b_side = coupling[control.column[1:0] ^ 2'd1];
      B_SLOPE: b_side = slope_linear[63:32];
      B_SEED: b_side = seed;
      default: b_side = 32'd0;
    endcase
  end

  always_comb begin
    case (c_source)
      C_ONE: c_side = FLOAT_ONE;
      C_COEFFICIENT: c_side = c_coefficient_zero ? 32'd0 : coefficient_capture[control.column[1:0]][0];
      C_LINEAR: c_side = slope_linear[31:0];
      C_CONSTANT: c_side = constant[port];
      C_SEED: c_side = seed;
      C_ELEMENT: c_side = element;
      default: c_side = 32'd0;
    endcase
  end

  // Read port of each operand
  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [31:0] c_read;

  assign a_read = a_port == 2'd2 ? read_data[2] : a_port == 2'd1 ? read_data[1] : read_data[0];
  assign b_read = b_port == 2'd2 ? read_data[2] : b_port == 2'd1 ? read_data[1] : read_data[0];
  assign c_read = c_port == 2'd2 ? read_data[2] : c_port == 2'd1 ? read_data[1] : read_data[0];

  // Operand registers, held while nothing issues
  logic        fma_issue;
  logic        operand_clock;
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [1:0]  probe_hit;

  assign fma_issue = issue && enabled && !(control.op == OP_VUP && !usable);

  for (genvar probe = 0; probe < 2; probe++) begin : probe_match
    assign probe_hit[probe] = probe_select[probe] == {1'b1, slot};
  end

  wdf_clock_gate u_operand_gate (
    .clock(clock),
    .enable(fma_issue),
    .scan_enable(scan_enable),
    .gated_clock(operand_clock)
  );

  // Destination of the result, carried beside the multiply-add
  logic       stage1_register;
  logic       stage1_state;
  logic       stage1_egress;
  logic       stage1_zero;
  logic [1:0] stage1_probe;
  logic [6:0] stage1_address;

  always_ff @(posedge operand_clock) begin
    operand_a <= (a_source == A_PORT ? a_read : a_side) ^ {a_negate, 31'd0};
    operand_b <= (b_source == B_PORT ? b_read : b_side) ^ {b_negate, 31'd0};
    operand_c <= (c_source == C_PORT ? c_read : c_side) ^ {c_negate, 31'd0};
    stage1_register <= write_register;
    stage1_state <= write_state;
    stage1_egress <= write_egress;
    stage1_zero <= write_zero;
    stage1_probe <= probe_hit & {2{write_state}};
    stage1_address <= write_address;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fma_issue;
    end
  end

  wdf_fma u_fma (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .operand_valid(operand_valid),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .result_valid(result_valid),
    .result(result)
  );

  // The destination follows the multiply-add stages; result_valid qualifies it
  logic       stage2_register;
  logic       stage2_state;
  logic       stage2_egress;
  logic       stage2_zero;
  logic [1:0] stage2_probe;
  logic [6:0] stage2_address;
  logic       stage3_register;
  logic       stage3_state;
  logic       stage3_egress;
  logic       stage3_zero;
  logic [1:0] stage3_probe;
  logic [6:0] stage3_address;
  logic       stage4_state;
  logic       stage4_egress;
  logic [1:0] stage4_probe;

  always_ff @(posedge clock) begin
    stage2_register <= stage1_register;
    stage2_state <= stage1_state;
    stage2_egress <= stage1_egress;
    stage2_zero <= stage1_zero;
    stage2_probe <= stage1_probe;
    stage2_address <= stage1_address;
    stage3_register <= stage2_register;
    stage3_state <= stage2_state;
    stage3_egress <= stage2_egress;
    stage3_zero <= stage2_zero;
    stage3_probe <= stage2_probe;
    stage3_address <= stage2_address;
    stage4_register <= stage3_register;
    stage4_state <= stage3_state;
    stage4_egress <= stage3_egress;
    stage4_zero <= stage3_zero;
    stage4_probe <= stage3_probe;
    stage4_address <= stage3_address;
  end

  // Probe taps of the down-sweep: the wave at issue, the incident wave from the result
  for (genvar probe = 0; probe < 2; probe++) begin : probe_tap
    logic        wave_clock;
    logic        incident_clock;
    logic [31:0] wave;
    logic [31:0] incident;

    wdf_clock_gate u_wave_gate (
      .clock(clock),
      .enable(fma_issue && write_state && probe_hit[probe]),
      .scan_enable(scan_enable),
      .gated_clock(wave_clock)
    );

    always_ff @(posedge wave_clock) begin
      wave <= element;
    end

    assign probe_wave[probe] = wave;

    wdf_clock_gate u_incident_gate (
      .clock(clock),
      .enable(result_valid && stage4_probe[probe]),
      .scan_enable(scan_enable),
      .gated_clock(incident_clock)
    );

    always_ff @(posedge incident_clock) begin
      incident <= result;
    end

    assign probe_incident[probe] = incident;
  end

  // Egress beat
  logic [1:0][31:0] egress_value;

  for (genvar probe = 0; probe < 2; probe++) begin : egress_probe
    logic        egress_clock;
    logic [31:0] value;

    wdf_clock_gate u_gate (
      .clock(clock),
      .enable(result_valid && stage4_egress && stage4_address[0] == 1'(probe)),
      .scan_enable(scan_enable),
      .gated_clock(egress_clock)
    );

    always_ff @(posedge egress_clock) begin
      value <= result;
    end

    assign egress_value[probe] = value;
  end

  assign egress_valid = active && control.egress_write;
  assign egress_data = egress_value;
  assign egress_frame = frame;
  assign egress_channel = channel;
  assign egress_nonconv = nonconv;

  // Memory requests, registered at the end of the step
  logic coef_next;
  logic state_next;
  logic table_next;
  logic warm_next;

  assign coef_next = active_now && control.coef_read;
  assign state_next = active_now && (control.state_read || control.state_write);
  assign table_next = active_now && control.table_read || align;
  assign warm_next = active_now && (control.warm_read || control.warm_write);

  always_ff @(posedge clock) begin
    if (reset) begin
      coef_request <= 1'b0;
      state_request <= 1'b0;
      table_request <= 1'b0;
      warm_request <= 1'b0;
    end else begin
      coef_request <= coef_next;
      state_request <= state_next;
      table_request <= table_next;
      warm_request <= warm_next;
    end
  end

  logic coef_clock;
  logic state_clock;
  logic table_clock;
  logic warm_clock;

  wdf_clock_gate u_coef_request_gate (
    .clock(clock),
    .enable(coef_next),
    .scan_enable(scan_enable),
    .gated_clock(coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef_bank <= control.coef_bank;
    coef_row <= {block, control.coef_row};
  end

  wdf_clock_gate u_state_request_gate (
    .clock(clock),
    .enable(state_next),
    .scan_enable(scan_enable),
    .gated_clock(state_clock)
  );

  always_ff @(posedge state_clock) begin
    state_write <= control.state_write;
    state_bank <= control.state_bank;
    state_row <= {channel_now, control.state_level};
    state_write_data <= state_capture[control.state_bank];
  end

  wdf_clock_gate u_table_request_gate (
    .clock(clock),
    .enable(table_next),
    .scan_enable(scan_enable),
    .gated_clock(table_clock)
  );

  logic [7:0] gamma_row;

  always_ff @(posedge table_clock) begin
    table_bank <= align ? port : control.table_slot[1:0];
    gamma_row <= {adaptor_set, control.table_slot[4:2]};
  end

  assign table_row = index_valid ? segment_index : gamma_row;

  wdf_clock_gate u_warm_request_gate (
    .clock(clock),
    .enable(warm_next),
    .scan_enable(scan_enable),
    .gated_clock(warm_clock)
  );

  always_ff @(posedge warm_clock) begin
    warm_write <= control.warm_write;
    warm_row <= channel_now;
  end

  // The structure words and the port voltages hold still from the write step to the end of the
  // pass, so the write data needs no register of its own.
  assign warm_write_data = {warm[255:128], words[BASE_V | 7'd3], words[BASE_V | 7'd2], words[BASE_V | 7'd1], words[BASE_V | 7'd0]};

  // Read data follows two steps behind the request and is captured at the end of step t + 3
  logic       coef_read2;
  logic       coef_read3;
  logic [1:0] coef_bank2;
  logic [1:0] coef_bank3;
  logic       state_read2;
  logic       state_read3;
  logic [1:0] state_bank2;
  logic [1:0] state_bank3;
  logic       table_read2;
  logic       table_read3;
  logic [1:0] table_bank2;
  logic [1:0] table_bank3;
  logic       warm_read2;
  logic       warm_read3;

  always_ff @(posedge clock) begin
    if (reset) begin
      coef_read2 <= 1'b0;
      coef_read3 <= 1'b0;
      state_read2 <= 1'b0;
      state_read3 <= 1'b0;
      table_read2 <= 1'b0;
      table_read3 <= 1'b0;
      warm_read2 <= 1'b0;
      warm_read3 <= 1'b0;
    end else begin
      coef_read2 <= coef_request;
      coef_read3 <= coef_read2;
      state_read2 <= state_request && !state_write;
      state_read3 <= state_read2;
      table_read2 <= table_request;
      table_read3 <= table_read2;
      warm_read2 <= warm_request && !warm_write;
      warm_read3 <= warm_read2;
    end
  end

  always_ff @(posedge clock) begin
    coef_bank2 <= coef_bank;
    coef_bank3 <= coef_bank2;
    state_bank2 <= state_bank;
    state_bank3 <= state_bank2;
    table_bank2 <= table_bank;
    table_bank3 <= table_bank2;
  end

  // Coefficient and gamma captures, one gate per bank
  for (genvar bank = 0; bank < 4; bank++) begin : bank_capture
    logic        coefficient_clock;
    logic        gamma_clock;
    logic        evaluation_clock;
    logic [63:0] coefficients;
    logic [31:0] gamma;
    logic [31:0] port_offset;
    logic [31:0] port_constant;

    wdf_clock_gate u_coefficient_gate (
      .clock(clock),
      .enable(coef_read3 && coef_bank3 == 2'(bank)),
      .scan_enable(scan_enable),
      .gated_clock(coefficient_clock)
    );

    always_ff @(posedge coefficient_clock) begin
      coefficients <= coef_read_data[64*bank +: 64];
    end

    assign coefficient_capture[bank] = coefficients;

    wdf_clock_gate u_gamma_gate (
      .clock(clock),
      .enable(table_read3 && !offset_valid && table_bank3 == 2'(bank)),
      .scan_enable(scan_enable),
      .gated_clock(gamma_clock)
    );

    always_ff @(posedge gamma_clock) begin
      gamma <= table_read_data[128*bank + 96 +: 32];
    end

    assign gamma_capture[bank] = gamma;

    // Evaluation of port bank: offset and c0 of the port
    wdf_clock_gate u_evaluation_gate (
      .clock(clock),
      .enable(offset_valid && table_bank3 == 2'(bank)),
      .scan_enable(scan_enable),
      .gated_clock(evaluation_clock)
    );

    always_ff @(posedge evaluation_clock) begin
      port_offset <= segment_offset;
      port_constant <= table_read_data[128*bank +: 32];
    end

    assign offset[bank] = port_offset;
    assign constant[bank] = port_constant;

    // State halves: read data, or the incident wave of a down-sweep step
    for (genvar half = 0; half < 2; half++) begin : state_half
      logic        capture;
      logic        incident;
      logic        half_clock;
      logic [31:0] word;

      assign capture = state_read3 && state_bank3 == 2'(bank);
      assign incident = result_valid && stage4_state && stage4_address[2:0] == 3'(4*half + bank);

      wdf_clock_gate u_gate (
        .clock(clock),
        .enable(capture || incident),
        .scan_enable(scan_enable),
        .gated_clock(half_clock)
      );

      always_ff @(posedge half_clock) begin
        word <= capture ? state_read_data[64*bank + 32*half +: 32] : result;
      end

      assign state_capture[bank][half] = word;
    end
  end

  // Linear and slope coefficients of the last aligned row
  logic slope_clock;

  wdf_clock_gate u_slope_gate (
    .clock(clock),
    .enable(offset_valid),
    .scan_enable(scan_enable),
    .gated_clock(slope_clock)
  );

  always_ff @(posedge slope_clock) begin
    slope_linear <= table_read_data[128*table_bank3 + 32 +: 64];
  end

  // Warm-start row
  logic warm_capture_clock;

  wdf_clock_gate u_warm_gate (
    .clock(clock),
    .enable(warm_read3),
    .scan_enable(scan_enable),
    .gated_clock(warm_capture_clock)
  );

  always_ff @(posedge warm_capture_clock) begin
    warm <= warm_read_data;
  end

endmodule
