// Round-robin choice of one request, starting after the grant taken before the last one.
module qe_round_robin #(
  parameter int INDEX_BITS = 7
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [(1 << INDEX_BITS)-1:0] request,
  input  logic                         advance,     // a grant was registered at the last edge
  input  logic [INDEX_BITS-1:0]        last_index,  // that grant, from its register
  output logic                         grant_valid,
  output logic [INDEX_BITS-1:0]        grant_index
);

  localparam int WIDTH = 1 << INDEX_BITS;

  // The priority mask is a register loaded from the registered grant, so the search
  // starts from a register and the mask decode is off the grant path. The start point
  // trails by one grant, so a queue can win twice in a row before the others get a turn.
  logic [WIDTH-1:0] above_last;
  logic upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lowest_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (advance) begin
      for (int position = 0; position < WIDTH; position++) begin
        above_last[position] <= INDEX_BITS'(position) > last_index;
      end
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

endmodule
