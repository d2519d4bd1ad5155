// Task manager testbench

module task_manager_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import task_manager_model_pkg::*;
  import task_manager_bench_pkg::*;
  import task_manager_suite_pkg::*;

  // Clocks and resets
  // Both clocks start low in their declarations. A clock that starts high, as under
  // +verilator+rand+reset+1, falls at time zero, and power_up counted that fall as a reset edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  // Core ports
  logic        req_valid [CORES];
  logic [63:0] req_data  [CORES];
  logic        req_ready [CORES];
  logic        rsp_valid [CORES];
  logic [63:0] rsp_data  [CORES];
  logic        rsp_ready [CORES];

  // Management network
  logic        mgmt_rx_valid;
  logic [63:0] mgmt_rx_data;
  logic        mgmt_rx_credit;
  logic        mgmt_tx_valid;
  logic [63:0] mgmt_tx_data;
  logic        mgmt_tx_credit;

  // Configuration ring
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Scan, held off
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  task_manager dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_data  (req_data[0]),
    .core0_req_ready (req_ready[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_data  (rsp_data[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_data  (req_data[1]),
    .core1_req_ready (req_ready[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_data  (rsp_data[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_data  (req_data[2]),
    .core2_req_ready (req_ready[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_data  (rsp_data[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_data  (req_data[3]),
    .core3_req_ready (req_ready[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_data  (rsp_data[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_data  (req_data[4]),
    .core4_req_ready (req_ready[4]),
    .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_data  (rsp_data[4]),
    .core4_rsp_ready (rsp_ready[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_data  (req_data[5]),
    .core5_req_ready (req_ready[5]),
    .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_data  (rsp_data[5]),
    .core5_rsp_ready (rsp_ready[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_data  (req_data[6]),
    .core6_req_ready (req_ready[6]),
    .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_data  (rsp_data[6]),
    .core6_rsp_ready (rsp_ready[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_data  (req_data[7]),
    .core7_req_ready (req_ready[7]),
    .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_data  (rsp_data[7]),
    .core7_rsp_ready (rsp_ready[7]),
    .mgmt_rx_valid   (mgmt_rx_valid),
    .mgmt_rx_data    (mgmt_rx_data),
    .mgmt_rx_credit  (mgmt_rx_credit),
    .mgmt_tx_valid   (mgmt_tx_valid),
    .mgmt_tx_data    (mgmt_tx_data),
    .mgmt_tx_credit  (mgmt_tx_credit),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  task_manager_suite bench;

  assign rst_n      = rst_level;
  assign ring_rst_n = ring_rst_level;

  // Clock edges: the bench samples the outputs, then the inputs change
  always @(posedge clk) begin
    for (int k = 0; k < CORES; k++) begin
      bench.req_ready[k] = req_ready[k];
      bench.rsp_valid[k] = rsp_valid[k];
      bench.rsp_data[k]  = rsp_data[k];
    end
    bench.mgmt_rx_credit = mgmt_rx_credit;
    bench.mgmt_tx_valid  = mgmt_tx_valid;
    bench.mgmt_tx_data   = mgmt_tx_data;
    bench.clk_edge();
    for (int k = 0; k < CORES; k++) begin
      req_valid[k] <= bench.req_valid[k];
      req_data[k]  <= bench.req_data[k];
      rsp_ready[k] <= bench.rsp_ready[k];
    end
    mgmt_rx_valid  <= bench.mgmt_rx_valid;
    mgmt_rx_data   <= bench.mgmt_rx_data;
    mgmt_tx_credit <= bench.mgmt_tx_credit;
  end

  always @(posedge ring_clk) begin
    bench.ring_out_valid = ring_out_valid;
    bench.ring_out_data  = ring_out_data;
    bench.ring_edge();
    ring_in_valid <= bench.ring_in_valid;
    ring_in_data  <= bench.ring_in_data;
  end

  always @(negedge clk)
    -> bench.clk_fall;

  always @(negedge ring_clk)
    -> bench.ring_fall;

  // Clocks, with the ring clock's phase and one-off stretches set by the bench
  initial begin
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    bench     = new();
    for (int k = 0; k < CORES; k++) begin
      req_valid[k] = 1'b0;
      req_data[k]  = '0;
      rsp_ready[k] = 1'b1;
    end
    mgmt_rx_valid  = 1'b0;
    mgmt_rx_data   = '0;
    mgmt_tx_credit = 1'b0;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    fork
      forever begin
        #(bench.clk_period / 2.0) clk = 1'b1;
        #(bench.clk_period / 2.0) clk = 1'b0;
      end
      begin
        #(bench.ring_phase);
        forever begin
          #(bench.ring_period / 2.0 + bench.ring_stretch);
          bench.ring_stretch = 0.0;
          ring_clk = 1'b1;
          #(bench.ring_period / 2.0) ring_clk = 1'b0;
        end
      end
      bench.run();
    join_none
  end

endmodule
