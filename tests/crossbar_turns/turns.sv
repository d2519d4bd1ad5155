// Crossbar turns between walker and record scan

`timescale 1ns/1ps

module turns
  import tm_pkg::*;
;

  localparam int BANKS = 6;

  logic                         clk = 1'b0;
  logic                         rst;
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
  logic      [BANKS:0]          port_rsp_valid;
  xbar_rsp_t [BANKS:0]          port_rsp;

  crossbar #(.BANKS(BANKS)) u_crossbar (
    .clk, .rst, .cluster(CLUSTER_W'(3)), .in_valid, .in_req, .in_ready, .walk_valid, .walk_req, .walk_taken,
    .scan_valid, .scan_index, .scan_taken, .tgt_valid, .tgt_req, .tgt_ready, .hold_handoff, .hold_ready,
    .hold_forward(1'b0), .tgt_rsp_valid('0), .tgt_rsp('0), .port_rsp_valid, .port_rsp
  );

  always #1 clk = !clk;

  int checks;
  int failures;

  // Expect which of walker and scan each bank takes in this cycle, and what it presents
  task automatic expect_cycle(input string step, input logic [BANKS-1:0] walk, input logic [BANKS-1:0] scan);
    #0.5;
    for (int b = 0; b < BANKS; b++) begin
      logic       presented;
      logic [7:0] index;

      checks++;
      presented = walk[b] || scan[b];
      index     = scan[b] ? scan_index[b] : walk_req[b].index;
      if (walk_taken[b] !== walk[b] || scan_taken[b] !== scan[b]) begin
        failures++;
        $display("crossbar-turns: %s: bank %0d took walker %b and scan %b, expected %b and %b",
                 step, b, walk_taken[b], scan_taken[b], walk[b], scan[b]);
      end else if (presented && (tgt_valid[b] !== 1'b1 || tgt_req[b].requester !== 4'(REQ_WALKER)
                                 || tgt_req[b].index !== index)) begin
        failures++;
        $display("crossbar-turns: %s: bank %0d presented requester %0d index %02x, expected %0d and %02x",
                 step, b, tgt_req[b].requester, tgt_req[b].index, REQ_WALKER, index);
      end
    end
    @(negedge clk);
  endtask

  task automatic reset_crossbar();
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic report(input string step, input int earlier);
    $display("crossbar-turns: %s: %0s", step, failures == earlier ? "pass" : "FAIL");
  endtask

  initial begin
    int earlier;

    rst          = 1'b1;
    in_valid     = '0;
    in_req       = '0;
    walk_valid   = '0;
    scan_valid   = '0;
    tgt_ready    = '1;
    hold_handoff = '0;
    hold_ready   = '0;
    for (int b = 0; b < BANKS; b++) begin
      walk_req[b]       = '0;
      walk_req[b].slot  = 2'd1;
      walk_req[b].index = 8'(8'h40 + b);
      walk_req[b].node  = NODE_W'(b);
      walk_req[b].data  = {OP_DECREMENT, 60'(b)};
      scan_index[b]     = 8'(8'h80 + b);
    end
    @(negedge clk);

    // Alternate from the walker when both want every bank
    earlier = failures;
    reset_crossbar();
    walk_valid = '1;
    scan_valid = '1;
    for (int n = 0; n < 6; n++)
      expect_cycle($sformatf("both want, grant %0d after reset", n), n % 2 == 0 ? '1 : '0, n % 2 == 0 ? '0 : '1);
    report("walker first after reset, then turns", earlier);

    // Start from the walker again after a reset that meets the scan's turn
    earlier = failures;
    expect_cycle("both want, grant 6", '1, '0);
    walk_valid = '0;
    scan_valid = '0;
    reset_crossbar();
    walk_valid = '1;
    scan_valid = '1;
    expect_cycle("both want, first grant after a second reset", '1, '0);
    expect_cycle("both want, second grant after a second reset", '0, '1);
    report("walker first after a reset in the scan's turn", earlier);

    // Keep the turn while only one wants the bank
    earlier = failures;
    walk_valid = '0;
    scan_valid = '0;
    reset_crossbar();
    scan_valid = '1;
    expect_cycle("scan alone", '0, '1);
    expect_cycle("scan alone again", '0, '1);
    walk_valid = '1;
    expect_cycle("both want after the scan went alone", '1, '0);
    scan_valid = '0;
    expect_cycle("walker alone", '1, '0);
    scan_valid = '1;
    expect_cycle("both want after the walker went alone", '0, '1);
    report("turn kept while one requester is alone", earlier);

    // Keep the turn while the bank is not ready
    earlier = failures;
    walk_valid = '0;
    scan_valid = '0;
    reset_crossbar();
    walk_valid = '1;
    scan_valid = '1;
    tgt_ready  = '0;
    expect_cycle("bank not ready", '0, '0);
    expect_cycle("bank not ready again", '0, '0);
    tgt_ready = '1;
    expect_cycle("bank ready again", '1, '0);
    report("turn kept while the bank is not ready", earlier);

    // Let the scan pass a walker that the ready hold stops
    earlier = failures;
    walk_valid = '0;
    scan_valid = '0;
    reset_crossbar();
    walk_valid = '1;
    scan_valid = '1;
    hold_ready = '1;
    expect_cycle("walker held", '0, '1);
    hold_ready = '0;
    expect_cycle("walker no longer held", '1, '0);
    report("scan passes a held walker", earlier);

    $display("crossbar-turns: %0d checks, %0d failed", checks, failures);
    $display("crossbar-turns: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
