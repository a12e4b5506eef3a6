// Free slots of the completion buffer, with the next slot to fill chosen a cycle ahead.
module qe_slot_allocator #(
  parameter int INDEX_BITS = 7
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  allocate,        // the offered slot is taken
  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_slot,
  output logic                  slot_valid,
  output logic [INDEX_BITS-1:0] slot,
  output logic                  buffer_full      // no slot offered and none free behind it
);

  localparam int WIDTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0] free_map;
  logic first_found;
  logic [INDEX_BITS-1:0] first_free;
  logic take;
  logic [WIDTH-1:0] taken_map;
  logic [WIDTH-1:0] released_map;

  qe_find_first #(
    .INDEX_BITS (INDEX_BITS)
  ) u_first (
    .vector (free_map),
    .found  (first_found),
    .index  (first_free)
  );

  assign take = (!slot_valid || allocate) && first_found;
  assign taken_map = take ? WIDTH'(1) << first_free : '0;
  assign released_map = release_valid ? WIDTH'(1) << release_slot : '0;
  assign buffer_full = !slot_valid && !first_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      slot_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~taken_map) | released_map;
      if (take) begin
        slot_valid <= 1'b1;
      end else if (allocate) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= first_free;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !release_valid || !free_map[release_slot]);
  assert property (@(posedge clk) disable iff (reset) !release_valid || !slot_valid || slot != release_slot);
  assert property (@(posedge clk) disable iff (reset) !allocate || slot_valid);

endmodule
