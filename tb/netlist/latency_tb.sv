// Decrement latency testbench

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORES = 8;
  localparam int MAX_BANKS = 8;
  localparam int WORDS = 128;
  localparam int BOUND = 7;
  localparam int ROUNDS = 3;
  localparam int START_COUNT = 100;
  localparam int RESPONSE_LIMIT = 64;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.3;

  // Record index of each round's task in every bank: the first, a middle and the last word, both halves
  localparam int ROUND_INDEX [ROUNDS] = '{1, 130, 255};

  localparam bit [3:0] OP_SPAWN = 4'h1;
  localparam bit [3:0] OP_DECREMENT = 4'h4;
  localparam bit [3:0] ST_DONE = 4'h0;
  localparam bit [1:0] TASK_WAITING = 2'd1;

  real clk_period = 1.176;
  int  banks = 0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        req_valid [CORES];
  logic [63:0] req_data  [CORES];
  logic        rsp_ready [CORES];
  wire         req_ready [CORES];
  wire         rsp_valid [CORES];
  wire  [63:0] rsp_data  [CORES];
  wire         mgmt_rx_credit;
  wire         mgmt_tx_valid;
  wire  [63:0] mgmt_tx_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [16:0] scan_out;

  // Network, ring and scan idle
  task_manager dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (req_valid[0]), .core0_req_data (req_data[0]), .core0_req_ready (req_ready[0]),
    .core0_rsp_valid (rsp_valid[0]), .core0_rsp_data (rsp_data[0]), .core0_rsp_ready (rsp_ready[0]),
    .core1_req_valid (req_valid[1]), .core1_req_data (req_data[1]), .core1_req_ready (req_ready[1]),
    .core1_rsp_valid (rsp_valid[1]), .core1_rsp_data (rsp_data[1]), .core1_rsp_ready (rsp_ready[1]),
    .core2_req_valid (req_valid[2]), .core2_req_data (req_data[2]), .core2_req_ready (req_ready[2]),
    .core2_rsp_valid (rsp_valid[2]), .core2_rsp_data (rsp_data[2]), .core2_rsp_ready (rsp_ready[2]),
    .core3_req_valid (req_valid[3]), .core3_req_data (req_data[3]), .core3_req_ready (req_ready[3]),
    .core3_rsp_valid (rsp_valid[3]), .core3_rsp_data (rsp_data[3]), .core3_rsp_ready (rsp_ready[3]),
    .core4_req_valid (req_valid[4]), .core4_req_data (req_data[4]), .core4_req_ready (req_ready[4]),
    .core4_rsp_valid (rsp_valid[4]), .core4_rsp_data (rsp_data[4]), .core4_rsp_ready (rsp_ready[4]),
    .core5_req_valid (req_valid[5]), .core5_req_data (req_data[5]), .core5_req_ready (req_ready[5]),
    .core5_rsp_valid (rsp_valid[5]), .core5_rsp_data (rsp_data[5]), .core5_rsp_ready (rsp_ready[5]),
    .core6_req_valid (req_valid[6]), .core6_req_data (req_data[6]), .core6_req_ready (req_ready[6]),
    .core6_rsp_valid (rsp_valid[6]), .core6_rsp_data (rsp_data[6]), .core6_rsp_ready (rsp_ready[6]),
    .core7_req_valid (req_valid[7]), .core7_req_data (req_data[7]), .core7_req_ready (req_ready[7]),
    .core7_rsp_valid (rsp_valid[7]), .core7_rsp_data (rsp_data[7]), .core7_rsp_ready (rsp_ready[7]),
    .mgmt_rx_valid   (1'b0),
    .mgmt_rx_data    (64'h0),
    .mgmt_rx_credit  (mgmt_rx_credit),
    .mgmt_tx_valid   (mgmt_tx_valid),
    .mgmt_tx_data    (mgmt_tx_data),
    .mgmt_tx_credit  (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'h0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (17'h0),
    .scan_out        (scan_out)
  );

  // Bank register files, by bank number, written by the check script from the netlist's name map
  `include "latency_banks.svh"

  // Start the clock once the main block has read the period
  initial begin
    #0.1;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Handshakes, taken from the values just before each rising edge
  longint     cycle = 0;
  bit         accepted [CORES];
  longint     accept_cycle [CORES];
  bit         expecting [CORES];
  bit         answered [CORES];
  bit [63:0]  answer [CORES];
  longint     answer_cycle [CORES];
  int         stray = 0;
  int         errors = 0;
  bit         watching = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int k = 0; k < CORES && watching; k++) begin
      if (req_valid[k] && req_ready[k]) begin
        accepted[k] = 1'b1;
        accept_cycle[k] = cycle;
      end
      if (rsp_valid[k] && rsp_ready[k]) begin
        if (!expecting[k] || answered[k]) begin
          stray++;
          $display("latency: FAIL, core %0d response %016h at cycle %0d answers no waiting request", k, rsp_data[k],
                   cycle);
        end
        answered[k] = 1'b1;
        answer[k] = rsp_data[k];
        answer_cycle[k] = cycle;
      end
    end
  end

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("latency: FAIL, %s", message);
  endfunction

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one request from a core and wait for its response. Returns the cycles from the edge that accepts the
  // request to the edge that takes the response, or -1 when either never happens.
  task automatic call(int core, bit [63:0] word, output longint latency, output bit [63:0] response);
    int waited = 0;
    latency = -1;
    response = '0;
    @(negedge clk);
    accepted[core] = 1'b0;
    answered[core] = 1'b0;
    expecting[core] = 1'b1;
    req_valid[core] = 1'b1;
    req_data[core] = word;
    while (!accepted[core] && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    req_valid[core] = 1'b0;
    req_data[core] = '0;
    if (!accepted[core]) begin
      expecting[core] = 1'b0;
      fail($sformatf("core %0d never accepted %016h", core, word));
      return;
    end
    waited = 0;
    while (!answered[core] && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    expecting[core] = 1'b0;
    if (!answered[core]) begin
      fail($sformatf("core %0d request %016h got no response within %0d cycles", core, word, RESPONSE_LIMIT));
      return;
    end
    answered[core] = 1'b0;
    response = answer[core];
    latency = answer_cycle[core] - accept_cycle[core];
  endtask

  // Copy of every bank's register file, to find the words that one request changed
  bit [63:0] image [MAX_BANKS][WORDS];

  function automatic int changed_words(output int bank, output int word);
    int count = 0;
    bank = -1;
    word = -1;
    for (int b = 0; b < banks; b++)
      for (int w = 0; w < WORDS; w++)
        if (bank_word(b, w) !== image[b][w]) begin
          count++;
          bank = b;
          word = w;
          image[b][w] = bank_word(b, w);
        end
    return count;
  endfunction

  function automatic void take_image();
    for (int b = 0; b < banks; b++)
      for (int w = 0; w < WORDS; w++)
        image[b][w] = bank_word(b, w);
  endfunction

  longint    worst [CORES][MAX_BANKS];
  int        measured [CORES][MAX_BANKS];
  int        count_left [int];
  longint    open_cycle;

  // Reset both domains at their minimum length, then wait for the ports to open
  task automatic power_up();
    for (int k = 0; k < CORES; k++) begin
      req_valid[k] = 1'b0;
      req_data[k] = '0;
      rsp_ready[k] = 1'b1;
    end
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join
    open_cycle = cycle;
    for (int waited = 0; waited < 2000; waited++) begin
      bit open = 1'b1;
      for (int k = 0; k < CORES; k++)
        open &= req_ready[k];
      if (open)
        break;
      @(negedge clk);
    end
    for (int k = 0; k < CORES; k++)
      if (!req_ready[k])
        fail($sformatf("core %0d req_ready is still low 2000 cycles after rst_n rises", k));
    $display("latency: ports open %0d cycles after rst_n rises", cycle - open_cycle);
    watching = 1'b1;
  endtask

  // Spawn every task that the decrements use, each with a count that none of them brings to zero. A spawn that a
  // core does not take is sent again from the next core, so that one dead port costs only its own row.
  task automatic spawn_tasks();
    longint    latency;
    bit [63:0] response;
    for (int round = 0; round < ROUNDS; round++)
      for (int b = 0; b < banks; b++) begin
        int task_id = b + banks * ROUND_INDEX[round];
        int core = 0;
        for (int attempt = 0; attempt < CORES; attempt++) begin
          core = (round * banks + b + attempt) % CORES;
          call(core, {OP_SPAWN, 30'b0, 2'b0, 16'(START_COUNT), 12'(task_id)}, latency, response);
          if (latency >= 0)
            break;
        end
        if (latency < 0)
          continue;
        if (response[63:60] != OP_SPAWN || response[59:56] != ST_DONE || response[11:0] != 12'(task_id))
          fail($sformatf("SPAWN of task %0d from core %0d answered %016h", task_id, core, response));
        else
          count_left[task_id] = START_COUNT;
        idle(4);
      end
    $display("latency: %0d tasks spawned with count %0d, %0d in each bank", count_left.size(), START_COUNT, ROUNDS);
  endtask

  // One decrement, checked in its response and in the bank's register file
  task automatic decrement(int core, int bank, int round);
    int        index = ROUND_INDEX[round];
    int        task_id = bank + banks * index;
    longint    latency;
    bit [63:0] response;
    bit [63:0] word;
    bit [31:0] record;
    int        changed;
    int        changed_bank;
    int        changed_word;
    int        expected;

    if (!count_left.exists(task_id)) begin
      fail($sformatf("task %0d of bank %0d was never spawned", task_id, bank));
      return;
    end
    expected = count_left[task_id] - 1;
    call(core, {OP_DECREMENT, 48'b0, 12'(task_id)}, latency, response);
    idle(4);
    changed = changed_words(changed_bank, changed_word);
    if (latency < 0)
      return;
    count_left[task_id] = expected;

    // Response
    if (response[63:60] != OP_DECREMENT || response[59:56] != ST_DONE || response[11:0] != 12'(task_id)
        || response[28:17] != 12'(expected)) begin
      fail($sformatf("DECREMENT of task %0d from core %0d answered %016h, expected status 0 and count %0d",
                     task_id, core, response, expected));
      return;
    end

    // Register file: one word of the task's bank, in the task's half, holding the new count
    if (changed != 1 || changed_bank != bank || changed_word != index / 2) begin
      fail($sformatf("DECREMENT of task %0d from core %0d changed %0d register file words, the last in bank %0d word %0d, where bank %0d word %0d alone was expected",
                     task_id, core, changed, changed_bank, changed_word, bank, index / 2));
      return;
    end
    word = bank_word(bank, index / 2);
    record = index % 2 ? word[63:32] : word[31:0];
    if (record[11:0] != 12'(expected) || record[24:23] != TASK_WAITING) begin
      fail($sformatf("DECREMENT of task %0d from core %0d left record %08h in bank %0d word %0d, expected count %0d",
                     task_id, core, record, bank, index / 2, expected));
      return;
    end

    measured[core][bank]++;
    if (latency > worst[core][bank])
      worst[core][bank] = latency;
    $display("latency: round %0d core %0d bank %0d task %0d word %0d half %0d: %0d cycles", round, core, bank,
             task_id, index / 2, index % 2, latency);
  endtask

  initial begin
    longint overall = 0;
    int     unmeasured = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("banks=%d", banks));
    $display("latency: clk %0.3f ns, %0d banks, %0d decrements from every core to every bank", clk_period, banks,
             ROUNDS);
    if (banks < 1 || banks > MAX_BANKS) begin
      $display("latency: FAIL, +banks=%0d is not a bank count of the design", banks);
      $display("LATENCY FAIL");
      $finish;
    end
    watching = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      expecting[k] = 1'b0;
      answered[k] = 1'b0;
      for (int b = 0; b < MAX_BANKS; b++) begin
        worst[k][b] = 0;
        measured[k][b] = 0;
      end
    end

    power_up();
    spawn_tasks();
    idle(10);
    take_image();

    // Every core to every bank, one decrement in flight at a time
    for (int round = 0; round < ROUNDS; round++)
      for (int k = 0; k < CORES; k++)
        for (int b = 0; b < banks; b++)
          decrement(k, b, round);

    // Table, and the pairs that were not measured as often as planned
    for (int k = 0; k < CORES; k++) begin
      string row;
      row = "";
      for (int b = 0; b < banks; b++) begin
        if (measured[k][b] == ROUNDS)
          row = {row, $sformatf(" %0d", worst[k][b])};
        else begin
          row = {row, " -"};
          unmeasured++;
          fail($sformatf("core %0d to bank %0d measured %0d of %0d times", k, b, measured[k][b], ROUNDS));
        end
        if (worst[k][b] > overall)
          overall = worst[k][b];
      end
      $display("LATENCY ROW %0d%s", k, row);
    end
    if (stray > 0)
      fail($sformatf("%0d responses came without a request", stray));
    if (overall > BOUND)
      fail($sformatf("the worst decrement takes %0d cycles, over the %0d-cycle bound", overall, BOUND));
    $display("LATENCY WORST %0d", overall);
    $display("LATENCY UNMEASURED %0d", unmeasured);
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $display("latency: FAIL, watchdog at %0t", $realtime);
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
