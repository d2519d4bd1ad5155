// Ready queues and dispatch

module dispatch
  import tm_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  config_t                      cfg,

  input  logic         [BANKS-1:0]     ready_valid,
  input  ready_t       [BANKS-1:0]     ready_task,
  output logic         [BANKS-1:0]     ready_space,
  output logic         [BANKS-1:0]     ready_hold,

  input  logic                         arrive_valid,
  input  queue_entry_t                 arrive_entry,
  output logic                         arrive_ready,

  input  logic                         steal_request,
  output logic                         steal_valid,
  output queue_entry_t                 steal_entry,

  output logic         [CORES-1:0]     disp_valid,
  output queue_entry_t [CORES-1:0]     disp_entry,
  input  logic         [CORES-1:0]     disp_ready,
  input  logic         [CORES-1:0]     response_held,

  output logic [11:0]                  ready_depth,
  output events_t                      events
);

  localparam int MEMORIES    = 4;
  localparam int FIFO_DEPTH  = 8;
  localparam int FIFO_W      = $clog2(FIFO_DEPTH);
  localparam int SOURCES     = BANKS + 1;
  localparam int QUEUE_DEPTH = 32;

  typedef struct packed {
    logic [1:0]        priority_level;
    logic [TASK_W-1:0] id;
  } ready_entry_t;

  // Round-robin pick, first request above the previous grant
  function automatic logic [BANKS-1:0] pick_source(input logic [BANKS-1:0] request, input logic [BANKS-1:0] previous);
    logic [BANKS-1:0] above;
    logic [BANKS-1:0] masked;
    above = ~(previous | (previous - 1'b1));
    masked = request & above;
    if (masked != '0)
      pick_source = masked & (~masked + 1'b1);
    else
      pick_source = request & (~request + 1'b1);
  endfunction

  // Ready FIFOs, one per bank
  ready_entry_t [BANKS-1:0] fifo_head;
  logic         [BANKS-1:0] fifo_ready;
  logic         [BANKS-1:0] fifo_pop;
  logic                     full_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    ready_entry_t store [FIFO_DEPTH];
    logic [FIFO_W-1:0] read_pointer;
    logic [FIFO_W-1:0] write_pointer;
    logic [FIFO_W:0]   count;
    logic [FIFO_W:0]   count_next;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (ready_valid[b] && write_pointer == FIFO_W'(e))
          store[e] <= {ready_task[b].priority_level, ready_task[b].id};
      end
    end

    assign count_next = count + (FIFO_W+1)'(ready_valid[b]) - (FIFO_W+1)'(fifo_pop[b]);

    // Space is room for the push in flight and the one that the bank decides
    // in its data cycle. Hold is short of room for the three requests that a
    // bank can have in flight, and applies only while some queue has a free
    // entry, so a held request always moves on.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer   <= '0;
        write_pointer  <= '0;
        count          <= '0;
        ready_space[b] <= 1'b0;
        ready_hold[b]  <= 1'b0;
      end else begin
        if (ready_valid[b])
          write_pointer <= write_pointer + 1'b1;
        if (fifo_pop[b])
          read_pointer <= read_pointer + 1'b1;
        count          <= count_next;
        ready_space[b] <= count_next <= (FIFO_W+1)'(FIFO_DEPTH - 2);
        ready_hold[b]  <= count_next > (FIFO_W+1)'(FIFO_DEPTH - 3) && !full_next;
      end
    end

    assign fifo_head[b]  = store[read_pointer];
    assign fifo_ready[b] = count != '0;
  end

  // Copy the configuration, which changes only at a ring write
  logic [CLUSTER_W-1:0] cluster;
  logic [DESC_W-1:0]    desc_base;
  logic [15:0]          desc_stride;

  always_ff @(posedge clk) begin
    cluster     <= cfg.cluster;
    desc_base   <= cfg.desc_base;
    desc_stride <= cfg.desc_stride;
  end

  // Write pipeline: pick, multiply, add, write
  logic                 stall;
  logic [SOURCES-1:0]   source_pick;
  logic [BANKS-1:0]     source_last;
  logic                 source_valid;

  logic                 pick_valid;
  logic                 pick_local;
  logic [1:0]           pick_priority;
  logic [CLUSTER_W-1:0] pick_home;
  logic [TASK_W-1:0]    pick_id;
  logic [DESC_W-1:0]    pick_descriptor;

  logic                 product_valid;
  logic                 product_local;
  logic [1:0]           product_priority;
  logic [CLUSTER_W-1:0] product_home;
  logic [TASK_W-1:0]    product_id;
  logic [DESC_W-1:0]    product_value;

  logic                 write_valid;
  queue_entry_t         write_entry;

  // Take an arriving task ahead of the banks' FIFOs. It has no record to wait
  // in, and it holds a network receive buffer until it is taken. A task moved
  // from a stalled queue comes next and takes the same path.
  logic         move_valid;
  logic         move_taken;
  queue_entry_t move_entry;
  queue_entry_t carried;

  always_comb begin
    if (stall)
      source_pick = '0;
    else if (arrive_valid || move_valid)
      source_pick = {1'b1, BANKS'(0)};
    else
      source_pick = {1'b0, pick_source(fifo_ready, source_last)};
  end

  assign source_valid = source_pick != '0;
  assign fifo_pop     = source_pick[BANKS-1:0];
  assign arrive_ready = source_pick[BANKS] && arrive_valid;
  assign move_taken   = source_pick[BANKS] && !arrive_valid;
  assign carried      = arrive_valid ? arrive_entry : move_entry;

  always_ff @(posedge clk) begin
    if (rst)
      source_last <= '0;
    else if (source_pick[BANKS-1:0] != '0)
      source_last <= source_pick[BANKS-1:0];
  end

  // Pick a task
  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else if (!stall)
      pick_valid <= source_valid;
  end

  logic [1:0]           chosen_priority;
  logic [CLUSTER_W-1:0] chosen_home;
  logic [TASK_W-1:0]    chosen_id;

  always_comb begin
    chosen_priority = carried.priority_level;
    chosen_home     = carried.home;
    chosen_id       = carried.id;
    for (int b = 0; b < BANKS; b++) begin
      if (source_pick[b]) begin
        chosen_priority = fifo_head[b].priority_level;
        chosen_home     = cluster;
        chosen_id       = fifo_head[b].id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && source_valid) begin
      pick_local      <= !source_pick[BANKS];
      pick_priority   <= chosen_priority;
      pick_home       <= chosen_home;
      pick_id         <= chosen_id;
      pick_descriptor <= carried.descriptor;
    end
  end

  // Multiply by the stride in two halves
  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else if (!stall)
      product_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && pick_valid) begin
      product_local    <= pick_local;
      product_priority <= pick_priority;
      product_home     <= pick_home;
      product_id       <= pick_id;
      if (pick_local) begin
        product_value[19:0]  <= 20'(pick_id) * 20'(desc_stride[7:0]);
        product_value[39:20] <= 20'(pick_id) * 20'(desc_stride[15:8]);
      end else begin
        product_value <= pick_descriptor;
      end
    end
  end

  // Add the base
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (!stall)
      write_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && product_valid) begin
      write_entry.priority_level <= product_priority;
      write_entry.home           <= product_home;
      write_entry.id             <= product_id;
      if (product_local)
        write_entry.descriptor <= desc_base + DESC_W'(product_value[19:0]) + (DESC_W'(product_value[39:20]) << 8);
      else
        write_entry.descriptor <= product_value;
    end
  end

  // Queue occupancy, counting the output register and any read in flight
  logic [CORES-1:0][5:0]       count;
  logic [CORES-1:0][5:0]       count_next;
  logic [CORES-1:0][5:0]       count_seen;
  logic [CORES-1:0][5:0]       count_plus;
  logic [CORES-1:0][5:0]       stored;
  logic [CORES-1:0][4:0]       head;
  logic [CORES-1:0][4:0]       tail;
  logic [2:0]                  least;
  logic [CORES-1:0]            least_core;
  logic [CORES-1:0][CORES-1:0] ahead;
  logic                        all_full;
  logic                        write_fire;
  logic [CORES-1:0]            write_core;
  logic [CORES-1:0]            dispatched;
  logic [CORES-1:0]            stolen;
  logic [CORES-1:0]            stalled;
  logic [CORES-1:0]            passed;

  assign stall      = write_valid && all_full;
  assign write_fire = write_valid && !all_full;

  assign write_core = write_fire ? least_core : '0;

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      count_seen[k] = write_core[k] ? count_plus[k] : count[k];
      count_next[k] = count_seen[k] - 6'(dispatched[k]) - 6'(stolen[k]);
    end
  end

  // A core that has left a response waiting for 16 cycles has stalled its
  // response channel, and its queue does not drain until it takes it again
  for (genvar k = 0; k < CORES; k++) begin : g_stall
    logic [4:0] held_cycles;

    always_ff @(posedge clk) begin
      if (rst)
        held_cycles <= '0;
      else if (!response_held[k])
        held_cycles <= '0;
      else if (!held_cycles[4])
        held_cycles <= held_cycles + 5'd1;
    end

    assign stalled[k] = held_cycles[4];
  end

  // Pass over a queue that is full or whose core has stalled its responses. A
  // count of 32 is the only one with bit 5 set.
  always_comb begin
    for (int k = 0; k < CORES; k++)
      passed[k] = stalled[k] || count_seen[k][5];
  end

  // Least occupied queue for the next write among those not passed over,
  // lowest core on a tie. Every pair of queues is compared in parallel and the
  // order is registered. The order sees a dispatch or steal one cycle late,
  // which keeps the core handshake out of the compares. A count can only be
  // high, so a full queue is never chosen.
  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      least_core[i] = 1'b1;
      for (int j = 0; j < CORES; j++) begin
        if (j > i)
          least_core[i] = least_core[i] && ahead[i][j];
        if (j < i)
          least_core[i] = least_core[i] && !ahead[j][i];
      end
    end
    least = '0;
    for (int i = 0; i < CORES; i++)
      if (least_core[i])
        least = least | 3'(i);
  end

  always_comb begin
    full_next = 1'b1;
    for (int k = 0; k < CORES; k++)
      if (count_seen[k] != 6'(QUEUE_DEPTH))
        full_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead    <= '1;
      all_full <= 1'b0;
    end else begin
      for (int i = 0; i < CORES; i++)
        for (int j = i + 1; j < CORES; j++)
          ahead[i][j] <= {passed[i], count_seen[i]} <= {passed[j], count_seen[j]};
      all_full <= full_next;
    end
  end

  // Queue memories, cores 2q and 2q+1 in memory q
  logic [MEMORIES-1:0]       read_enable;
  logic [MEMORIES-1:0][5:0]  read_address;
  logic [MEMORIES-1:0][63:0] read_data;
  logic [MEMORIES-1:0]       write_enable;
  logic [5:0]                write_address;

  assign write_address = {least[0], tail[least]};

  always_comb begin
    for (int q = 0; q < MEMORIES; q++)
      write_enable[q] = write_fire && least[2:1] == 2'(q);
  end

  for (genvar q = 0; q < MEMORIES; q++) begin : g_queue
    sram_2p_64x64 u_queue (
      .clk          (clk),
      .read_enable  (read_enable[q]),
      .read_address (read_address[q]),
      .read_data    (read_data[q]),
      .write_enable (write_enable[q]),
      .write_address(write_address),
      .write_data   ({6'd0, write_entry}),
      .write_mask   ('1)
    );
  end

  // Steal state
  typedef enum logic [1:0] {
    T_IDLE,
    T_TAKE,
    T_DATA
  } steal_state_t;

  steal_state_t        steal_state;
  logic                steal_pending;
  logic                moving;
  logic                move_start;
  logic [2:0]          mover;
  logic                steal_done;
  logic [CORES-1:0]    steal_pick;
  logic [2:0]          fullest;
  logic [CORES-1:0]    steal_here;
  logic [CORES-1:0]    steal_output;
  logic [CORES-1:0]    steal_fetch;
  logic [MEMORIES-1:0] steal_memory;
  logic [MEMORIES-1:0] steal_memory_read;
  logic                steal_from_output;
  logic                steal_read;
  logic [CORES-1:0]    picked_empty;
  queue_entry_t        output_pick;
  queue_entry_t        memory_pick;

  // Dispatch reads, one per memory, the two cores taking turns
  logic [CORES-1:0]    read_want;
  logic [CORES-1:0]    read_fire;
  logic [CORES-1:0]    inflight;
  logic [MEMORIES-1:0] turn;

  always_comb begin
    for (int k = 0; k < CORES; k++)
      read_want[k] = stored[k] != '0 && !inflight[k] && (!disp_valid[k] || disp_ready[k]) && !steal_here[k];
    for (int q = 0; q < MEMORIES; q++) begin
      steal_memory_read[q] = steal_fetch[2*q] || steal_fetch[2*q+1];
      read_fire[2*q]       = read_want[2*q] && !steal_memory_read[q] && (!read_want[2*q+1] || !turn[q]);
      read_fire[2*q+1]     = read_want[2*q+1] && !steal_memory_read[q] && !read_fire[2*q];
      read_enable[q]       = read_fire[2*q] || read_fire[2*q+1] || steal_memory_read[q];
      if (read_fire[2*q+1] || steal_fetch[2*q+1])
        read_address[q] = {1'b1, head[2*q+1]};
      else
        read_address[q] = {1'b0, head[2*q]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      for (int q = 0; q < MEMORIES; q++)
        if (read_fire[2*q] || read_fire[2*q+1])
          turn[q] <= read_fire[2*q];
    end
  end

  // Queue pointers and counts
  for (genvar k = 0; k < CORES; k++) begin : g_core
    logic taken;

    assign taken = read_fire[k] || steal_fetch[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        count[k]      <= '0;
        count_plus[k] <= 6'd1;
        stored[k]     <= '0;
        head[k]       <= '0;
        tail[k]       <= '0;
      end else begin
        count[k]      <= count_next[k];
        count_plus[k] <= count_next[k] + 6'd1;
        stored[k]     <= stored[k] + 6'(write_core[k]) - 6'(taken);
        if (write_core[k])
          tail[k] <= tail[k] + 5'd1;
        if (taken)
          head[k] <= head[k] + 5'd1;
      end
    end

    // Hold one entry for the core
    assign dispatched[k] = disp_valid[k] && disp_ready[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        inflight[k]   <= 1'b0;
        disp_valid[k] <= 1'b0;
      end else begin
        inflight[k] <= read_fire[k];
        if (inflight[k])
          disp_valid[k] <= 1'b1;
        else if (dispatched[k] || steal_output[k])
          disp_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (inflight[k])
        disp_entry[k] <= read_data[k / 2][57:0];
    end
  end

  // Fullest queue, lowest core on a tie
  logic [3:0][2:0] top_pair_core;
  logic [3:0][5:0] top_pair_count;
  logic [1:0][2:0] top_quad_core;
  logic [1:0][5:0] top_quad_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (count[2*i+1] > count[2*i]) begin
        top_pair_core[i]  = 3'(2*i+1);
        top_pair_count[i] = count[2*i+1];
      end else begin
        top_pair_core[i]  = 3'(2*i);
        top_pair_count[i] = count[2*i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (top_pair_count[2*i+1] > top_pair_count[2*i]) begin
        top_quad_core[i]  = top_pair_core[2*i+1];
        top_quad_count[i] = top_pair_count[2*i+1];
      end else begin
        top_quad_core[i]  = top_pair_core[2*i];
        top_quad_count[i] = top_pair_count[2*i];
      end
    end
    fullest = top_quad_count[1] > top_quad_count[0] ? top_quad_core[1] : top_quad_core[0];
  end

  // Move the oldest entry of a stalled queue while some queue that is neither
  // stalled nor full can take it
  logic [CORES-1:0] movable;
  logic [CORES-1:0] receiving;

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      movable[k]   = stalled[k] && count[k] != '0;
      receiving[k] = !stalled[k] && !count[k][5];
    end
    mover = '0;
    for (int k = CORES - 1; k >= 0; k--)
      if (movable[k])
        mover = 3'(k);
  end

  assign move_start = movable != '0 && receiving != '0 && !move_valid;

  // Take the oldest entry of the fullest queue for migration, or of a stalled
  // queue for a move. An entry already on the dispatch output is taken only in
  // a cycle in which the core does not. Migration's request is a pulse, so it
  // is kept until the state machine is free, which is well inside the time
  // that migration waits.
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      steal_here[k]   = steal_state == T_TAKE && steal_pick[k];
      steal_output[k] = steal_here[k] && disp_valid[k] && !disp_ready[k];
      steal_fetch[k]  = steal_here[k] && !disp_valid[k] && !inflight[k] && stored[k] != '0;
      stolen[k]       = steal_output[k] || steal_fetch[k];
    end
  end

  assign steal_from_output = steal_output != '0;
  assign steal_read        = steal_fetch != '0;

  assign steal_done = steal_from_output || steal_state == T_DATA;

  always_ff @(posedge clk) begin
    if (rst) begin
      steal_state   <= T_IDLE;
      steal_valid   <= 1'b0;
      steal_pending <= 1'b0;
      moving        <= 1'b0;
      move_valid    <= 1'b0;
    end else begin
      steal_valid <= steal_done && !moving;
      if (steal_done && moving)
        move_valid <= 1'b1;
      else if (move_taken)
        move_valid <= 1'b0;
      if (steal_request)
        steal_pending <= 1'b1;
      else if (steal_state == T_IDLE && !steal_valid)
        steal_pending <= 1'b0;
      case (steal_state)
        T_IDLE: begin
          if (steal_pending && !steal_valid && count[fullest] != '0) begin
            steal_state <= T_TAKE;
            moving      <= 1'b0;
          end else if (!steal_pending && move_start) begin
            steal_state <= T_TAKE;
            moving      <= 1'b1;
          end
        end
        T_TAKE: begin
          if (steal_from_output || (steal_here & picked_empty) != '0)
            steal_state <= T_IDLE;
          else if (steal_read)
            steal_state <= T_DATA;
        end
        default: begin
          steal_state <= T_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    output_pick = '0;
    memory_pick = '0;
    for (int k = 0; k < CORES; k++) begin
      picked_empty[k] = count[k] == '0;
      if (steal_output[k])
        output_pick = output_pick | disp_entry[k];
    end
    for (int q = 0; q < MEMORIES; q++)
      if (steal_memory[q])
        memory_pick = memory_pick | read_data[q][57:0];
  end

  always_ff @(posedge clk) begin
    if (steal_state == T_IDLE) begin
      steal_pick <= CORES'(1) << (steal_pending ? fullest : mover);
    end
    if (steal_read)
      steal_memory <= steal_memory_read;
    if (steal_from_output && !moving)
      steal_entry <= output_pick;
    if (steal_state == T_DATA && !moving)
      steal_entry <= memory_pick;
    if (steal_from_output && moving)
      move_entry <= output_pick;
    if (steal_state == T_DATA && moving)
      move_entry <= memory_pick;
  end

  // Total depth, one cycle behind the queues
  logic [11:0]      depth;
  logic [CORES-1:0] left;
  logic             left_stolen;
  logic             entered;
  logic [3:0]       leaving;

  always_comb begin
    leaving = 4'(left_stolen);
    for (int k = 0; k < CORES; k++)
      leaving = leaving + 4'(left[k]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left        <= '0;
      left_stolen <= 1'b0;
      entered     <= 1'b0;
      depth       <= '0;
    end else begin
      left        <= dispatched;
      left_stolen <= stolen != '0;
      entered     <= write_fire;
      depth       <= depth + 12'(entered) - 12'(leaving);
    end
  end

  assign ready_depth = depth;
  assign events      = '0;

endmodule
