// Lane register file: 121 words of 32 flip-flops, each word behind its own clock gate, with one
// write port and three read ports. Each read port reaches only the regions that the decoder
// assigns to it, and the words also leave the module whole for the few fixed regions that the
// lane reads beside the ports (port voltages, updates, Jacobian entries).
module wdf_register_file
  import wdf_program_pkg::*;
(
  input  logic                             clock,
  input  logic                             scan_enable,
  input  logic                             write_enable,
  input  logic [6:0]                       write_address,
  input  logic [31:0]                      write_data,
  input  logic [2:0][6:0]                  read_address,
  output logic [2:0][31:0]                 read_data,
  output logic [REGISTER_WORDS-1:0][31:0]  words
);

  for (genvar index = 0; index < REGISTER_WORDS; index++) begin : word
    logic word_clock;
    logic [31:0] value;

    wdf_clock_gate u_gate (
      .clock(clock),
      .enable(write_enable && write_address == 7'(index)),
      .scan_enable(scan_enable),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= write_data;
    end

    assign words[index] = value;
  end

  // Regions of each read port
  function automatic logic [127:0] region(input logic [6:0] base, input int size);
    return ((128'd1 << size) - 128'd1) << base;
  endfunction

  localparam logic [2:0][127:0] PORT_WORDS = {
    region(BASE_J, 16) | region(BASE_F, 4) | region(BASE_G, 4) | region(BASE_C, 4),
    region(BASE_U + 7'd8, 24) | region(BASE_M, 24) | region(BASE_J, 16) | region(BASE_RH, 8)
      | region(BASE_FY, 4) | region(BASE_I, 4) | region(BASE_A, 4) | region(BASE_E, 1),
    region(BASE_U, 32) | region(BASE_N, 16) | region(BASE_J, 16) | region(BASE_V, 4) | region(BASE_F, 4)
      | region(BASE_FY, 4) | region(BASE_A, 4) | region(BASE_Y, 4)
  };

  // One-hot selection, an OR of the selected words
  for (genvar port = 0; port < 3; port++) begin : read
    always_comb begin
      read_data[port] = '0;
      for (int index = 0; index < REGISTER_WORDS; index++) begin
        if (PORT_WORDS[port][index] && read_address[port] == 7'(index)) begin
          read_data[port] = read_data[port] | words[index];
        end
      end
    end
  end

endmodule
