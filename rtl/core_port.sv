// Core port slice

module core_port
  import tm_pkg::*;
#(
  parameter int CORE  = 0,
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 open_ports,
  input  logic [CLUSTER_W-1:0] cluster,

  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_ready,
  output logic                 rsp_valid,
  output logic [63:0]          rsp_data,
  input  logic                 rsp_ready,

  output logic                 xb_valid,
  output xbar_req_t            xb_req,
  input  logic                 xb_ready,

  input  logic [BANKS:0]       rsp_in_valid,
  input  xbar_rsp_t [BANKS:0]  rsp_in,

  output logic                 node_want,
  input  logic                 node_grant,
  input  logic [NODE_W-1:0]    node_id,
  input  logic                 node_empty,

  input  logic                 dispatch_valid,
  input  queue_entry_t         dispatch_entry,
  output logic                 dispatch_ready,
  output logic                 response_held,

  input  logic                 error_valid,
  input  logic [63:0]          error_word,

  output events_t              events
);

  localparam int CAPACITY = 256 * BANKS;
  localparam int SLOTS    = REQUEST_SLOTS;
  localparam int ENTRIES  = SLOTS + 2;
  localparam int PAIRS    = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the age vector that says entry i is older than entry j, for i < j
  function automatic int pair(input int i, input int j);
    pair = i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Task / BANKS is a multiply by a rounded-up reciprocal. With a 14-bit
  // shift it is exact for every ID below the capacity at 6, 7 and 8 banks.
  localparam int DIVIDE_SHIFT  = 14;
  localparam int DIVIDE_FACTOR = (2 ** DIVIDE_SHIFT + BANKS - 1) / BANKS;

  // Input register
  logic              in_valid;
  logic [63:0]       in_data;
  logic [SLOT_W-1:0] in_slot;
  logic [2:0]        in_bank;

  // Link register, where an ADD_SUCCESSORS waits for its node
  logic              link_valid;
  logic [63:0]       link_data;
  logic [SLOT_W-1:0] link_slot;
  logic [7:0]        link_index;
  logic [2:0]        link_bank;
  logic              node_held;
  logic [NODE_W-1:0] node_taken;

  // Response buffer: request slots first, then the two dispatch entries
  logic [SLOTS-1:0]                 slot_busy;
  logic [ENTRIES-1:0]               entry_full;
  logic [ENTRIES-1:0][63:0]         entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_before;
  logic [PAIRS-1:0]                 entry_order;
  logic [ENTRIES-1:0]               arrive;
  logic [ENTRIES-1:0][63:0]         arrive_data;
  logic [ENTRIES-1:0]               head;
  logic                             pop;

  // Dispatch credits
  logic [2:0] credits;
  logic       complete_seen;

  // Decode the held request
  logic [3:0]  opcode;
  logic [11:0] task_field;
  logic        is_spawn;
  logic        is_add;
  logic        is_complete;
  logic        is_decrement;
  logic        is_acquire;
  logic        is_release;
  logic        known;

  assign opcode       = in_data[63:60];
  assign task_field   = in_data[11:0];
  assign is_spawn     = opcode == OP_SPAWN;
  assign is_add       = opcode == OP_ADD_SUCCESSORS;
  assign is_complete  = opcode == OP_COMPLETE;
  assign is_decrement = opcode == OP_DECREMENT;
  assign is_acquire   = opcode == OP_ACQUIRE;
  assign is_release   = opcode == OP_RELEASE;
  assign known        = is_spawn || is_add || is_complete || is_decrement || is_acquire || is_release;

  // Check every task field against the capacity
  logic [3:0] successor_present;
  logic [3:0] successor_over;
  logic       task_over;
  logic       range_bad;

  assign task_over = task_field >= 12'(CAPACITY);

  for (genvar k = 0; k < 4; k++) begin : g_successor
    logic [11:0] successor;

    assign successor = in_data[12*k+23:12*k+12];
    assign successor_over[k] = successor >= 12'(CAPACITY);
    if (k == 0) begin : g_first
      assign successor_present[k] = successor != 12'hfff;
    end else begin : g_later
      assign successor_present[k] = successor_present[k-1] && successor != 12'hfff;
    end
  end

  always_comb begin
    range_bad = 1'b0;
    if (is_spawn || is_complete || is_decrement || is_acquire)
      range_bad = task_over;
    if (is_add)
      range_bad = task_over || !successor_present[0] || |(successor_present & successor_over);
  end

  // Find the home bank as the request arrives, so that the held request's bank comes from flops.
  // Take the remainders of the upper and lower bits apart, which is shallower than the multiply.
  logic [2:0] arrive_high;
  logic [2:0] arrive_low;
  logic [2:0] arrive_bank;

  assign arrive_high = 3'(req_data[10:6] % 5'(BANKS));
  assign arrive_low  = 3'(req_data[5:0] % 6'(BANKS));
  assign arrive_bank = 3'((6'(arrive_high) * 6'(64 % BANKS) + 6'(arrive_low)) % 6'(BANKS));

  // Route to the home bank or to the key directory
  logic       to_directory;
  logic [7:0] task_index;
  logic [3:0] target;

  assign to_directory = is_acquire || is_release || (is_complete && in_data[16:12] != cluster);
  assign task_index   = 8'((22'(task_field[10:0]) * 22'(DIVIDE_FACTOR)) >> DIVIDE_SHIFT);
  assign target       = to_directory ? 4'(BANKS) : {1'b0, in_bank};

  // Answer errors here, in the reserved slot
  logic opcode_fail;
  logic range_fail;
  logic node_fail;
  logic node_refused;
  logic local_answer;

  assign opcode_fail  = in_valid && !known;
  assign range_fail   = in_valid && known && range_bad;
  assign node_fail    = node_refused;
  assign local_answer = opcode_fail || range_fail;

  logic [3:0]  local_status;
  logic [55:0] local_fields;

  assign local_status = opcode_fail ? ST_ERR_OPCODE : ST_ERR_RANGE;

  always_comb begin
    local_fields = '0;
    if (is_spawn || is_add || is_decrement)
      local_fields[11:0] = task_field;
    if (is_complete)
      local_fields[16:0] = in_data[16:0];
    if (is_acquire)
      local_fields = {in_data[59:28], 7'b0, in_data[16:0]};
  end

  // Pass a linked ADD_SUCCESSORS or the held request to the crossbar, the older first. A request
  // to the bank of a waiting ADD_SUCCESSORS stays behind it, so one bank sees the order of acceptance.
  logic link_go;
  logic link_forward;
  logic link_leave;
  logic link_enter;
  logic held_go;
  logic held_forward;
  logic leave;
  logic move_on;
  logic accept;
  logic [SLOTS-1:0]  free_slot;
  logic [SLOT_W-1:0] free_index;

  assign link_go = link_valid && node_held;
  assign held_go = in_valid && known && !range_bad && !is_add && !link_go
                   && !(link_valid && !to_directory && in_bank == link_bank);

  assign xb_valid = link_go || held_go;
  assign xb_req   = link_go ? {4'(CORE), link_slot, {1'b0, link_bank}, link_index, node_taken, link_data}
                            : {4'(CORE), in_slot, target, task_index, NODE_NULL, in_data};

  assign link_forward = link_go && xb_ready;
  assign held_forward = held_go && xb_ready;
  assign link_leave   = link_forward || node_fail;

  // Move an ADD_SUCCESSORS to the link register, so the requests behind it go on
  assign link_enter = in_valid && is_add && !range_bad && (!link_valid || link_leave);
  assign leave      = held_forward || link_enter || local_answer;

  // Take the next request once the held one leaves
  assign move_on = !in_valid || leave;

  always_comb begin
    free_slot  = '0;
    free_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_busy[s] && free_slot == '0) begin
        free_slot[s] = 1'b1;
        free_index   = SLOT_W'(s);
      end
    end
  end

  assign req_ready = open_ports && !rst && (|free_slot) && move_on;
  assign accept    = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept || (in_valid && !leave);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= '0;
      in_slot <= '0;
      in_bank <= '0;
    end else if (accept) begin
      in_data <= req_data;
      in_slot <= free_index;
      in_bank <= arrive_bank;
    end
  end

  // Hold an ADD_SUCCESSORS until it has its node and enters the crossbar
  always_ff @(posedge clk) begin
    if (rst)
      link_valid <= 1'b0;
    else
      link_valid <= link_enter || (link_valid && !link_leave);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_data  <= '0;
      link_slot  <= '0;
      link_index <= '0;
      link_bank  <= '0;
    end else if (link_enter) begin
      link_data  <= in_data;
      link_slot  <= in_slot;
      link_index <= task_index;
      link_bank  <= in_bank;
    end
  end

  // Take a node for ADD_SUCCESSORS
  logic node_got;
  logic refuse_now;

  assign node_got   = node_want && node_grant;
  assign refuse_now = node_want && !node_grant && node_empty;

  always_ff @(posedge clk) begin
    if (rst)
      node_want <= 1'b0;
    else
      node_want <= link_enter || (link_valid && !link_leave && !node_held && !node_got && !refuse_now && !node_refused);
  end

  // Register the refusal, since the walker's grant crosses the die and must end at a flop
  always_ff @(posedge clk) begin
    if (rst || link_leave)
      node_refused <= 1'b0;
    else if (refuse_now)
      node_refused <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      node_held <= 1'b0;
    else if (link_leave)
      node_held <= 1'b0;
    else if (node_got)
      node_held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      node_taken <= '0;
    else if (node_got)
      node_taken <= node_id;
  end

  // Reserve a slot at acceptance and free it when its response leaves
  always_ff @(posedge clk) begin
    if (rst)
      slot_busy <= '0;
    else
      slot_busy <= (slot_busy & ~(pop ? head[SLOTS-1:0] : '0)) | (accept ? free_slot : '0);
  end

  // Keep returned errors until a dispatch entry is free
  // Every error that migration presents is taken here, so a core that takes no words never holds
  // the receive buffer. One place for each request slot covers the forwards that a core can have
  // accepted while it takes no words, and an error that finds every place full is dropped.
  localparam int ERRORS = SLOTS;

  logic [ERRORS-1:0]       error_held;
  logic [ERRORS-1:0][55:0] error_kept;
  logic [ERRORS-1:0][55:0] error_moved;
  logic [ERRORS-1:0]       error_left;
  logic [ERRORS-1:0]       error_write;
  logic [55:0]             error_fields;
  logic [63:0]             error_oldest;
  logic                    error_take;
  logic                    error_push;
  logic                    error_lost;

  // Drop the bits that are zero in every returned error
  assign error_fields = {error_word[63:24], error_word[16:12], error_word[10:0]};
  assign error_oldest = {error_kept[0][55:16], 7'b0, error_kept[0][15:11], 1'b0, error_kept[0][10:0]};

  assign error_push = error_valid && (!error_held[ERRORS-1] || error_take);
  assign error_lost = error_valid && error_held[ERRORS-1] && !error_take;

  // Move every error one place on when the oldest leaves, and write the new one behind them
  assign error_left  = error_take ? error_held >> 1 : error_held;
  assign error_moved = error_kept >> 56;
  assign error_write = error_push ? ~error_left & {error_left[ERRORS-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (rst)
      error_held <= '0;
    else
      error_held <= error_left | error_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_kept <= '0;
    end else begin
      for (int e = 0; e < ERRORS; e++)
        if (error_write[e])
          error_kept[e] <= error_fields;
        else if (error_take)
          error_kept[e] <= error_moved[e];
    end
  end

  // Take a dispatch or a returned error into a free entry, the error first
  logic        dispatch_take;
  logic [63:0] dispatch_word;
  logic        unsolicited_take;
  logic [63:0] unsolicited_word;

  assign error_take     = open_ports && !rst && !(&entry_full[ENTRIES-1:SLOTS]) && error_held[0];
  assign dispatch_ready = open_ports && !rst && !(&entry_full[ENTRIES-1:SLOTS]) && credits != '0 && !error_held[0];
  assign dispatch_take  = dispatch_valid && dispatch_ready;

  assign unsolicited_take = dispatch_take || error_take;
  assign unsolicited_word = error_take ? error_oldest : dispatch_word;
  assign dispatch_word  = {OP_DISPATCH,
                           dispatch_entry.priority_level,
                           dispatch_entry.descriptor,
                           1'b0,
                           dispatch_entry.home,
                           1'b0,
                           dispatch_entry.id};

  // Fill slots from the targets and from local answers
  always_comb begin
    arrive      = '0;
    arrive_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (local_answer && in_slot == SLOT_W'(s)) begin
        arrive[s]      = 1'b1;
        arrive_data[s] = {opcode, local_status, local_fields};
      end
      if (node_fail && link_slot == SLOT_W'(s)) begin
        arrive[s]      = 1'b1;
        arrive_data[s] = {OP_ADD_SUCCESSORS, ST_ERR_NO_NODE, 44'd0, link_data[11:0]};
      end
      for (int t = 0; t <= BANKS; t++) begin
        if (rsp_in_valid[t] && rsp_in[t].core == 3'(CORE) && rsp_in[t].slot == SLOT_W'(s)) begin
          arrive[s]      = 1'b1;
          arrive_data[s] = arrive_data[s] | rsp_in[t].data;
        end
      end
    end
    arrive[SLOTS]        = unsolicited_take && !entry_full[SLOTS];
    arrive[SLOTS+1]      = unsolicited_take && entry_full[SLOTS];
    arrive_data[SLOTS]   = unsolicited_word;
    arrive_data[SLOTS+1] = unsolicited_word;
  end

  // Response entries
  always_ff @(posedge clk) begin
    if (rst)
      entry_full <= '0;
    else
      entry_full <= (entry_full & ~(pop ? head : '0)) | arrive;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst)
        entry_data[e] <= '0;
      else if (arrive[e])
        entry_data[e] <= arrive_data[e];
    end

    // Order the entries by arrival, the lower index first in one cycle
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age
      if (j == e) begin : g_self
        assign entry_before[e][j] = 1'b0;
      end else if (j < e) begin : g_mirror
        assign entry_before[e][j] = !entry_order[pair(j, e)];
      end else begin : g_pair
        assign entry_before[e][j] = entry_order[pair(e, j)];

        always_ff @(posedge clk) begin
          if (rst)
            entry_order[pair(e, j)] <= 1'b0;
          else if (arrive[j])
            entry_order[pair(e, j)] <= 1'b1;
          else if (arrive[e])
            entry_order[pair(e, j)] <= 1'b0;
        end
      end
    end
  end

  // Present the oldest full entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_head
    logic [ENTRIES-1:0] older_full;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_older
      assign older_full[j] = entry_full[j] && entry_before[j][e];
    end

    assign head[e] = entry_full[e] && !(|older_full);
  end

  always_comb begin
    rsp_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      rsp_data = rsp_data | ({64{head[e]}} & entry_data[e]);
  end

  assign rsp_valid = |entry_full;
  assign pop       = rsp_valid && rsp_ready;

  // Note a word that the core leaves waiting, for the ready-queue choice
  always_ff @(posedge clk) begin
    if (rst)
      response_held <= 1'b0;
    else
      response_held <= rsp_valid && !rsp_ready;
  end

  // Return a credit for every COMPLETE accepted
  always_ff @(posedge clk) begin
    if (rst)
      complete_seen <= 1'b0;
    else
      complete_seen <= accept && req_data[63:60] == OP_COMPLETE;
  end

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'(DISPATCH_CREDITS);
    else if (dispatch_take && !complete_seen)
      credits <= credits - 1'b1;
    else if (complete_seen && !dispatch_take && credits != 3'(DISPATCH_CREDITS))
      credits <= credits + 1'b1;
  end

  // Event pulses
  events_t noticed;

  always_comb begin
    noticed              = '0;
    noticed.range_error  = range_fail;
    noticed.opcode_error = opcode_fail;
    noticed.no_node      = node_fail;
    noticed.flit_lost    = error_lost;
  end

  always_ff @(posedge clk) begin
    if (rst)
      events <= '0;
    else
      events <= noticed;
  end

endmodule
