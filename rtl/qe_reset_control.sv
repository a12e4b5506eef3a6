// Reset synchronizers and the plain reset stages of both clock domains.
module qe_reset_control (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  output logic core_reset,
  output logic port_reset,
  output logic ring_reset
);

  // CORE DOMAIN
  logic core_reset_synchronized;

  qe_reset_sync u_core_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset_synchronized)
  );

  always_ff @(posedge clk_core) begin
    port_reset <= core_reset_synchronized;
    core_reset <= port_reset;
  end

  // RING DOMAIN
  // Two plain stages here too, so ring_reset only changes at a clk_ring edge
  // and the first stage absorbs the asynchronous assertion.
  logic ring_reset_synchronized;
  logic ring_reset_first;

  qe_reset_sync u_ring_sync (
    .clk     (clk_ring),
    .reset_n (rst_ring_n),
    .reset   (ring_reset_synchronized)
  );

  always_ff @(posedge clk_ring) begin
    ring_reset_first <= ring_reset_synchronized;
    ring_reset <= ring_reset_first;
  end

endmodule
