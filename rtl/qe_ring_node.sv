// Register ring node: answers the requests addressed to this block.
module qe_ring_node
  import qe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        core_ready,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [5:0]  ring_node_id,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [1:0]  bridge_status,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_WAIT,
    ACCESS_FINISH
  } access_state_t;

  access_state_t state;
  logic [1:0] response_status;
  logic [5:0] request_sequence;
  logic [31:0] request_data;                 // write data, replaced by read data

  // SYNCHRONIZERS
  // Neither is cleared by the ring reset: both levels stay true through it,
  // so the first access after a ring reset sees the core as it is.
  logic core_ready_synchronized;
  logic acknowledge_synchronized;

  qe_sync u_core_ready_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_ready),
    .data_out (core_ready_synchronized)
  );

  qe_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_synchronized)
  );

  // INCOMING FLIT
  ring_flit_t incoming;
  logic addressed;
  logic take;
  logic refuse;
  logic send_response;

  assign incoming = ring_in_data;
  assign addressed = ring_in_valid & ~incoming.response & (incoming.node == ring_node_id);
  assign take = addressed & core_ready_synchronized & (state == ACCESS_IDLE);
  assign refuse = addressed & ~take;
  assign send_response = (state == ACCESS_FINISH) & ~ring_in_valid;

  // ANSWERS
  ring_flit_t refusal;
  ring_flit_t response;

  always_comb begin
    refusal = incoming;
    refusal.response = 1'b1;
    refusal.status = core_ready_synchronized ? RING_BUSY : RING_CORE_RESET;
  end

  always_comb begin
    response.node = ring_node_id;
    response.response = 1'b1;
    response.write = bridge_write;
    response.status = response_status;
    response.address = bridge_address;
    response.data = request_data;
    response.serial = request_sequence;
  end

  // RING OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~take) | send_response;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      ring_out_data <= refusal;
    end else if (send_response) begin
      ring_out_data <= response;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ACCESS
  // The node is free again once its response has left. A new bridge request
  // then waits in ACCESS_START until the previous acknowledge, possibly cut
  // short by a ring reset, has been seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ACCESS_IDLE;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (take) begin
            state <= ACCESS_START;
          end
        end
        ACCESS_START: begin
          if (~core_ready_synchronized) begin
            state <= ACCESS_FINISH;
          end else if (~acknowledge_synchronized) begin
            state <= ACCESS_WAIT;
            bridge_request <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (~core_ready_synchronized | acknowledge_synchronized) begin
            state <= ACCESS_FINISH;
            bridge_request <= 1'b0;
          end
        end
        ACCESS_FINISH: begin
          if (send_response) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST AND RESPONSE
  always_ff @(posedge clk) begin
    if (take) begin
      bridge_write <= incoming.write;
      bridge_address <= incoming.address;
      request_sequence <= incoming.serial;
      request_data <= incoming.data;
    end

    if ((state == ACCESS_START) | (state == ACCESS_WAIT)) begin
      if (~core_ready_synchronized) begin
        response_status <= RING_CORE_RESET;
      end else if ((state == ACCESS_WAIT) & acknowledge_synchronized) begin
        response_status <= bridge_status;
        if (~bridge_write) begin
          request_data <= bridge_read_data;
        end
      end
    end
  end

  assign bridge_write_data = request_data;

endmodule
