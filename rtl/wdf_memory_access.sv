// Core-side sequencer of APB accesses. It decodes the address held by the bridge into the register
// block or one of the four memory windows, runs the access there and keeps its read data and error
// for the bridge until the next access. A register access takes one cycle, and a memory access holds
// the bank group's request until the group reports it done. An abort drops the access at once.
module wdf_memory_access (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        access_start,
  input  logic        access_abort,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,
  output logic        register_select,
  output logic        register_write,
  output logic [6:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_error,
  output logic        memory_write,
  output logic [31:0] memory_write_data,
  output logic        coefficient_request,
  output logic [1:0]  coefficient_bank,
  output logic [7:0]  coefficient_row,
  output logic        coefficient_word,
  input  logic        coefficient_done,
  input  logic [31:0] coefficient_read_data,
  output logic        table_request,
  output logic [1:0]  table_bank,
  output logic [7:0]  table_row,
  output logic [1:0]  table_word,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  output logic        state_request,
  output logic [1:0]  state_bank,
  output logic [7:0]  state_row,
  output logic        state_word,
  input  logic        state_done,
  input  logic [31:0] state_read_data,
  output logic        warm_request,
  output logic [5:0]  warm_row,
  output logic [2:0]  warm_word,
  input  logic        warm_done,
  input  logic [31:0] warm_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    MEMORY,
    DONE
  } access_state_t;

  access_state_t state;
  logic          aligned;
  logic          register_window;
  logic          coefficient_window;
  logic          table_window;
  logic          state_window;
  logic          warm_window;
  logic          mapped;
  logic          decode_error;
  logic          memory_done;
  logic [31:0]   memory_read_data;
  logic          result_enable;
  logic [31:0]   result_read_data;
  logic          result_error;
  logic          result_clock;

  // address windows
  assign aligned = access_address[1:0] == 2'b00;
  assign register_window = access_address[15:9] == 7'h00;
  assign coefficient_window = access_address[15:13] == 3'b001;
  assign table_window = access_address[15:14] == 2'b01;
  assign state_window = access_address[15:13] == 3'b100;
  assign warm_window = access_address[15:11] == 5'b10100;
  assign mapped = register_window || coefficient_window || table_window || state_window || warm_window;
  assign decode_error = !aligned || !mapped;

  // register block
  assign register_select = state == REGISTER;
  assign register_write = access_write;
  assign register_index = access_address[8:2];
  assign register_write_data = access_write_data;

  // bank group fields
  assign memory_write = access_write;
  assign memory_write_data = access_write_data;

  assign coefficient_request = state == MEMORY && coefficient_window;
  assign coefficient_bank = access_address[3:2];
  assign coefficient_row = access_address[12:5];
  assign coefficient_word = access_address[4];

  assign table_request = state == MEMORY && table_window;
  assign table_bank = access_address[13:12];
  assign table_row = access_address[11:4];
  assign table_word = access_address[3:2];

  assign state_request = state == MEMORY && state_window;
  assign state_bank = access_address[3:2];
  assign state_row = access_address[12:5];
  assign state_word = access_address[4];

  assign warm_request = state == MEMORY && warm_window;
  assign warm_row = access_address[10:5];
  assign warm_word = access_address[4:2];

  assign memory_done = coefficient_request && coefficient_done
                    || table_request && table_done
                    || state_request && state_done
                    || warm_request && warm_done;

  always_comb begin
    memory_read_data = warm_read_data;
    if (coefficient_window) begin
      memory_read_data = coefficient_read_data;
    end else if (table_window) begin
      memory_read_data = table_read_data;
    end else if (state_window) begin
      memory_read_data = state_read_data;
    end
  end

  // sequence
  always_ff @(posedge clock) begin
    if (reset || access_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            if (decode_error) begin
              state <= DONE;
            end else if (register_window) begin
              state <= REGISTER;
            end else begin
              state <= MEMORY;
            end
          end
        end
        REGISTER: begin
          state <= DONE;
        end
        MEMORY: begin
          if (memory_done) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_done = state == DONE;

  // result held for the bridge
  assign result_enable = state == IDLE && access_start && decode_error || state == REGISTER || memory_done;

  always_comb begin
    result_read_data = '0;
    result_error = 1'b1;
    if (state == REGISTER) begin
      result_read_data = register_read_data;
      result_error = register_error;
    end else if (state == MEMORY) begin
      result_read_data = memory_read_data;
      result_error = 1'b0;
    end
  end

  wdf_clock_gate u_result_gate (
    .clock(clock),
    .enable(result_enable),
    .scan_enable(scan_enable),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    access_read_data <= result_read_data;
    access_error <= result_error;
  end

endmodule
