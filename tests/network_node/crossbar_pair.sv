// Two crossbars that differ in the node of a network request

module crossbar_pair
  import tm_pkg::*;
#(
  parameter int BANKS = 6
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic      [CLUSTER_W-1:0]      cluster,
  input  logic      [REQUESTERS-1:0]     in_valid,
  input  xbar_req_t [REQUESTERS-1:0]     in_req,
  input  logic                           other_node_top,
  input  logic      [BANKS-1:0]          walk_valid,
  input  xbar_req_t [BANKS-1:0]          walk_req,
  input  logic      [BANKS-1:0]          scan_valid,
  input  logic      [BANKS-1:0][7:0]     scan_index,
  input  logic      [BANKS:0]            tgt_ready,
  input  logic      [BANKS-1:0]          hold_handoff,
  input  logic      [BANKS-1:0]          hold_ready,
  input  logic                           hold_forward,
  input  logic      [BANKS:0]            tgt_rsp_valid,
  input  xbar_rsp_t [BANKS:0]            tgt_rsp
);

  // Outputs of each crossbar but the targets' requests
  typedef struct packed {
    logic      [REQUESTERS-1:0]     in_ready;
    logic      [BANKS-1:0]          walk_taken;
    logic      [BANKS-1:0]          scan_taken;
    logic      [BANKS:0]            tgt_valid;
    logic      [BANKS:0]            port_rsp_valid;
    xbar_rsp_t [BANKS:0]            port_rsp;
  } seen_t;

  xbar_req_t [REQUESTERS-1:0] other_in_req;
  seen_t                      seen, other_seen;
  xbar_req_t [BANKS:0]        tgt_req, other_tgt_req;
  xbar_req_t                  network_req;

  assign network_req = in_req[REQ_NETWORK];

  always_comb begin
    other_in_req                  = in_req;
    other_in_req[REQ_NETWORK][73] = other_node_top;
  end

  // Differ only in the node's top bit of a network decrement or completion to a bank
  always_comb begin
    if (other_node_top != network_req[73])
      assume ((network_req.data[63:60] == OP_DECREMENT || network_req.data[63:60] == OP_COMPLETE)
              && network_req.target < 4'(BANKS));
  end

  crossbar #(.BANKS(BANKS)) u_crossbar (
    .clk, .rst, .cluster, .in_valid, .in_req, .in_ready(seen.in_ready), .walk_valid, .walk_req,
    .walk_taken(seen.walk_taken), .scan_valid, .scan_index, .scan_taken(seen.scan_taken),
    .tgt_valid(seen.tgt_valid), .tgt_req, .tgt_ready, .hold_handoff, .hold_ready, .hold_forward,
    .tgt_rsp_valid, .tgt_rsp, .port_rsp_valid(seen.port_rsp_valid), .port_rsp(seen.port_rsp)
  );

  crossbar #(.BANKS(BANKS)) u_other (
    .clk, .rst, .cluster, .in_valid, .in_req(other_in_req), .in_ready(other_seen.in_ready), .walk_valid,
    .walk_req, .walk_taken(other_seen.walk_taken), .scan_valid, .scan_index, .scan_taken(other_seen.scan_taken),
    .tgt_valid(other_seen.tgt_valid), .tgt_req(other_tgt_req), .tgt_ready, .hold_handoff, .hold_ready,
    .hold_forward, .tgt_rsp_valid, .tgt_rsp, .port_rsp_valid(other_seen.port_rsp_valid),
    .port_rsp(other_seen.port_rsp)
  );

  // Pass the difference on only in the node's top bit of a decrement or completion to a bank
  always_comb begin
    assert (seen == other_seen);
    assert (tgt_req[BANKS] == other_tgt_req[BANKS]);
    for (int t = 0; t < BANKS; t++) begin
      assert ({tgt_req[t][$bits(xbar_req_t)-1:74], tgt_req[t][72:0]}
              == {other_tgt_req[t][$bits(xbar_req_t)-1:74], other_tgt_req[t][72:0]});
      if (tgt_req[t] != other_tgt_req[t])
        assert (tgt_req[t].data[63:60] == OP_DECREMENT || tgt_req[t].data[63:60] == OP_COMPLETE);
    end
  end

endmodule
