// Crossbar waits under competing traffic

`timescale 1ns/1ps

module waits
  import tm_pkg::*;
;

  localparam int BANKS   = 6;
  localparam int TARGETS = BANKS + 1;
  localparam int CYCLES  = 200000;
  localparam int PHASE   = 2000;

  // Claimants of a target: the queue requesters, the walker's decrement in place of the walker and the
  // record scan after them
  localparam int SCAN      = REQUESTERS;
  localparam int CLAIMANTS = REQUESTERS + 1;

  // Request classes that a target can hold
  localparam int HANDOFF = 0;
  localparam int READY   = 1;
  localparam int FORWARD = 2;

  logic                         clk = 1'b0;
  logic                         rst;
  logic      [CLUSTER_W-1:0]    cluster;
  logic      [REQUESTERS-1:0]   in_valid;
  xbar_req_t [REQUESTERS-1:0]   in_req;
  logic      [REQUESTERS-1:0]   in_ready;
  logic      [BANKS-1:0]        walk_valid;
  xbar_req_t [BANKS-1:0]        walk_req;
  logic      [BANKS-1:0]        walk_taken;
  logic      [BANKS-1:0]        scan_valid;
  logic      [BANKS-1:0][7:0]   scan_index;
  logic      [BANKS-1:0]        scan_taken;
  logic      [BANKS:0]          tgt_valid;
  xbar_req_t [BANKS:0]          tgt_req;
  logic      [BANKS:0]          tgt_ready;
  logic      [BANKS-1:0]        hold_handoff;
  logic      [BANKS-1:0]        hold_ready;
  logic                         hold_forward;
  logic      [BANKS:0]          port_rsp_valid;
  xbar_rsp_t [BANKS:0]          port_rsp;

  crossbar #(.BANKS(BANKS)) u_crossbar (
    .clk, .rst, .cluster, .in_valid, .in_req, .in_ready, .walk_valid, .walk_req, .walk_taken,
    .scan_valid, .scan_index, .scan_taken, .tgt_valid, .tgt_req, .tgt_ready, .hold_handoff, .hold_ready,
    .hold_forward, .tgt_rsp_valid('0), .tgt_rsp('0), .port_rsp_valid, .port_rsp
  );

  always #1 clk = !clk;

  // Queue entry as the test keeps it
  typedef struct {
    int         target;
    logic [2:0] kind;
    xbar_req_t  req;
  } entry_t;

  entry_t           entries [REQUESTERS][4];
  int               queued  [REQUESTERS];
  int               passes  [TARGETS][CLAIMANTS];
  int               longest [TARGETS][CLAIMANTS];
  logic [BANKS-1:0] walk_done;
  logic [BANKS-1:0] scan_done;
  int               grants;
  int               checks;
  int               failures;
  int               cycle;

  // Settings of the current phase
  int load;
  int directory_share;
  int forward_share;
  int ready_share;
  int walk_rate;
  int scan_rate;
  int hold_on;
  int hold_off;
  bit lone_bank;
  int busy_bank;

  // Grants to others that a claimant may see while it is offered: one by each other claimant of the
  // target. The walker and the scan claim only the banks.
  function automatic int bound(input int t);
    return t < BANKS ? CLAIMANTS - 1 : CLAIMANTS - 3;
  endfunction

  function automatic string claimant_name(input int c);
    if (c < CORES)
      return $sformatf("core %0d", c);
    case (c)
      REQ_WALKER:    return "walker";
      REQ_MIGRATION: return "migration";
      REQ_NETWORK:   return "network";
      default:       return "scan";
    endcase
  endfunction

  function automatic logic [2:0] kind_of(input xbar_req_t req);
    logic [3:0] opcode = req.data[63:60];
    kind_of[HANDOFF] = opcode == OP_ADD_SUCCESSORS || opcode == OP_COMPLETE;
    kind_of[READY]   = opcode == OP_SPAWN || opcode == OP_DECREMENT;
    kind_of[FORWARD] = req.target == 4'(BANKS)
                       && (opcode == OP_COMPLETE
                           || ((opcode == OP_ACQUIRE || opcode == OP_RELEASE) && key_home(req.data[59:28]) != cluster));
  endfunction

  function automatic bit held(input int t, input logic [2:0] kind);
    if (t < BANKS)
      return (kind[HANDOFF] && hold_handoff[t]) || (kind[READY] && hold_ready[t]);
    return kind[FORWARD] && hold_forward;
  endfunction

  // Oldest entry of a requester for a target, or -1
  function automatic int offered(input int r, input int t);
    for (int i = 0; i < queued[r]; i++)
      if (entries[r][i].target == t)
        return i;
    return -1;
  endfunction

  function automatic xbar_req_t random_request(input int r);
    xbar_req_t  req;
    int         pick = $urandom % 100;
    logic [4:0] home;
    req = {$urandom, $urandom, $urandom, $urandom, $urandom};
    req.requester = 4'(r);
    if (pick < directory_share) begin
      req.target = 4'(BANKS);
      home = $urandom % 100 < forward_share ? 5'(cluster + 1 + $urandom % 31) : cluster;
      req.data[63:60] = $urandom % 3 == 0 ? OP_COMPLETE : $urandom % 2 == 0 ? OP_ACQUIRE : OP_RELEASE;
      req.data[40:36] = req.data[40:36] ^ key_home(req.data[59:28]) ^ home;
    end else begin
      req.target = lone_bank ? 4'(busy_bank) : 4'($urandom % BANKS);
      req.data[63:60] = $urandom % 100 < ready_share ? ($urandom % 2 == 0 ? OP_SPAWN : OP_DECREMENT)
                                                      : ($urandom % 2 == 0 ? OP_COMPLETE : OP_ADD_SUCCESSORS);
    end
    return req;
  endfunction

  // Hold a class for a stretch, then let it go for a stretch
  function automatic logic next_hold(input logic now);
    return now ? $urandom % 1000 >= hold_off : $urandom % 1000 < hold_on;
  endfunction

  task automatic new_phase();
    load            = 10 + $urandom % 90;
    directory_share = $urandom % 3 == 0 ? 90 : $urandom % 40;
    forward_share   = $urandom % 100;
    ready_share     = $urandom % 100;
    walk_rate       = $urandom % 60;
    scan_rate       = $urandom % 40;
    lone_bank       = $urandom % 3 == 0;
    busy_bank       = $urandom % BANKS;
    case ($urandom % 4)
      0: begin hold_on = 250; hold_off = 750; end
      1: begin hold_on = 20;  hold_off = 20;  end
      2: begin hold_on = 500; hold_off = 20;  end
      default: begin hold_on = 0; hold_off = 1000; end
    endcase
  endtask

  // Drive the inputs of one cycle. The walker and the scan keep a request until it is taken.
  task automatic drive(input bit resetting);
    rst = resetting;
    for (int r = 0; r < REQUESTERS; r++) begin
      in_valid[r] = r != REQ_WALKER && !resetting && $urandom % 100 < load;
      in_req[r]   = random_request(r);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (resetting)
        walk_valid[b] = 1'b0;
      else if (!walk_valid[b] || walk_done[b]) begin
        walk_valid[b] = $urandom % 100 < walk_rate;
        walk_req[b]   = {$urandom, $urandom, $urandom, $urandom, $urandom};
        walk_req[b].requester = 4'(REQ_WALKER);
        walk_req[b].data[63:60] = OP_DECREMENT;
      end
      if (resetting)
        scan_valid[b] = 1'b0;
      else if (!scan_valid[b] || scan_done[b]) begin
        scan_valid[b] = $urandom % 100 < scan_rate;
        scan_index[b] = 8'($urandom);
      end
      hold_handoff[b] = next_hold(hold_handoff[b]);
      hold_ready[b]   = next_hold(hold_ready[b]);
    end
    hold_forward = next_hold(hold_forward);
    for (int t = 0; t < TARGETS; t++)
      tgt_ready[t] = $urandom % 100 < 85;
  endtask

  task automatic complain(input string message);
    failures++;
    if (failures <= 20)
      $display("crossbar-waits: cycle %0d: %s", cycle, message);
  endtask

  // Judge the grants of the coming edge and follow it in the queues
  task automatic observe();
    // Check room against the queues
    for (int r = 0; r < REQUESTERS; r++) begin
      if (r != REQ_WALKER && in_ready[r] !== (queued[r] < 4))
        complain($sformatf("requester %0d ready %b with %0d queued", r, in_ready[r], queued[r]));
    end

    for (int t = 0; t < TARGETS; t++) begin
      bit   offering [CLAIMANTS];
      bit   any = 0;
      int   winner = -1;

      for (int c = 0; c < CLAIMANTS; c++) begin
        offering[c] = 0;
        if (c == REQ_WALKER)
          offering[c] = t < BANKS && walk_valid[t] && !hold_ready[t];
        else if (c == SCAN)
          offering[c] = t < BANKS && scan_valid[t];
        else begin
          int i = offered(c, t);
          offering[c] = i >= 0 && !held(t, entries[c][i].kind);
        end
        any |= offering[c];
      end

      checks++;
      if (tgt_valid[t] !== any) begin
        complain($sformatf("target %0d valid %b with %0s offered", t, tgt_valid[t], any ? "a request" : "none"));
        continue;
      end
      if (!(tgt_valid[t] && tgt_ready[t]))
        continue;

      // Find the winner and check that it is the request offered
      grants++;
      if (tgt_req[t].requester == 4'(REQ_WALKER))
        winner = t < BANKS && walk_taken[t] ? REQ_WALKER : t < BANKS && scan_taken[t] ? SCAN : -1;
      else if (tgt_req[t].requester < 4'(REQUESTERS))
        winner = tgt_req[t].requester;
      if (winner < 0 || !offering[winner]) begin
        complain($sformatf("target %0d granted requester %0d, which offers nothing", t, tgt_req[t].requester));
        continue;
      end
      if (winner != REQ_WALKER && winner != SCAN) begin
        int        i = offered(winner, t);
        xbar_req_t expected = entries[winner][i].req;
        if (tgt_req[t].index !== expected.index || tgt_req[t].data[63:12] !== expected.data[63:12]
            || tgt_req[t].slot !== expected.slot)
          complain($sformatf("target %0d took %h from %0s, expected its oldest %h", t, tgt_req[t].data,
                             claimant_name(winner), expected.data));
        for (int j = i; j < queued[winner] - 1; j++)
          entries[winner][j] = entries[winner][j + 1];
        queued[winner]--;
      end

      // Count the grant against every other claimant that offers
      for (int c = 0; c < CLAIMANTS; c++) begin
        if (c == winner)
          passes[t][c] = 0;
        else if (offering[c]) begin
          passes[t][c]++;
          if (passes[t][c] > longest[t][c])
            longest[t][c] = passes[t][c];
          if (passes[t][c] == bound(t) + 1)
            complain($sformatf("target %0d passed over %0s %0d times while it was offered, the bound is %0d",
                               t, claimant_name(c), passes[t][c], bound(t)));
        end
      end
    end

    // Queue the requests taken at the edge
    for (int r = 0; r < REQUESTERS; r++) begin
      entry_t entry;
      if (r != REQ_WALKER && in_valid[r] && in_ready[r] && queued[r] < 4) begin
        entry.target = in_req[r].target;
        entry.kind   = kind_of(in_req[r]);
        entry.req    = in_req[r];
        entries[r][queued[r]] = entry;
        queued[r]++;
      end
    end
    walk_done = walk_taken;
    scan_done = scan_taken;
  endtask

  task automatic clear();
    for (int r = 0; r < REQUESTERS; r++)
      queued[r] = 0;
    for (int t = 0; t < TARGETS; t++)
      for (int c = 0; c < CLAIMANTS; c++)
        passes[t][c] = 0;
  endtask

  initial begin
    int    bank_worst      = 0;
    int    directory_worst = 0;
    string bank_who;
    string directory_who;

    void'($urandom(7));
    cluster      = CLUSTER_W'(3);
    walk_valid   = '0;
    scan_valid   = '0;
    walk_done    = '0;
    scan_done    = '0;
    hold_handoff = '0;
    hold_ready   = '0;
    hold_forward = 1'b0;
    for (int t = 0; t < TARGETS; t++)
      for (int c = 0; c < CLAIMANTS; c++)
        longest[t][c] = 0;
    new_phase();
    $display("crossbar-waits: %0d cycles of random requests, holds and readiness, a new mix every %0d", CYCLES, PHASE);

    // Run the phases, with a short reset before one in five
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      bit resetting;
      resetting = cycle < 3 || (cycle % PHASE < 2 && cycle % (5 * PHASE) < PHASE);
      @(negedge clk);
      if (cycle % PHASE == 0)
        new_phase();
      drive(resetting);
      #0.5;
      if (resetting)
        clear();
      else
        observe();
      if (cycle % 50000 == 49999)
        $display("crossbar-waits: %0d cycles, %0d grants, %0d failed", cycle + 1, grants, failures);
    end

    // Report the longest waits at the banks and at the directory
    for (int t = 0; t < TARGETS; t++)
      for (int c = 0; c < CLAIMANTS; c++)
        if (t < BANKS && longest[t][c] > bank_worst) begin
          bank_worst = longest[t][c];
          bank_who   = $sformatf("%0s at bank %0d", claimant_name(c), t);
        end else if (t == BANKS && longest[t][c] > directory_worst) begin
          directory_worst = longest[t][c];
          directory_who   = claimant_name(c);
        end
    $display("crossbar-waits: %0d grants; most grants to others while one claimant was offered: %0d at a bank (%0s, bound %0d), %0d at the directory (%0s, bound %0d)",
             grants, bank_worst, bank_who, bound(0), directory_worst, directory_who, bound(BANKS));
    $display("crossbar-waits: %0d checks, %0d failed", checks, failures);
    $display("crossbar-waits: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
