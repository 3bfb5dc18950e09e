package foe_pkg;

  // sizes
  localparam int GRANULES = 256;
  localparam int GRANULE_BYTES = 128;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MAX_FRAME_GRANULES = 12;
  localparam int CONTEXT_GRANULE_CAP = 128;
  localparam int PARTIAL_BYTES = 16384;
  localparam int MAX_DATAGRAM_BYTES = 65507;
  localparam int TEMPLATES = 64;
  localparam int TIME_BITS = 9;
  localparam int LINK_READ_LATENCY = 2;
  localparam int PAYLOAD_READ_LATENCY = 3;
  // job queue: flop entries at both ends, rows of the free-ring macro between them
  localparam int JOB_FRONT_DEPTH = 3;
  localparam int JOB_BACK_DEPTH = 6;
  localparam int JOB_SPILL_BASE = 64;
  localparam int JOB_SPILL_ROWS = 192;

  // request kinds
  localparam logic [1:0] REQ_FRAGMENT = 2'd0;
  localparam logic [1:0] REQ_UNFRAGMENTED = 2'd1;
  localparam logic [1:0] REQ_NON_IPV4 = 2'd2;
  localparam logic [1:0] REQ_DROP = 2'd3;

  // drop reasons
  localparam logic [1:0] DROP_MALFORMED = 2'd0;
  localparam logic [1:0] DROP_NO_BUFFER = 2'd1;

  // completion status
  localparam logic [2:0] STATUS_COMPLETE = 3'd0;
  localparam logic [2:0] STATUS_UNFRAGMENTED = 3'd1;
  localparam logic [2:0] STATUS_NON_IPV4 = 3'd2;
  localparam logic [2:0] STATUS_PARTIAL_16K = 3'd3;
  localparam logic [2:0] STATUS_PARTIAL_PRESSURE = 3'd4;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd5;

  // granule byte range and start bank
  typedef struct packed {
    logic [6:0] start;
    logic [6:0] last;
    logic [1:0] bank;
  } range_t;

  // link entry of a granule, describes its successor
  typedef struct packed {
    logic [7:0] next;
    range_t next_range;
  } link_t;

  // parser to flow table
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] drop_reason;
    logic [87:0] key;
    logic [12:0] offset;
    logic [15:0] length;
    logic mf;
    logic [7:0] head;
    range_t head_range;
    logic [7:0] tail;
    logic [3:0] granules;
    logic [15:0] csum;
    logic vlan;
    logic [10:0] frame_bytes;
  } request_t;

  // flow table to readout
  typedef struct packed {
    logic release_only;
    logic [7:0] head;
    range_t head_range;
    logic [7:0] tail;
    logic rewrite;
    logic mf;
    logic [15:0] offset;
    logic [15:0] payload_bytes;
    logic [2:0] status;
    logic [8:0] flow;
    logic [15:0] csum;
    logic [15:0] ident;
    logic vlan;
  } job_t;

  // job row in the free-ring macro, kind in bits 63:62
  localparam logic [1:0] ROW_FULL = 2'd0;
  localparam logic [1:0] ROW_UNFRAGMENTED = 2'd1;
  localparam logic [1:0] ROW_NON_IPV4 = 2'd2;
  localparam logic [1:0] ROW_RELEASE = 2'd3;

  // a release, unfragmented or non-IPv4 job fits one row, the readout rewrites no header for it
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic job_compact(input job_t job);
    return job.release_only || job.status == STATUS_UNFRAGMENTED || job.status == STATUS_NON_IPV4;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // link write request
  typedef struct packed {
    logic [7:0] granule;
    link_t entry;
  } link_write_t;

endpackage
