// Simulation model of the fakeram_256x128 macro, pins as in its LEF and Liberty
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // The kit's behavioural model ORs a write into the old row; the macro replaces it. Read data
  // is registered on the clock edge and unknown after a cycle without ce_in, and a write
  // returns the old row.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++) begin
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
