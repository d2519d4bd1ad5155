// Crossbar against its earlier version

module cosim
  import tm_pkg::*;
(
  input logic clk
);

  localparam int CYCLES = 2000000;

  logic                         rst;
  logic      [CLUSTER_W-1:0]    cluster;
  logic      [REQUESTERS-1:0]   in_valid;
  xbar_req_t [REQUESTERS-1:0]   in_req;
  logic      [7:0]              walk_valid;
  xbar_req_t [7:0]              walk_req;
  logic      [7:0]              scan_valid;
  logic      [7:0][7:0]         scan_index;
  logic      [8:0]              tgt_ready;
  logic      [7:0]              hold_handoff;
  logic      [7:0]              hold_ready;
  logic                         hold_forward;
  logic      [8:0]              tgt_rsp_valid;
  xbar_rsp_t [8:0]              tgt_rsp;

  logic      [REQUESTERS-1:0]   ref_in_ready, new_in_ready;
  logic      [7:0]              ref_walk_taken, new_walk_taken;
  logic      [7:0]              ref_scan_taken, new_scan_taken;
  logic      [8:0]              ref_tgt_valid, new_tgt_valid;
  xbar_req_t [8:0]              ref_tgt_req, new_tgt_req;
  logic      [8:0]              ref_rsp_valid, new_rsp_valid;
  xbar_rsp_t [8:0]              ref_rsp, new_rsp;

  crossbar_reference u_reference (
    .clk, .rst, .cluster, .in_valid, .in_req, .in_ready(ref_in_ready), .walk_valid, .walk_req,
    .walk_taken(ref_walk_taken), .scan_valid, .scan_index, .scan_taken(ref_scan_taken), .tgt_valid(ref_tgt_valid),
    .tgt_req(ref_tgt_req), .tgt_ready, .hold_handoff, .hold_ready, .hold_forward, .tgt_rsp_valid, .tgt_rsp,
    .port_rsp_valid(ref_rsp_valid), .port_rsp(ref_rsp)
  );

  crossbar u_crossbar (
    .clk, .rst, .cluster, .in_valid, .in_req, .in_ready(new_in_ready), .walk_valid, .walk_req,
    .walk_taken(new_walk_taken), .scan_valid, .scan_index, .scan_taken(new_scan_taken), .tgt_valid(new_tgt_valid),
    .tgt_req(new_tgt_req), .tgt_ready, .hold_handoff, .hold_ready, .hold_forward, .tgt_rsp_valid, .tgt_rsp,
    .port_rsp_valid(new_rsp_valid), .port_rsp(new_rsp)
  );

  int cycle;
  int phase;
  int grants;
  int mismatches;

  // Drive random requests, in phases of load, target spread and readiness
  always_ff @(negedge clk) begin
    phase = (cycle / 5000) % 4;
    rst     <= cycle < 3 || cycle % 100000 == 77777;
    cluster <= CLUSTER_W'(cycle / 200000);

    for (int r = 0; r < REQUESTERS; r++) begin
      in_valid[r]            <= $urandom % 8 < phase + 2;
      in_req[r]              <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      in_req[r].target       <= 4'($urandom % (phase == 3 ? 3 : 10));
      in_req[r].data[63:60]  <= 4'($urandom);
    end

    for (int b = 0; b < 8; b++) begin
      walk_valid[b] <= $urandom % 4 == 0;
      walk_req[b]   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      scan_valid[b] <= $urandom % 6 == 0;
      scan_index[b] <= 8'($urandom);
    end

    tgt_ready     <= 9'($urandom) | 9'($urandom) | (phase == 0 ? 9'h1ff : 9'h0);
    hold_handoff  <= $urandom % 3 == 0 ? 8'($urandom) : 8'h0;
    hold_ready    <= $urandom % 3 == 0 ? 8'($urandom) : 8'h0;
    hold_forward  <= $urandom % 4 == 0;
    tgt_rsp_valid <= 9'($urandom);
    tgt_rsp       <= {9{$urandom, $urandom, $urandom}};
  end

  // Compare every output in every cycle out of reset
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 3 && !rst) begin
      grants <= grants + $countones(ref_tgt_valid & tgt_ready);
      if (ref_in_ready != new_in_ready || ref_walk_taken != new_walk_taken || ref_scan_taken != new_scan_taken
          || ref_tgt_valid != new_tgt_valid || ref_tgt_req != new_tgt_req || ref_rsp_valid != new_rsp_valid
          || ref_rsp != new_rsp) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5)
          $display("crossbar-cosim: outputs differ in cycle %0d", cycle);
      end
    end
    if (cycle == CYCLES) begin
      $display("crossbar-cosim: %0d cycles, %0d requests taken, %0d cycles with different outputs",
               cycle, grants, mismatches);
      $finish;
    end
  end

endmodule
