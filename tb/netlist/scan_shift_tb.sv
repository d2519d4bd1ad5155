// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // Functional inputs idle, so every functional enable is low
  task_manager dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (1'b0), .core0_req_data (64'h0), .core0_rsp_ready (1'b0),
    .core1_req_valid (1'b0), .core1_req_data (64'h0), .core1_rsp_ready (1'b0),
    .core2_req_valid (1'b0), .core2_req_data (64'h0), .core2_rsp_ready (1'b0),
    .core3_req_valid (1'b0), .core3_req_data (64'h0), .core3_rsp_ready (1'b0),
    .core4_req_valid (1'b0), .core4_req_data (64'h0), .core4_rsp_ready (1'b0),
    .core5_req_valid (1'b0), .core5_req_data (64'h0), .core5_rsp_ready (1'b0),
    .core6_req_valid (1'b0), .core6_req_data (64'h0), .core6_rsp_ready (1'b0),
    .core7_req_valid (1'b0), .core7_req_data (64'h0), .core7_rsp_ready (1'b0),
    .mgmt_rx_valid   (1'b0),
    .mgmt_rx_data    (64'h0),
    .mgmt_tx_credit  (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'h0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chains as traced in the database
  int    chain_count;
  int    out_index  [CHAINS];
  string clock_name [CHAINS];
  int    length     [CHAINS];
  int    inversions [CHAINS];

  // Pattern sent into each chain and bits seen at its output
  bit          pattern  [CHAINS][MAX_LENGTH];
  bit          observed [CHAINS][MAX_LENGTH];
  int          cycles;
  int          sent     [2];
  bit          shifting;
  int          failures;

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit on_domain(int chain, int domain);
    return (clock_name[chain] == "ring_clk") == (domain == 1);
  endfunction

  // Sample the outputs that the last rising edge set, then present the next bit
  task automatic shift_step(int domain);
    int step = sent[domain];
    if (step > cycles)
      return;
    for (int c = 0; c < chain_count; c++) begin
      if (!on_domain(c, domain))
        continue;
      if (step > 0)
        observed[c][step - 1] = scan_out[out_index[c]];
      if (step < cycles)
        scan_in[c] = pattern[c][step];
    end
    sent[domain] = step + 1;
  endtask

  always @(negedge clk)
    if (shifting)
      shift_step(0);

  always @(negedge ring_clk)
    if (shifting)
      shift_step(1);

  // Bits at the output that differ from the input delayed by a chain's length
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int k = delay - 1; k < cycles; k++)
      if (observed[chain][k] != (pattern[chain][k - delay + 1] ^ invert))
        count++;
    return count;
  endfunction

  task automatic shift_pass(string name, logic reset_level);
    bit [31:0] state;
    rst_n      = reset_level;
    ring_rst_n = reset_level;
    for (int c = 0; c < chain_count; c++) begin
      state = 32'h9e37_79b9 ^ (32'(c) << 8) ^ {31'h0, reset_level};
      for (int k = 0; k < cycles; k++) begin
        state = xorshift(state);
        pattern[c][k] = state[0];
      end
    end
    $display("scan: pass with %s, %0d shift cycles on each clock", name, cycles);
    sent     = '{0, 0};
    shifting = 1'b1;
    wait (sent[0] > cycles && sent[1] > cycles);
    shifting = 1'b0;

    for (int c = 0; c < chain_count; c++) begin
      int wrong = mismatches(c, length[c], inversions[c][0]);
      string result = wrong == 0 ? "pass" : "FAIL";
      $display("scan: chain %0d on %s to scan_out[%0d], %0d flops, %0d inversions, %0d bits checked, %0d wrong, %s",
               c, clock_name[c], out_index[c], length[c], inversions[c], cycles - length[c] + 1, wrong, result);
      if (wrong != 0) begin
        failures++;

        // Look for the length at which the output does follow the input
        for (int delay = 1; delay + CHECKED_BITS <= cycles; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (mismatches(c, delay, invert[0]) == 0)
              $display("scan: chain %0d follows its input after %0d cycles%s", c, delay,
                       invert ? ", inverted" : "");
      end
    end
  endtask

  // Shift clocks
  initial
    forever begin
      #(SHIFT_PERIOD / 2) clk = ~clk;
    end

  // The ring clock runs at the same period, a quarter period later, since the two come from separate pins
  initial begin
    #(SHIFT_PERIOD / 4);
    forever begin
      #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  initial begin
    string chains_file;
    int    file;
    int    fields;
    int    longest = 0;
    int    index;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan: FAIL, no +chains=FILE");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan: FAIL, cannot open %s", chains_file);
      $finish;
    end
    chain_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s %d %d\n", index, out_index[chain_count], clock_name[chain_count],
                       length[chain_count], inversions[chain_count]);
      if (fields == -1)
        break;
      if (fields != 5 || index != chain_count || length[chain_count] < 1 || length[chain_count] > MAX_LENGTH / 2) begin
        $display("scan: FAIL, line %0d of %s cannot be read", chain_count + 1, chains_file);
        $finish;
      end
      if (length[chain_count] > longest)
        longest = length[chain_count];
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      $display("scan: FAIL, %0d chains in %s, the design has %0d", chain_count, chains_file, CHAINS);
      $finish;
    end
    cycles = longest + CHECKED_BITS;
    $display("scan: %0d chains, the longest holds %0d flops", chain_count, longest);

    // Shift with both resets released and again with both asserted
    // The shift constraints hold neither reset, so the chains must shift at either level.
    failures = 0;
    shift_pass("rst_n and ring_rst_n high", 1'b1);
    shift_pass("rst_n and ring_rst_n low", 1'b0);

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(SHIFT_PERIOD * 2 * (MAX_LENGTH + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
