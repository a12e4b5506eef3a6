// Lane-to-bank request crossbar that drives each bank's set from the lanes asking it.
module qe_xbar_request
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0]                lookup_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]  lookup_key,
  output logic [BANKS-1:0][LANES-1:0]     bank_lanes,   // lanes asking each bank
  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS-1:0][7:0]           bank_set
);

  // LANE SELECTS AND SET MUX
  // Lanes asking one bank always ask one set, so the selected sets are ORed.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0][7:0] set_terms;
    logic [7:0] set;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_lanes[b][l] = lookup_valid[l] & (key_bank(lookup_key[l]) == 2'(b));
      assign set_terms[l] = {8{bank_lanes[b][l]}} & key_set(lookup_key[l]);
    end

    always_comb begin
      set = '0;
      for (int l = 0; l < LANES; l++) begin
        set = set | set_terms[l];
      end
    end

    assign bank_read[b] = |bank_lanes[b];
    assign bank_set[b] = set;
  end

endmodule
