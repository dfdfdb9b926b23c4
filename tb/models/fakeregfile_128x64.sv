// Simulation model of the fakeregfile_128x64 macro, pins as in its LEF and Liberty
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if ($isunknown(waddr_in)) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if ($isunknown(wen_in)) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read port
  // The Liberty times rdata_out from the rising edge of rclk (a rising_edge arc, 218 ps) and
  // checks raddr_in and ren_in against it, so the read is synchronous like fakeram's: data
  // registered on the edge, unknown after an edge without ren_in. A read and a write of the
  // same row on one edge return the old row.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
