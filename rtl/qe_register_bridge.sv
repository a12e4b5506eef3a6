// Core side of the four-phase register bridge from the ring node.
module qe_register_bridge (
  input  logic clk,
  input  logic reset,
  input  logic sweep_done,
  input  logic bridge_request,
  output logic bridge_acknowledge,
  output logic access_start,               // one cycle, bridge payload valid
  output logic access_abandon,             // the ring dropped the request first
  input  logic access_done
);

  typedef enum logic [1:0] {
    BRIDGE_WAIT_LOW,
    BRIDGE_IDLE,
    BRIDGE_BUSY,
    BRIDGE_ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic request_synchronized;

  qe_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (bridge_request),
    .data_out (request_synchronized)
  );

  assign access_start = (state == BRIDGE_IDLE) & request_synchronized;
  assign access_abandon = (state == BRIDGE_BUSY) & ~request_synchronized;

  // HANDSHAKE
  // After a core reset a request is served only once it has been seen low
  // with the sweep done, so a request raised before the reset is never served.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BRIDGE_WAIT_LOW;
      bridge_acknowledge <= 1'b0;
    end else begin
      case (state)
        BRIDGE_WAIT_LOW: begin
          if (sweep_done & ~request_synchronized) begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_IDLE: begin
          if (request_synchronized) begin
            state <= BRIDGE_BUSY;
          end
        end
        BRIDGE_BUSY: begin
          if (~request_synchronized) begin
            state <= BRIDGE_IDLE;
          end else if (access_done) begin
            state <= BRIDGE_ACKNOWLEDGE;
            bridge_acknowledge <= 1'b1;
          end
        end
        BRIDGE_ACKNOWLEDGE: begin
          if (~request_synchronized) begin
            state <= BRIDGE_IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
