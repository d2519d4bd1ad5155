// Migration beside its copy with mutant 30

module migration_pair
  import tm_pkg::*;
#(
  parameter int BANKS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  config_t      cfg,
  input  logic         open_ports,
  input  logic         rx_valid,
  input  logic [63:0]  rx_data,
  input  logic         tx_credit,
  input  logic         key_req_ready,
  input  logic         bank_req_ready,
  input  logic         fwd_valid,
  input  logic [63:0]  fwd_flit,
  input  logic         grant_valid,
  input  grant_t       grant,
  input  logic         error_valid,
  input  logic [63:0]  error_flit,
  input  logic         completion_done,
  input  logic         completion_refused,
  input  logic [11:0]  ready_depth,
  input  logic         steal_valid,
  input  queue_entry_t steal_entry,
  input  logic         arrive_ready
);

  // Outputs of each copy but the bank request
  typedef struct packed {
    logic         rx_credit;
    logic         tx_valid;
    logic [63:0]  tx_data;
    logic         key_req_valid;
    xbar_req_t    key_req;
    logic         bank_req_valid;
    logic         fwd_ready;
    logic         grant_ready;
    logic         answer_valid;
    logic [2:0]   answer_core;
    logic [63:0]  answer_word;
    logic         steal_request;
    logic         arrive_valid;
    queue_entry_t arrive_entry;
    events_t      events;
  } seen_t;

  seen_t     seen, mutant_seen;
  xbar_req_t bank_req, mutant_bank_req;

  migration #(.BANKS(BANKS)) u_migration (
    .clk, .rst, .cfg, .open_ports, .rx_valid, .rx_data, .rx_credit(seen.rx_credit), .tx_valid(seen.tx_valid),
    .tx_data(seen.tx_data), .tx_credit, .key_req_valid(seen.key_req_valid), .key_req(seen.key_req),
    .key_req_ready, .bank_req_valid(seen.bank_req_valid), .bank_req, .bank_req_ready, .fwd_valid, .fwd_flit,
    .fwd_ready(seen.fwd_ready), .grant_valid, .grant, .grant_ready(seen.grant_ready), .error_valid, .error_flit,
    .completion_done, .completion_refused, .answer_valid(seen.answer_valid), .answer_core(seen.answer_core),
    .answer_word(seen.answer_word), .ready_depth, .steal_request(seen.steal_request),
    .steal_valid, .steal_entry, .arrive_valid(seen.arrive_valid), .arrive_entry(seen.arrive_entry),
    .arrive_ready, .events(seen.events)
  );

  migration_mutant #(.BANKS(BANKS)) u_mutant (
    .clk, .rst, .cfg, .open_ports, .rx_valid, .rx_data, .rx_credit(mutant_seen.rx_credit),
    .tx_valid(mutant_seen.tx_valid), .tx_data(mutant_seen.tx_data), .tx_credit,
    .key_req_valid(mutant_seen.key_req_valid), .key_req(mutant_seen.key_req), .key_req_ready,
    .bank_req_valid(mutant_seen.bank_req_valid), .bank_req(mutant_bank_req), .bank_req_ready, .fwd_valid,
    .fwd_flit, .fwd_ready(mutant_seen.fwd_ready), .grant_valid, .grant, .grant_ready(mutant_seen.grant_ready),
    .error_valid, .error_flit, .completion_done, .completion_refused, .answer_valid(mutant_seen.answer_valid),
    .answer_core(mutant_seen.answer_core), .answer_word(mutant_seen.answer_word), .ready_depth,
    .steal_request(mutant_seen.steal_request), .steal_valid, .steal_entry,
    .arrive_valid(mutant_seen.arrive_valid), .arrive_entry(mutant_seen.arrive_entry), .arrive_ready,
    .events(mutant_seen.events)
  );

  // Differ only in bit 9 of the bank request's node, and only for a decrement or completion to a bank
  always_comb begin
    assert (seen == mutant_seen);
    assert ({bank_req[$bits(xbar_req_t)-1:74], bank_req[72:0]}
            == {mutant_bank_req[$bits(xbar_req_t)-1:74], mutant_bank_req[72:0]});
    if (bank_req != mutant_bank_req)
      assert ((bank_req.data[63:60] == OP_DECREMENT || bank_req.data[63:60] == OP_COMPLETE)
              && bank_req.target < 4'(BANKS));
  end

endmodule
