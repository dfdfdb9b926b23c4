// Lane decoder. It turns the control word of the current step into the three register-file read
// addresses, the source and sign of each multiply-add operand and the destination of the result,
// from the channel's nonlinear ports, the subtree structure and the pivot permutations. Register
// regions are aligned to their size, so every address is a concatenation of region and offset.
module wdf_lane_decode
  import wdf_program_pkg::*;
  import wdf_lane_pkg::*;
(
  input  operation_t            operation,
  input  logic [4:0]            index,
  input  logic [2:0]            column,
  input  logic [1:0]            pivot_step,
  input  logic [3:0]            nonlinear,
  input  logic [31:0]           parallel,
  input  logic [3:0][3:0][1:0]  permutation,
  input  logic [1:0][5:0]       probe_select,
  output logic [2:0][6:0]       read_address,
  output a_source_t             a_source,
  output logic [1:0]            a_port,
  output logic                  a_negate,
  output b_source_t             b_source,
  output logic [1:0]            b_port,
  output logic                  b_negate,
  output c_source_t             c_source,
  output logic [1:0]            c_port,
  output logic                  c_negate,
  output logic [1:0]            coefficient_bank,
  output logic                  coefficient_half,
  output logic                  a_coefficient_zero,
  output logic                  c_coefficient_zero,
  output logic                  issue,
  output logic                  newton,
  output logic                  write_register,
  output logic [6:0]            write_address,
  output logic                  write_zero,
  output logic                  write_state,
  output logic                  write_egress
);

  // the upper half of AP lies at the start of N, aligned to 8
  localparam logic [6:0] AP_UPPER = BASE_AP + 7'd8;

  logic [4:0] slot;
  logic [2:0] position;
  logic [1:0] level;
  logic [1:0] port;
  logic [1:0] column_low;
  logic [4:0] child;
  logic       slot_parallel;
  logic       child_parallel;
  logic       leaf;
  logic [6:0] incoming;
  logic [6:0] upward;
  logic [1:0] target_row;
  logic [1:0] pivot_row;
  logic [1:0] probe_port;
  logic       probe_subtree;
  logic       probe_nonlinear;

  assign slot = index;
  assign position = slot[2:0];
  assign level = slot[4:3];
  assign port = slot[1:0];
  assign column_low = column[1:0];
  assign child = {level + 2'd1, position};
  assign slot_parallel = parallel[slot];
  assign child_parallel = parallel[child];
  assign leaf = level == 2'd3;
  assign target_row = permutation[pivot_step][port];
  assign pivot_row = permutation[pivot_step][pivot_step];
  assign probe_port = probe_select[slot[0]][1:0];
  assign probe_subtree = probe_select[slot[0]][5];
  assign probe_nonlinear = ~probe_select[slot[0]][2] & nonlinear[probe_port];

  // Down-sweep waves: B at the root level, then the two halves of AP in turn
  always_comb begin
    case (level)
      2'd0: incoming = BASE_B | 7'(position);
      2'd2: incoming = AP_UPPER | 7'(position);
      default: incoming = BASE_AP | 7'(position);
    endcase
  end

  assign upward = level[0] ? AP_UPPER | 7'(position) : BASE_AP | 7'(position);

  always_comb begin
    read_address = '0;
    a_source = A_PORT;
    a_port = 2'd0;
    a_negate = 1'b0;
    b_source = B_PORT;
    b_port = 2'd1;
    b_negate = 1'b0;
    c_source = C_PORT;
    c_port = 2'd2;
    c_negate = 1'b0;
    coefficient_bank = column_low;
    coefficient_half = 1'b0;
    a_coefficient_zero = 1'b0;
    c_coefficient_zero = 1'b0;
    issue = 1'b1;
    newton = 1'b0;
    write_register = 1'b1;
    write_address = '0;
    write_zero = 1'b0;
    write_state = 1'b0;
    write_egress = 1'b0;

    // Read port 0 reaches U, N, J, V, F, FY, A and Y; port 1 reaches U above 8, M, the lower
    // half of N, J, RH, FY, I, A and E; port 2 reaches J, F, G and C.
    case (operation)
      // Subtree up-sweep
      OP_UP1: begin
        a_source = A_ELEMENT;
        b_source = B_ONE;
        read_address[0] = BASE_U | 7'(child);
        c_source = leaf ? C_ZERO : C_PORT;
        c_port = 2'd0;
        c_negate = leaf ? slot_parallel : slot_parallel ^ ~child_parallel;
        write_address = BASE_U | 7'(slot);
      end
      OP_UP2: begin
        issue = slot_parallel;
        a_source = A_GAMMA;
        read_address[0] = BASE_U | 7'(slot);
        b_port = 2'd0;
        read_address[1] = BASE_U | 7'(child);
        c_source = leaf ? C_ZERO : C_PORT;
        c_port = 2'd1;
        c_negate = ~leaf & ~child_parallel;
        write_address = BASE_U | 7'(slot);
      end
      OP_VCP: begin
        a_source = A_WARM;
        b_source = B_ONE;
        c_source = C_ZERO;
        c_negate = 1'b1;
        write_address = BASE_V | 7'(port);
      end

      // Newton constants and linear prediction
      OP_MSET: begin
        a_source = A_COEFFICIENT;
        a_coefficient_zero = ~nonlinear[port] | ~nonlinear[column_low];
        b_source = B_ONE;
        b_negate = 1'b1;
        c_source = port == column_low ? C_ONE : C_ZERO;
        write_address = BASE_M | 7'({port, column_low});
      end
      OP_NSET1: begin
        a_source = A_COEFFICIENT;
        coefficient_bank = column_low ^ 2'd1;
        a_coefficient_zero = ~nonlinear[port] | ~nonlinear[column_low ^ 2'd1];
        b_source = B_COUPLING;
        c_source = C_COEFFICIENT;
        c_coefficient_zero = ~nonlinear[port] | ~nonlinear[column_low];
        write_address = BASE_N | 7'({port, column_low});
      end
      OP_NSET2: begin
        a_source = port == column_low ? A_ONE : A_COUPLING;
        b_source = B_ONE;
        read_address[0] = BASE_N | 7'({port, column_low});
        c_port = 2'd0;
        write_address = BASE_N | 7'({port, column_low});
      end
      OP_PRD: begin
        a_source = A_COEFFICIENT;
        coefficient_half = column[2];
        read_address[0] = BASE_U | 7'(column);
        b_source = ~column[2] & nonlinear[column_low] ? B_ZERO : B_PORT;
        b_port = 2'd0;
        b_negate = ~(~column[2] & nonlinear[column_low]) & ~parallel[5'(column)];
        read_address[2] = BASE_C | 7'(port);
        c_source = column == 3'd0 ? C_ZERO : C_PORT;
        write_address = BASE_C | 7'(port);
      end

      // Nonlinear port evaluation
      OP_ALIGN: begin
        issue = 1'b0;
        newton = 1'b1;
      end
      OP_EVT: begin
        newton = 1'b1;
        a_source = A_OFFSET;
        b_source = B_SLOPE;
        c_source = C_LINEAR;
        write_address = BASE_A | 7'(port);
      end
      OP_EVG: begin
        newton = 1'b1;
        a_source = A_DOUBLE_OFFSET;
        b_source = B_SLOPE;
        c_source = C_LINEAR;
        write_address = BASE_G | 7'(port);
        write_zero = ~nonlinear[port];
      end
      OP_EVI: begin
        newton = 1'b1;
        a_source = A_OFFSET;
        read_address[1] = BASE_A | 7'(port);
        c_source = C_CONSTANT;
        write_address = BASE_FY | 7'(port);
        write_zero = ~nonlinear[port];
      end

      // Jacobian, currents and residual
      OP_JB: begin
        newton = 1'b1;
        read_address[2] = BASE_G | 7'(column_low);
        a_port = 2'd2;
        read_address[0] = BASE_N | 7'({port, column_low});
        b_port = 2'd0;
        read_address[1] = BASE_M | 7'({port, column_low});
        c_port = 2'd1;
        write_address = BASE_J | 7'({port, column_low});
      end
      OP_CUR: begin
        newton = 1'b1;
        a_source = A_COUPLING;
        read_address[0] = BASE_FY | 7'(port ^ 2'd1);
        b_port = 2'd0;
        read_address[1] = BASE_FY | 7'(port);
        c_port = 2'd1;
        write_address = BASE_I | 7'(port);
      end
      OP_AJ: begin
        newton = 1'b1;
        read_address[1] = BASE_I | 7'(port);
        a_port = 2'd1;
        b_source = B_ONE;
        b_negate = 1'b1;
        read_address[0] = BASE_V | 7'(port);
        c_port = 2'd0;
        write_address = BASE_A | 7'(port);
      end
      OP_RS0: begin
        newton = 1'b1;
        read_address[1] = BASE_I | 7'(port);
        a_port = 2'd1;
        b_source = B_TWO;
        read_address[2] = BASE_C | 7'(port);
        c_negate = 1'b1;
        write_address = BASE_F | 7'(port);
        write_zero = ~nonlinear[port];
      end
      OP_RSM: begin
        newton = 1'b1;
        read_address[1] = BASE_M | 7'({port, column_low});
        a_port = 2'd1;
        read_address[0] = BASE_A | 7'(column_low);
        b_port = 2'd0;
        read_address[2] = BASE_F | 7'(port);
        write_address = BASE_F | 7'(port);
        write_zero = ~nonlinear[port];
      end

      // Pivot search and reciprocal
      OP_SRCH: begin
        issue = 1'b0;
        newton = 1'b1;
      end
      OP_NR1: begin
        newton = 1'b1;
        a_source = A_PIVOT;
        a_negate = 1'b1;
        b_source = B_SEED;
        c_source = C_ONE;
        write_address = BASE_E;
      end
      OP_NR2: begin
        newton = 1'b1;
        a_source = A_SEED;
        read_address[1] = BASE_E;
        c_source = C_SEED;
        write_address = BASE_Y | 7'(pivot_step);
      end
      OP_NR3: begin
        newton = 1'b1;
        a_source = A_PIVOT;
        a_negate = 1'b1;
        read_address[0] = BASE_Y | 7'(pivot_step);
        b_port = 2'd0;
        c_source = C_ONE;
        write_address = BASE_E;
      end
      OP_NR4: begin
        newton = 1'b1;
        read_address[0] = BASE_Y | 7'(pivot_step);
        read_address[1] = BASE_E;
        c_port = 2'd0;
        write_address = BASE_Y | 7'(pivot_step);
      end

      // Elimination on permuted rows
      OP_MUL: begin
        newton = 1'b1;
        read_address[2] = BASE_J | 7'({target_row, pivot_step});
        a_port = 2'd2;
        read_address[0] = BASE_Y | 7'(pivot_step);
        b_port = 2'd0;
        c_source = C_ZERO;
        write_address = BASE_J | 7'({target_row, pivot_step});
      end
      OP_UPD: begin
        newton = 1'b1;
        read_address[0] = BASE_J | 7'({target_row, pivot_step});
        a_negate = 1'b1;
        read_address[1] = BASE_J | 7'({pivot_row, column_low});
        read_address[2] = BASE_J | 7'({target_row, column_low});
        write_address = BASE_J | 7'({target_row, column_low});
      end
      OP_UPF: begin
        newton = 1'b1;
        read_address[1] = BASE_J | 7'({target_row, pivot_step});
        a_port = 2'd1;
        a_negate = 1'b1;
        read_address[0] = BASE_F | 7'(pivot_row);
        b_port = 2'd0;
        read_address[2] = BASE_F | 7'(target_row);
        write_address = BASE_F | 7'(target_row);
      end

      // Back substitution and voltage update
      OP_DVW: begin
        newton = 1'b1;
        read_address[2] = BASE_F | 7'(permutation[2][port]);
        a_port = 2'd2;
        read_address[0] = BASE_Y | 7'(port);
        b_port = 2'd0;
        c_source = C_ZERO;
        write_address = BASE_A | 7'(port);
      end
      OP_DVR: begin
        newton = 1'b1;
        read_address[2] = BASE_J | 7'({permutation[2][port], 2'd3});
        a_port = 2'd2;
        read_address[0] = BASE_Y | 7'(port);
        b_port = 2'd0;
        c_source = C_ZERO;
        write_address = BASE_G | 7'(port);
      end
      OP_DV: begin
        newton = 1'b1;
        read_address[2] = BASE_F | 7'(permutation[3][port]);
        a_port = 2'd2;
        read_address[0] = BASE_Y | 7'(port);
        b_port = 2'd0;
        c_source = C_ZERO;
        write_address = BASE_A | 7'(port);
      end
      OP_DVB: begin
        newton = 1'b1;
        read_address[2] = BASE_G | 7'(port);
        a_port = 2'd2;
        a_negate = 1'b1;
        read_address[1] = BASE_A | 7'(2'd3);
        b_port = 2'd1;
        read_address[0] = BASE_A | 7'(port);
        c_port = 2'd0;
        write_address = BASE_A | 7'(port);
      end
      OP_VUP: begin
        newton = 1'b1;
        read_address[1] = BASE_A | 7'(port);
        a_port = 2'd1;
        b_source = B_ONE;
        b_negate = 1'b1;
        read_address[0] = BASE_V | 7'(port);
        c_port = 2'd0;
        write_address = BASE_V | 7'(port);
      end
      OP_ITER: begin
        issue = 1'b0;
        newton = 1'b1;
      end
      OP_AN: begin
        read_address[1] = BASE_I | 7'(port);
        a_port = 2'd1;
        b_source = B_ONE;
        b_negate = 1'b1;
        read_address[0] = BASE_V | 7'(port);
        c_port = 2'd0;
        write_address = BASE_FY | 7'(port);
      end

      // Reflection at the root
      OP_RHI: begin
        a_source = A_COEFFICIENT;
        coefficient_half = 1'b1;
        read_address[0] = BASE_U | 7'(column);
        b_port = 2'd0;
        b_negate = ~parallel[5'(column)];
        read_address[1] = BASE_RH | 7'(position);
        c_source = column == 3'd4 ? C_ZERO : C_PORT;
        c_port = 2'd1;
        write_address = BASE_RH | 7'(position);
      end
      OP_RLO: begin
        a_source = A_COEFFICIENT;
        read_address[0] = nonlinear[column_low] ? BASE_FY | 7'(column_low) : BASE_U | 7'(column_low);
        b_port = 2'd0;
        b_negate = ~nonlinear[column_low] & ~parallel[5'(column_low)];
        read_address[1] = column_low == 2'd0 ? BASE_RH | 7'(position) : BASE_B | 7'(position);
        c_port = 2'd1;
        write_address = BASE_B | 7'(position);
      end

      // Subtree down-sweep; a parallel adaptor swaps the two waves
      OP_DN1: begin
        read_address[0] = BASE_U | 7'(slot);
        read_address[1] = incoming;
        a_port = slot_parallel ? 2'd1 : 2'd0;
        b_source = B_ONE;
        c_port = slot_parallel ? 2'd0 : 2'd1;
        write_address = BASE_S1 | 7'(position);
      end
      OP_DN2: begin
        a_source = slot_parallel ? A_ELEMENT : A_GAMMA;
        a_negate = ~slot_parallel;
        read_address[2] = BASE_S1 | 7'(position);
        b_source = slot_parallel ? B_ONE : B_PORT;
        b_port = 2'd2;
        b_negate = slot_parallel;
        c_source = slot_parallel ? C_PORT : C_ELEMENT;
        write_address = BASE_NS | 7'(position);
        write_state = 1'b1;
      end
      OP_DN3: begin
        read_address[0] = BASE_U | 7'(child);
        read_address[2] = slot_parallel ? BASE_S1 | 7'(position) : BASE_NS | 7'(position);
        read_address[1] = incoming;
        a_port = slot_parallel ? 2'd0 : 2'd2;
        a_negate = slot_parallel & ~child_parallel;
        b_source = B_ONE;
        b_negate = 1'b1;
        c_port = slot_parallel ? 2'd2 : 2'd1;
        c_negate = ~slot_parallel;
        write_address = upward;
      end

      // Probes
      OP_PR1: begin
        a_source = probe_subtree ? A_PROBE_INCIDENT : A_PORT;
        read_address[1] = BASE_B | 7'(probe_select[slot[0]][2:0]);
        a_port = 2'd1;
        b_source = B_HALF;
        c_source = C_ZERO;
        c_negate = 1'b1;
        write_address = BASE_PH | 7'(slot[0]);
      end
      OP_PR2: begin
        a_source = probe_subtree ? A_PROBE_WAVE : A_PORT;
        read_address[0] = probe_nonlinear ? BASE_FY | 7'(probe_port) : BASE_U | 7'(probe_select[slot[0]][2:0]);
        a_negate = ~probe_subtree & ~probe_nonlinear & ~parallel[5'(probe_select[slot[0]][2:0])];
        b_source = B_HALF;
        read_address[1] = BASE_PH | 7'(slot[0]);
        c_port = 2'd1;
        write_register = 1'b0;
        write_address = 7'(slot[0]);
        write_egress = 1'b1;
      end

      default: begin
        issue = 1'b0;
      end
    endcase
  end

endmodule
