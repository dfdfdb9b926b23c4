// APB bridge: the apb_clk half and the core_clk half with the wires that cross between them
module wdf_apb_bridge (
  input  logic        apb_clock,
  input  logic        apb_reset,
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        scan_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        access_start,
  output logic        access_abort,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_toggle;

  wdf_apb_slave u_slave (
    .clock(apb_clock),
    .reset(apb_reset),
    .scan_enable(scan_enable),
    .core_reset(core_reset),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_read_data(access_read_data),
    .response_error(access_error)
  );

  wdf_apb_core u_core (
    .clock(core_clock),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .apb_reset(apb_reset),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge_toggle(acknowledge_toggle),
    .access_start(access_start),
    .access_abort(access_abort),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done)
  );

endmodule
