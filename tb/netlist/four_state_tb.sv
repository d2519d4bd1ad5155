// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.3;
  localparam integer RESET_CYCLES = 16;
  localparam integer RING_RESET_CYCLES = 8;
  localparam integer CORES = 8;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  // Idle inputs
  wire [63:0] idle_word = 64'h0;
  wire        low = 1'b0;
  wire        high = 1'b1;

  // Control outputs
  wire [CORES-1:0] req_ready;
  wire [CORES-1:0] rsp_valid;
  wire             mgmt_tx_valid;
  wire             mgmt_rx_credit;
  wire             ring_out_valid;

  // Data outputs
  wire [CORES*64-1:0] rsp_data;
  wire [63:0] mgmt_tx_data;
  wire [7:0]  ring_out_data;
  wire [16:0] scan_out;

  task_manager dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (low), .core0_req_data (idle_word), .core0_rsp_ready (high),
    .core0_req_ready (req_ready[0]), .core0_rsp_valid (rsp_valid[0]), .core0_rsp_data (rsp_data[0*64 +: 64]),
    .core1_req_valid (low), .core1_req_data (idle_word), .core1_rsp_ready (high),
    .core1_req_ready (req_ready[1]), .core1_rsp_valid (rsp_valid[1]), .core1_rsp_data (rsp_data[1*64 +: 64]),
    .core2_req_valid (low), .core2_req_data (idle_word), .core2_rsp_ready (high),
    .core2_req_ready (req_ready[2]), .core2_rsp_valid (rsp_valid[2]), .core2_rsp_data (rsp_data[2*64 +: 64]),
    .core3_req_valid (low), .core3_req_data (idle_word), .core3_rsp_ready (high),
    .core3_req_ready (req_ready[3]), .core3_rsp_valid (rsp_valid[3]), .core3_rsp_data (rsp_data[3*64 +: 64]),
    .core4_req_valid (low), .core4_req_data (idle_word), .core4_rsp_ready (high),
    .core4_req_ready (req_ready[4]), .core4_rsp_valid (rsp_valid[4]), .core4_rsp_data (rsp_data[4*64 +: 64]),
    .core5_req_valid (low), .core5_req_data (idle_word), .core5_rsp_ready (high),
    .core5_req_ready (req_ready[5]), .core5_rsp_valid (rsp_valid[5]), .core5_rsp_data (rsp_data[5*64 +: 64]),
    .core6_req_valid (low), .core6_req_data (idle_word), .core6_rsp_ready (high),
    .core6_req_ready (req_ready[6]), .core6_rsp_valid (rsp_valid[6]), .core6_rsp_data (rsp_data[6*64 +: 64]),
    .core7_req_valid (low), .core7_req_data (idle_word), .core7_rsp_ready (high),
    .core7_req_ready (req_ready[7]), .core7_rsp_valid (rsp_valid[7]), .core7_rsp_data (rsp_data[7*64 +: 64]),
    .mgmt_rx_valid   (low),
    .mgmt_rx_data    (idle_word),
    .mgmt_tx_credit  (low),
    .mgmt_tx_valid   (mgmt_tx_valid),
    .mgmt_tx_data    (mgmt_tx_data),
    .mgmt_rx_credit  (mgmt_rx_credit),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (low),
    .ring_in_data    (idle_word[7:0]),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (low),
    .scan_mode       (low),
    .scan_in         (idle_word[16:0]),
    .scan_out        (scan_out)
  );

  // Clocks from time zero, so that both resets see running clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  integer cycles;
  integer ring_cycles;
  integer clk_after;
  integer ring_after;
  integer unknown;
  integer first_unknown;
  integer ready_cycle;
  integer credit_pulses;
  integer tx_pulses;
  integer ring_pulses;
  integer k;
  reg     finished = 1'b0;
  event   counted;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    ring_cycles = cycles * CLK_PERIOD / RING_PERIOD;
    clk_after = 0;
    ring_after = 0;
    unknown = 0;
    first_unknown = -1;
    ready_cycle = -1;
    credit_pulses = 0;
    tx_pulses = 0;
    ring_pulses = 0;
    $display("four-state: every flop and memory starts unknown, inputs idle");
  end

  // Release each reset after its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    $display("four-state: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    $display("four-state: ring_rst_n released at %0.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  task report_unknown(input [8*16-1:0] name, input integer index, input integer cycle);
    begin
      unknown = unknown + 1;
      if (first_unknown < 0)
        first_unknown = cycle;
      if (unknown <= 20 && index >= 0)
        $display("four-state: %0s[%0d] is unknown %0d cycles after its reset ends", name, index, cycle);
      else if (unknown <= 20)
        $display("four-state: %0s is unknown %0d cycles after its reset ends", name, cycle);
    end
  endtask

  // Check the clk outputs in the middle of every cycle after rst_n rises
  always @(negedge clk)
    if (rst_n) begin
      clk_after = clk_after + 1;
      for (k = 0; k < CORES; k = k + 1) begin
        if (req_ready[k] !== 1'b0 && req_ready[k] !== 1'b1)
          report_unknown("req_ready", k, clk_after);
        if (rsp_valid[k] !== 1'b0 && rsp_valid[k] !== 1'b1)
          report_unknown("rsp_valid", k, clk_after);
      end
      if (mgmt_tx_valid !== 1'b0 && mgmt_tx_valid !== 1'b1)
        report_unknown("mgmt_tx_valid", -1, clk_after);
      if (mgmt_rx_credit !== 1'b0 && mgmt_rx_credit !== 1'b1)
        report_unknown("mgmt_rx_credit", -1, clk_after);
      if (ready_cycle < 0 && req_ready === {CORES{1'b1}})
        ready_cycle = clk_after;
      if (mgmt_rx_credit === 1'b1)
        credit_pulses = credit_pulses + 1;
      if (mgmt_tx_valid === 1'b1)
        tx_pulses = tx_pulses + 1;
      if (clk_after % 100 == 0)
        $display("four-state: %0d clk cycles after rst_n, %0d unknown outputs so far", clk_after, unknown);
    end

  always @(negedge ring_clk)
    if (ring_rst_n) begin
      ring_after = ring_after + 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        report_unknown("ring_out_valid", -1, ring_after);
      if (ring_out_valid === 1'b1)
        ring_pulses = ring_pulses + 1;
    end

  // Verdict once both domains have run their cycles and the flops are counted
  initial begin
    wait (clk_after >= cycles && ring_after >= ring_cycles);
    finished = 1'b1;
    @(counted);
    $display("four-state: checked req_ready and rsp_valid of %0d cores, mgmt_tx_valid and mgmt_rx_credit over %0d clk cycles",
             CORES, clk_after);
    $display("four-state: checked ring_out_valid over %0d ring_clk cycles", ring_after);
    if (ready_cycle >= 0)
      $display("four-state: every req_ready high from cycle %0d after rst_n", ready_cycle);
    else
      $display("four-state: req_ready never high on every core");
    $display("four-state: %0d cycles with mgmt_rx_credit high, %0d with mgmt_tx_valid, %0d with ring_out_valid",
             credit_pulses, tx_pulses, ring_pulses);
    $display("four-state: unknown data bits at the end: rsp_data %0d, mgmt_tx_data %0d, ring_out_data %0d, scan_out %0d",
             count_unknown(rsp_data), count_unknown(mgmt_tx_data), count_unknown(ring_out_data),
             count_unknown(scan_out));
    if (unknown == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d unknown control outputs, the first %0d cycles after reset", unknown, first_unknown);
    $finish;
  end

  // Watchdog, started once the cycle count is read
  initial begin
    #(CLK_PERIOD);
    #(CLK_PERIOD * (cycles + 1000));
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

  function integer count_unknown(input [CORES*64-1:0] word);
    integer bit_index;
    begin
      count_unknown = 0;
      for (bit_index = 0; bit_index < CORES * 64; bit_index = bit_index + 1)
        if (word[bit_index] !== 1'b0 && word[bit_index] !== 1'b1)
          count_unknown = count_unknown + 1;
    end
  endfunction

endmodule
