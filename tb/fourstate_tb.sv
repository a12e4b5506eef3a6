module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import qe_pkg::*;

  // REGISTERS USED
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ENDPOINT_INDEX = 16'h0010;
  localparam logic [15:0] REG_ENDPOINT_DATA = 16'h0014;
  localparam logic [15:0] REG_ENDPOINT_COMMAND = 16'h0024;
  localparam logic [15:0] REG_QUEUE_INDEX = 16'h0030;
  localparam logic [15:0] REG_QUEUE_DATA = 16'h0034;
  localparam logic [15:0] REG_QUEUE_COMMAND = 16'h003c;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;
  localparam logic [31:0] KEY = 32'h1234_5601;

  // PORTS
  logic db_valid;
  logic db_ready;
  logic [127:0] db_data;
  logic df_valid;
  logic df_ready;
  logic [95:0] df_data;
  logic wr_valid;
  logic wr_ready;
  logic [511:0] wr_data;
  logic [7:0] wr_tag;
  logic cq_valid;
  logic cq_ready;
  logic [63:0] cq_addr;
  logic [255:0] cq_data;
  logic tx_valid;
  logic tx_ready;
  logic [399:0] tx_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [63:0] mem_req_data;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [5:0] mem_rsp_tag;
  logic [127:0] mem_rsp_data;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [5:0] ring_node_id;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  putian_qe dut (
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .df_valid       (df_valid),
    .df_ready       (df_ready),
    .df_data        (df_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_tag         (wr_tag),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_addr        (cq_addr),
    .cq_data        (cq_data),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_data   (mem_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS AND NEIGHBOURS
  // Transfers are judged on the values just before each rising edge, inputs
  // change 0.3 ns after it, and outputs are checked for unknowns then. The
  // host returns every fetch with work requests of one key, the memory
  // controller answers every fill, and the transport engine completes every
  // request.
  int errors;
  int core_edges;
  int ring_edges;
  int requests_sent;
  int records_sent;
  logic [7:0] fetch_tag;
  int fetch_left;
  logic [5:0] fill_tags[$];
  int fill_due[$];
  logic next_mem_rsp_valid;
  logic next_cpl_valid;
  logic [127:0] next_cpl_data;

  initial begin
    clk_core = 0;
    forever begin
      #0.625;
      next_mem_rsp_valid = mem_rsp_valid;
      next_cpl_valid = cpl_valid;
      next_cpl_data = cpl_data;
      if (df_valid === 1'b1 && df_ready) begin
        fetch_tag = df_data[75:68];
        fetch_left = int'(df_data[67:64]);
      end
      if (wr_valid && wr_ready === 1'b1) fetch_left = fetch_left - 1;
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        fill_tags.push_back(mem_req_data[37:32]);
        fill_due.push_back(core_edges + 12);
      end
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        next_mem_rsp_valid = 0;
        void'(fill_tags.pop_front());
        void'(fill_due.pop_front());
      end
      if (!next_mem_rsp_valid && fill_due.size() > 0 && fill_due[0] <= core_edges) next_mem_rsp_valid = 1;
      if (cpl_valid && cpl_ready === 1'b1) next_cpl_valid = 0;
      if (tx_valid === 1'b1 && tx_ready) begin
        requests_sent = requests_sent + 1;
        next_cpl_valid = 1;
        next_cpl_data = {32'd0, 32'd64, 24'd0, 8'd0, 4'd0, tx_data[20:9], 7'd3, tx_data[8:0]};
      end
      if (cq_valid === 1'b1 && cq_ready) records_sent = records_sent + 1;
      clk_core = 1;
      core_edges = core_edges + 1;
      #0.3;
      mem_rsp_valid = next_mem_rsp_valid;
      if (fill_tags.size() > 0) mem_rsp_tag = fill_tags[0];
      cpl_valid = next_cpl_valid;
      cpl_data = next_cpl_data;
      wr_valid = fetch_left > 0;
      wr_tag = fetch_tag;
      check_core();
      #0.325;
      clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #3.1;
    forever begin
      #5.0;
      clk_ring = 1;
      ring_edges = ring_edges + 1;
      #2.0;
      if (ring_edges >= 3 && (^ring_out_valid) === 1'bx) begin
        errors = errors + 1;
        if (errors < 20) $display("ERROR %0t: unknown ring_out_valid", $realtime);
      end
      #3.0;
      clk_ring = 0;
    end
  end

  // No unknown control output from the third edge of the reset on. The
  // reduction is unknown when any bit is, and it stands in for $isunknown,
  // which Icarus gets wrong on a concatenation.
  function automatic void check_core();
    if (core_edges < 3) return;
    if ((^{db_ready, df_valid, wr_ready, cq_valid, tx_valid, cpl_ready, mem_req_valid, mem_rsp_ready}) === 1'bx) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("ERROR %0t: unknown control output: db_ready %b df_valid %b wr_ready %b cq_valid %b tx_valid %b cpl_ready %b mem_req_valid %b mem_rsp_ready %b",
                 $realtime, db_ready, df_valid, wr_ready, cq_valid, tx_valid, cpl_ready, mem_req_valid,
                 mem_rsp_ready);
      end
    end
    if ((^scan_out) === 1'bx) begin
      errors = errors + 1;
      if (errors < 20) $display("ERROR %0t: unknown scan_out %b", $realtime, scan_out);
    end
  endfunction

  // RING ACCESS
  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    for (int attempt = 0; attempt < 100; attempt++) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1;
      ring_in_data = {ring_node_id, 1'b0, 1'b1, 2'd0, 6'(attempt), address, data};
      @(posedge clk_ring);
      #1;
      ring_in_valid = 0;
      for (int waited = 0; waited < 40; waited++) begin
        @(negedge clk_ring);
        if (ring_out_valid === 1'b1 && ring_out_data[57] && ring_out_data[53:48] == 6'(attempt)) begin
          if (ring_out_data[55:54] == 2'd0) return;
          break;
        end
      end
    end
    errors = errors + 1;
    $display("ERROR %0t: ring write %h not done", $realtime, address);
  endtask

  // SEQUENCE
  initial begin
    endpoint_context_t endpoint;
    cq_context_t queue;
    work_request_t request;
    fill_return_t fill;
    doorbell_t doorbell;
    errors = 0;
    core_edges = 0;
    ring_edges = 0;
    requests_sent = 0;
    records_sent = 0;
    fetch_left = 0;
    wr_valid = 0;
    wr_tag = '0;
    fetch_tag = '0;
    db_valid = 0;
    db_data = '0;
    df_ready = 1;
    cq_ready = 1;
    tx_ready = 1;
    cpl_valid = 0;
    cpl_data = '0;
    mem_req_ready = 1;
    mem_rsp_valid = 0;
    mem_rsp_tag = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_node_id = 6'd9;
    rst_core_n = 0;
    rst_ring_n = 0;
    scan_en = 0;
    scan_in = '0;

    fill = '0;
    fill.registered = 1;
    fill.pd = 8'h3c;
    fill.data.rights = 4'hf;
    fill.data.pages = 20'd16;
    fill.data.page_base = 36'h0_1234_5;
    mem_rsp_data = fill;
    request = '0;
    request.header.opcode = OPCODE_SEND;
    request.header.count = 3'd1;
    request.entry[0].key = KEY;
    request.entry[0].offset = 32'h100;
    request.entry[0].length = 32'h40;
    wr_data = request;

    #100;
    rst_ring_n = 1;
    #3.3;
    rst_core_n = 1;
    repeat (300) @(posedge clk_core);

    // one endpoint, one completion queue, enable
    endpoint = '0;
    endpoint.enabled = 1;
    endpoint.send_log_size = 4'd4;
    endpoint.receive_log_size = 4'd4;
    endpoint.cq = 7'd3;
    endpoint.pd = 8'h3c;
    endpoint.send_base = 28'h100;
    endpoint.receive_base = 28'h200;
    ring_write(REG_ENDPOINT_INDEX, 32'd5);
    for (int i = 0; i < 4; i++) ring_write(REG_ENDPOINT_DATA + 16'(4 * i), endpoint[32*i +: 32]);
    ring_write(REG_ENDPOINT_COMMAND, COMMAND_WRITE);
    queue = '0;
    queue.enabled = 1;
    queue.log_size = 4'd4;
    queue.base = 36'h300;
    ring_write(REG_QUEUE_INDEX, 32'd3);
    ring_write(REG_QUEUE_DATA, queue[31:0]);
    ring_write(REG_QUEUE_DATA + 16'd4, queue[63:32]);
    ring_write(REG_QUEUE_COMMAND, COMMAND_WRITE);
    ring_write(REG_CONTROL, 32'd1);

    // three work requests of one key after the drain time: a miss, then hits
    doorbell = '0;
    doorbell.endpoint = 8'd5;
    doorbell.offset = DOORBELL_SEND;
    doorbell.index = 16'd3;
    @(posedge clk_core);
    #0.3;
    db_valid = 1;
    db_data = doorbell;
    do begin
      @(negedge clk_core);
    end while (db_ready !== 1'b1);
    @(posedge clk_core);
    #0.3;
    db_valid = 0;
    repeat (4800) @(posedge clk_core);

    if (requests_sent != 3 || records_sent != 3) begin
      errors = errors + 1;
      $display("ERROR: %0d requests sent east and %0d records west, 3 of each expected", requests_sent, records_sent);
    end
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
