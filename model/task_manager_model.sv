// Task manager reference model

package task_manager_model_pkg;

  // Sizes, for the largest bank count
  localparam int MAX_BANKS   = 8;
  localparam int MAX_TASKS   = 256 * MAX_BANKS;
  localparam int NODES       = 1023;
  localparam int CORES       = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int CREDITS     = 4;
  localparam int SLOTS       = 6;
  localparam int ARRIVAL_CREDITS = 2;
  localparam int COUNT_MAX   = 4095;
  localparam int WAYS        = 4;
  localparam int SETS        = 256;
  localparam int WAITERS_PER_NODE = 3;

  // Request opcodes
  localparam bit [3:0] OP_SPAWN          = 4'h1;
  localparam bit [3:0] OP_ADD_SUCCESSORS = 4'h2;
  localparam bit [3:0] OP_COMPLETE       = 4'h3;
  localparam bit [3:0] OP_DECREMENT      = 4'h4;
  localparam bit [3:0] OP_ACQUIRE        = 4'h5;
  localparam bit [3:0] OP_RELEASE        = 4'h6;
  localparam bit [3:0] OP_DISPATCH       = 4'hf;

  // Status codes
  localparam bit [3:0] ST_DONE          = 4'h0;
  localparam bit [3:0] ST_LINKED        = 4'h1;
  localparam bit [3:0] ST_WALKED        = 4'h2;
  localparam bit [3:0] ST_GRANTED       = 4'h3;
  localparam bit [3:0] ST_QUEUED        = 4'h4;
  localparam bit [3:0] ST_FORWARDED     = 4'h5;
  localparam bit [3:0] ST_SATURATED     = 4'h6;
  localparam bit [3:0] ST_ERR_STATE     = 4'h8;
  localparam bit [3:0] ST_ERR_NO_NODE   = 4'h9;
  localparam bit [3:0] ST_ERR_SET_FULL  = 4'ha;
  localparam bit [3:0] ST_ERR_RANGE     = 4'hb;
  localparam bit [3:0] ST_ERR_DECREMENT = 4'hc;
  localparam bit [3:0] ST_ERR_OPCODE    = 4'hd;
  localparam bit [3:0] ST_ERR_NOT_HELD  = 4'he;

  // Task states
  localparam bit [1:0] FREE    = 2'd0;
  localparam bit [1:0] WAITING = 2'd1;
  localparam bit [1:0] READY   = 2'd2;
  localparam bit [1:0] DONE    = 2'd3;

  // Flit types
  localparam bit [3:0] FLIT_DEPTH     = 4'h1;
  localparam bit [3:0] FLIT_TASK      = 4'h2;
  localparam bit [3:0] FLIT_TASK_HIGH = 4'h3;
  localparam bit [3:0] FLIT_COMPLETE  = 4'h4;
  localparam bit [3:0] FLIT_GRANT     = 4'h5;
  localparam bit [3:0] FLIT_ACQUIRE   = 4'h6;
  localparam bit [3:0] FLIT_RELEASE   = 4'h7;
  localparam bit [3:0] FLIT_ERROR     = 4'h8;

  // Errors that an ERROR flit returns, bits 49:48
  localparam bit [1:0] REFUSED_SET_FULL = 2'd1;
  localparam bit [1:0] REFUSED_NO_NODE  = 2'd2;
  localparam bit [1:0] REFUSED_STATE    = 2'd3;

  // Ring registers
  localparam bit [7:0] REG_CLUSTER      = 8'h00;
  localparam bit [7:0] REG_DESC_BASE_LO = 8'h01;
  localparam bit [7:0] REG_DESC_BASE_HI = 8'h02;
  localparam bit [7:0] REG_DESC_STRIDE  = 8'h03;
  localparam bit [7:0] REG_NEIGHBOURS   = 8'h04;
  localparam bit [7:0] REG_MIGRATION    = 8'h05;
  localparam bit [7:0] REG_STATUS       = 8'h08;
  localparam bit [7:0] REG_FREE_NODES   = 8'h09;
  localparam bit [7:0] REG_READY_DEPTH  = 8'h0a;
  localparam bit [7:0] REG_DECREMENTS   = 8'h0b;
  localparam bit [7:0] REG_DISPATCHES   = 8'h0c;

  // Status register bits
  localparam int STATUS_DECREMENT = 0;
  localparam int STATUS_OVERFLOW  = 1;
  localparam int STATUS_STATE     = 2;
  localparam int STATUS_RANGE     = 3;
  localparam int STATUS_OPCODE    = 4;
  localparam int STATUS_CREDIT    = 5;
  localparam int STATUS_SET_FULL  = 6;
  localparam int STATUS_NO_NODE   = 7;
  localparam int STATUS_CLK_RESET = 8;

  // Writable field masks and reset values of the configuration registers
  function automatic bit [31:0] register_mask(bit [7:0] address);
    case (address)
      REG_CLUSTER:      return 32'h0000_001f;
      REG_DESC_BASE_LO: return 32'hffff_ffff;
      REG_DESC_BASE_HI: return 32'h0000_00ff;
      REG_DESC_STRIDE:  return 32'h0000_ffff;
      REG_NEIGHBOURS:   return 32'h0003_1f1f;
      REG_MIGRATION:    return 32'h0001_0fff;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [7:0] address);
    case (address)
      REG_DESC_STRIDE: return 32'd64;
      REG_MIGRATION:   return 32'd4;
      default:         return 32'd0;
    endcase
  endfunction

  // Key home cluster
  function automatic bit [4:0] key_home(bit [31:0] key);
    return key[12:8] ^ key[17:13] ^ key[22:18] ^ key[27:23] ^ {1'b0, key[31:28]};
  endfunction

  // Key bits 12:8 of an ACQUIRE or ERROR flit carry the requesting core, and the
  // receiver rebuilds them from the key's home
  function automatic bit [31:0] key_with_core(bit [31:0] key, int core);
    key[12:8] = 5'(core);
    return key;
  endfunction

  function automatic bit [31:0] key_rebuilt(bit [31:0] key, bit [4:0] home);
    key[12:8] = home ^ key[17:13] ^ key[22:18] ^ key[27:23] ^ {1'b0, key[31:28]};
    return key;
  endfunction

  // Build a key with a chosen home, set and tag index
  function automatic bit [31:0] make_key(bit [4:0] home, bit [7:0] set, bit [4:0] index);
    return {4'b0, 5'b0, 5'b0, index, home ^ index, set};
  endfunction

  // Request words
  function automatic bit [63:0] spawn_word(int task_id, int count, int priority_level = 0);
    return {OP_SPAWN, 30'b0, 2'(priority_level), 16'(count), 12'(task_id)};
  endfunction

  function automatic bit [63:0] add_word(int predecessor, int s0, int s1 = 'hfff, int s2 = 'hfff, int s3 = 'hfff);
    return {OP_ADD_SUCCESSORS, 12'(s3), 12'(s2), 12'(s1), 12'(s0), 12'(predecessor)};
  endfunction

  function automatic bit [63:0] complete_word(int task_id, bit [4:0] home);
    return {OP_COMPLETE, 43'b0, home, 12'(task_id)};
  endfunction

  function automatic bit [63:0] decrement_word(int task_id);
    return {OP_DECREMENT, 48'b0, 12'(task_id)};
  endfunction

  function automatic bit [63:0] acquire_word(int task_id, bit [4:0] home, bit [31:0] key);
    return {OP_ACQUIRE, key, 11'b0, home, 12'(task_id)};
  endfunction

  function automatic bit [63:0] release_word(bit [31:0] key);
    return {OP_RELEASE, key, 28'b0};
  endfunction

  function automatic bit [63:0] make_flit(bit [3:0] kind, bit [4:0] source, bit [4:0] destination, bit [49:0] payload);
    return {kind, source, destination, payload};
  endfunction

  // Expected response of one request
  typedef struct {
    bit [63:0] word;
    bit [63:0] mask;
    bit [15:0] statuses;
  } expect_t;

  // Ready-queue entry
  typedef struct {
    bit [4:0]  home;
    bit [10:0] id;
    bit [1:0]  priority_level;
    bit [39:0] descriptor;
    bit        has_other;
  } entry_t;

  typedef struct {
    bit [4:0]  home;
    bit [10:0] id;
  } waiter_t;

  typedef struct {
    bit        valid;
    bit [23:0] tag;
    bit [4:0]  holder_home;
    bit [10:0] holder_id;
    int        nodes;
    int        tail_fill;
    int        head_taken;
  } way_t;

  class task_manager_model;

    // Bank count of the design, and so its task capacity
    int        banks;
    int        capacity;

    // Configuration as the clk domain uses it
    bit [4:0]  cluster;
    bit [39:0] desc_base;
    bit [15:0] desc_stride;
    bit [39:0] alt_base;
    bit [15:0] alt_stride;
    bit        alt_valid;

    // Task records
    int       count          [MAX_TASKS];
    bit       overflow       [MAX_TASKS];
    bit [1:0] state          [MAX_TASKS];
    bit [1:0] priority_level [MAX_TASKS];
    bit       error_flag     [MAX_TASKS];
    int       list           [MAX_TASKS][$];

    // Node pool and node contents
    int free_nodes;
    int next_node;
    int node_successors [int][$];

    // Key directory
    way_t    ways    [SETS][WAYS];
    waiter_t waiters [SETS][WAYS][$];

    // Ready queues and dispatch credits. A task that finds every queue full waits in unqueued,
    // as its record's flag does in the block, until an entry frees.
    bit     strict;
    entry_t queue   [CORES][$];
    entry_t unqueued [$];

    // Cores that have left a response waiting for 16 cycles, as the testbench sees them. Their
    // queues are passed over and emptied into the others. The cycle at which the block notices
    // is not modelled exactly, so tests that stall a core do not use strict order.
    bit     stalled [CORES];
    entry_t sent    [CORES][$];
    int     credits [CORES];

    // A COMPLETE that finds four credits may have crossed a dispatch still on its way to the
    // core, so the credit it returned is kept for a while instead of dropped
    longint now;
    bit     holding     [CORES];
    longint spare_since [CORES][$];

    // Network flits the block owes, and descriptor high bytes in flight
    bit [63:0] flits [$];
    bit [63:0] early_flits [$];

    // Errors returned from other clusters that each core must still be given
    bit [63:0] returned [CORES][$];
    bit [7:0]  high_in  [32];
    bit        high_in_valid [32];
    bit [7:0]  high_out [32];
    bit        high_out_valid [32];

    // Arrival credits that the block holds for each neighbour, and the tasks
    // that each neighbour sent it and it has not yet returned a credit for
    bit [4:0]  west;
    bit [4:0]  east;
    bit        west_enable;
    bit        east_enable;
    int        arrival_credits [32];
    int        arrival_unreturned [32];

    // Statistics and sticky status
    longint    decrements;
    longint    dispatches;
    bit [7:0]  status;

    function new();
      cluster     = 0;
      desc_base   = 0;
      desc_stride = 64;
      alt_valid   = 0;
      strict      = 0;
      now         = 0;
      set_banks(MAX_BANKS);
      reset();
    endfunction

    // Clear the clk domain, as rst_n does
    function void reset();
      for (int t = 0; t < MAX_TASKS; t++) begin
        count[t]          = 0;
        overflow[t]       = 0;
        state[t]          = FREE;
        priority_level[t] = 0;
        error_flag[t]     = 0;
        list[t].delete();
      end
      free_nodes = NODES;
      next_node  = 0;
      node_successors.delete();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          ways[s][w] = '{default: 0};
          waiters[s][w].delete();
        end
      for (int k = 0; k < CORES; k++) begin
        queue[k].delete();
        sent[k].delete();
        returned[k].delete();
        unqueued.delete();
        credits[k] = CREDITS;
        holding[k] = 0;
        stalled[k] = 0;
        spare_since[k].delete();
      end
      flits.delete();
      early_flits.delete();
      for (int c = 0; c < 32; c++) begin
        high_in_valid[c]  = 0;
        high_out_valid[c] = 0;
        arrival_credits[c]    = ARRIVAL_CREDITS;
        arrival_unreturned[c] = 0;
      end
      west_enable = 0;
      east_enable = 0;
      decrements = 0;
      dispatches = 0;
      status     = 0;
    endfunction

    // A flit the block must send; it may already have left, ahead of the model
    function void owe_flit(bit [63:0] flit);
      foreach (early_flits[i])
        if (early_flits[i] == flit) begin
          early_flits.delete(i);
          return;
        end
      flits.push_back(flit);
    endfunction

    function void set_banks(int count);
      banks    = count;
      capacity = 256 * count;
    endfunction

    function void configure(bit [4:0] new_cluster, bit [39:0] base, bit [15:0] stride);
      cluster     = new_cluster;
      desc_base   = base;
      desc_stride = stride;
    endfunction

    // A neighbour whose enable is clear gets its arrival credits back
    function void configure_neighbours(bit [4:0] new_west, bit [4:0] new_east, bit new_west_enable, bit new_east_enable);
      west        = new_west;
      east        = new_east;
      west_enable = new_west_enable;
      east_enable = new_east_enable;
      for (int c = 0; c < 32; c++)
        if (!is_neighbour(5'(c))) begin
          arrival_credits[c]    = ARRIVAL_CREDITS;
          arrival_unreturned[c] = 0;
        end
    endfunction

    function bit is_neighbour(bit [4:0] other);
      return (west_enable && other == west) || (east_enable && other == east);
    endfunction

    // Arrival credits that a DEPTH flit from the block returns; empty string when they fit
    function string depth_from_block(bit [63:0] flit);
      bit [4:0] destination = flit[54:50];
      int       returned    = flit[13:12];
      if (returned > arrival_unreturned[destination])
        return $sformatf("DEPTH flit %016h returns %0d arrival credits to cluster %0d, which has %0d tasks in the block's arrival buffer or past it",
                         flit, returned, destination, arrival_unreturned[destination]);
      arrival_unreturned[destination] -= returned;
      return "";
    endfunction

    // Accept old and new descriptor settings while a register change crosses to clk. Tasks
    // queued across the change may carry either, whether the pointer is formed at enqueue or dispatch.
    function void allow_old_descriptors(bit enable);
      if (enable) begin
        alt_base   = desc_base;
        alt_stride = desc_stride;
      end else
        for (int k = 0; k < CORES; k++)
          foreach (queue[k][i])
            if (queue[k][i].home == cluster)
              queue[k][i].has_other = 1;
      alt_valid = enable;
    endfunction

    // The registers cross one at a time, so a change can meet the old value of the others
    function bit mixed_descriptor(int task_id, bit [39:0] seen);
      bit [39:0] bases[2];
      bit [15:0] strides[2];
      bases[0]   = desc_base;
      bases[1]   = alt_base;
      strides[0] = desc_stride;
      strides[1] = alt_stride;
      foreach (bases[low])
        foreach (bases[high])
          foreach (strides[k])
            if (seen == descriptor(task_id, {bases[high][39:32], bases[low][31:0]}, strides[k]))
              return 1;
      return 0;
    endfunction

    function bit [39:0] descriptor(int task_id, bit [39:0] base, bit [15:0] stride);
      return base + 40'(task_id) * 40'(stride);
    endfunction

    function int ready_depth();
      int depth = 0;
      for (int k = 0; k < CORES; k++)
        depth += queue[k].size();
      return depth;
    endfunction

    // Ready tasks not yet dispatched, queued or not
    function int ready_total();
      return ready_depth() + unqueued.size();
    endfunction

    function int live_waiters();
      int total = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          total += waiters[s][w].size();
      return total;
    endfunction

    // Ready queues

    // Least occupied queue among those neither full nor stalled, else among those not full
    function void enqueue(entry_t entry);
      int best = -1;
      for (int k = 0; k < CORES; k++)
        if (queue[k].size() < QUEUE_DEPTH && !stalled[k] && (best < 0 || queue[k].size() < queue[best].size()))
          best = k;
      for (int k = 0; k < CORES && best < 0; k++)
        if (queue[k].size() < QUEUE_DEPTH && (best < 0 || queue[k].size() < queue[best].size()))
          best = k;
      if (best < 0) begin
        unqueued.push_back(entry);
        return;
      end
      queue[best].push_back(entry);
      settle();
    endfunction

    // A stalled core's queue is moved, oldest first, while another queue can take the tasks
    function void set_stalled(int core, bit value);
      stalled[core] = value;
      while (value && queue[core].size() > 0 && room_beside(core))
        enqueue(queue[core].pop_front());
    endfunction

    function bit room_beside(int core);
      for (int k = 0; k < CORES; k++)
        if (k != core && !stalled[k] && queue[k].size() < QUEUE_DEPTH)
          return 1;
      return 0;
    endfunction

    // Queue waiting tasks once entries are free. Which flagged task the block's scan finds first
    // is not specified, so dispatch() looks for a task in both places.
    function void refill();
      while (unqueued.size() > 0 && ready_depth() < CORES * QUEUE_DEPTH)
        enqueue(unqueued.pop_front());
    endfunction

    // Move queue heads to their ports while credits last (strict order only)
    function void settle();
      if (!strict)
        return;
      for (int k = 0; k < CORES; k++)
        while (credits[k] > 0 && queue[k].size() > 0) begin
          sent[k].push_back(queue[k].pop_front());
          credits[k]--;
        end
      refill();
    endfunction

    // Leave strict order, handing back dispatches not yet seen
    function void loosen();
      for (int k = 0; k < CORES; k++)
        while (sent[k].size() > 0) begin
          queue[k].push_front(sent[k].pop_back());
          credits[k]++;
        end
      strict = 0;
    endfunction

    function void return_credit(int core);
      if (credits[core] < CREDITS)
        credits[core]++;
      else if (!strict)
        spare_since[core].push_back(now);
      settle();
    endfunction

    // A dispatch seen soon after such a COMPLETE was on its way and uses that credit
    function bit take_spare(int core);
      while (spare_since[core].size() > 0 && !holding[core] && spare_since[core][0] + 24 < now)
        void'(spare_since[core].pop_front());
      if (spare_since[core].size() == 0)
        return 0;
      void'(spare_since[core].pop_front());
      return 1;
    endfunction

    function void make_ready(int task_id);
      entry_t entry;
      state[task_id]       = READY;
      entry.home           = cluster;
      entry.id             = 11'(task_id);
      entry.priority_level = priority_level[task_id];
      entry.descriptor     = descriptor(task_id, desc_base, desc_stride);
      entry.has_other      = alt_valid;
      enqueue(entry);
    endfunction

    // Counter operations

    // One decrement from a core, the walker or a grant
    function bit [3:0] decrement(int task_id, output bit made_ready);
      made_ready = 0;
      if (state[task_id] != WAITING || count[task_id] == 0) begin
        error_flag[task_id] = 1;
        status[STATUS_DECREMENT] = 1;
        return ST_ERR_DECREMENT;
      end
      if (count[task_id] == COUNT_MAX && overflow[task_id])
        return ST_SATURATED;
      count[task_id]--;
      decrements++;
      if (count[task_id] == 0) begin
        make_ready(task_id);
        made_ready = 1;
      end
      return ST_DONE;
    endfunction

    function void walk_node(int node);
      bit made_ready;
      foreach (node_successors[node][i])
        void'(decrement(node_successors[node][i], made_ready));
      node_successors.delete(node);
      free_nodes++;
    endfunction

    function bit complete_local(int task_id);
      if (state[task_id] != READY) begin
        status[STATUS_STATE] = 1;
        return 0;
      end
      state[task_id] = DONE;
      while (list[task_id].size() > 0)
        walk_node(list[task_id].pop_front());
      return 1;
    endfunction

    // Key directory at home

    function int find_way(bit [31:0] key);
      for (int w = 0; w < WAYS; w++)
        if (ways[key[7:0]][w].valid && ways[key[7:0]][w].tag == key[31:8])
          return w;
      return -1;
    endfunction

    function void grant(bit [4:0] home, bit [10:0] task_id);
      bit made_ready;
      if (home == cluster)
        void'(decrement(task_id, made_ready));
      else
        owe_flit(make_flit(FLIT_GRANT, cluster, home, 50'(task_id)));
    endfunction

    function bit [3:0] acquire_local(bit [4:0] home, bit [10:0] task_id, bit [31:0] key);
      int set = key[7:0];
      int w = find_way(key);
      waiter_t waiter;
      if (w >= 0) begin
        if (ways[set][w].nodes == 0 || ways[set][w].tail_fill == WAITERS_PER_NODE) begin
          if (free_nodes == 0) begin
            status[STATUS_NO_NODE] = 1;
            return ST_ERR_NO_NODE;
          end
          free_nodes--;
          if (ways[set][w].nodes == 0)
            ways[set][w].head_taken = 0;
          ways[set][w].nodes++;
          ways[set][w].tail_fill = 0;
        end
        ways[set][w].tail_fill++;
        waiter.home = home;
        waiter.id   = task_id;
        waiters[set][w].push_back(waiter);
        return ST_QUEUED;
      end
      for (w = 0; w < WAYS; w++)
        if (!ways[set][w].valid)
          break;
      if (w == WAYS) begin
        status[STATUS_SET_FULL] = 1;
        return ST_ERR_SET_FULL;
      end
      ways[set][w]             = '{default: 0};
      ways[set][w].valid       = 1;
      ways[set][w].tag         = key[31:8];
      ways[set][w].holder_home = home;
      ways[set][w].holder_id   = task_id;
      grant(home, task_id);
      return ST_GRANTED;
    endfunction

    function bit [3:0] release_local(bit [31:0] key);
      int set = key[7:0];
      int w = find_way(key);
      waiter_t waiter;
      if (w < 0)
        return ST_ERR_NOT_HELD;
      if (waiters[set][w].size() == 0) begin
        ways[set][w].valid = 0;
        return ST_DONE;
      end
      waiter = waiters[set][w].pop_front();
      ways[set][w].head_taken++;
      if (ways[set][w].head_taken == WAITERS_PER_NODE || waiters[set][w].size() == 0) begin
        ways[set][w].nodes--;
        ways[set][w].head_taken = 0;
        free_nodes++;
        if (ways[set][w].nodes == 0)
          ways[set][w].tail_fill = 0;
      end
      ways[set][w].holder_home = waiter.home;
      ways[set][w].holder_id   = waiter.id;
      grant(waiter.home, waiter.id);
      return ST_DONE;
    endfunction

    // Oldest waiter of a key, or -1
    function int oldest_waiter(bit [31:0] key);
      int w = find_way(key);
      if (w < 0 || waiters[key[7:0]][w].size() == 0)
        return -1;
      return {waiters[key[7:0]][w][0].home, waiters[key[7:0]][w][0].id};
    endfunction

    // Core request, applied when the port accepts it
    function expect_t request(int core, bit [63:0] word);
      expect_t result;
      bit [3:0]  opcode = word[63:60];
      bit [11:0] task_field = word[11:0];
      int        task_id = word[11:0];
      bit [3:0]  code;
      bit        made_ready;
      result.mask     = '1;
      result.statuses = 0;
      case (opcode)

        OP_SPAWN: begin
          int requested = word[27:12];
          result.word = {OP_SPAWN, 4'h0, 44'b0, task_field};
          if (task_id >= capacity) begin
            code = ST_ERR_RANGE;
          end else if (state[task_id] == WAITING || state[task_id] == READY) begin
            code = ST_ERR_STATE;
          end else begin
            code = ST_DONE;
            overflow[task_id]       = requested > COUNT_MAX;
            count[task_id]          = overflow[task_id] ? COUNT_MAX : requested;
            priority_level[task_id] = word[29:28];
            error_flag[task_id]     = 0;
            list[task_id].delete();
            if (overflow[task_id])
              status[STATUS_OVERFLOW] = 1;
            if (requested == 0)
              make_ready(task_id);
            else
              state[task_id] = WAITING;
          end
        end

        OP_ADD_SUCCESSORS: begin
          int successors[$];
          bit bad = task_id >= capacity;
          for (int i = 0; i < 4; i++) begin
            bit [11:0] slot = word[12 + 12 * i +: 12];
            if (slot == 12'hfff)
              break;
            if (slot >= capacity)
              bad = 1;
            successors.push_back(slot);
          end
          if (successors.size() == 0)
            bad = 1;
          result.word = {OP_ADD_SUCCESSORS, 4'h0, 44'b0, task_field};
          if (bad) begin
            code = ST_ERR_RANGE;
          end else if (free_nodes == 0) begin
            code = ST_ERR_NO_NODE;
            status[STATUS_NO_NODE] = 1;
          end else if (state[task_id] == FREE) begin
            code = ST_ERR_STATE;
          end else begin
            int node = next_node++;
            free_nodes--;
            node_successors[node] = successors;
            if (state[task_id] == DONE) begin
              code = ST_WALKED;
              walk_node(node);
            end else begin
              code = ST_LINKED;
              list[task_id].push_front(node);
            end
          end
        end

        OP_COMPLETE: begin
          bit [4:0] home = word[16:12];
          result.word = {OP_COMPLETE, 4'h0, 39'b0, home, task_field};
          return_credit(core);
          if (task_id >= capacity)
            code = ST_ERR_RANGE;
          else if (home != cluster) begin
            code = ST_FORWARDED;
            owe_flit(make_flit(FLIT_COMPLETE, cluster, home, {23'b0, 3'(core), 8'b0, home, 11'(task_id)}));
          end else if (complete_local(task_id))
            code = ST_DONE;
          else
            code = ST_ERR_STATE;
        end

        OP_DECREMENT: begin
          if (task_id >= capacity)
            code = ST_ERR_RANGE;
          else
            code = decrement(task_id, made_ready);
          result.word = {OP_DECREMENT, 4'h0, 25'b0, 1'(task_id < capacity && overflow[task_id]), made_ready,
                         12'(task_id < capacity ? count[task_id] : 0), 5'b0, task_field};
          // The count and flags of a refused decrement are not specified
          if (code != ST_DONE && code != ST_SATURATED)
            result.mask[30:17] = '0;
        end

        OP_ACQUIRE: begin
          bit [4:0]  home = word[16:12];
          bit [31:0] key  = word[59:28];
          result.word = {OP_ACQUIRE, 4'h0, key, 7'b0, home, task_field};
          if (task_id >= capacity)
            code = ST_ERR_RANGE;
          else if (key_home(key) != cluster) begin
            code = ST_FORWARDED;
            owe_flit(make_flit(FLIT_ACQUIRE, cluster, key_home(key), {2'b0, key_with_core(key, core), home, 11'(task_id)}));
          end else
            code = acquire_local(home, 11'(task_id), key);
        end

        OP_RELEASE: begin
          bit [31:0] key = word[59:28];
          result.word = {OP_RELEASE, 4'h0, key, 24'b0};
          if (key_home(key) != cluster) begin
            code = ST_FORWARDED;
            owe_flit(make_flit(FLIT_RELEASE, cluster, key_home(key), {2'b0, key, 16'b0}));
          end else
            code = release_local(key);
        end

        default: begin
          result.word = {opcode, 4'h0, 56'b0};
          code = ST_ERR_OPCODE;
        end
      endcase
      case (code)
        ST_ERR_STATE:  status[STATUS_STATE]  = 1;
        ST_ERR_RANGE:  status[STATUS_RANGE]  = 1;
        ST_ERR_OPCODE: status[STATUS_OPCODE] = 1;
        default: ;
      endcase
      result.word[59:56] = code;
      result.statuses[code] = 1;
      return result;
    endfunction

    // Dispatch seen on a core's response channel; returns an empty string when it fits
    function string dispatch(int core, bit [63:0] word);
      entry_t entry;
      bit     found = 0;
      bit [4:0]  home = word[16:12];
      bit [11:0] id   = word[11:0];
      bit [39:0] seen_descriptor = word[57:18];
      if (word[17] != 0 || id >= capacity)
        return $sformatf("malformed dispatch %016h", word);
      if (strict) begin
        if (sent[core].size() == 0)
          return $sformatf("dispatch %016h to core %0d, none expected there", word, core);
        entry = sent[core].pop_front();
        if (entry.home != home || entry.id != id[10:0])
          return $sformatf("dispatch of task %0d/%0d to core %0d, expected task %0d/%0d", home, id, core, entry.home, entry.id);
        found = 1;
      end else begin
        if (take_spare(core))
          credits[core]++;
        if (credits[core] == 0)
          return $sformatf("dispatch %016h to core %0d, which holds no credit", word, core);
        for (int k = 0; k < CORES && !found; k++)
          foreach (queue[k][i])
            if (queue[k][i].home == home && queue[k][i].id == id[10:0]) begin
              entry = queue[k][i];
              queue[k].delete(i);
              found = 1;
              break;
            end
        foreach (unqueued[i])
          if (!found && unqueued[i].home == home && unqueued[i].id == id[10:0]) begin
            entry = unqueued[i];
            unqueued.delete(i);
            found = 1;
          end
        if (!found)
          return $sformatf("dispatch of task %0d/%0d to core %0d, which is not ready", home, id, core);
        credits[core]--;
        refill();
      end
      dispatches++;
      if (word[59:58] != entry.priority_level)
        return $sformatf("dispatch of task %0d/%0d has priority %0d, expected %0d", home, id, word[59:58], entry.priority_level);
      if (seen_descriptor != entry.descriptor
          && !(entry.has_other && mixed_descriptor(entry.id, seen_descriptor)))
        return $sformatf("dispatch of task %0d/%0d has descriptor %010h, expected %010h", home, id, seen_descriptor, entry.descriptor);
      return "";
    endfunction

    // Flit that the block receives
    function void flit_to_block(bit [63:0] flit);
      bit [4:0]  source  = flit[59:55];
      bit [49:0] payload = flit[49:0];
      bit        made_ready;
      entry_t    entry;
      case (flit[63:60])
        FLIT_TASK_HIGH: begin
          high_in[source]       = payload[7:0];
          high_in_valid[source] = 1;
        end
        FLIT_TASK: begin
          entry.id             = payload[10:0];
          entry.home           = payload[15:11];
          entry.priority_level = payload[17:16];
          entry.descriptor     = {high_in_valid[source] ? high_in[source] : 8'h0, payload[49:18]};
          high_in_valid[source] = 0;
          if (is_neighbour(source))
            arrival_unreturned[source]++;
          enqueue(entry);
        end
        FLIT_DEPTH: begin
          if (is_neighbour(source)) begin
            arrival_credits[source] += payload[13:12];
            if (arrival_credits[source] > ARRIVAL_CREDITS)
              arrival_credits[source] = ARRIVAL_CREDITS;
          end
        end
        FLIT_COMPLETE:
          if (!complete_local(payload[10:0]))
            owe_flit(make_flit(FLIT_ERROR, cluster, source, {REFUSED_STATE, 21'b0, payload[26:24], 8'b0, payload[15:0]}));
        FLIT_GRANT:
          void'(decrement(payload[10:0], made_ready));
        FLIT_ACQUIRE: begin
          bit [31:0] key  = key_rebuilt(payload[47:16], cluster);
          bit [3:0]  code = acquire_local(payload[15:11], payload[10:0], key);
          if (code == ST_ERR_SET_FULL)
            owe_flit(make_flit(FLIT_ERROR, cluster, source, {REFUSED_SET_FULL, payload[47:29], 2'b0, payload[26:0]}));
          else if (code == ST_ERR_NO_NODE)
            owe_flit(make_flit(FLIT_ERROR, cluster, source, {REFUSED_NO_NODE, payload[47:29], 2'b0, payload[26:0]}));
        end
        FLIT_ERROR: begin
          bit [2:0] core = payload[26:24];
          if (payload[49:48] == REFUSED_STATE)
            returned[core].push_back({OP_COMPLETE, ST_ERR_STATE, 39'b0, payload[15:11], 1'b0, payload[10:0]});
          else
            returned[core].push_back({OP_ACQUIRE, payload[49:48] == REFUSED_SET_FULL ? ST_ERR_SET_FULL : ST_ERR_NO_NODE,
                                      key_rebuilt(payload[47:16], source), 7'b0, payload[15:11], 1'b0, payload[10:0]});
        end
        FLIT_RELEASE:
          void'(release_local(payload[47:16]));
        default: ;
      endcase
    endfunction

    // Error returned to a core from another cluster; returns 1 when it was expected
    function bit take_returned(int core, bit [63:0] word);
      foreach (returned[core][i])
        if (returned[core][i] == word) begin
          returned[core].delete(i);
          return 1;
        end
      return 0;
    endfunction

    // Flit that the block sends, other than DEPTH; returns an empty string when it fits
    function string flit_from_block(bit [63:0] flit);
      bit [4:0]  destination = flit[54:50];
      bit [49:0] payload     = flit[49:0];
      entry_t    entry;
      if (flit[59:55] != cluster)
        return $sformatf("flit %016h names source %0d, the block is %0d", flit, flit[59:55], cluster);
      case (flit[63:60])
        FLIT_TASK_HIGH: begin
          if (payload[49:8] != 0)
            return $sformatf("TASK_HIGH flit %016h has reserved bits set", flit);
          high_out[destination]       = payload[7:0];
          high_out_valid[destination] = 1;
          return "";
        end
        FLIT_TASK: begin
          int fullest = 0;
          bit found = 0;
          bit [7:0] high = high_out_valid[destination] ? high_out[destination] : 8'h0;
          high_out_valid[destination] = 0;
          if (arrival_credits[destination] == 0)
            return $sformatf("TASK flit %016h sent to cluster %0d without an arrival credit", flit, destination);
          arrival_credits[destination]--;
          for (int k = 0; k < CORES; k++)
            if (queue[k].size() > fullest)
              fullest = queue[k].size();
          for (int k = 0; k < CORES && !found; k++)
            foreach (queue[k][i])
              if (queue[k][i].home == payload[15:11] && queue[k][i].id == payload[10:0]) begin
                if (strict && (i != 0 || queue[k].size() != fullest))
                  return $sformatf("migrated task %0d/%0d is entry %0d of a queue of %0d, expected the oldest of the fullest (%0d)",
                                   payload[15:11], payload[10:0], i, queue[k].size(), fullest);
                entry = queue[k][i];
                queue[k].delete(i);
                found = 1;
                break;
              end
          foreach (unqueued[i])
            if (!found && !strict && unqueued[i].home == payload[15:11] && unqueued[i].id == payload[10:0]) begin
              entry = unqueued[i];
              unqueued.delete(i);
              found = 1;
            end
          if (!found)
            return $sformatf("migrated task %0d/%0d is not in a ready queue", payload[15:11], payload[10:0]);
          refill();
          if ({high, payload[49:18]} != entry.descriptor || payload[17:16] != entry.priority_level)
            return $sformatf("migrated task %0d/%0d carries descriptor %010h priority %0d, expected %010h priority %0d",
                             entry.home, entry.id, {high, payload[49:18]}, payload[17:16], entry.descriptor, entry.priority_level);
          return "";
        end
        default: begin
          foreach (flits[i])
            if (flits[i] == flit) begin
              flits.delete(i);
              return "";
            end
          early_flits.push_back(flit);
          return "";
        end
      endcase
    endfunction

  endclass

endpackage
