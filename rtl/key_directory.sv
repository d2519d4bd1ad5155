// Key directory

module key_directory
  import tm_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [CLUSTER_W-1:0] cluster,

  input  logic                 req_valid,
  input  xbar_req_t            req,
  output logic                 req_ready,

  output logic                 rsp_valid,
  output xbar_rsp_t            rsp,

  output logic                 list_valid,
  output list_req_t            list_req,
  input  logic                 list_ready,
  input  logic                 list_done,
  input  list_rsp_t            list_rsp,

  output logic                 grant_valid,
  output grant_t               grant,
  input  logic                 grant_ready,

  output logic                 remote_valid,
  output grant_t               remote_grant,
  input  logic                 remote_ready,

  output logic                 fwd_valid,
  output logic [63:0]          fwd_flit,
  input  logic                 fwd_ready,
  output logic                 hold_forward,

  output logic                 error_valid,
  output logic [63:0]          error_flit,

  output events_t              events,
  output logic                 swept
);

  localparam int WAYS     = 4;
  localparam int CAPACITY = 256 * BANKS;

  typedef enum logic [2:0] {
    P_IDLE,
    P_DECODE,
    P_COMPARE,
    P_ACT
  } stage_t;

  // Sweep after reset
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= '0;
      swept         <= 1'b0;
    end else if (!swept) begin
      sweep_address <= sweep_address + 8'd1;
      swept         <= sweep_address == 8'hff;
    end
  end

  // Copy the cluster number, which changes only at a ring write
  logic [CLUSTER_W-1:0] home_cluster;

  always_ff @(posedge clk) begin
    home_cluster <= cluster;
  end

  // Current request
  stage_t               stage;
  logic [3:0]           current_requester;
  logic [SLOT_W-1:0]    current_slot;
  logic [63:28]         current_data;
  logic [16:0]          current_task;
  logic [7:0]           current_origin;
  logic [3:0]           opcode;
  logic [KEY_W-1:0]     key;
  logic [SET_W-1:0]     set;
  logic [23:0]          tag;
  logic [CLUSTER_W-1:0] task_home;
  logic [11:0]          task_id;
  logic                 respond;
  logic                 at_home;
  logic                 is_key_op;
  logic                 in_range;
  logic                 lookup;
  logic                 scanning;
  logic [SET_W-1:0]     scan_set;
  logic                 scan_ready;
  logic                 scan_start;
  logic                 grant_local;
  logic                 from_network;

  assign opcode    = current_data[63:60];
  assign key       = current_data[59:28];
  assign set       = scanning ? scan_set : key_set(key);
  assign tag       = key[31:8];
  assign task_home = current_task[16:12];
  assign task_id   = current_task[11:0];
  assign respond   = !current_requester[3] && !scanning;
  assign is_key_op = opcode == OP_ACQUIRE || opcode == OP_RELEASE;
  assign at_home   = key_home(key) == home_cluster;
  assign in_range  = 32'(task_id) < CAPACITY;
  assign lookup    = scanning || (is_key_op && at_home && !(opcode == OP_ACQUIRE && !in_range));
  assign grant_local = task_home == home_cluster;
  assign from_network = current_requester == 4'(REQ_MIGRATION);

  // Held set, one waiter list operation at a time
  logic       held_valid;
  logic       held_waiting;
  logic [7:0] held_set;
  logic       finish;

  // Memory access
  logic [WAYS-1:0]        way_enable;
  logic [WAYS-1:0]        way_write;
  logic [7:0]             way_address;
  logic [63:0]            way_wdata;
  logic [WAYS-1:0][63:0]  way_rdata;
  dir_entry_t [WAYS-1:0]  way_entry;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_1p_256x64 u_entries (
      .clk         (clk),
      .enable      (way_enable[w]),
      .write_enable(way_write[w]),
      .address     (way_address),
      .write_data  (way_wdata),
      .read_data   (way_rdata[w])
    );

    assign way_entry[w] = way_rdata[w];
  end

  // Compare tags on the read data
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] owed_ways;
  logic [1:0]      lookup_way;
  dir_entry_t      lookup_entry;
  logic [1:0]      lookup_free_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      owed_ways[w] = way_entry[w].valid && way_entry[w].owed;
      hit_ways[w]  = scanning ? owed_ways[w] : way_entry[w].valid && way_entry[w].tag == tag;
      free_ways[w] = !way_entry[w].valid;
    end
    lookup_entry    = '0;
    lookup_way      = '0;
    lookup_free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_ways[w]) begin
        lookup_entry = way_entry[w];
        lookup_way   = 2'(w);
      end
      if (free_ways[w])
        lookup_free_way = 2'(w);
    end
  end

  // Keep the lookup result
  logic       found;
  logic [1:0] found_way;
  dir_entry_t found_entry;
  logic       room;
  logic [1:0] room_way;
  logic       more_owed;
  logic       found_released;

  always_ff @(posedge clk) begin
    if (stage == P_COMPARE) begin
      found       <= hit_ways != '0;
      more_owed   <= (owed_ways & (owed_ways - 4'd1)) != '0;
      found_way   <= lookup_way;
      found_entry <= lookup_entry;
      room        <= free_ways != '0;
      room_way    <= lookup_free_way;
    end
  end

  // Reserved bit 0 of an entry marks a RELEASE that waits for the entry's owed grant
  assign found_released = found_entry.reserved[0];

  // Decide the action
  typedef enum logic [2:0] {
    A_RESPOND,
    A_FORWARD,
    A_ALLOCATE,
    A_CLEAR,
    A_LIST,
    A_SEND,
    A_DEFER
  } action_t;

  action_t    action;
  logic [3:0] status;
  logic       stall;
  logic       act_done;
  logic       decode_go;

  always_comb begin
    action = A_RESPOND;
    status = ST_ERR_OPCODE;
    if (scanning) begin
      // Pop the next waiter for a RELEASE that waited on this grant
      action = found_released && found_entry.head != NODE_NULL ? A_LIST : A_SEND;
      status = ST_DONE;
    end else if (opcode == OP_ACQUIRE && !in_range) begin
      status = ST_ERR_RANGE;
    end else if (is_key_op && !at_home) begin
      action = A_FORWARD;
      status = ST_FORWARDED;
    end else if (opcode == OP_COMPLETE && task_home != home_cluster) begin
      action = A_FORWARD;
      status = ST_FORWARDED;
    end else if (opcode == OP_ACQUIRE) begin
      if (found) begin
        action = A_LIST;
        status = ST_QUEUED;
      end else if (room) begin
        action = A_ALLOCATE;
        status = ST_GRANTED;
      end else begin
        status = ST_ERR_SET_FULL;
      end
    end else if (opcode == OP_RELEASE) begin
      // A RELEASE that meets an unsent grant only marks the entry, because the
      // holder field is the one record of that grant. The send performs it later,
      // and a further RELEASE before then is refused.
      if (!found || found_released) begin
        status = ST_ERR_NOT_HELD;
      end else if (found_entry.owed) begin
        action = A_DEFER;
        status = ST_DONE;
      end else if (found_entry.head == NODE_NULL) begin
        action = A_CLEAR;
        status = ST_DONE;
      end else begin
        action = A_LIST;
        status = ST_DONE;
      end
    end
  end

  // Hold the action until its output is free
  always_comb begin
    case (action)
      A_FORWARD:  stall = fwd_valid;
      A_ALLOCATE: stall = grant_local && grant_valid;
      A_LIST:     stall = held_valid;
      default:    stall = 1'b0;
    endcase
    stall    = stall || finish;
    act_done = stage == P_ACT && !stall;
  end

  // Accept a request unless its set is held by a list operation or is
  // being written by the request in the last stage
  logic [7:0] offered_set;
  logic       offered_key_op;
  logic       set_blocked;

  assign offered_set    = req.data[35:28];
  assign offered_key_op = req.data[63:60] == OP_ACQUIRE || req.data[63:60] == OP_RELEASE;
  assign set_blocked    = offered_key_op && ((held_valid && held_set == offered_set) || (stage == P_ACT && set == offered_set));
  assign req_ready      = swept && (stage == P_IDLE || act_done) && !set_blocked && !scan_start;

  // Hold requests for other clusters while a forward is in the pipeline or
  // unsent, so a forward never waits inside the directory for a credit
  assign hold_forward = fwd_valid || stage != P_IDLE;

  // The read waits while a finished list operation writes its entry
  assign decode_go = !(lookup && finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= P_IDLE;
    end else begin
      case (stage)
        P_IDLE: begin
          if (scan_start || (req_valid && req_ready))
            stage <= P_DECODE;
        end
        P_DECODE: begin
          if (decode_go && lookup)
            stage <= P_COMPARE;
          else if (decode_go)
            stage <= P_ACT;
        end
        P_COMPARE: begin
          stage <= P_ACT;
        end
        P_ACT: begin
          if (act_done && (scan_start || (req_valid && req_ready)))
            stage <= P_DECODE;
          else if (act_done)
            stage <= P_IDLE;
        end
        default: begin
          stage <= P_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      current_requester <= req.requester;
      current_slot      <= req.slot;
      current_data      <= req.data[63:28];
      current_task      <= req.data[16:0];
      current_origin    <= req.data[27:20];
    end
  end

  // Entry written by the last stage
  dir_entry_t new_entry;

  always_comb begin
    new_entry             = '0;
    new_entry.valid       = 1'b1;
    new_entry.owed        = !grant_local;
    new_entry.holder_home = task_home;
    new_entry.holder_id   = task_id[TASK_W-1:0];
    new_entry.tag         = tag;
    new_entry.head        = NODE_NULL;
    new_entry.tail        = NODE_NULL;
  end

  // Held list operation
  dir_entry_t           held_entry;
  logic [KEY_W-1:0]     held_key;
  logic [CLUSTER_W-1:0] held_home;
  logic [11:0]          held_task;
  logic [7:0]           held_origin;
  logic                 held_network;
  list_rsp_t            result;
  dir_entry_t           finish_entry;

  assign finish = held_valid && !held_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid   <= 1'b0;
      held_waiting <= 1'b0;
    end else begin
      if (act_done && action == A_LIST) begin
        held_valid   <= 1'b1;
        held_waiting <= 1'b1;
      end else if (held_waiting && list_done) begin
        held_waiting <= 1'b0;
      end else if (finish) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act_done && action == A_LIST) begin
      held_set   <= set;
      held_entry <= found_entry;
      held_key   <= key;
      held_home  <= task_home;
      held_task  <= task_id;
      held_origin  <= current_origin;
      held_network <= from_network;
    end
  end

  always_ff @(posedge clk) begin
    if (held_waiting && list_done)
      result <= list_rsp;
  end

  // Entry after the list operation, with the popped waiter as holder
  always_comb begin
    finish_entry      = held_entry;
    finish_entry.head = result.head;
    finish_entry.tail = result.tail;
    if (result.kind == LIST_POP) begin
      finish_entry.holder_home = result.holder_home;
      finish_entry.holder_id   = result.holder_id;
      finish_entry.owed        = result.holder_home != home_cluster;
      finish_entry.reserved[0] = 1'b0;
    end
  end

  // Waiter list request to the walker
  always_ff @(posedge clk) begin
    if (rst)
      list_valid <= 1'b0;
    else if (act_done && action == A_LIST)
      list_valid <= 1'b1;
    else if (list_ready)
      list_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (act_done && action == A_LIST) begin
      list_req             <= '0;
      list_req.kind        <= opcode == OP_ACQUIRE && !scanning ? LIST_APPEND : LIST_POP;
      list_req.set         <= set;
      list_req.way         <= found_way;
      list_req.head        <= found_entry.head;
      list_req.tail        <= found_entry.tail;
      list_req.waiter_home <= task_home;
      list_req.waiter_id   <= task_id[TASK_W-1:0];
      list_req.core        <= current_requester[2:0];
      list_req.slot        <= current_slot;
      list_req.respond     <= respond;
    end
  end

  // Entry written back by a RELEASE that waits, or once its owed grant is sent
  dir_entry_t kept_entry;

  // Drive the memories, sweep and list results first
  always_comb begin
    way_enable  = '0;
    way_write   = '0;
    way_address = set;
    way_wdata   = new_entry;
    if (!swept) begin
      way_enable  = '1;
      way_write   = '1;
      way_address = sweep_address;
      way_wdata   = '0;
    end else if (finish) begin
      way_address = result.set;
      way_wdata   = finish_entry;
      if (!(result.kind == LIST_APPEND && result.failed)) begin
        way_enable[result.way] = 1'b1;
        way_write[result.way]  = 1'b1;
      end
    end else if (stage == P_DECODE && lookup) begin
      way_enable = '1;
    end else if (act_done && action == A_ALLOCATE) begin
      way_enable[room_way] = 1'b1;
      way_write[room_way]  = 1'b1;
    end else if (act_done && action == A_CLEAR) begin
      way_enable[found_way] = 1'b1;
      way_write[found_way]  = 1'b1;
      way_wdata             = '0;
    end else if (act_done && (action == A_DEFER || (action == A_SEND && found))) begin
      way_enable[found_way] = 1'b1;
      way_write[found_way]  = 1'b1;
      way_wdata             = kept_entry;
    end
  end

  // Grant a free key
  always_ff @(posedge clk) begin
    if (rst)
      grant_valid <= 1'b0;
    else if (act_done && action == A_ALLOCATE && grant_local)
      grant_valid <= 1'b1;
    else if (grant_ready)
      grant_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (act_done && action == A_ALLOCATE) begin
      grant.home <= task_home;
      grant.id   <= task_id[TASK_W-1:0];
    end
  end

  // Forward to another cluster
  logic [63:0] flit;

  always_comb begin
    flit = '0;
    flit[59:55] = home_cluster;
    if (opcode == OP_COMPLETE) begin
      flit[63:60] = FLIT_COMPLETE;
      flit[54:50] = task_home;
      flit[26:24] = current_requester[2:0];
      flit[15:11] = task_home;
      flit[10:0]  = task_id[TASK_W-1:0];
    end else if (opcode == OP_ACQUIRE) begin
      flit[63:60] = FLIT_ACQUIRE;
      flit[54:50] = key_home(key);
      flit[47:16] = key;
      flit[28:24] = {2'b0, current_requester[2:0]};
      flit[15:11] = task_home;
      flit[10:0]  = task_id[TASK_W-1:0];
    end else begin
      flit[63:60] = FLIT_RELEASE;
      flit[54:50] = key_home(key);
      flit[47:16] = key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      fwd_valid <= 1'b0;
    else if (act_done && action == A_FORWARD)
      fwd_valid <= 1'b1;
    else if (fwd_ready)
      fwd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (act_done && action == A_FORWARD)
      fwd_flit <= flit;
  end

  // Owed grants
  // A grant to another cluster is kept in its key's entry (owed) and sent from
  // there, so the directory never waits for a network credit. Each key has one
  // holder, so an entry owes at most one grant. One bit a set marks the sets
  // that owe one, and a search over groups of 16 sets picks the next.
  logic [255:0]     owed_sets;
  (* reset_gate *) logic [3:0] search_group;
  logic [15:0]      group_bits;
  logic [3:0]       group_first;
  logic             candidate_valid;
  logic [SET_W-1:0] candidate_set;

  assign group_bits = owed_sets[search_group*16 +: 16];

  always_comb begin
    group_first = '0;
    for (int i = 15; i >= 0; i--)
      if (group_bits[i])
        group_first = 4'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_group    <= '0;
      candidate_valid <= 1'b0;
      candidate_set   <= '0;
    end else begin
      candidate_valid <= group_bits != '0;
      candidate_set   <= {search_group, group_first};
      if (group_bits == '0 || scan_start)
        search_group <= search_group + 4'd1;
    end
  end

  // Start a send when the grant register is free and the set is not held
  assign scan_ready = swept && candidate_valid && !remote_valid
                      && !(held_valid && held_set == candidate_set);
  assign scan_start = scan_ready && (stage == P_IDLE || (act_done && !scanning && set != candidate_set));

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_set <= '0;
    end else if (stage == P_IDLE || act_done) begin
      scanning <= scan_start;
      if (scan_start)
        scan_set <= candidate_set;
    end
  end

  // Mark a RELEASE, or clear the owed bit and free the entry when a marked RELEASE finds no waiter
  always_comb begin
    kept_entry = found_entry;
    if (!scanning)
      kept_entry.reserved[0] = 1'b1;
    else if (found_released)
      kept_entry = '0;
    else
      kept_entry.owed = 1'b0;
  end

  // Mark and clear the sets that owe a grant
  always_ff @(posedge clk) begin
    if (rst || !swept)
      owed_sets <= '0;
    else if (finish && result.kind == LIST_POP && result.holder_home != home_cluster)
      owed_sets[result.set] <= 1'b1;
    else if (act_done && action == A_ALLOCATE && !grant_local)
      owed_sets[set] <= 1'b1;
    else if (act_done && scanning)
      owed_sets[set] <= more_owed;
  end

  // Grant register toward migration
  always_ff @(posedge clk) begin
    if (rst)
      remote_valid <= 1'b0;
    else if (act_done && scanning && found)
      remote_valid <= 1'b1;
    else if (remote_ready)
      remote_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (act_done && scanning && found) begin
      remote_grant.home <= found_entry.holder_home;
      remote_grant.id   <= found_entry.holder_id;
    end
  end

  // Build a response word
  function automatic logic [63:0] answer(input logic [3:0] code, input logic [3:0] state, input logic [KEY_W-1:0] word_key, input logic [CLUSTER_W-1:0] home, input logic [11:0] id);
    answer = '0;
    answer[63:60] = code;
    answer[59:56] = state;
    if (code == OP_ACQUIRE) begin
      answer[55:24] = word_key;
      answer[16:12] = home;
      answer[11:0]  = id;
    end else if (code == OP_RELEASE) begin
      answer[55:24] = word_key;
    end else if (code == OP_COMPLETE) begin
      answer[16:12] = home;
      answer[11:0]  = id;
    end
  endfunction

  logic [3:0] finish_opcode;
  logic [3:0] finish_status;

  assign finish_opcode = result.kind == LIST_POP ? OP_RELEASE : OP_ACQUIRE;
  assign finish_status = result.kind == LIST_POP ? ST_DONE : (result.failed ? ST_ERR_NO_NODE : ST_QUEUED);

  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else if (finish)
      rsp_valid <= result.respond;
    else
      rsp_valid <= act_done && action != A_LIST && respond;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rsp.core <= result.core;
      rsp.slot <= result.slot;
      rsp.data <= answer(finish_opcode, finish_status, held_key, held_home, held_task);
    end else if (act_done) begin
      rsp.core <= current_requester[2:0];
      rsp.slot <= current_slot;
      rsp.data <= answer(opcode, status, key, task_home, task_id);
    end
  end

  // Return an ACQUIRE from another cluster that failed here
  function automatic logic [63:0] refusal(input logic [1:0] code, input logic [7:0] origin, input logic [KEY_W-1:0] word_key,
                                          input logic [CLUSTER_W-1:0] home, input logic [11:0] id);
    refusal        = '0;
    refusal[63:60] = FLIT_ERROR;
    refusal[59:55] = home_cluster;
    refusal[54:50] = origin[4:0];
    refusal[49:48] = code;
    refusal[47:16] = word_key;
    refusal[28:24] = {2'b0, origin[7:5]};
    refusal[15:11] = home;
    refusal[10:0]  = id[TASK_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      error_valid <= 1'b0;
    else if (finish)
      error_valid <= result.kind == LIST_APPEND && result.failed && held_network;
    else
      error_valid <= act_done && !scanning && from_network && opcode == OP_ACQUIRE && status == ST_ERR_SET_FULL;
  end

  always_ff @(posedge clk) begin
    if (finish)
      error_flit <= refusal(REFUSED_NO_NODE, held_origin, held_key, held_home, held_task);
    else
      error_flit <= refusal(REFUSED_SET_FULL, current_origin, key, task_home, task_id);
  end

  // Flag a full set, a failed append and unexpected requests
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events              <= '0;
      events.set_full     <= act_done && !scanning && opcode == OP_ACQUIRE && status == ST_ERR_SET_FULL;
      events.range_error  <= act_done && !scanning && status == ST_ERR_RANGE;
      events.opcode_error <= act_done && !scanning && status == ST_ERR_OPCODE;
      events.no_node      <= finish && result.kind == LIST_APPEND && result.failed;
    end
  end

endmodule
