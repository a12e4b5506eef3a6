// User-level queue engine of one 400GbE port.
module putian_qe #(
  parameter int LANES = 4
) (
  // WEST: DOORBELLS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [127:0] db_data,

  // WEST: DESCRIPTOR FETCH
  output logic         df_valid,
  input  logic         df_ready,
  output logic [95:0]  df_data,

  // WEST: WORK REQUESTS
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic [7:0]   wr_tag,

  // WEST: COMPLETION RECORDS
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_addr,
  output logic [255:0] cq_data,

  // EAST: TRANSLATED REQUESTS
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [399:0] tx_data,

  // EAST: COMPLETIONS
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,

  // NORTH: CONTEXT MEMORY
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_data,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [5:0]   mem_rsp_tag,
  input  logic [127:0] mem_rsp_data,

  // SOUTH: REGISTER RING
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // SOUTH: CLOCKS, RESETS, SCAN
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS AND INITIALIZATION
  logic core_reset;
  logic port_reset;
  logic ring_reset;
  logic init_active;
  logic [7:0] init_index;
  logic drain_active;
  logic sweep_done;

  qe_reset_control u_reset (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .core_reset   (core_reset),
    .port_reset   (port_reset),
    .ring_reset   (ring_reset)
  );

  qe_init_control u_init (
    .clk          (clk_core),
    .reset        (core_reset),
    .init_active  (init_active),
    .init_index   (init_index),
    .drain_active (drain_active),
    .sweep_done   (sweep_done)
  );

  // REGISTER RING AND REGISTERS
  logic bridge_request;
  logic bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic bridge_acknowledge;
  logic [1:0] bridge_status;
  logic [31:0] bridge_read_data;

  logic enable;
  logic ctx_request_valid;
  logic ctx_request_ready;
  logic ctx_request_write;
  logic [7:0] ctx_request_endpoint;
  logic [127:0] ctx_request_data;
  logic ctx_response_valid;
  logic [127:0] ctx_response_data;
  logic cq_request_valid;
  logic cq_request_ready;
  logic cq_request_write;
  logic [6:0] cq_request_cq;
  logic [63:0] cq_request_data;
  logic cq_response_valid;
  logic [63:0] cq_response_data;
  logic invalidate_valid;
  logic invalidate_ready;
  logic [31:0] invalidate_key;
  logic invalidate_done;
  logic [3:0] doorbell_events;
  logic [7:0] request_events;
  logic [3:0] completion_events;

  qe_ring_node u_ring (
    .clk                (clk_ring),
    .reset              (ring_reset),
    .core_ready         (sweep_done),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_status      (bridge_status),
    .bridge_read_data   (bridge_read_data)
  );

  qe_registers u_registers (
    .clk                  (clk_core),
    .reset                (core_reset),
    .sweep_done           (sweep_done),
    .drain_active         (drain_active),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_write_data    (bridge_write_data),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_status        (bridge_status),
    .bridge_read_data     (bridge_read_data),
    .enable               (enable),
    .ctx_request_valid    (ctx_request_valid),
    .ctx_request_ready    (ctx_request_ready),
    .ctx_request_write    (ctx_request_write),
    .ctx_request_endpoint (ctx_request_endpoint),
    .ctx_request_data     (ctx_request_data),
    .ctx_response_valid   (ctx_response_valid),
    .ctx_response_data    (ctx_response_data),
    .cq_request_valid     (cq_request_valid),
    .cq_request_ready     (cq_request_ready),
    .cq_request_write     (cq_request_write),
    .cq_request_cq        (cq_request_cq),
    .cq_request_data      (cq_request_data),
    .cq_response_valid    (cq_response_valid),
    .cq_response_data     (cq_response_data),
    .invalidate_valid     (invalidate_valid),
    .invalidate_ready     (invalidate_ready),
    .invalidate_key       (invalidate_key),
    .invalidate_done      (invalidate_done),
    .doorbell_events      (doorbell_events),
    .request_events       (request_events),
    .completion_events    (completion_events)
  );

  // DOORBELLS AND DESCRIPTOR FETCH
  logic fetch_valid;
  logic [7:0] fetch_tag;
  logic [8:0] fetch_wq;
  logic [7:0] fetch_pd;
  logic [11:0] fetch_index;
  logic fetch_consume;
  logic rewind_valid;
  logic rewind_ready;
  logic [8:0] rewind_wq;
  logic [11:0] rewind_index;
  logic consumer_valid;
  logic [6:0] consumer_cq;
  logic [11:0] consumer_index;

  qe_doorbell u_doorbell (
    .clk                  (clk_core),
    .reset                (core_reset),
    .port_reset           (port_reset),
    .test_enable          (scan_en),
    .init_active          (init_active),
    .init_index           (init_index),
    .drain_active         (drain_active),
    .enable               (enable),
    .db_valid             (db_valid),
    .db_ready             (db_ready),
    .db_data              (db_data),
    .df_valid             (df_valid),
    .df_ready             (df_ready),
    .df_data              (df_data),
    .fetch_valid          (fetch_valid),
    .fetch_tag            (fetch_tag),
    .fetch_wq             (fetch_wq),
    .fetch_pd             (fetch_pd),
    .fetch_index          (fetch_index),
    .fetch_consume        (fetch_consume),
    .rewind_valid         (rewind_valid),
    .rewind_ready         (rewind_ready),
    .rewind_wq            (rewind_wq),
    .rewind_index         (rewind_index),
    .consumer_valid       (consumer_valid),
    .consumer_cq          (consumer_cq),
    .consumer_index       (consumer_index),
    .ctx_request_valid    (ctx_request_valid),
    .ctx_request_ready    (ctx_request_ready),
    .ctx_request_write    (ctx_request_write),
    .ctx_request_endpoint (ctx_request_endpoint),
    .ctx_request_data     (ctx_request_data),
    .ctx_response_valid   (ctx_response_valid),
    .ctx_response_data    (ctx_response_data),
    .doorbell_events      (doorbell_events)
  );

  // WORK REQUEST PATH
  qe_work_path #(
    .LANES (LANES)
  ) u_work (
    .clk              (clk_core),
    .reset            (core_reset),
    .port_reset       (port_reset),
    .test_enable      (scan_en),
    .init_active      (init_active),
    .init_index       (init_index),
    .drain_active     (drain_active),
    .sweep_done       (sweep_done),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .wr_tag           (wr_tag),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_data     (mem_req_data),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_tag      (mem_rsp_tag),
    .mem_rsp_data     (mem_rsp_data),
    .fetch_valid      (fetch_valid),
    .fetch_tag        (fetch_tag),
    .fetch_wq         (fetch_wq),
    .fetch_pd         (fetch_pd),
    .fetch_index      (fetch_index),
    .fetch_consume    (fetch_consume),
    .rewind_valid     (rewind_valid),
    .rewind_ready     (rewind_ready),
    .rewind_wq        (rewind_wq),
    .rewind_index     (rewind_index),
    .invalidate_valid (invalidate_valid),
    .invalidate_ready (invalidate_ready),
    .invalidate_key   (invalidate_key),
    .invalidate_done  (invalidate_done),
    .request_events   (request_events)
  );

  // COMPLETION MERGE
  qe_completion_merge u_completion (
    .clk               (clk_core),
    .reset             (core_reset),
    .port_reset        (port_reset),
    .test_enable       (scan_en),
    .init_active       (init_active),
    .init_index        (init_index),
    .enable            (enable),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .cq_valid          (cq_valid),
    .cq_ready          (cq_ready),
    .cq_addr           (cq_addr),
    .cq_data           (cq_data),
    .consumer_valid    (consumer_valid),
    .consumer_cq       (consumer_cq),
    .consumer_index    (consumer_index),
    .cq_request_valid  (cq_request_valid),
    .cq_request_ready  (cq_request_ready),
    .cq_request_write  (cq_request_write),
    .cq_request_cq     (cq_request_cq),
    .cq_request_data   (cq_request_data),
    .cq_response_valid (cq_response_valid),
    .cq_response_data  (cq_response_data),
    .completion_events (completion_events)
  );

  // SCAN
  // Chains are stitched after synthesis; the outputs stay low until then.
  assign scan_out = '0;

endmodule
