// Two counter banks that differ in the node of a request

module bank_pair
  import tm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              req_valid,
  input  xbar_req_t         req,
  input  logic [NODE_W-1:0] other_node,
  input  logic              ready_space,
  input  logic              scan_taken,
  input  logic              hand_space,
  input  logic [63:0]       record_read_data
);

  // Outputs of each bank, with the record memory's inputs
  typedef struct packed {
    logic        req_ready;
    logic        rsp_valid;
    xbar_rsp_t   rsp;
    logic        ready_valid;
    ready_t      ready_task;
    logic        scan_valid;
    logic [7:0]  scan_index;
    logic        hand_valid;
    walk_t       hand_entry;
    logic        hold_handoff;
    logic        decremented;
    logic        network_done;
    logic        network_refused;
    events_t     events;
    logic        swept;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
  } seen_t;

  xbar_req_t other_req;
  seen_t     seen, other_seen;

  always_comb begin
    other_req      = req;
    other_req.node = other_node;
  end

  // Differ only in the node of a network decrement or completion
  always_comb begin
    if (other_node != req.node)
      assume (req.data[63:60] == OP_DECREMENT || req.data[63:60] == OP_COMPLETE);
  end

  // Both banks read the same record memory, which is only sound while both drive it alike
  counter_bank u_bank (
    .clk, .rst, .req_valid, .req, .req_ready(seen.req_ready), .rsp_valid(seen.rsp_valid), .rsp(seen.rsp),
    .ready_valid(seen.ready_valid), .ready_task(seen.ready_task), .ready_space,
    .scan_valid(seen.scan_valid), .scan_index(seen.scan_index), .scan_taken,
    .hand_valid(seen.hand_valid), .hand_entry(seen.hand_entry), .hand_space, .hold_handoff(seen.hold_handoff),
    .decremented(seen.decremented), .network_done(seen.network_done), .network_refused(seen.network_refused),
    .events(seen.events), .swept(seen.swept),
    .\u_records.clk (), .\u_records.read_enable (seen.read_enable), .\u_records.read_address (seen.read_address),
    .\u_records.read_data (record_read_data), .\u_records.write_enable (seen.write_enable),
    .\u_records.write_address (seen.write_address), .\u_records.write_data (seen.write_data),
    .\u_records.write_mask (seen.write_mask)
  );

  counter_bank u_other (
    .clk, .rst, .req_valid, .req(other_req), .req_ready(other_seen.req_ready), .rsp_valid(other_seen.rsp_valid),
    .rsp(other_seen.rsp), .ready_valid(other_seen.ready_valid), .ready_task(other_seen.ready_task), .ready_space,
    .scan_valid(other_seen.scan_valid), .scan_index(other_seen.scan_index), .scan_taken,
    .hand_valid(other_seen.hand_valid), .hand_entry(other_seen.hand_entry), .hand_space,
    .hold_handoff(other_seen.hold_handoff), .decremented(other_seen.decremented),
    .network_done(other_seen.network_done), .network_refused(other_seen.network_refused),
    .events(other_seen.events), .swept(other_seen.swept),
    .\u_records.clk (), .\u_records.read_enable (other_seen.read_enable),
    .\u_records.read_address (other_seen.read_address), .\u_records.read_data (record_read_data),
    .\u_records.write_enable (other_seen.write_enable), .\u_records.write_address (other_seen.write_address),
    .\u_records.write_data (other_seen.write_data), .\u_records.write_mask (other_seen.write_mask)
  );

  always_comb assert (seen == other_seen);

endmodule
