// Behavioural model of the fakeram_256x128 macro, from its LEF pins and Liberty timing.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];

  // The kit's model ORs write data into the word; the macro replaces it.
  // A read returns the word as it was before a write in the same cycle.
  // The output is unknown after a cycle without a read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
