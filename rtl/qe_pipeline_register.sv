// Pipeline stage with a reset valid bit and free-running data.
module qe_pipeline_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data is qualified by out_valid, so it needs no reset.
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
