// Round-robin choice of one request, starting after the last one granted.
module qe_round_robin #(
  parameter int INDEX_BITS = 7
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [(1 << INDEX_BITS)-1:0] request,
  input  logic                         advance,     // the grant is taken
  output logic                         grant_valid,
  output logic [INDEX_BITS-1:0]        grant_index
);

  localparam int WIDTH = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0] last_grant;
  logic [WIDTH-1:0] above_last;
  logic upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lowest_index;

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      above_last[position] = INDEX_BITS'(position) > last_grant;
    end
  end

  qe_find_first #(
    .INDEX_BITS (INDEX_BITS)
  ) u_upper (
    .vector (request & above_last),
    .found  (upper_found),
    .index  (upper_index)
  );

  qe_find_first #(
    .INDEX_BITS (INDEX_BITS)
  ) u_lowest (
    .vector (request),
    .found  (grant_valid),
    .index  (lowest_index)
  );

  assign grant_index = upper_found ? upper_index : lowest_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '1;
    end else if (advance && grant_valid) begin
      last_grant <= grant_index;
    end
  end

endmodule
