// Task manager types

package tm_pkg;

  // Widths
  localparam int TASK_W    = 11;
  localparam int CLUSTER_W = 5;
  localparam int NODE_W    = 10;
  localparam int COUNT_W   = 12;
  localparam int KEY_W     = 32;
  localparam int DESC_W    = 40;
  localparam int SET_W     = 8;
  localparam int CORES     = 8;
  localparam int DISPATCH_CREDITS = 4;

  // Request slots of a core port, and the width of a slot ID
  localparam int REQUEST_SLOTS = 6;
  localparam int SLOT_W        = $clog2(REQUEST_SLOTS);

  localparam logic [NODE_W-1:0]  NODE_NULL = 10'h3ff;
  localparam logic [COUNT_W-1:0] COUNT_MAX = 12'hfff;

  // Requesters at every target arbiter
  localparam int REQUESTERS    = 11;
  localparam int REQ_WALKER    = 8;
  localparam int REQ_MIGRATION = 9;
  localparam int REQ_NETWORK   = 10;

  // Core request opcodes, bits 63:60
  localparam logic [3:0] OP_SPAWN          = 4'h1;
  localparam logic [3:0] OP_ADD_SUCCESSORS = 4'h2;
  localparam logic [3:0] OP_COMPLETE       = 4'h3;
  localparam logic [3:0] OP_DECREMENT      = 4'h4;
  localparam logic [3:0] OP_ACQUIRE        = 4'h5;
  localparam logic [3:0] OP_RELEASE        = 4'h6;
  localparam logic [3:0] OP_DISPATCH       = 4'hf;

  // A bank's own record scan, carried on the walker's request port. The core
  // ports answer opcode 0 themselves, so it never reaches a bank from a core.
  localparam logic [3:0] OP_SCAN           = 4'h0;

  // Response status, bits 59:56
  localparam logic [3:0] ST_DONE          = 4'h0;
  localparam logic [3:0] ST_LINKED        = 4'h1;
  localparam logic [3:0] ST_WALKED        = 4'h2;
  localparam logic [3:0] ST_GRANTED       = 4'h3;
  localparam logic [3:0] ST_QUEUED        = 4'h4;
  localparam logic [3:0] ST_FORWARDED     = 4'h5;
  localparam logic [3:0] ST_SATURATED     = 4'h6;
  localparam logic [3:0] ST_ERR_STATE     = 4'h8;
  localparam logic [3:0] ST_ERR_NO_NODE   = 4'h9;
  localparam logic [3:0] ST_ERR_SET_FULL  = 4'ha;
  localparam logic [3:0] ST_ERR_RANGE     = 4'hb;
  localparam logic [3:0] ST_ERR_DECREMENT = 4'hc;
  localparam logic [3:0] ST_ERR_OPCODE    = 4'hd;
  localparam logic [3:0] ST_ERR_NOT_HELD  = 4'he;

  // Task states
  localparam logic [1:0] TASK_FREE    = 2'd0;
  localparam logic [1:0] TASK_WAITING = 2'd1;
  localparam logic [1:0] TASK_READY   = 2'd2;
  localparam logic [1:0] TASK_DONE    = 2'd3;

  // Task record, one half of a counter bank word
  typedef struct packed {
    logic [2:0]         reserved;
    logic               unqueued;
    logic               error;
    logic [1:0]         priority_level;
    logic [1:0]         state;
    logic [NODE_W-1:0]  head;
    logic               overflow;
    logic [COUNT_W-1:0] count;
  } record_t;

  // Network flit types, bits 63:60
  localparam logic [3:0] FLIT_DEPTH        = 4'h1;
  localparam logic [3:0] FLIT_TASK         = 4'h2;
  localparam logic [3:0] FLIT_TASK_HIGH    = 4'h3;
  localparam logic [3:0] FLIT_COMPLETE     = 4'h4;
  localparam logic [3:0] FLIT_GRANT        = 4'h5;
  localparam logic [3:0] FLIT_ACQUIRE      = 4'h6;
  localparam logic [3:0] FLIT_RELEASE      = 4'h7;
  localparam logic [3:0] FLIT_ERROR        = 4'h8;

  // Error carried by an ERROR flit, bits 49:48
  localparam logic [1:0] REFUSED_SET_FULL = 2'd1;
  localparam logic [1:0] REFUSED_NO_NODE  = 2'd2;
  localparam logic [1:0] REFUSED_STATE    = 2'd3;

  // An ACQUIRE, COMPLETE or ERROR flit carries the requesting core in bits 26:24.
  // In an ACQUIRE or ERROR these are key bits 12:8, which the receiver rebuilds
  // from the key's home cluster.
  function automatic logic [KEY_W-1:0] key_rebuilt(input logic [KEY_W-1:0] key, input logic [CLUSTER_W-1:0] home);
    key_rebuilt = key;
    key_rebuilt[12:8] = home ^ key[17:13] ^ key[22:18] ^ key[27:23] ^ {1'b0, key[31:28]};
  endfunction

  // Crossbar request, as it leaves a requester
  typedef struct packed {
    logic [3:0]        requester;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        target;
    logic [7:0]        index;
    logic [NODE_W-1:0] node;
    logic [63:0]       data;
  } xbar_req_t;

  // Target response, routed back to a core slice
  typedef struct packed {
    logic [2:0]        core;
    logic [SLOT_W-1:0] slot;
    logic [63:0]       data;
  } xbar_rsp_t;

  // Task that has become ready
  typedef struct packed {
    logic [CLUSTER_W-1:0] home;
    logic [TASK_W-1:0]    id;
    logic [1:0]           priority_level;
  } ready_t;

  // Ready-queue entry and dispatch payload
  typedef struct packed {
    logic [DESC_W-1:0]    descriptor;
    logic [1:0]           priority_level;
    logic [CLUSTER_W-1:0] home;
    logic [TASK_W-1:0]    id;
  } queue_entry_t;

  // Bank to walker hand-off, kept in order per bank
  typedef struct packed {
    logic              append;
    logic              start;
    logic              recycle;
    logic [NODE_W-1:0] node;
    logic [NODE_W-1:0] next;
    logic [1:0]        last;
    logic [43:0]       successors;
  } walk_t;

  // Waiter list operation, directory to walker
  localparam logic LIST_APPEND = 1'b0;
  localparam logic LIST_POP    = 1'b1;

  typedef struct packed {
    logic                 kind;
    logic [SET_W-1:0]     set;
    logic [1:0]           way;
    logic [NODE_W-1:0]    head;
    logic [NODE_W-1:0]    tail;
    logic [CLUSTER_W-1:0] waiter_home;
    logic [TASK_W-1:0]    waiter_id;
    logic [2:0]           core;
    logic [SLOT_W-1:0]    slot;
    logic                 respond;
  } list_req_t;

  // Waiter list result, walker to directory
  typedef struct packed {
    logic                 kind;
    logic [SET_W-1:0]     set;
    logic [1:0]           way;
    logic                 failed;
    logic [NODE_W-1:0]    head;
    logic [NODE_W-1:0]    tail;
    logic [CLUSTER_W-1:0] holder_home;
    logic [TASK_W-1:0]    holder_id;
    logic [2:0]           core;
    logic [SLOT_W-1:0]    slot;
    logic                 respond;
  } list_rsp_t;

  // Directory entry, one way of one set
  typedef struct packed {
    logic [1:0]           reserved;
    logic                 owed;
    logic                 valid;
    logic [CLUSTER_W-1:0] holder_home;
    logic [TASK_W-1:0]    holder_id;
    logic [23:0]          tag;
    logic [NODE_W-1:0]    head;
    logic [NODE_W-1:0]    tail;
  } dir_entry_t;

  // Key grant to a task, local or remote
  typedef struct packed {
    logic [CLUSTER_W-1:0] home;
    logic [TASK_W-1:0]    id;
  } grant_t;

  // Configuration seen by the clk domain
  typedef struct packed {
    logic [CLUSTER_W-1:0] cluster;
    logic [DESC_W-1:0]    desc_base;
    logic [15:0]          desc_stride;
    logic [CLUSTER_W-1:0] west;
    logic [CLUSTER_W-1:0] east;
    logic                 west_enable;
    logic                 east_enable;
    logic [11:0]          threshold;
    logic                 migrate_enable;
  } config_t;

  // Error and event pulses for the status registers
  typedef struct packed {
    logic decrement_error;
    logic overflow;
    logic state_error;
    logic range_error;
    logic opcode_error;
    logic flit_lost;
    logic set_full;
    logic no_node;
  } events_t;

  // Key home cluster, fixed by the key's bits
  function automatic logic [CLUSTER_W-1:0] key_home(input logic [KEY_W-1:0] key);
    key_home = key[12:8] ^ key[17:13] ^ key[22:18] ^ key[27:23] ^ {1'b0, key[31:28]};
  endfunction

  // Directory set of a key
  function automatic logic [SET_W-1:0] key_set(input logic [KEY_W-1:0] key);
    key_set = key[7:0];
  endfunction

endpackage
