// Sizes, field layouts and codes shared by the queue engine's units.
package qe_pkg;

  // SIZES
  localparam int ENDPOINTS = 256;
  localparam int EP_BITS = 8;
  localparam int WQ_BITS = 9;                // {endpoint, receive}
  localparam int INDEX_BITS = 12;
  localparam int PD_BITS = 8;
  localparam int CQ_COUNT = 128;
  localparam int CQ_BITS = 7;
  localparam int KEY_BITS = 32;
  localparam int ENTRIES = 4;                // scatter-gather entries per work request
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int TAG_BITS = 22;
  localparam int FETCH_SLOTS = 32;
  localparam int FETCH_MAX = 8;              // work requests per fetch
  localparam int MISS_SLOTS = 8;
  localparam int MISS_PER_WQ = 2;
  localparam int GATE_SLOTS = 8;
  localparam int CPL_SLOTS = 128;
  localparam int INIT_CYCLES = 256;
  localparam int DRAIN_CYCLES = 4096;
  localparam int PAGE_BITS = 36;             // physical page number, address [47:12]
  localparam int REGION_BITS = 20;           // region length in 4 KB pages
  localparam int HOST_PAGE_BITS = 28;        // host queue base, address [39:12]
  localparam int CQ_PAGE_BITS = 36;

  // RIGHTS
  localparam int RIGHT_LOCAL_READ = 0;
  localparam int RIGHT_LOCAL_WRITE = 1;
  localparam int RIGHT_REMOTE_READ = 2;
  localparam int RIGHT_REMOTE_WRITE = 3;

  // STATUS CODES ON TX_DATA
  typedef enum logic [3:0] {
    STATUS_OK          = 4'd0,
    STATUS_INVALID_KEY = 4'd1,             // key not registered in the context memory
    STATUS_DOMAIN      = 4'd2,             // protection domain differs
    STATUS_RIGHTS      = 4'd3,             // required right missing
    STATUS_BOUNDS      = 4'd4,             // offset plus length beyond the region
    STATUS_FORMAT      = 4'd5              // entry count above four
  } status_t;

  // OPCODES
  localparam logic [7:0] OPCODE_SEND = 8'h00;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  // DOORBELL RECORD (db_data)
  localparam logic [11:0] DOORBELL_SEND = 12'h000;
  localparam logic [11:0] DOORBELL_RECEIVE = 12'h008;
  localparam logic [11:0] DOORBELL_COMPLETION = 12'h010;

  typedef struct packed {
    logic [40:0] unused_high;                // [127:87]
    logic [6:0] unused_cq;                   // [86:80]
    logic [15:0] index;                      // [79:64], low INDEX_BITS used
    logic [43:0] window;                     // [63:20], decoded by the host interface
    logic [EP_BITS-1:0] endpoint;            // [19:12]
    logic [11:0] offset;                     // [11:0]
  } doorbell_t;

  // ENDPOINT CONTEXT WORD (256x128 macro)
  typedef struct packed {
    logic enabled;                           // [127]
    logic [3:0] receive_log_size;            // [126:123]
    logic [3:0] send_log_size;               // [122:119]
    logic [CQ_BITS-1:0] cq;                  // [118:112]
    logic [PD_BITS-1:0] pd;                  // [111:104]
    logic [INDEX_BITS-1:0] receive_fetch;    // [103:92]
    logic [INDEX_BITS-1:0] receive_producer; // [91:80]
    logic [INDEX_BITS-1:0] send_fetch;       // [79:68]
    logic [INDEX_BITS-1:0] send_producer;    // [67:56]
    logic [HOST_PAGE_BITS-1:0] receive_base; // [55:28]
    logic [HOST_PAGE_BITS-1:0] send_base;    // [27:0]
  } endpoint_context_t;

  // DESCRIPTOR FETCH (df_data)
  typedef struct packed {
    logic [19:0] reserved;                   // [95:76]
    logic [7:0] tag;                         // [75:68]
    logic [3:0] count;                       // [67:64], 1 to 8
    logic [63:0] address;                    // [63:0]
  } fetch_request_t;

  // WORK REQUEST (wr_data)
  typedef struct packed {
    logic [31:0] length;
    logic [31:0] offset;
    logic [KEY_BITS-1:0] key;
  } sge_t;

  typedef struct packed {
    logic [63:0] user;                       // [127:64], not used by the block
    logic [31:0] immediate;                  // [63:32], immediate data or remote key
    logic [15:0] reserved;                   // [31:16]
    logic [4:0] flags;                       // [15:11]
    logic [2:0] count;                       // [10:8], 0 to 4
    logic [7:0] opcode;                      // [7:0]
  } wr_header_t;

  typedef struct packed {
    sge_t [ENTRIES-1:0] entry;               // entry i at [128+96*i +: 96]
    wr_header_t header;                      // [127:0]
  } work_request_t;

  // MEMORY KEY: {index[23:0], variant[7:0]}, bank = key[9:8], set = key[17:10]
  function automatic logic [1:0] key_bank(input logic [KEY_BITS-1:0] key);
    return key[9:8];
  endfunction

  function automatic logic [7:0] key_set(input logic [KEY_BITS-1:0] key);
    return key[17:10];
  endfunction

  function automatic logic [TAG_BITS-1:0] key_tag(input logic [KEY_BITS-1:0] key);
    return {key[31:18], key[7:0]};
  endfunction

  // CACHE WAYS (tag macro: two 32-bit ways, data macro: two 64-bit ways)
  typedef struct packed {
    logic reserved;                          // [31]
    logic [PD_BITS-1:0] pd;                  // [30:23]
    logic valid;                             // [22]
    logic [TAG_BITS-1:0] tag;                // [21:0]
  } tag_way_t;

  typedef struct packed {
    logic [3:0] reserved;                    // [63:60]
    logic [3:0] rights;                      // [59:56]
    logic [REGION_BITS-1:0] pages;           // [55:36]
    logic [PAGE_BITS-1:0] page_base;         // [35:0]
  } data_way_t;

  // FILL REQUEST AND RETURN (mem_req_data, mem_rsp_tag, mem_rsp_data)
  typedef struct packed {
    logic [25:0] reserved;                   // [63:38]
    logic [5:0] tag;                         // [37:32], {1'b0, slot[2:0], entry[1:0]}
    logic [KEY_BITS-1:0] key;                // [31:0]
  } fill_request_t;

  typedef struct packed {
    logic [54:0] reserved;                   // [127:73]
    logic registered;                        // [72], 0: no such key
    logic [PD_BITS-1:0] pd;                  // [71:64]
    data_way_t data;                         // [63:0]
  } fill_return_t;

  // TRANSLATED REQUEST (tx_data)
  typedef struct packed {
    logic [31:0] length;
    logic [47:0] address;
  } tx_entry_t;

  typedef struct packed {
    tx_entry_t [ENTRIES-1:0] entry;          // entry i at [80+80*i +: 80]
    logic [31:0] immediate;                  // [79:48]
    logic [1:0] reserved;                    // [47:46]
    logic [PD_BITS-1:0] pd;                  // [45:38]
    logic [1:0] failed_entry;                // [37:36]
    logic [3:0] status;                      // [35:32]
    logic [2:0] count;                       // [31:29]
    logic [7:0] opcode;                      // [28:21]
    logic [INDEX_BITS-1:0] index;            // [20:9]
    logic [WQ_BITS-1:0] wq;                  // [8:0]
  } tx_request_t;

  // COMPLETION (cpl_data) AND COMPLETION RECORD (cq_data)
  typedef struct packed {
    logic [31:0] immediate;                  // [127:96]
    logic [31:0] byte_count;                 // [95:64]
    logic [23:0] reserved;                   // [63:40]
    logic [7:0] status;                      // [39:32]
    logic [3:0] reserved_index;              // [31:28]
    logic [INDEX_BITS-1:0] index;            // [27:16]
    logic [CQ_BITS-1:0] cq;                  // [15:9]
    logic [WQ_BITS-1:0] wq;                  // [8:0]
  } completion_t;

  typedef struct packed {
    logic [110:0] reserved;                  // [255:145]
    logic phase;                             // [144], flips at every wrap of the queue
    logic [3:0] reserved_index;              // [143:140]
    logic [INDEX_BITS-1:0] producer;         // [139:128], slot written
    completion_t completion;                 // [127:0]
  } cq_record_t;

  // COMPLETION QUEUE CONTEXT (128x64 two-port macro)
  typedef struct packed {
    logic [9:0] reserved;                    // [63:54]
    logic enabled;                           // [53]
    logic phase;                             // [52]
    logic [INDEX_BITS-1:0] producer;         // [51:40]
    logic [3:0] log_size;                    // [39:36], 2^n records of 32 bytes
    logic [CQ_PAGE_BITS-1:0] base;           // [35:0], host address [47:12]
  } cq_context_t;

  // RING FLIT (ring_in_data, ring_out_data)
  typedef struct packed {
    logic [5:0] node;                        // [63:58], target node of a request
    logic response;                          // [57]
    logic write;                             // [56]
    logic [1:0] status;                      // [55:54], responses only
    logic [5:0] serial;                    // [53:48], echoed
    logic [15:0] address;                    // [47:32], byte address of a 32-bit register
    logic [31:0] data;                       // [31:0]
  } ring_flit_t;

  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_RESET = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd3;

endpackage
