// Request crossbar

module crossbar
  import tm_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic      [CLUSTER_W-1:0]       cluster,

  // The walker's index is tied off, its requests come per bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic      [REQUESTERS-1:0]      in_valid,
  input  xbar_req_t [REQUESTERS-1:0]      in_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic      [REQUESTERS-1:0]      in_ready,

  input  logic      [BANKS-1:0]           walk_valid,
  input  xbar_req_t [BANKS-1:0]           walk_req,
  output logic      [BANKS-1:0]           walk_taken,

  input  logic      [BANKS-1:0]           scan_valid,
  input  logic      [BANKS-1:0][7:0]      scan_index,
  output logic      [BANKS-1:0]           scan_taken,

  output logic      [BANKS:0]             tgt_valid,
  output xbar_req_t [BANKS:0]             tgt_req,
  input  logic      [BANKS:0]             tgt_ready,

  input  logic      [BANKS-1:0]           hold_handoff,
  input  logic      [BANKS-1:0]           hold_ready,
  input  logic                            hold_forward,

  input  logic      [BANKS:0]             tgt_rsp_valid,
  input  xbar_rsp_t [BANKS:0]             tgt_rsp,

  output logic      [BANKS:0]             port_rsp_valid,
  output xbar_rsp_t [BANKS:0]             port_rsp
);

  localparam int TARGETS = BANKS + 1;
  localparam int SCAN    = REQUESTERS;
  localparam int CLAIMS  = REQUESTERS + 1;
  localparam int DEPTH   = 4;
  localparam int PAIRS   = DEPTH * (DEPTH - 1) / 2;

  // Bit of the age vector that says slot i is older than slot j, for i < j
  function automatic int pair(input int i, input int j);
    pair = i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Queued request without its requester and target
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [7:0]        index;
    logic [NODE_W-1:0] node;
    logic [63:0]       data;
  } payload_t;

  // Request as it reaches a target arbiter
  typedef struct packed {
    logic [3:0] requester;
    payload_t   payload;
  } offer_t;

  // Request classes that a target can hold
  localparam int HANDOFF = 0;
  localparam int READY   = 1;
  localparam int FORWARD = 2;

  // Queue state of every requester
  logic     [REQUESTERS-1:0][DEPTH-1:0]              entry_first;
  logic     [REQUESTERS-1:0][DEPTH-1:0][TARGETS-1:0] entry_target;
  payload_t [REQUESTERS-1:0][DEPTH-1:0]              entry_payload;

  // Arbitration state of every target, where the record scan claims a bank beside the requesters
  logic [TARGETS-1:0][REQUESTERS-1:0][DEPTH-1:0] oldest;
  logic [TARGETS-1:0][CLAIMS-1:0]                request;
  logic [TARGETS-1:0][CLAIMS-1:0]                grant;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_queue
    if (r == REQ_WALKER) begin : g_none
      assign in_ready[r]      = 1'b0;
      assign entry_first[r]   = '0;
      assign entry_target[r]  = '0;
      assign entry_payload[r] = '0;

      // The walker's decrements and the bank's record scan wait apart, so that neither loses its place
      // while the other goes
      for (genvar t = 0; t < TARGETS; t++) begin : g_request
        if (t < BANKS) begin : g_bank
          assign request[t][r]    = walk_valid[t] && !hold_ready[t];
          assign request[t][SCAN] = scan_valid[t];
        end else begin : g_directory
          assign request[t][r]    = 1'b0;
          assign request[t][SCAN] = 1'b0;
        end
      end
    end else begin : g_slots
      logic     [DEPTH-1:0]              valid;
      logic     [DEPTH-1:0]              first;
      logic     [TARGETS-1:0]            offer;
      logic     [DEPTH-1:0][TARGETS-1:0] target_hot;
      payload_t [DEPTH-1:0]              payload;
      logic     [PAIRS-1:0]              order;
      logic     [DEPTH-1:0][DEPTH-1:0]   ahead;
      logic     [DEPTH-1:0]              free_slot;
      logic     [DEPTH-1:0][2:0]         kind;
      logic     [2:0]                    in_kind;
      logic                              enqueue;
      logic     [TARGETS-1:0]            in_target;
      logic     [DEPTH-1:0]              leave;

      assign entry_first[r]   = first;
      assign entry_target[r]  = target_hot;
      assign entry_payload[r] = payload;

      // Fill the lowest free slot
      always_comb begin
        free_slot = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (!valid[i] && free_slot == '0)
            free_slot[i] = 1'b1;
        end
      end

      always_comb begin
        for (int t = 0; t < TARGETS; t++)
          in_target[t] = in_req[r].target == 4'(t);
      end

      // Classify the request once, as it enters
      logic [3:0]       in_opcode;
      logic [KEY_W-1:0] in_key;

      assign in_opcode        = in_req[r].data[63:60];
      assign in_key           = in_req[r].data[59:28];
      assign in_kind[HANDOFF] = in_opcode == OP_ADD_SUCCESSORS || in_opcode == OP_COMPLETE;
      assign in_kind[READY]   = in_opcode == OP_SPAWN || in_opcode == OP_DECREMENT;
      assign in_kind[FORWARD] = in_req[r].target == 4'(BANKS)
                                && (in_opcode == OP_COMPLETE
                                    || ((in_opcode == OP_ACQUIRE || in_opcode == OP_RELEASE) && key_home(in_key) != cluster));

      assign in_ready[r] = !(&valid) && !rst;
      assign enqueue     = in_valid[r] && in_ready[r];

      // Release the entries that the targets took
      logic [TARGETS-1:0]            took;
      logic [TARGETS-1:0][DEPTH-1:0] taken;

      for (genvar t = 0; t < TARGETS; t++) begin : g_taken
        assign took[t]  = grant[t][r] && tgt_ready[t];
        assign taken[t] = took[t] ? oldest[t][r] : '0;
      end

      always_comb begin
        leave = '0;
        for (int t = 0; t < TARGETS; t++)
          leave = leave | taken[t];
      end

      // Rank the waiting entries from the registers alone. An entry goes first next cycle if it is
      // first now and stays, or if it is second and the first of its target leaves, so a grant only
      // selects between registered terms on its way to the next offer.
      logic [DEPTH-1:0]   second;
      logic [DEPTH-1:0]   own_took;
      logic [TARGETS-1:0] several;
      logic [TARGETS-1:0] remaining;

      for (genvar i = 0; i < DEPTH; i++) begin : g_rank
        logic [DEPTH-1:0] older;

        for (genvar j = 0; j < DEPTH; j++) begin : g_older
          if (j == i) begin : g_self
            assign older[j] = 1'b0;
          end else begin : g_other
            assign older[j] = valid[j] && ahead[j][i] && |(target_hot[i] & target_hot[j]);
          end
        end

        assign second[i]   = valid[i] && older != '0 && (older & (older - 1'b1)) == '0;
        assign own_took[i] = |(took & target_hot[i]);
      end

      always_comb begin
        for (int t = 0; t < TARGETS; t++) begin
          several[t] = 1'b0;
          for (int i = 0; i < DEPTH; i++)
            for (int j = i + 1; j < DEPTH; j++)
              several[t] = several[t] || (valid[i] && target_hot[i][t] && valid[j] && target_hot[j][t]);
        end
      end

      assign remaining = several | (offer & ~took);

      // Next state of the slots
      logic [DEPTH-1:0]   valid_next;
      logic [DEPTH-1:0]   first_next;
      logic [TARGETS-1:0] offer_next;

      assign valid_next = (valid & ~leave) | (enqueue ? free_slot : '0);
      assign offer_next = remaining | (enqueue ? in_target : '0);

      for (genvar i = 0; i < DEPTH; i++) begin : g_slot
        always_ff @(posedge clk) begin
          if (rst) begin
            target_hot[i] <= '0;
            kind[i]       <= '0;
            payload[i]    <= '0;
          end else if (enqueue && free_slot[i]) begin
            target_hot[i] <= in_target;
            kind[i]       <= in_kind;
            payload[i]    <= {in_req[r].slot, in_req[r].index, in_req[r].node, in_req[r].data};
          end
        end

        // Mark the new entry younger than every other
        for (genvar j = i + 1; j < DEPTH; j++) begin : g_age
          always_ff @(posedge clk) begin
            if (rst)
              order[pair(i, j)] <= 1'b0;
            else if (enqueue && free_slot[i])
              order[pair(i, j)] <= 1'b0;
            else if (enqueue && free_slot[j])
              order[pair(i, j)] <= 1'b1;
          end
        end

        for (genvar j = 0; j < DEPTH; j++) begin : g_ahead
          if (j == i) begin : g_self
            assign ahead[i][j] = 1'b0;
          end else if (j < i) begin : g_mirror
            assign ahead[i][j] = !order[pair(j, i)];
          end else begin : g_pair
            assign ahead[i][j] = order[pair(i, j)];
          end
        end

        // A new entry goes first when no entry of its target stays
        assign first_next[i] = (enqueue && free_slot[i]) ? !(|(in_target & remaining))
                             : valid[i] && (first[i] ? !own_took[i] : second[i] && own_took[i]);
      end

      // A target passes over a request of a class that it holds
      for (genvar t = 0; t < TARGETS; t++) begin : g_request
        logic [2:0] offered_kind;
        logic       held;

        always_comb begin
          offered_kind = '0;
          for (int i = 0; i < DEPTH; i++)
            offered_kind = offered_kind | (oldest[t][r][i] ? kind[i] : '0);
        end

        if (t < BANKS) begin : g_bank
          assign held = (offered_kind[HANDOFF] && hold_handoff[t]) || (offered_kind[READY] && hold_ready[t]);
        end else begin : g_directory
          assign held = offered_kind[FORWARD] && hold_forward;
        end

        assign request[t][r] = offer[t] && !held;
      end

      // Register which entries go first and which targets they offer to, so arbitration starts at flops
      always_ff @(posedge clk) begin
        if (rst) begin
          valid <= '0;
          first <= '0;
          offer <= '0;
        end else begin
          valid <= valid_next;
          first <= first_next;
          offer <= offer_next;
        end
      end
    end
  end

  // Offer each target the oldest entry that goes there
  for (genvar t = 0; t < TARGETS; t++) begin : g_offer
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign oldest[t][r][i] = entry_first[r][i] && entry_target[r][i][t];
      end
    end
  end

  // Least recently granted arbiter and request select of each target
  for (genvar t = 0; t < TARGETS; t++) begin : g_arbiter
    logic                          granted;
    logic [CLAIMS-1:0][CLAIMS-1:0] older;
    logic [CLAIMS-1:0]             winner;
    offer_t [REQUESTERS*DEPTH+1:0] term;
    offer_t                        chosen;

    assign granted = tgt_valid[t] && tgt_ready[t];

    // Move the winner behind every other requester. A requester that is passed over, held or not,
    // stays ahead of each one granted after it, and the order bits are flops, so the pick below is
    // one AND-OR of the requests with registered terms.
    for (genvar i = 0; i < CLAIMS; i++) begin : g_age
      assign older[i][i] = 1'b0;

      for (genvar j = i + 1; j < CLAIMS; j++) begin : g_pair
        logic earlier;

        always_ff @(posedge clk) begin
          if (rst)
            earlier <= 1'b1;
          else if (granted && winner[i])
            earlier <= 1'b0;
          else if (granted && winner[j])
            earlier <= 1'b1;
        end

        assign older[j][i] = earlier;
        assign older[i][j] = !earlier;
      end
    end

    // Take the requester granted least recently
    for (genvar r = 0; r < CLAIMS; r++) begin : g_pick
      assign winner[r] = request[t][r] && !(|(request[t] & older[r]));
    end

    assign grant[t]     = winner;
    assign tgt_valid[t] = |request[t];

    // Gather the winner as an AND-OR of every queue entry
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_term
      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign term[r*DEPTH+i] = {$bits(offer_t){winner[r] && oldest[t][r][i]}} & {4'(r), entry_payload[r][i]};
      end
    end

    if (t < BANKS) begin : g_walker
      assign term[REQUESTERS*DEPTH]     = {$bits(offer_t){winner[REQ_WALKER]}}
                                        & {4'(REQ_WALKER), walk_req[t].slot, walk_req[t].index, walk_req[t].node, walk_req[t].data};
      assign term[REQUESTERS*DEPTH + 1] = {$bits(offer_t){winner[SCAN]}}
                                        & {4'(REQ_WALKER), SLOT_W'(0), scan_index[t], NODE_NULL, OP_SCAN, 60'b0};
      assign walk_taken[t]              = winner[REQ_WALKER] && tgt_ready[t];
      assign scan_taken[t]              = winner[SCAN] && tgt_ready[t];
    end else begin : g_no_walker
      assign term[REQUESTERS*DEPTH]     = '0;
      assign term[REQUESTERS*DEPTH + 1] = '0;
    end

    always_comb begin
      chosen = '0;
      for (int n = 0; n <= REQUESTERS * DEPTH + 1; n++)
        chosen = chosen | term[n];
    end

    // Banks rebuild the task ID from the index, so the ID bits are not carried to them
    if (t < BANKS) begin : g_bank
      assign tgt_req[t] = {chosen.requester, chosen.payload.slot, 4'(t), chosen.payload.index,
                           chosen.payload.node, chosen.payload.data[63:12], 12'b0};
    end else begin : g_directory
      assign tgt_req[t] = {chosen.requester, chosen.payload.slot, 4'(t), chosen.payload.index,
                           chosen.payload.node, chosen.payload.data};
    end
  end

  // Response transport register
  always_ff @(posedge clk) begin
    if (rst)
      port_rsp_valid <= '0;
    else
      port_rsp_valid <= tgt_rsp_valid;
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_response
    always_ff @(posedge clk) begin
      if (rst)
        port_rsp[t] <= '0;
      else if (tgt_rsp_valid[t])
        port_rsp[t] <= tgt_rsp[t];
    end
  end

endmodule
