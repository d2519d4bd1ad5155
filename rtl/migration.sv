// Migration and network interface

module migration
  import tm_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  config_t       cfg,
  input  logic          open_ports,

  input  logic          rx_valid,
  input  logic [63:0]   rx_data,
  output logic          rx_credit,
  output logic          tx_valid,
  output logic [63:0]   tx_data,
  input  logic          tx_credit,

  output logic          key_req_valid,
  output xbar_req_t     key_req,
  input  logic          key_req_ready,

  output logic          bank_req_valid,
  output xbar_req_t     bank_req,
  input  logic          bank_req_ready,

  input  logic          fwd_valid,
  input  logic [63:0]   fwd_flit,
  output logic          fwd_ready,

  input  logic          grant_valid,
  input  grant_t        grant,
  output logic          grant_ready,

  input  logic          error_valid,
  input  logic [63:0]   error_flit,
  input  logic          completion_done,
  input  logic          completion_refused,

  output logic          answer_valid,
  output logic [2:0]    answer_core,
  output logic [63:0]   answer_word,

  input  logic [11:0]   ready_depth,
  output logic          steal_request,
  input  logic          steal_valid,
  input  queue_entry_t  steal_entry,

  output logic          arrive_valid,
  output queue_entry_t  arrive_entry,
  input  logic          arrive_ready,

  output events_t       events
);

  localparam int CAPACITY   = 256 * BANKS;
  localparam int STEAL_WAIT = 16;
  localparam int ARRIVALS   = 4;

  // Arrival credits that each neighbour holds for this block's arrival buffer
  localparam logic [1:0] ARRIVAL_CREDITS = 2'd2;

  // Transmit sources, in round-robin order
  localparam int SOURCE_FORWARD = 0;
  localparam int SOURCE_GRANT   = 1;
  localparam int SOURCE_DEPTH   = 2;
  localparam int SOURCE_TASK    = 3;

  // Receive buffer
  logic [3:0][63:0] rx_buffer;
  logic [1:0]       rx_write;
  logic [1:0]       rx_read;
  logic [2:0]       rx_count;
  logic             rx_push;
  logic             rx_overflow;
  logic [63:0]      head;
  logic             head_valid;
  logic             head_pop;

  assign rx_push     = rx_valid && (rx_count != 3'd4);
  assign rx_overflow = rx_valid && (rx_count == 3'd4);
  assign head        = rx_buffer[rx_read];
  assign head_valid  = open_ports && (rx_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      rx_buffer <= '0;
    else if (rx_push)
      rx_buffer[rx_write] <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_write <= '0;
      rx_read  <= '0;
      rx_count <= '0;
    end else begin
      if (rx_push)
        rx_write <= rx_write + 2'd1;
      if (head_pop)
        rx_read <= rx_read + 2'd1;
      if (rx_push && !head_pop)
        rx_count <= rx_count + 3'd1;
      else if (head_pop && !rx_push)
        rx_count <= rx_count - 3'd1;
    end
  end

  // Return receive credits
  // The count starts at four so that the buffers are offered once the ports open.
  (* reset_gate *) logic [2:0] credit_owed;
  logic       credit_give;

  assign credit_give = open_ports && (credit_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= 3'd4;
      rx_credit   <= 1'b0;
    end else begin
      rx_credit <= credit_give;
      if (head_pop && !credit_give && (credit_owed != 3'd4))
        credit_owed <= credit_owed + 3'd1;
      else if (!head_pop && credit_give)
        credit_owed <= credit_owed - 3'd1;
    end
  end

  // Decode the head flit
  logic [3:0]           head_type;
  logic [CLUSTER_W-1:0] head_source;
  logic [TASK_W-1:0]    head_task;
  logic [CLUSTER_W-1:0] head_home;
  logic [KEY_W-1:0]     head_key;
  logic                 head_in_range;

  assign head_type     = head[63:60];
  assign head_source   = head[59:55];
  assign head_task     = head[10:0];
  assign head_home     = head[15:11];
  assign head_key      = head_type == FLIT_RELEASE ? head[47:16] : key_rebuilt(head[47:16], cfg.cluster);
  assign head_in_range = {1'b0, head_task} < 12'(CAPACITY);

  logic is_depth;
  logic is_high;
  logic is_task;
  logic is_bank;
  logic is_key;
  logic is_error;
  logic is_unknown;

  assign is_depth   = head_type == FLIT_DEPTH;
  assign is_high    = head_type == FLIT_TASK_HIGH;
  assign is_task    = head_type == FLIT_TASK;
  assign is_bank    = (head_type == FLIT_COMPLETE) || (head_type == FLIT_GRANT);
  assign is_key     = (head_type == FLIT_ACQUIRE) || (head_type == FLIT_RELEASE);
  assign is_error   = head_type == FLIT_ERROR;
  assign is_unknown = !(is_depth || is_high || is_task || is_bank || is_key || is_error);

  // Pop when the destination register can take the flit
  logic bank_free;
  logic key_free;
  logic arrive_free;
  logic completion_open;

  assign bank_free   = !bank_req_valid || bank_req_ready;
  assign key_free    = !key_req_valid || key_req_ready;

  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      if (is_task)
        head_pop = arrive_free;
      else if (is_bank && head_type == FLIT_COMPLETE)
        head_pop = (bank_free && !completion_open) || !head_in_range;
      else if (is_bank)
        head_pop = bank_free || !head_in_range;
      else if (is_key)
        head_pop = key_free;
      else
        head_pop = 1'b1;
    end
  end

  // Network decrements and completions
  logic      bank_load;
  xbar_req_t bank_next;

  assign bank_load = head_pop && is_bank && head_in_range;

  always_comb begin
    bank_next           = '0;
    bank_next.requester = 4'(REQ_NETWORK);
    bank_next.target    = 4'(head_task % TASK_W'(BANKS));
    bank_next.index     = 8'(head_task / TASK_W'(BANKS));
    bank_next.node      = NODE_NULL;
    if (head_type == FLIT_GRANT)
      bank_next.data = {OP_DECREMENT, 48'b0, 1'b0, head_task};
    else
      bank_next.data = {OP_COMPLETE, 43'b0, cfg.cluster, 1'b0, head_task};
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_req_valid <= 1'b0;
    else if (bank_load)
      bank_req_valid <= 1'b1;
    else if (bank_req_ready)
      bank_req_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_req <= '0;
    else if (bank_load)
      bank_req <= bank_next;
  end

  // Network key operations
  logic      key_load;
  xbar_req_t key_next;

  assign key_load = head_pop && is_key;

  always_comb begin
    key_next           = '0;
    key_next.requester = 4'(REQ_MIGRATION);
    key_next.target    = 4'(BANKS);
    key_next.index     = key_set(head_key);
    key_next.node      = NODE_NULL;
    if (head_type == FLIT_ACQUIRE)
      key_next.data = {OP_ACQUIRE, head_key, head[26:24], head_source, 3'b0, head_home, 1'b0, head_task};
    else
      key_next.data = {OP_RELEASE, head_key, 28'b0};
  end

  always_ff @(posedge clk) begin
    if (rst)
      key_req_valid <= 1'b0;
    else if (key_load)
      key_req_valid <= 1'b1;
    else if (key_req_ready)
      key_req_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      key_req <= '0;
    else if (key_load)
      key_req <= key_next;
  end

  // One COMPLETE from the network at a time in the banks, so that a refusal
  // names its sender without a table
  logic [63:0] completion_flit;

  always_ff @(posedge clk) begin
    if (rst)
      completion_open <= 1'b0;
    else if (bank_load && head_type == FLIT_COMPLETE)
      completion_open <= 1'b1;
    else if (completion_done)
      completion_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      completion_flit <= '0;
    else if (bank_load && head_type == FLIT_COMPLETE)
      completion_flit <= {FLIT_ERROR, cfg.cluster, head_source, REFUSED_STATE, 21'b0, head[26:24], 8'b0, head_home,
                          head_task};
  end

  // Pass a returned error to its core's port, which always takes it
  logic [3:0] answer_status;

  always_comb begin
    case (head[49:48])
      REFUSED_SET_FULL: answer_status = ST_ERR_SET_FULL;
      REFUSED_NO_NODE:  answer_status = ST_ERR_NO_NODE;
      default:          answer_status = ST_ERR_STATE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      answer_valid <= 1'b0;
    else
      answer_valid <= head_pop && is_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_core <= '0;
      answer_word <= '0;
    end else if (head_pop && is_error) begin
      answer_core <= head[26:24];
      if (head[49:48] == REFUSED_STATE)
        answer_word <= {OP_COMPLETE, answer_status, 39'b0, head_home, 1'b0, head_task};
      else
        answer_word <= {OP_ACQUIRE, answer_status, key_rebuilt(head[47:16], head_source), 7'b0, head_home, 1'b0,
                        head_task};
    end
  end

  // Descriptor high bytes, one slot for each of two senders
  // A TASK_HIGH waits here for the TASK of its own source, because flits from the two neighbours can interleave.
  logic [1:0]                      high_valid;
  logic [1:0][CLUSTER_W-1:0]       high_source;
  logic [1:0][7:0]                 high_byte;
  logic [1:0]                      high_match;
  logic                            high_store;
  logic                            high_slot;
  logic                            high_lost;
  logic [7:0]                      task_high;

  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      high_match[slot] = high_valid[slot] && (high_source[slot] == head_source);
  end

  always_comb begin
    high_store = 1'b1;
    high_slot  = 1'b0;
    if (high_match[0])
      high_slot = 1'b0;
    else if (high_match[1])
      high_slot = 1'b1;
    else if (!high_valid[0])
      high_slot = 1'b0;
    else if (!high_valid[1])
      high_slot = 1'b1;
    else
      high_store = 1'b0;
  end

  assign high_lost = head_pop && is_high && !high_store;

  always_comb begin
    task_high = 8'd0;
    if (high_match[0])
      task_high = high_byte[0];
    else if (high_match[1])
      task_high = high_byte[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_valid <= '0;
    end else if (head_pop && is_high && high_store) begin
      high_valid[high_slot] <= 1'b1;
    end else if (head_pop && is_task) begin
      for (int slot = 0; slot < 2; slot++)
        if (high_match[slot])
          high_valid[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_source <= '0;
      high_byte   <= '0;
    end else if (head_pop && is_high && high_store) begin
      high_source[high_slot] <= head_source;
      high_byte[high_slot]   <= head[7:0];
    end
  end

  // Arrival buffer
  // A neighbour sends a TASK only on an arrival credit, so a migrated task always
  // finds a slot here and never waits in the receive buffer for the ready queues.
  logic                          arrive_load;
  queue_entry_t                  arrive_next;
  queue_entry_t [ARRIVALS-1:0]   arrival;
  logic         [ARRIVALS-1:0]   arrival_west;
  logic         [ARRIVALS-1:0]   arrival_east;
  logic [1:0]                    arrival_write;
  logic [1:0]                    arrival_read;
  logic [2:0]                    arrival_count;
  logic                          arrive_leave;
  logic                          from_west;
  logic                          from_east;

  assign arrive_free  = arrival_count != 3'(ARRIVALS);
  assign arrive_load  = head_pop && is_task;
  assign arrive_valid = arrival_count != 3'd0;
  assign arrive_entry = arrival[arrival_read];
  assign arrive_leave = arrive_valid && arrive_ready;

  // A neighbour that is both west and east counts once, as west
  assign from_west = cfg.west_enable && (head_source == cfg.west);
  assign from_east = cfg.east_enable && (head_source == cfg.east) && !from_west;

  always_comb begin
    arrive_next.descriptor     = {task_high, head[49:18]};
    arrive_next.priority_level = head[17:16];
    arrive_next.home           = head_home;
    arrive_next.id             = head_task;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival      <= '0;
      arrival_west <= '0;
      arrival_east <= '0;
    end else if (arrive_load) begin
      arrival[arrival_write]      <= arrive_next;
      arrival_west[arrival_write] <= from_west;
      arrival_east[arrival_write] <= from_east;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_write <= '0;
      arrival_read  <= '0;
      arrival_count <= '0;
    end else begin
      if (arrive_load)
        arrival_write <= arrival_write + 2'd1;
      if (arrive_leave)
        arrival_read <= arrival_read + 2'd1;
      if (arrive_load && !arrive_leave)
        arrival_count <= arrival_count + 3'd1;
      else if (arrive_leave && !arrive_load)
        arrival_count <= arrival_count - 3'd1;
    end
  end

  // Count the credits owed to each neighbour, returned in its next DEPTH flit
  logic       west_leave;
  logic       east_leave;
  logic [1:0] west_owed;
  logic [1:0] east_owed;
  logic [1:0] west_owed_sent;
  logic [1:0] east_owed_sent;

  assign west_leave = arrive_leave && arrival_west[arrival_read];
  assign east_leave = arrive_leave && arrival_east[arrival_read];

  logic [1:0] west_owed_left;
  logic [1:0] east_owed_left;

  assign west_owed_left = west_owed - west_owed_sent;
  assign east_owed_left = east_owed - east_owed_sent;

  always_ff @(posedge clk) begin
    if (rst || !cfg.west_enable)
      west_owed <= '0;
    else if (west_leave && west_owed_left != 2'd3)
      west_owed <= west_owed_left + 2'd1;
    else
      west_owed <= west_owed_left;
  end

  always_ff @(posedge clk) begin
    if (rst || !cfg.east_enable)
      east_owed <= '0;
    else if (east_leave && east_owed_left != 2'd3)
      east_owed <= east_owed_left + 2'd1;
    else
      east_owed <= east_owed_left;
  end

  // Neighbour depths
  logic [11:0] west_depth;
  logic [11:0] east_depth;
  logic        west_fresh;
  logic        east_fresh;
  logic        depth_from_west;
  logic        depth_from_east;

  // A neighbour that is both west and east counts once, as west
  assign depth_from_west = head_pop && is_depth && cfg.west_enable && (head_source == cfg.west);
  assign depth_from_east = head_pop && is_depth && cfg.east_enable && (head_source == cfg.east)
                           && !depth_from_west;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_depth <= '0;
    end else if (depth_from_west) begin
      west_depth <= head[11:0];
    end
  end

  // Arrival credits for the neighbours' buffers, back in their DEPTH flits
  logic [1:0] west_credits;
  logic [1:0] east_credits;
  logic [2:0] west_credits_sum;
  logic [2:0] east_credits_sum;
  logic       task_to_west;
  logic       task_to_east;

  assign west_credits_sum = {1'b0, west_credits} + (depth_from_west ? {1'b0, head[13:12]} : 3'd0)
                            - 3'(task_to_west);
  assign east_credits_sum = {1'b0, east_credits} + (depth_from_east ? {1'b0, head[13:12]} : 3'd0)
                            - 3'(task_to_east);

  always_ff @(posedge clk) begin
    if (rst || !cfg.west_enable)
      west_credits <= ARRIVAL_CREDITS;
    else
      west_credits <= west_credits_sum > 3'(ARRIVAL_CREDITS) ? ARRIVAL_CREDITS : west_credits_sum[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst || !cfg.east_enable)
      east_credits <= ARRIVAL_CREDITS;
    else
      east_credits <= east_credits_sum > 3'(ARRIVAL_CREDITS) ? ARRIVAL_CREDITS : east_credits_sum[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_depth <= '0;
    end else if (depth_from_east) begin
      east_depth <= head[11:0];
    end
  end

  // Migration decision
  typedef enum logic [1:0] {
    MIGRATE_IDLE,
    MIGRATE_WAIT,
    MIGRATE_SEND
  } migrate_state_t;

  migrate_state_t       migrate_state;
  logic                 migrate_east;
  (* reset_gate *) logic [4:0] wait_count;
  logic                 west_exceeds;
  logic                 east_exceeds;
  logic                 take_west;
  logic                 take_east;
  logic                 prefer_east;
  logic                 evaluate;
  logic [CLUSTER_W-1:0] migrate_target;
  queue_entry_t         migrate_entry;
  logic                 migrate_high;
  logic                 task_high_sent;
  logic                 task_sent;
  logic                 steal_take;

  assign west_exceeds = {1'b0, ready_depth} > ({1'b0, west_depth} + {1'b0, cfg.threshold});
  assign east_exceeds = {1'b0, ready_depth} > ({1'b0, east_depth} + {1'b0, cfg.threshold});

  // Weigh one fresh depth per cycle, alternating when both are fresh
  assign evaluate  = (migrate_state == MIGRATE_IDLE) && !steal_valid;
  assign take_east = evaluate && east_fresh && (prefer_east || !west_fresh);
  assign take_west = evaluate && west_fresh && !take_east;

  assign steal_take = steal_valid && (migrate_state != MIGRATE_SEND);

  always_ff @(posedge clk) begin
    if (rst) begin
      west_fresh  <= 1'b0;
      east_fresh  <= 1'b0;
      prefer_east <= 1'b0;
    end else begin
      if (depth_from_west)
        west_fresh <= 1'b1;
      else if (take_west)
        west_fresh <= 1'b0;
      if (depth_from_east)
        east_fresh <= 1'b1;
      else if (take_east)
        east_fresh <= 1'b0;
      if (take_west)
        prefer_east <= 1'b1;
      else if (take_east)
        prefer_east <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      migrate_state  <= MIGRATE_IDLE;
      steal_request  <= 1'b0;
      wait_count     <= '0;
      migrate_target <= '0;
      migrate_east   <= 1'b0;
      migrate_high   <= 1'b0;
    end else begin
      steal_request <= 1'b0;
      case (migrate_state)
        MIGRATE_IDLE: begin
          if (take_west && cfg.migrate_enable && cfg.west_enable && west_exceeds && west_credits != '0) begin
            steal_request  <= 1'b1;
            migrate_target <= cfg.west;
            migrate_east   <= 1'b0;
            migrate_state  <= MIGRATE_WAIT;
          end else if (take_east && cfg.migrate_enable && cfg.east_enable && east_exceeds && east_credits != '0) begin
            steal_request  <= 1'b1;
            migrate_target <= cfg.east;
            migrate_east   <= 1'b1;
            migrate_state  <= MIGRATE_WAIT;
          end
          wait_count <= '0;
        end
        MIGRATE_WAIT: begin
          if (!steal_take && (wait_count == 5'(STEAL_WAIT - 1)))
            migrate_state <= MIGRATE_IDLE;
          wait_count <= wait_count + 5'd1;
        end
        default: begin
          if (task_high_sent)
            migrate_high <= 1'b0;
          if (task_sent)
            migrate_state <= MIGRATE_IDLE;
        end
      endcase
      if (steal_take) begin
        migrate_state <= MIGRATE_SEND;
        migrate_high  <= steal_entry.descriptor[39:32] != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      migrate_entry <= '0;
    else if (steal_take)
      migrate_entry <= steal_entry;
  end

  // Holding registers for the forwarded and granted flits
  logic        forward_held;
  logic [63:0] forward_flit;
  logic        grant_held;
  grant_t      grant_flit;
  logic        forward_sent;
  logic        grant_sent;

  assign fwd_ready   = !forward_held || forward_sent;
  assign grant_ready = !grant_held || grant_sent;

  always_ff @(posedge clk) begin
    if (rst)
      forward_held <= 1'b0;
    else if (fwd_valid && fwd_ready)
      forward_held <= 1'b1;
    else if (forward_sent)
      forward_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      forward_flit <= '0;
    else if (fwd_valid && fwd_ready)
      forward_flit <= fwd_flit;
  end

  always_ff @(posedge clk) begin
    if (rst)
      grant_held <= 1'b0;
    else if (grant_valid && grant_ready)
      grant_held <= 1'b1;
    else if (grant_sent)
      grant_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      grant_flit <= '0;
    else if (grant_valid && grant_ready)
      grant_flit <= grant;
  end

  // Returned errors, two registers filled in any order
  // Receiving must never wait for sending, so an error that finds both registers
  // full is dropped and counted as a lost flit.
  logic [1:0]       refusal_held;
  logic [1:0][63:0] refusal_flit;
  logic             refusal_pick;
  logic             refusal_sent;
  logic [1:0]       refusal_load;
  logic [1:0][63:0] refusal_next;
  logic             refusal_lost;

  assign refusal_pick = !refusal_held[0];

  always_comb begin
    refusal_load = '0;
    refusal_next = {completion_flit, error_flit};
    refusal_lost = 1'b0;
    if (error_valid && completion_refused) begin
      refusal_load = ~refusal_held;
      refusal_lost = refusal_held != '0;
      if (refusal_held == 2'b01)
        refusal_next[1] = completion_flit;
      else if (refusal_held == 2'b10)
        refusal_next[0] = completion_flit;
    end else if (error_valid || completion_refused) begin
      if (!refusal_held[0])
        refusal_load = 2'b01;
      else if (!refusal_held[1])
        refusal_load = 2'b10;
      else
        refusal_lost = 1'b1;
      refusal_next = {2{error_valid ? error_flit : completion_flit}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refusal_held <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++)
        if (refusal_load[slot])
          refusal_held[slot] <= 1'b1;
        else if (refusal_sent && refusal_pick == 1'(slot))
          refusal_held[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refusal_flit <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++)
        if (refusal_load[slot])
          refusal_flit[slot] <= refusal_next[slot];
    end
  end

  // Depth announcements every 64 cycles
  logic [5:0] depth_timer;
  logic       west_due;
  logic       east_due;
  logic       depth_sent;
  logic       depth_west_turn;

  assign depth_west_turn = west_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_timer <= '0;
      west_due    <= 1'b0;
      east_due    <= 1'b0;
    end else begin
      if (open_ports)
        depth_timer <= depth_timer + 6'd1;
      if (open_ports && (depth_timer == 6'd63) && cfg.west_enable)
        west_due <= 1'b1;
      else if (depth_sent && depth_west_turn)
        west_due <= 1'b0;
      if (open_ports && (depth_timer == 6'd63) && cfg.east_enable)
        east_due <= 1'b1;
      else if (depth_sent && !depth_west_turn)
        east_due <= 1'b0;
    end
  end

  // Build the flit of each source
  logic [3:0]       offer;
  logic [3:0][63:0] offer_flit;

  assign offer[SOURCE_FORWARD] = forward_held;
  assign offer[SOURCE_GRANT]   = grant_held || refusal_held != '0;
  assign offer[SOURCE_DEPTH]   = west_due || east_due;
  assign offer[SOURCE_TASK]    = migrate_state == MIGRATE_SEND;

  logic [63:0] depth_word;
  logic [63:0] task_word;

  always_comb begin
    if (depth_west_turn)
      depth_word = {FLIT_DEPTH, cfg.cluster, cfg.west, 36'b0, west_owed, ready_depth};
    else
      depth_word = {FLIT_DEPTH, cfg.cluster, cfg.east, 36'b0, east_owed, ready_depth};
  end

  assign west_owed_sent = (depth_sent && depth_west_turn) ? west_owed : 2'd0;
  assign east_owed_sent = (depth_sent && !depth_west_turn) ? east_owed : 2'd0;

  always_comb begin
    if (migrate_high)
      task_word = {FLIT_TASK_HIGH, cfg.cluster, migrate_target, 42'b0, migrate_entry.descriptor[39:32]};
    else
      task_word = {FLIT_TASK, cfg.cluster, migrate_target, migrate_entry.descriptor[31:0],
                   migrate_entry.priority_level, migrate_entry.home, migrate_entry.id};
  end

  // A returned error is a reply like GRANT and shares its source and its credit
  logic [63:0] reply_word;

  assign reply_word = grant_held ? {FLIT_GRANT, cfg.cluster, grant_flit.home, 39'b0, grant_flit.id}
                                 : refusal_flit[refusal_pick];

  assign offer_flit = {task_word, depth_word, reply_word, forward_flit};

  // Transmit credits
  logic [2:0] tx_credits;
  logic       send;
  logic       credit_error;

  assign credit_error = tx_credit && (tx_credits == 3'd4) && !send;

  always_ff @(posedge clk) begin
    if (rst)
      tx_credits <= '0;
    else if (send && !tx_credit)
      tx_credits <= tx_credits - 3'd1;
    else if (!send && tx_credit && !credit_error)
      tx_credits <= tx_credits + 3'd1;
  end

  // Keep the last credit for a GRANT
  // Every other flit needs two credits and a TASK_HIGH three, so its TASK can follow at once
  // without taking the credit that a grant may need.
  logic [3:0] eligible;

  assign eligible[SOURCE_FORWARD] = offer[SOURCE_FORWARD] && (tx_credits >= 3'd2);
  assign eligible[SOURCE_GRANT]   = offer[SOURCE_GRANT] && (tx_credits >= 3'd1);
  assign eligible[SOURCE_DEPTH]   = offer[SOURCE_DEPTH] && (tx_credits >= 3'd2);
  assign eligible[SOURCE_TASK]    = offer[SOURCE_TASK] && (tx_credits >= (migrate_high ? 3'd3 : 3'd2));

  // Round-robin turn among the offering sources
  // A source whose turn it is keeps it until its credits arrive, and only a grant may pass it meanwhile.
  // A TASK_HIGH locks the choice for one cycle, so the pair leaves back to back.
  logic [1:0] last_source;
  logic [1:0] turn;
  logic       turn_found;
  logic [1:0] chosen;
  logic       any_offer;
  logic       bypass;
  logic       task_locked;

  always_comb begin
    turn       = last_source;
    turn_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!turn_found && offer[2'(last_source + 2'(step))]) begin
        turn       = 2'(last_source + 2'(step));
        turn_found = 1'b1;
      end
    end
  end

  always_comb begin
    chosen    = turn;
    any_offer = turn_found && eligible[turn];
    bypass    = 1'b0;
    if (turn_found && !eligible[turn] && eligible[SOURCE_GRANT]) begin
      chosen    = 2'(SOURCE_GRANT);
      any_offer = 1'b1;
      bypass    = 1'b1;
    end
    if (task_locked) begin
      chosen    = 2'(SOURCE_TASK);
      any_offer = eligible[SOURCE_TASK];
      bypass    = 1'b0;
    end
  end

  assign send           = open_ports && any_offer;
  assign forward_sent   = send && (chosen == 2'(SOURCE_FORWARD));
  assign grant_sent     = send && (chosen == 2'(SOURCE_GRANT)) && grant_held;
  assign refusal_sent   = send && (chosen == 2'(SOURCE_GRANT)) && !grant_held;
  assign depth_sent     = send && (chosen == 2'(SOURCE_DEPTH));
  assign task_high_sent = send && (chosen == 2'(SOURCE_TASK)) && migrate_high;
  assign task_sent      = send && (chosen == 2'(SOURCE_TASK)) && !migrate_high;
  assign task_to_west   = task_sent && !migrate_east;
  assign task_to_east   = task_sent && migrate_east;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_source <= '0;
      task_locked <= 1'b0;
      tx_valid    <= 1'b0;
    end else begin
      if (send && !bypass)
        last_source <= chosen;
      if (task_high_sent)
        task_locked <= 1'b1;
      else if (task_sent)
        task_locked <= 1'b0;
      tx_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      tx_data <= '0;
    else if (send)
      tx_data <= offer_flit[chosen];
  end

  // Error events
  // A flit that finds the buffer full and a credit pulse at four both count as credit errors.
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events              <= '0;
      events.flit_lost    <= credit_error || rx_overflow || refusal_lost;
      events.opcode_error <= (head_pop && is_unknown) || high_lost;
      events.range_error  <= head_pop && is_bank && !head_in_range;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (tx_credits <= 3'd4);
      assert (!task_locked || send);
      assert (!(steal_valid && (migrate_state == MIGRATE_SEND)));
    end
  end

endmodule
