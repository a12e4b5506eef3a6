// Core registers reached over the ring: control, status, context access and event counters.
module qe_registers
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         sweep_done,
  input  logic         drain_active,
  input  logic         bridge_request,
  input  logic         bridge_write,
  input  logic [15:0]  bridge_address,
  input  logic [31:0]  bridge_write_data,
  output logic         bridge_acknowledge,
  output logic [1:0]   bridge_status,
  output logic [31:0]  bridge_read_data,
  output logic         enable,
  output logic         ctx_request_valid,
  input  logic         ctx_request_ready,
  output logic         ctx_request_write,
  output logic [7:0]   ctx_request_endpoint,
  output logic [127:0] ctx_request_data,
  input  logic         ctx_response_valid,
  input  logic [127:0] ctx_response_data,
  output logic         cq_request_valid,
  input  logic         cq_request_ready,
  output logic         cq_request_write,
  output logic [6:0]   cq_request_cq,
  output logic [63:0]  cq_request_data,
  input  logic         cq_response_valid,
  input  logic [63:0]  cq_response_data,
  output logic         invalidate_valid,
  input  logic         invalidate_ready,
  output logic [31:0]  invalidate_key,
  input  logic         invalidate_done,
  input  logic [3:0]   doorbell_events,
  input  logic [7:0]   request_events,
  input  logic [3:0]   completion_events
);

  localparam logic [31:0] IDENTIFICATION = 32'h5145_0001;
  localparam logic [31:0] COMMAND_READ = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_IDENTIFICATION = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ENDPOINT_INDEX = 16'h0010;
  localparam logic [15:0] ADDRESS_ENDPOINT_DATA0 = 16'h0014;
  localparam logic [15:0] ADDRESS_ENDPOINT_DATA1 = 16'h0018;
  localparam logic [15:0] ADDRESS_ENDPOINT_DATA2 = 16'h001c;
  localparam logic [15:0] ADDRESS_ENDPOINT_DATA3 = 16'h0020;
  localparam logic [15:0] ADDRESS_ENDPOINT_COMMAND = 16'h0024;
  localparam logic [15:0] ADDRESS_QUEUE_INDEX = 16'h0030;
  localparam logic [15:0] ADDRESS_QUEUE_DATA0 = 16'h0034;
  localparam logic [15:0] ADDRESS_QUEUE_DATA1 = 16'h0038;
  localparam logic [15:0] ADDRESS_QUEUE_COMMAND = 16'h003c;
  localparam logic [15:0] ADDRESS_INVALIDATE_KEY = 16'h0040;

  typedef enum logic [1:0] {
    OPERATION_IDLE,
    OPERATION_ENDPOINT,
    OPERATION_QUEUE,
    OPERATION_INVALIDATE
  } operation_t;

  // BRIDGE
  logic access_start;
  logic access_abandon;
  logic access_done;

  qe_register_bridge u_bridge (
    .clk                (clk),
    .reset              (reset),
    .sweep_done         (sweep_done),
    .bridge_request     (bridge_request),
    .bridge_acknowledge (bridge_acknowledge),
    .access_start       (access_start),
    .access_abandon     (access_abandon),
    .access_done        (access_done)
  );

  // STATE
  logic [7:0] endpoint_index;
  logic [3:0][31:0] endpoint_data;
  logic [6:0] queue_index;
  logic [1:0][31:0] queue_data;
  logic [15:0][31:0] event_count;
  operation_t operation;
  logic operation_waiting;                   // the access in flight waits for it
  logic operation_complete;
  logic invalidating;

  assign invalidating = operation == OPERATION_INVALIDATE;

  // READ MAP
  logic [31:0] read_value;
  logic readable;

  always_comb begin
    read_value = '0;
    readable = 1'b1;
    case (bridge_address)
      ADDRESS_IDENTIFICATION: read_value = IDENTIFICATION;
      ADDRESS_CONTROL:        read_value = {31'd0, enable};
      ADDRESS_STATUS:         read_value = {29'd0, invalidating, drain_active, sweep_done};
      ADDRESS_ENDPOINT_INDEX: read_value = {24'd0, endpoint_index};
      ADDRESS_ENDPOINT_DATA0: read_value = endpoint_data[0];
      ADDRESS_ENDPOINT_DATA1: read_value = endpoint_data[1];
      ADDRESS_ENDPOINT_DATA2: read_value = endpoint_data[2];
      ADDRESS_ENDPOINT_DATA3: read_value = endpoint_data[3];
      ADDRESS_QUEUE_INDEX:    read_value = {25'd0, queue_index};
      ADDRESS_QUEUE_DATA0:    read_value = queue_data[0];
      ADDRESS_QUEUE_DATA1:    read_value = queue_data[1];
      ADDRESS_INVALIDATE_KEY: read_value = invalidate_key;
      16'h0100:               read_value = event_count[0];
      16'h0104:               read_value = event_count[1];
      16'h0108:               read_value = event_count[2];
      16'h010c:               read_value = event_count[3];
      16'h0110:               read_value = event_count[4];
      16'h0114:               read_value = event_count[5];
      16'h0118:               read_value = event_count[6];
      16'h011c:               read_value = event_count[7];
      16'h0120:               read_value = event_count[8];
      16'h0124:               read_value = event_count[9];
      16'h0128:               read_value = event_count[10];
      16'h012c:               read_value = event_count[11];
      16'h0130:               read_value = event_count[12];
      16'h0134:               read_value = event_count[13];
      16'h0138:               read_value = event_count[14];
      16'h013c:               read_value = event_count[15];
      default:                readable = 1'b0;
    endcase
  end

  // WRITE MAP
  logic writable;
  logic write_performed;
  logic command_valid;
  logic start_endpoint;
  logic start_queue;
  logic start_invalidate;
  logic start_operation;

  always_comb begin
    case (bridge_address)
      ADDRESS_CONTROL,
      ADDRESS_ENDPOINT_INDEX,
      ADDRESS_ENDPOINT_DATA0,
      ADDRESS_ENDPOINT_DATA1,
      ADDRESS_ENDPOINT_DATA2,
      ADDRESS_ENDPOINT_DATA3,
      ADDRESS_ENDPOINT_COMMAND,
      ADDRESS_QUEUE_INDEX,
      ADDRESS_QUEUE_DATA0,
      ADDRESS_QUEUE_DATA1,
      ADDRESS_QUEUE_COMMAND,
      ADDRESS_INVALIDATE_KEY: writable = 1'b1;
      default:                writable = 1'b0;
    endcase
  end

  assign write_performed = access_start & bridge_write & writable & (operation == OPERATION_IDLE);
  assign command_valid = (bridge_write_data == COMMAND_READ) | (bridge_write_data == COMMAND_WRITE);
  assign start_endpoint = write_performed & (bridge_address == ADDRESS_ENDPOINT_COMMAND) & command_valid;
  assign start_queue = write_performed & (bridge_address == ADDRESS_QUEUE_COMMAND) & command_valid;
  assign start_invalidate = write_performed & (bridge_address == ADDRESS_INVALIDATE_KEY);
  assign start_operation = start_endpoint | start_queue | start_invalidate;

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      endpoint_index <= '0;
      endpoint_data <= '0;
      queue_index <= '0;
      queue_data <= '0;
      invalidate_key <= '0;
    end else begin
      if (write_performed) begin
        case (bridge_address)
          ADDRESS_CONTROL:        enable <= bridge_write_data[0];
          ADDRESS_ENDPOINT_INDEX: endpoint_index <= bridge_write_data[7:0];
          ADDRESS_ENDPOINT_DATA0: endpoint_data[0] <= bridge_write_data;
          ADDRESS_ENDPOINT_DATA1: endpoint_data[1] <= bridge_write_data;
          ADDRESS_ENDPOINT_DATA2: endpoint_data[2] <= bridge_write_data;
          ADDRESS_ENDPOINT_DATA3: endpoint_data[3] <= bridge_write_data;
          ADDRESS_QUEUE_INDEX:    queue_index <= bridge_write_data[6:0];
          ADDRESS_QUEUE_DATA0:    queue_data[0] <= bridge_write_data;
          ADDRESS_QUEUE_DATA1:    queue_data[1] <= bridge_write_data;
          ADDRESS_INVALIDATE_KEY: invalidate_key <= bridge_write_data;
          default:                ;
        endcase
      end
      if ((operation == OPERATION_ENDPOINT) & ctx_response_valid & ~ctx_request_write) begin
        endpoint_data <= ctx_response_data;
      end
      if ((operation == OPERATION_QUEUE) & cq_response_valid & ~cq_request_write) begin
        queue_data <= cq_response_data;
      end
    end
  end

  assign ctx_request_endpoint = endpoint_index;
  assign ctx_request_data = endpoint_data;
  assign cq_request_cq = queue_index;
  assign cq_request_data = queue_data;

  // OPERATIONS
  // An operation always runs to its end. If the ring drops the access first,
  // the operation finishes unseen and writes answer BUSY until then.
  always_comb begin
    case (operation)
      OPERATION_ENDPOINT:   operation_complete = ctx_response_valid;
      OPERATION_QUEUE:      operation_complete = cq_response_valid;
      OPERATION_INVALIDATE: operation_complete = invalidate_done;
      default:              operation_complete = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operation <= OPERATION_IDLE;
      operation_waiting <= 1'b0;
      ctx_request_valid <= 1'b0;
      cq_request_valid <= 1'b0;
      invalidate_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start & ~start_operation) | (operation_complete & operation_waiting & ~access_abandon);

      if (ctx_request_ready) begin
        ctx_request_valid <= 1'b0;
      end
      if (cq_request_ready) begin
        cq_request_valid <= 1'b0;
      end
      if (invalidate_ready) begin
        invalidate_valid <= 1'b0;
      end
      if (operation_complete) begin
        operation <= OPERATION_IDLE;
      end
      if (operation_complete | access_abandon) begin
        operation_waiting <= 1'b0;
      end

      if (start_endpoint) begin
        operation <= OPERATION_ENDPOINT;
        ctx_request_valid <= 1'b1;
      end
      if (start_queue) begin
        operation <= OPERATION_QUEUE;
        cq_request_valid <= 1'b1;
      end
      if (start_invalidate) begin
        operation <= OPERATION_INVALIDATE;
        invalidate_valid <= 1'b1;
      end
      if (start_operation) begin
        operation_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_endpoint) begin
      ctx_request_write <= bridge_write_data == COMMAND_WRITE;
    end
    if (start_queue) begin
      cq_request_write <= bridge_write_data == COMMAND_WRITE;
    end
  end

  // ACCESS RESULT
  // Held while the acknowledge is high. Not reset, so a core reset that
  // meets a raised acknowledge cannot change what the ring node samples.
  always_ff @(posedge clk) begin
    if (access_start) begin
      bridge_read_data <= read_value;
      if (bridge_write ? ~writable : ~readable) begin
        bridge_status <= RING_BAD_ADDRESS;
      end else if (bridge_write & (operation != OPERATION_IDLE)) begin
        bridge_status <= RING_BUSY;
      end else begin
        bridge_status <= RING_OK;
      end
    end
  end

  // EVENT COUNTERS
  logic [15:0] events;

  assign events = {completion_events, request_events, doorbell_events};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (events[i]) begin
          event_count[i] <= event_count[i] + 32'd1;
        end
      end
    end
  end

endmodule
