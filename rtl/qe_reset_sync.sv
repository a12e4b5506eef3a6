// Reset synchronizer: asserts at once, releases after two edges of its clock.
module qe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset = ~second_stage;

endmodule
