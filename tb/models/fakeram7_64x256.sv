// Simulation model of the fakeram7_64x256 macro, pins as in its LEF and Liberty
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Read data is registered on the clock edge and is unknown after a cycle without ce_in.
  // A write replaces the row and the same edge reads its old contents.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
