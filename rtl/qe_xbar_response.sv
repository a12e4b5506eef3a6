// Bank-to-lane response crossbar into the lane result registers.
module qe_xbar_response
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [LANES-1:0][BANKS-1:0]           lane_select,   // one-hot bank of each valid lane
  input  logic [BANKS-1:0][LANES-1:0]           bank_hit,
  input  logic [BANKS-1:0][LANES-1:0][PD_BITS-1:0] bank_pd,
  input  logic [BANKS-1:0][LANES-1:0][63:0]     bank_data,
  output logic [LANES-1:0]                      result_valid,
  output logic [LANES-1:0]                      result_hit,
  output logic [LANES-1:0][PD_BITS-1:0]         result_pd,
  output logic [LANES-1:0][63:0]                result_data
);

  // BANK MUX
  // An AND-OR of the one-hot select, so an idle lane takes zero everywhere.
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_hit;
  logic [LANES-1:0][PD_BITS-1:0] next_pd;
  logic [LANES-1:0][63:0] next_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0] hit_terms;
    logic [BANKS-1:0][PD_BITS-1:0] pd_terms;
    logic [BANKS-1:0][63:0] data_terms;
    logic [PD_BITS-1:0] pd;
    logic [63:0] data;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign hit_terms[b] = lane_select[l][b] & bank_hit[b][l];
      assign pd_terms[b] = {PD_BITS{lane_select[l][b]}} & bank_pd[b][l];
      assign data_terms[b] = {64{lane_select[l][b]}} & bank_data[b][l];
    end

    always_comb begin
      pd = '0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        pd = pd | pd_terms[b];
        data = data | data_terms[b];
      end
    end

    assign next_valid[l] = |lane_select[l];
    assign next_hit[l] = |hit_terms;
    assign next_pd[l] = pd;
    assign next_data[l] = data;
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
      result_hit <= '0;
    end else begin
      result_valid <= next_valid;
      result_hit <= next_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_pd <= next_pd;
    result_data <= next_data;
  end

endmodule
