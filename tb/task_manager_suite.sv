// Task manager tests

package task_manager_suite_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import task_manager_model_pkg::*;
  import task_manager_bench_pkg::*;

  class task_manager_suite extends task_manager_bench;

    // Bounds on a returned error, from the flit entering the router model
    localparam int HOME_RETURN_BOUND = 32;
    localparam int CORE_RETURN_BOUND = 8;

    // Tests

    function int holder_of(bit [4:0] home, int task_id);
      for (int k = 0; k < CORES; k++)
        foreach (directed_held[k][i])
          if (directed_held[k][i] == {home, 11'(task_id)})
            return k;
      return -1;
    endfunction

    // Complete one held task from the core that got it
    task complete_held(bit [4:0] home, int task_id);
      int core = holder_of(home, task_id);
      if (core < 0) begin
        fail($sformatf("task %0d/%0d is not held by any core", home, task_id));
        return;
      end
      foreach (directed_held[core][i])
        if (directed_held[core][i] == {home, 11'(task_id)}) begin
          directed_held[core].delete(i);
          break;
        end
      request(core, complete_word(task_id, home));
    endtask

    function int held_count();
      int total = 0;
      for (int k = 0; k < CORES; k++)
        total += directed_held[k].size();
      return total;
    endfunction

    task complete_all_held();
      int round = 0;
      do begin
        int walked = 0;
        bit sending [bit [15:0]];

        // Send one COMPLETE a task in each round, because two cores can hold one ID across a reset
        // and the block orders requests from different cores freely
        for (int k = 0; k < CORES; k++) begin
          bit [15:0] later[$];
          while (directed_held[k].size() > 0) begin
            bit [15:0] held = directed_held[k].pop_front();
            if (sending.exists(held)) begin
              later.push_back(held);
              continue;
            end
            sending[held] = 1;
            if (held[15:11] == model.cluster)
              foreach (model.list[held[10:0]][i])
                walked += model.node_successors[model.list[held[10:0]][i]].size();
            send(k, complete_word(held[10:0], held[15:11]));
          end
          directed_held[k] = later;
        end
        drain(4000, "completing held tasks");

        // Wait for the walks, whose decrements can follow the last response by many cycles,
        // and complete what they dispatch meanwhile
        if (walked > 0)
          cycles(SETTLE + 2 * walked);
        round++;
      end while (held_count() > 0 && round < 10);
    endtask

    task wait_flits(int limit = 400);
      int waited = 0;
      while (model.flits.size() > 0 && waited < limit) begin
        @(clk_fall);
        waited++;
      end
      foreach (model.flits[i])
        fail($sformatf("flit %016h never left the block", model.flits[i]));
      foreach (model.early_flits[i])
        fail($sformatf("flit %016h was not expected", model.early_flits[i]));
      model.flits.delete();
      model.early_flits.delete();
    endtask

    // Nothing owed at the end of a test
    task check_leftovers();
      cycles(100);
      wait_flits();

      // Complete held tasks, since a queued task waits for a credit that only a COMPLETE returns
      for (int round = 0; round < 10 && model.ready_total() > 0 && held_count() > 0; round++) begin
        complete_all_held();
        cycles(30);
      end
      for (int k = 0; k < CORES; k++) begin
        foreach (model.queue[k][i])
          fail($sformatf("task %0d/%0d became ready but was never dispatched", model.queue[k][i].home, model.queue[k][i].id));
        foreach (model.sent[k][i])
          fail($sformatf("task %0d/%0d should have been dispatched to core %0d", model.sent[k][i].home, model.sent[k][i].id, k));
      end
      foreach (model.unqueued[i])
        fail($sformatf("task %0d/%0d became ready with every queue full and was never dispatched", model.unqueued[i].home,
                       model.unqueued[i].id));
      for (int k = 0; k < CORES; k++)
        foreach (model.returned[k][i])
          fail($sformatf("returned error %016h never reached core %0d", model.returned[k][i], k));
    endtask

    // Wait for the responses to tagged requests, failing on any that is missing or slow
    task wait_tags(int tags[$], int limit, int bound, string what);
      int     waited = 0;
      int     missing;
      longint slowest = 0;
      do begin
        missing = 0;
        foreach (tags[i])
          if (!tagged_response.exists(tags[i]))
            missing++;
        if (missing > 0) begin
          @(clk_fall);
          waited++;
        end
      end while (missing > 0 && waited < limit);
      foreach (tags[i])
        if (tagged_latency.exists(tags[i]) && tagged_latency[tags[i]] > slowest)
          slowest = tagged_latency[tags[i]];
      if (missing > 0)
        fail($sformatf("%s: %0d of %0d requests not answered within %0d cycles", what, missing, tags.size(), limit));
      else if (slowest > bound)
        fail($sformatf("%s: slowest response took %0d cycles, the bound is %0d", what, slowest, bound));
      else
        note($sformatf("%s: %0d requests answered, the slowest in %0d cycles", what, tags.size(), slowest));
    endtask

    task expect_no_dispatch(bit [4:0] home, int task_id);
      if (dispatch_count(home, task_id) != 0)
        fail($sformatf("task %0d/%0d was dispatched too early", home, task_id));
    endtask

    task wait_clk_until(realtime moment);
      while ($realtime < moment)
        @(clk_fall);
    endtask

    // Spawn ready tasks one at a time, in strict order, until every core has
    // used its credits and every queue holds the given number of tasks
    task fill_queues(int first, int per_queue);
      int spawned = 0;
      bit short = 1;
      while (short && spawned < CORES * (CREDITS + per_queue) + CORES) begin
        request(spawned % CORES, spawn_word(first + spawned, 0, spawned % 4));
        spawned++;
        cycles(16);
        short = 0;
        for (int k = 0; k < CORES; k++)
          if (model.queue[k].size() < per_queue || model.credits[k] > 0 || model.sent[k].size() > 0)
            short = 1;
      end
      if (short)
        fail($sformatf("testbench error: %0d tasks did not fill every queue to %0d", spawned, per_queue));
      else
        note($sformatf("%0d tasks spawned, every core holds %0d and every queue %0d", spawned, CREDITS, per_queue));
    endtask

    // Complete what the cores hold until nothing is queued, outside strict order
    task empty_queues();
      model.loosen();
      for (int round = 0; round < 10 && (model.ready_depth() > 0 || held_count() > 0); round++) begin
        complete_all_held();
        cycles(30);
      end
    endtask

    //--------------------------------------------------------------------------
    // Latency from every core port to every bank

    task test_latency();
      bit [63:0] response;
      longint latency;
      longint worst = 0;
      power_up(1);
      for (int b = 0; b < model.banks; b++)
        request(b, spawn_word(16 + b, 500));
      drain();
      for (int k = 0; k < CORES; k++) begin
        string row = "";
        for (int b = 0; b < model.banks; b++) begin
          cycles(4);
          call(k, decrement_word(16 + b), response, latency);
          if (latency > 7)
            fail($sformatf("DECREMENT from core %0d to bank %0d took %0d cycles, the bound is 7", k, b, latency));
          if (latency > worst)
            worst = latency;
          row = {row, $sformatf(" %0d", latency)};
        end
        note($sformatf("core %0d, banks 0 to %0d:%s", k, model.banks - 1, row));
      end
      $display("FIGURE decrement_latency_cycles %0d", worst);
      check_statistics("after latency");
    endtask

    //--------------------------------------------------------------------------
    // Counters at their limits, errors, range, opcodes and queue order

    task test_limits();
      bit [4:0]  home;
      bit [31:0] key;
      bit [63:0] response;
      longint    latency;
      int        ids[5];
      power_up(1);
      home = settings.cluster;
      key  = make_key(home, 8'h30, 0);
      auto_complete = 0;
      ids[0] = model.capacity;
      ids[1] = model.capacity + 1;
      ids[2] = model.capacity + 7;
      ids[3] = 3071;
      ids[4] = 4095;

      note("saturated counts");
      request(0, spawn_word(40, 5000, 1));
      repeat (3)
        request(1, decrement_word(40));
      request(2, spawn_word(41, 4095));
      request(2, decrement_word(41));
      request(3, spawn_word(42, 65535, 3));
      request(3, decrement_word(42));
      request(3, spawn_word(39, 4096));
      request(3, decrement_word(39));

      note("decrement of a task at zero, ready, done and free");
      request(4, spawn_word(43, 2, 2));
      request(4, decrement_word(43));
      request(5, decrement_word(43));
      wait_dispatch(home, 43);
      request(6, decrement_word(43));
      request(6, spawn_word(43, 1));
      complete_held(home, 43);
      request(7, decrement_word(43));
      request(7, decrement_word(44));

      note("state errors");
      request(0, complete_word(41, home));
      request(0, complete_word(44, home));
      request(1, add_word(45, 46));
      request(1, spawn_word(43, 1, 1));
      request(1, decrement_word(43));
      wait_dispatch(home, 43);
      complete_held(home, 43);

      note("task IDs at and above the capacity");
      request(2, spawn_word(50, 3));
      request(2, spawn_word(51, 5));
      foreach (ids[i]) begin
        int core = i;
        request(core, spawn_word(ids[i], 0));
        request(core, decrement_word(ids[i]));
        request(core, complete_word(ids[i], home));
        request(core, acquire_word(ids[i], home, key));
        request(core, add_word(ids[i], 50));
        request(core, add_word(50, ids[i]));
        request(core, add_word(50, 51, 52, ids[i]));
      end
      request(3, add_word(50, 'hfff, 51));
      request(3, add_word(50, 51, 'hfff, 4000));
      foreach (ids[i])
        request(4, spawn_word(ids[i] % model.capacity, 7));

      note("DR-3: five keys in one set at home");
      for (int t = 530; t < 535; t++)
        request(t % CORES, spawn_word(t, 1));
      for (int i = 0; i < 4; i++)
        request(i, acquire_word(530 + i, home, make_key(home, 8'h40, 5'(i))));
      request(4, acquire_word(534, home, make_key(home, 8'h40, 5'd4)));
      request(5, release_word(make_key(home, 8'h40, 5'd0)));
      complete_all_held();
      request(4, acquire_word(534, home, make_key(home, 8'h40, 5'd4)));
      wait_dispatch(home, 534);
      complete_all_held();
      for (int i = 1; i < 5; i++)
        request(i, release_word(make_key(home, 8'h40, 5'(i))));

      note("unknown opcodes");
      for (int op = 0; op < 15; op++)
        if (op == 0 || op > 6)
          request(op % CORES, {4'(op), 60'h0123_4567_89ab_cde ^ 60'(random_next())});

      note("back-to-back decrements of one task and of both tasks in one word");
      request(5, spawn_word(2 * model.banks, 40));
      request(5, spawn_word(3 * model.banks, 40));
      drain();
      send(2, decrement_word(2 * model.banks));
      send(2, decrement_word(2 * model.banks));
      send(2, decrement_word(3 * model.banks));
      send(2, decrement_word(2 * model.banks));
      send(2, decrement_word(3 * model.banks));
      send(2, decrement_word(3 * model.banks));
      drain();
      cycles(1);
      for (int k = 0; k < CORES; k++) begin
        send_relaxed(k, decrement_word((k % 2 == 0 ? 2 : 3) * model.banks), ~64'h0000_0000_7ffe_0000, 0);
        send_relaxed(k, decrement_word((k % 2 == 0 ? 3 : 2) * model.banks), ~64'h0000_0000_7ffe_0000, 0);
      end
      drain();
      request(0, decrement_word(2 * model.banks));
      request(0, decrement_word(3 * model.banks));

      note("ready queues in order, least occupied first");
      complete_all_held();
      cycles(40);
      model.strict = 1;
      for (int i = 0; i < 49; i++) begin
        request(i % CORES, spawn_word(600 + i, 0, i % 4));
        cycles(16);
      end
      cycles(40);
      for (int k = 0; k < CORES; k++)
        if (model.sent[k].size() > 0)
          fail($sformatf("core %0d did not get %0d expected dispatches", k, model.sent[k].size()));
      settle_status();
      check_register(REG_READY_DEPTH, model.ready_depth(), 32'hffff_ffff, "READY_DEPTH with queues filled");
      for (int k = CORES - 1; k >= 0; k--) begin
        bit [15:0] held = directed_held[k][0];
        complete_held(held[15:11], held[10:0]);
        cycles(16);
      end
      cycles(20);
      empty_queues();
      case_held_port_order();
      case_held_port_slots();
      case_home_in_every_slot();
      check_statistics("after limits");
      check_leftovers();
    endtask

    // A port whose core holds rsp_ready low keeps two local answers in slots 0
    // and 1, then takes the responses of two COMPLETEs and the two dispatches
    // that their credits release. Every word must leave once the core takes
    // them again, in the order in which it arrived.
    task case_held_port_order();
      note("responses and dispatches wait at a held port and leave in arrival order");
      model.strict = 1;
      fill_queues(700, 2);
      for (int k = 0; k < CORES; k++) begin
        hold[k] = 1;
        send(k, {4'h9, 60'(k)});
        send(k, {4'ha, 60'(k)});
        cycles(4);
        for (int i = 0; i < 2; i++) begin
          bit [15:0] held = directed_held[k].pop_front();
          send(k, complete_word(held[10:0], held[15:11]));
        end
        cycles(8);
        hold[k] = 0;
        drain(200, $sformatf("core %0d after its hold", k));
        cycles(8);
        if (model.sent[k].size() > 0)
          fail($sformatf("core %0d did not get the two dispatches released by its COMPLETEs", k));
      end
      empty_queues();
    endtask

    // A port whose core holds rsp_ready low takes one request for each request
    // slot, and the next one waits at req_ready until the core takes a word.
    task case_held_port_slots();
      note($sformatf("a held port takes %0d requests and keeps the next one waiting", SLOTS));
      hold[6] = 1;
      for (int i = 0; i <= SLOTS; i++)
        send(6, {4'h9, 60'(i)});
      cycles(20);
      if (pending[6].size() != SLOTS || !req_valid[6])
        fail($sformatf("held core 6 has %0d requests accepted and %0s, expected %0d accepted and the next waiting",
                       pending[6].size(), req_valid[6] ? "one waiting" : "none waiting", SLOTS));
      hold[6] = 0;
      drain(200, "core 6 after its hold");
    endtask

    // A bank answers a COMPLETE with the block's own cluster in 16:12, and the
    // default cluster 5 leaves bits 13 and 15 clear. Renumber the block to the
    // complement of 5 for this case, so that every home bit is also seen set,
    // in every request slot of every port and from every bank.
    task case_home_in_every_slot();
      bit [4:0] home = ~settings.cluster;
      int       first = 200 * model.banks;
      note($sformatf("COMPLETE answers for cluster %0d from every bank in every slot of every port", home));
      ring_write(REG_CLUSTER, {27'b0, home});
      model.configure(home, settings.base, settings.stride);
      settle_status();

      // Hold each port while it fills its slots, one bank further on each round
      for (int round = 0; round < model.banks; round++) begin
        for (int k = 0; k < CORES; k++) begin
          hold[k] = 1;
          for (int s = 0; s < SLOTS; s++)
            send(k, complete_word(first + (round + s) % model.banks, home));
        end
        cycles(12);
        for (int k = 0; k < CORES; k++) begin
          if (pending[k].size() != SLOTS)
            fail($sformatf("held core %0d has %0d COMPLETEs accepted in round %0d, expected %0d", k, pending[k].size(),
                           round, SLOTS));
          hold[k] = 0;
        end
        drain(200, $sformatf("COMPLETE answers for cluster %0d, round %0d", home, round));
      end

      // Restore the cluster number
      ring_write(REG_CLUSTER, {27'b0, settings.cluster});
      model.configure(settings.cluster, settings.base, settings.stride);
      settle_status();
    endtask

    //--------------------------------------------------------------------------
    // Node pool exhausted and refilled

    task test_errors();
      bit [4:0]  home;
      bit [31:0] key;
      bit [63:0] response;
      longint    latency;
      int        linked;
      int        tags[2];
      power_up(1);
      home = settings.cluster;
      key  = make_key(home, 8'h31, 1);

      note("fill all 1,023 nodes");
      for (int p = 0; p < 128; p++)
        send(p % CORES, spawn_word(100 + p, 1));
      for (int s = 0; s < 32; s++)
        send(s % CORES, spawn_word(300 + s, 100));
      drain();
      for (int n = 0; n < NODES; n++)
        send(n % CORES, add_word(100 + n / 8, 300 + n % 32));
      drain(8000, "filling nodes");
      if (model.free_nodes != 0)
        fail($sformatf("model holds %0d free nodes after the fill", model.free_nodes));
      settle_status();
      check_register(REG_FREE_NODES, 0, 32'hffff_ffff, "FREE_NODES when full");

      note("ADD_SUCCESSORS and ACQUIRE with no node free");
      call(3, add_word(227, 301), response, latency);
      note($sformatf("ERR_NO_NODE answered in %0d cycles", latency));
      if (latency > 7)
        fail($sformatf("ERR_NO_NODE took %0d cycles, more than a normal request", latency));
      request(4, spawn_word(400, 2));
      request(4, spawn_word(401, 2));
      request(5, acquire_word(400, home, key));
      request(5, acquire_word(401, home, key));
      expect_error_flit(make_flit(FLIT_ACQUIRE, 5'd9, home, {2'b0, key_with_core(key, 6), 5'd9, 11'd91}), "ERR_NO_NODE at home");
      case_dropped_error(400);

      note("completions keep running");
      request(6, spawn_word(402, 0));
      wait_dispatch(home, 402);
      request(6, decrement_word(400));
      wait_dispatch(home, 400);
      request(7, decrement_word(100));
      wait_dispatch(home, 100);
      drain();
      cycles(100);

      note("retry after a walk");
      request(3, add_word(227, 301));
      for (int i = 0; i < 6; i++)
        request(i, add_word(226, 302));
      if (model.free_nodes != 1)
        fail($sformatf("model holds %0d free nodes, expected 1", model.free_nodes));

      note("two ADD_SUCCESSORS for one free node");
      tags[0] = new_tag();
      tags[1] = new_tag();
      send_relaxed(4, add_word(225, 303), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_ERR_NO_NODE), tags[0]);
      send_relaxed(5, add_word(225, 303), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_ERR_NO_NODE), tags[1]);
      drain();
      linked = 0;
      foreach (tags[i])
        if (tagged_response.exists(tags[i]) && tagged_response[tags[i]][59:56] == ST_LINKED)
          linked++;
      if (linked != 1)
        fail($sformatf("%0d of two ADD_SUCCESSORS got the last node, expected exactly one", linked));
      request(5, acquire_word(401, home, key));

      note("walk every list");
      for (int p = 101; p < 228; p++)
        send(p % CORES, decrement_word(p));
      drain(8000, "walking lists");
      request(2, release_word(key));
      cycles(300);
      check_statistics("after the node pool refills");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Keys, local and remote

    task test_keys();
      bit [4:0]  home;
      bit [31:0] key;
      power_up(1);
      home = settings.cluster;

      note("grant, queue and release one key");
      key = make_key(home, 8'h21, 0);
      for (int t = 500; t < 503; t++)
        request(t % CORES, spawn_word(t, 1));
      request(0, acquire_word(500, home, key));
      wait_dispatch(home, 500);
      request(1, acquire_word(501, home, key));
      request(2, acquire_word(502, home, key));
      cycles(60);
      expect_no_dispatch(home, 501);
      expect_no_dispatch(home, 502);
      request(3, release_word(key));
      wait_dispatch(home, 501);
      cycles(30);
      expect_no_dispatch(home, 502);
      request(4, release_word(key));
      wait_dispatch(home, 502);
      request(5, release_word(key));
      request(5, release_word(key));

      note("waiters across three nodes, local and remote, granted oldest first");
      key = make_key(home, 8'h22, 1);
      for (int t = 510; t < 518; t++)
        request(t % CORES, spawn_word(t, 1));
      request(0, acquire_word(510, home, key));
      for (int t = 511; t < 518; t++) begin
        request(t % CORES, acquire_word(t, home, key));
        if (t == 513)
          request(t % CORES, acquire_word(77, 5'd9, key));
      end
      for (int t = 511; t < 518; t++) begin
        request((t + 3) % CORES, release_word(key));
        if (t == 514) begin
          wait_flits();
          request((t + 3) % CORES, release_word(key));
        end
        wait_dispatch(home, t);
        cycles(20);
        for (int later = t + 1; later < 518; later++)
          expect_no_dispatch(home, later);
      end
      request(1, release_word(key));

      note("requests from other clusters at the key's home");
      key = make_key(home, 8'h24, 3);
      request(3, spawn_word(560, 1));
      router_queue.push_back(make_flit(FLIT_ACQUIRE, 5'd9, home, {2'b0, key, 5'd9, 11'd77}));
      wait_flits();
      router_queue.push_back(make_flit(FLIT_ACQUIRE, 5'd12, home, {2'b0, key, 5'd12, 11'd78}));
      cycles(40);
      request(3, acquire_word(560, home, key));
      request(4, release_word(key));
      wait_flits();
      expect_no_dispatch(home, 560);
      router_queue.push_back(make_flit(FLIT_RELEASE, 5'd12, home, {2'b0, key, 16'b0}));
      wait_dispatch(home, 560);
      request(4, release_word(key));
      request(4, release_word(key));

      note("GRANT flit is one decrement");
      request(5, spawn_word(570, 2));
      router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'd570));
      cycles(60);
      request(5, decrement_word(570));
      wait_dispatch(home, 570);

      case_owed_grants();
      case_held_forwards();
      check_statistics("after keys");
      check_leftovers();
    endtask

    // Wait for one GRANT flit to each of the given tasks of one cluster, in the given order
    task expect_grants(bit [4:0] destination, int tasks[$], longint since, int limit, string what);
      int     waited = 0;
      int     missing;
      int     counts[$];
      longint first[$];
      do begin
        missing = 0;
        foreach (tasks[i]) begin
          bit seen = 0;
          foreach (block_flits[j])
            if (block_flits[j].cycle >= since && block_flits[j].flit[63:60] == FLIT_GRANT
                && block_flits[j].flit[54:50] == destination && block_flits[j].flit[10:0] == tasks[i])
              seen = 1;
          if (!seen)
            missing++;
        end
        if (missing > 0) begin
          @(clk_fall);
          waited++;
        end
      end while (missing > 0 && waited < limit);

      // Look a little longer for a second grant to one task
      cycles(20);
      foreach (tasks[i]) begin
        counts.push_back(0);
        first.push_back(0);
        foreach (block_flits[j])
          if (block_flits[j].cycle >= since && block_flits[j].flit[63:60] == FLIT_GRANT
              && block_flits[j].flit[54:50] == destination && block_flits[j].flit[10:0] == tasks[i]) begin
            if (counts[i] == 0)
              first[i] = block_flits[j].cycle;
            counts[i]++;
          end
      end
      foreach (tasks[i])
        if (counts[i] != 1)
          fail($sformatf("%s: %0d GRANT flits for task %0d/%0d within %0d cycles, expected 1", what, counts[i],
                         destination, tasks[i], limit));
        else if (i > 0 && counts[i - 1] == 1 && first[i] <= first[i - 1])
          fail($sformatf("%s: GRANT for task %0d/%0d at cycle %0d, not after the one for task %0d/%0d at cycle %0d", what,
                         destination, tasks[i], first[i], destination, tasks[i - 1], first[i - 1]));
      if (missing == 0)
        note($sformatf("%s: one GRANT flit for each of %0d tasks", what, tasks.size()));
    endtask

    // A grant to a task of another cluster waits in its key's entry until it is sent. A RELEASE
    // that meets the key in that time must not lose it: the two RELEASEs of the first part pass
    // the key to both remote waiters, and the RELEASE right after a remote ACQUIRE frees the key
    // only after its grant. The last part takes the transmit credits away so that grants wait.
    task case_owed_grants();
      bit [4:0]  home   = settings.cluster;
      bit [4:0]  remote = 5'd9;
      bit [31:0] key;
      bit [31:0] starved [3];
      bit [63:0] flit;
      longint    since;
      int        tag;
      int        queued;
      string     answer;

      note("second RELEASE while the grant to a waiter of another cluster is unsent");
      key = make_key(home, 8'h26, 2);
      request(0, spawn_word(580, 1));
      request(0, acquire_word(580, home, key));
      wait_dispatch(home, 580);
      router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, key, remote, 11'd81}));
      cycles(20);
      router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, key, remote, 11'd82}));
      cycles(40);
      since = cycle;
      send(3, release_word(key));
      cycles(4);
      send(4, release_word(key));
      expect_grants(remote, '{81, 82}, since, 600, "RELEASEs 4 cycles apart, both waiters of cluster 9");
      drain();
      router_queue.push_back(make_flit(FLIT_RELEASE, remote, home, {2'b0, key, 16'b0}));
      wait_flits();

      note("RELEASE right after a remote ACQUIRE allocates the key");
      for (int offset = 0; offset <= 6; offset++) begin
        key  = make_key(home, 8'(8'h30 + offset), 3);
        flit = make_flit(FLIT_ACQUIRE, remote, home, {2'b0, key, remote, 11'(100 + offset)});
        tag  = new_tag();
        since = cycle;
        router_unmodelled.push_back(flit);
        cycles(offset);
        send_unmodelled(2, release_word(key), 16'(1 << ST_DONE) | 16'(1 << ST_ERR_NOT_HELD), tag);
        while (!tagged_response.exists(tag))
          cycles(1);

        // Give the model the order that the directory took
        if (tagged_response[tag][59:56] == ST_DONE) begin
          model.flit_to_block(flit);
          void'(model.request(2, release_word(key)));
        end else begin
          void'(model.request(2, release_word(key)));
          model.flit_to_block(flit);
          router_queue.push_back(make_flit(FLIT_RELEASE, remote, home, {2'b0, key, 16'b0}));
        end
        answer = tagged_response[tag][59:56] == ST_DONE ? "DONE" : "ERR_NOT_HELD";
        expect_grants(remote, '{100 + offset}, since, 200, $sformatf("RELEASE %0d cycles after the ACQUIRE flit, answered %s", offset,
                                                                     answer));
        wait_flits();
      end

      // No credit returns after this reset until the test gives them back
      note("RELEASEs while grants wait for a transmit credit");
      router_first_credits = 0;
      pulse_clk_reset();
      wait_open();
      cycles(60);
      router_first_credits = 4;
      since = cycle;

      // One grant fills migration's register, the next the directory's
      router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, make_key(home, 8'h3e, 0), remote, 11'd90}));
      for (int i = 0; i < 3; i++)
        starved[i] = make_key(home, i == 0 ? 8'h3f : 8'h40, 5'(i));
      for (int i = 0; i < 2; i++) begin
        request(i, spawn_word(590 + i, 1));
        request(i, acquire_word(590 + i, home, starved[i]));
        wait_dispatch(home, 590 + i);
        router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, starved[i], remote, 11'(83 + 2 * i)}));
        cycles(20);
        router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, starved[i], remote, 11'(84 + 2 * i)}));
        cycles(40);
      end

      // Second RELEASE once the first grant is in the directory's register
      request(3, release_word(starved[0]));
      cycles(300);
      request(4, release_word(starved[0]));

      // Second RELEASE while the first grant is still in the entry
      send(3, release_word(starved[1]));
      cycles(4);
      send(4, release_word(starved[1]));
      drain();
      tag = new_tag();
      send_unmodelled(5, release_word(starved[1]), 16'(1 << ST_ERR_NOT_HELD), tag);

      // A RELEASE of a key just allocated for a remote ACQUIRE, a second RELEASE, and an
      // ACQUIRE that must queue until the grant has left
      router_queue.push_back(make_flit(FLIT_ACQUIRE, remote, home, {2'b0, starved[2], remote, 11'd87}));
      cycles(40);
      request(6, release_word(starved[2]));
      request(6, release_word(starved[2]));
      request(7, spawn_word(592, 1));
      queued = new_tag();
      send_relaxed(7, acquire_word(592, home, starved[2]), '1, 16'(1 << ST_QUEUED), queued);
      drain();
      if (tagged_response[tag][59:56] != ST_ERR_NOT_HELD)
        fail($sformatf("third RELEASE of a key whose grant is unsent: response %016h, expected ERR_NOT_HELD",
                       tagged_response[tag]));
      if (tagged_response[queued][59:56] != ST_QUEUED)
        fail($sformatf("ACQUIRE of a key released before its grant left: response %016h, expected QUEUED",
                       tagged_response[queued]));
      cycles(100);
      if (flits_of(FLIT_GRANT, remote, since) != 0)
        fail($sformatf("%0d GRANT flits left without a credit", flits_of(FLIT_GRANT, remote, since)));
      expect_no_dispatch(home, 592);

      // Hand the credits back
      for (int i = 0; i < 4; i++)
        credit_due.push_back(cycle);
      expect_grants(remote, '{90, 83, 84}, since, 600, "grants held for a credit, keys 3e and 3f");
      expect_grants(remote, '{85, 86}, since, 600, "grants held for a credit, key 40 index 1");
      expect_grants(remote, '{87}, since, 600, "grant held for a credit, key 40 index 2");
      wait_dispatch(home, 592);

      // Free the keys
      router_queue.push_back(make_flit(FLIT_RELEASE, remote, home, {2'b0, make_key(home, 8'h3e, 0), 16'b0}));
      router_queue.push_back(make_flit(FLIT_RELEASE, remote, home, {2'b0, starved[0], 16'b0}));
      router_queue.push_back(make_flit(FLIT_RELEASE, remote, home, {2'b0, starved[1], 16'b0}));
      request(7, release_word(starved[2]));
      wait_flits();
      cycles(40);
    endtask

    // With two transmit credits and none returned, a first RELEASE for another
    // cluster is sent, a second waits for a credit in migration's forward
    // register, a third in the directory's, and a fourth must wait in its
    // core's crossbar queue. A local request from the next core must then
    // still be answered at once. Every core sends to homes that differ from
    // the block's cluster in each bit in turn.
    task case_held_forwards();
      bit [4:0] home = settings.cluster;
      router_first_credits = 2;
      pulse_clk_reset();
      wait_open();
      cycles(60);
      router_first_credits = 4;
      note("forwards wait in the crossbar while a forward is unsent, and a local request passes them");
      for (int k = 0; k < CORES; k++)
        for (int b = 0; b < 5; b++) begin
          bit [4:0] remote = home ^ 5'(1 << b);
          int tags[$];
          router_hold_credits = 1;
          for (int i = 0; i < 4; i++) begin
            send(k, release_word(make_key(remote, 8'(8'h70 + i), 5'(b))));
            cycles(12);
          end
          tags.push_back(new_tag());
          send((k + 1) % CORES, release_word(make_key(home, 8'h7f, 0)), tags[0]);
          wait_tags(tags, 40, 12, $sformatf("local RELEASE behind forwards of core %0d to cluster %0d", k, remote));
          router_hold_credits = 0;
          drain(400, "forwards after the credits return");
          wait_flits();
          cycles(20);
        end
    endtask

    //--------------------------------------------------------------------------
    // Design review cases

    // An ADD_SUCCESSORS and a COMPLETE of one predecessor, offset by the given cycles
    task link_against_complete(int offset, int round);
      bit [4:0] home = settings.cluster;
      int p = 1000 + 16 * round;
      int s[4];
      int holder;
      int adder;
      for (int i = 0; i < 4; i++)
        s[i] = 1200 + 16 * round + 3 * i;
      for (int i = 0; i < 4; i++)
        send(i, spawn_word(s[i], 2));
      for (int q = 0; q < 6; q++)
        send(q + 2, spawn_word(p + model.banks * (q + 1) + q % 2, 5));
      drain();
      request(0, spawn_word(p, 0));
      wait_dispatch(home, p);
      holder = holder_of(home, p);
      adder  = (holder + 1) % CORES;

      // Appends of other predecessors, some in the same bank, queued just ahead
      for (int q = 0, k = 0; q < 6; q++) begin
        while (k == holder || k == adder)
          k++;
        send(k % CORES, add_word(p + model.banks * (q + 1) + q % 2, 1500 + q));
        send(k % CORES, add_word(p + model.banks * (q + 1) + q % 2, 1510 + q, 1520 + q));
        k++;
      end
      cycles(1);
      if (offset >= 0) begin
        send_relaxed(adder, add_word(p, s[0], s[1], s[2], s[3]), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_WALKED));
        cycles(offset);
        foreach (directed_held[holder][i])
          if (directed_held[holder][i] == {home, 11'(p)}) begin
            directed_held[holder].delete(i);
            break;
          end
        send(holder, complete_word(p, home));
      end else begin
        foreach (directed_held[holder][i])
          if (directed_held[holder][i] == {home, 11'(p)}) begin
            directed_held[holder].delete(i);
            break;
          end
        send(holder, complete_word(p, home));
        cycles(-offset);
        send_relaxed(adder, add_word(p, s[0], s[1], s[2], s[3]), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_WALKED));
      end
      drain();
      cycles(60);

      // Each successor now waits at one; a second decrement would have released it
      for (int i = 0; i < 4; i++)
        expect_no_dispatch(home, s[i]);
      for (int i = 0; i < 4; i++)
        request(i, decrement_word(s[i]));
      for (int i = 0; i < 4; i++)
        wait_dispatch(home, s[i]);
      complete_all_held();
    endtask

    // ACQUIRE of a new waiter against a RELEASE, with a given number of waiters queued
    task acquire_against_release(int waiters, int offset, int round);
      bit [4:0]  home = settings.cluster;
      bit [31:0] key  = make_key(home, 8'(8'h50 + round % 8), 5'(round % 32));
      int holder = 1400;
      int late   = 1409;
      bit [15:0] either = waiters == 0 ? 16'(1 << ST_GRANTED) | 16'(1 << ST_QUEUED) : 16'(1 << ST_QUEUED);
      for (int t = holder; t <= late; t++)
        send(t % CORES, spawn_word(t, 1));
      drain();
      request(0, acquire_word(holder, home, key));
      for (int w = 1; w <= waiters; w++)
        request(w % CORES, acquire_word(holder + w, home, key));
      cycles(2);
      if (offset >= 0) begin
        send(2, release_word(key));
        cycles(offset);
        send_relaxed(5, acquire_word(late, home, key), '1, either);
      end else begin
        send_relaxed(5, acquire_word(late, home, key), '1, either);
        cycles(-offset);
        send(2, release_word(key));
      end
      drain();

      // The rest are granted one release at a time, oldest first
      for (int w = 1; w <= waiters; w++) begin
        int next = w < waiters ? holder + w + 1 : late;
        wait_dispatch(home, holder + w);
        cycles(20);
        expect_no_dispatch(home, next);
        request(3, release_word(key));
      end
      wait_dispatch(home, late);
      request(4, release_word(key));
      drain();
      cycles(20);
    endtask

    // R-1: one completion makes more tasks ready than the queues hold, while the cores hold
    // nearly all their credits. Requests of the running tasks must still be answered at once, and
    // every ready task must be dispatched exactly once when the cores complete their work.
    task case_full_queues();
      bit [4:0] home = settings.cluster;
      int parent    = 90;
      int successor = 100;
      int busy      = 400;
      int late      = 450;
      int tags[$];
      int missing   = 0;
      int repeated  = 0;
      int waited    = 0;
      longint resumed;
      auto_complete = 0;
      complete_all_held();

      // Spawn 300 successors at one and link them to the parent in 75 nodes
      for (int i = 0; i < 300; i++)
        send(i % CORES, spawn_word(successor + i, 1, i % 4));
      drain();
      request(0, spawn_word(parent, 0));
      wait_dispatch(home, parent);
      for (int n = 0; n < 75; n++)
        send(n % CORES, add_word(parent, successor + 4 * n, successor + 4 * n + 1, successor + 4 * n + 2,
                                 successor + 4 * n + 3));
      drain();

      // Give every core long tasks until no credit is left
      for (int i = 0; i < 40; i++)
        send(i % CORES, spawn_word(busy + i, 0));
      drain();
      cycles(60);
      note($sformatf("R-1: %0d tasks running, %0d queued", held_count(), model.ready_total()));

      // One completion releases all 300
      complete_held(home, parent);
      cycles(400);
      note($sformatf("R-1: model holds %0d ready tasks for %0d queue entries", model.ready_total(), CORES * QUEUE_DEPTH));

      // Running tasks spawn and release work while the queues are full. A task waits for its
      // SPAWN response before it completes, so a SPAWN that is never answered hangs the cluster.
      for (int k = 0; k < CORES; k++) begin
        tags.push_back(new_tag());
        send(k, spawn_word(late + k, 1), tags[$]);
        tags.push_back(new_tag());
        send(k, spawn_word(late + CORES + k, 0), tags[$]);
      end
      wait_tags(tags, 2000, 40, "R-1 SPAWN with every queue full");
      tags.delete();
      for (int k = 0; k < CORES; k++) begin
        tags.push_back(new_tag());
        send(k, decrement_word(late + k), tags[$]);
      end
      wait_tags(tags, 2000, 40, "R-1 DECREMENT to ready with every queue full");
      tags.delete();

      // A task that arrives from another cluster waits for an entry and is never dropped
      router_queue.push_back(make_flit(FLIT_TASK, 5'd6, home, {32'h0000_5a5a, 2'd1, 5'd6, 11'd77}));
      settle_status();
      check_register(REG_READY_DEPTH, model.ready_depth(), 32'hffff_ffff, "R-1 READY_DEPTH with every queue full");
      check_register(REG_DECREMENTS, 32'(model.decrements), 32'hffff_ffff, "R-1 DECREMENTS with every queue full");

      // Let the cores finish, completing every task as it arrives
      auto_complete = 1;
      resumed = cycle;
      complete_all_held();
      while (model.ready_total() > 0 && waited < 4000) begin
        cycles(1);
        waited++;
      end
      drain(2000, "R-1 completions");
      note($sformatf("R-1: queues drained %0d cycles after the cores resumed", cycle - resumed));
      for (int i = 0; i < 300 + 40 + 2 * CORES; i++) begin
        int id = i < 300 ? successor + i : i < 340 ? busy + i - 300 : late + i - 340;
        int seen = dispatch_count(home, id);
        if (seen == 0)
          missing++;
        if (seen > 1)
          repeated++;
      end
      if (dispatch_count(5'd6, 77) != 1)
        fail($sformatf("R-1: task 6/77 from another cluster dispatched %0d times, expected once", dispatch_count(5'd6, 77)));
      if (missing > 0 || repeated > 0)
        fail($sformatf("R-1: %0d ready tasks never dispatched, %0d dispatched more than once", missing, repeated));
      else
        note("R-1: every ready task dispatched exactly once");
      auto_complete = 0;
    endtask

    task test_review();
      bit [4:0] home;
      int       round;
      power_up(1);
      home = settings.cluster;

      note("DR-1: ADD_SUCCESSORS against COMPLETE of one predecessor");
      auto_complete = 0;
      round = 0;
      for (int offset = -4; offset <= 4; offset++) begin
        link_against_complete(offset, round);
        round++;
      end
      note($sformatf("DR-1 offsets -4 to 4 done, %0d nodes free in the model", model.free_nodes));

      note("DR-2: ACQUIRE against RELEASE of one key");
      auto_complete = 1;
      round = 0;
      for (int waiters = 0; waiters <= 5; waiters++) begin
        if (waiters == 2 || waiters == 3)
          continue;
        for (int offset = -6; offset <= 6; offset++) begin
          if (waiters == 0 && (offset < -1 || offset > 1))
            continue;
          acquire_against_release(waiters, offset, round);
          round++;
        end
        note($sformatf("DR-2 with %0d waiters done", waiters));
      end

      note("walker and core decrements of one task");
      auto_complete = 0;
      for (int offset = 0; offset <= 6; offset++) begin
        int p = 1440 + offset;
        int s = 1460 + offset;
        request(1, spawn_word(s, 2));
        request(1, spawn_word(p, 0));
        request(2, add_word(p, s));
        wait_dispatch(home, p);
        begin
          int holder = holder_of(home, p);
          foreach (directed_held[holder][i])
            if (directed_held[holder][i] == {home, 11'(p)}) begin
              directed_held[holder].delete(i);
              break;
            end
          send(holder, complete_word(p, home));
          cycles(offset);
          send_relaxed((holder + 4) % CORES, decrement_word(s), ~64'h0000_0000_3ffe_0000, 0);
        end
        drain();
        wait_dispatch(home, s);
        cycles(30);
        if (dispatch_count(home, s) != 1)
          fail($sformatf("task %0d dispatched %0d times", s, dispatch_count(home, s)));
        complete_all_held();
      end

      note("DR-3: one task that needs two keys of one set");
      request(6, spawn_word(540, 2));
      request(7, acquire_word(541, home, make_key(home, 8'h41, 5'd7)));
      request(6, acquire_word(540, home, make_key(home, 8'h41, 5'd0)));
      request(7, acquire_word(540, home, make_key(home, 8'h41, 5'd1)));
      wait_dispatch(home, 540);
      request(0, release_word(make_key(home, 8'h41, 5'd0)));
      request(0, release_word(make_key(home, 8'h41, 5'd1)));
      request(0, release_word(make_key(home, 8'h41, 5'd7)));
      complete_all_held();

      note("DR-7: two banks answer one core in one cycle");
      for (int b = 0; b < model.banks; b++)
        request(b, spawn_word(1470 + b, 2000));
      for (int offset = 0; offset < 3; offset++)
        for (int rivals = 1; rivals <= 3; rivals++) begin
          send_relaxed(0, decrement_word(1470), ~64'h0000_0000_7ffe_0000, 0);
          send_relaxed(0, decrement_word(1471), ~64'h0000_0000_7ffe_0000, 0);
          send_relaxed(0, spawn_word(1480 + 3 * offset + rivals, 0), '1, 0);
          cycles(offset);
          for (int r = 1; r <= rivals; r++)
            send_relaxed(r, decrement_word(1470), ~64'h0000_0000_7ffe_0000, 0);
          if (rivals == 3) begin
            hold[0] = 1;
            cycles(9);
            hold[0] = 0;
          end
          drain();
          complete_all_held();
        end
      request(0, decrement_word(1470));
      request(0, decrement_word(1471));

      note("R-1: 300 successors made ready while every core is busy");
      case_full_queues();

      check_statistics("after review cases");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Network: depth reports, migration, tasks and completions from other clusters

    function int flits_of(bit [3:0] kind, bit [4:0] destination, longint since);
      int found = 0;
      foreach (block_flits[i])
        if (block_flits[i].cycle >= since && block_flits[i].flit[63:60] == kind && block_flits[i].flit[54:50] == destination)
          found++;
      return found;
    endfunction

    task check_depth_reports(int expected, longint since, string when);
      bit [4:0] targets[2];
      targets[0] = west_cluster;
      targets[1] = east_cluster;
      foreach (targets[j]) begin
        longint last = -1;
        int reports = 0;
        foreach (block_flits[i])
          if (block_flits[i].cycle >= since && block_flits[i].flit[63:60] == FLIT_DEPTH
              && block_flits[i].flit[54:50] == targets[j]) begin
            if (last >= 0 && (block_flits[i].cycle - last < 62 || block_flits[i].cycle - last > 66))
              fail($sformatf("DEPTH flits to cluster %0d are %0d cycles apart, expected 64", targets[j], block_flits[i].cycle - last));
            if (expected >= 0 && block_flits[i].flit[11:0] != expected)
              fail($sformatf("DEPTH flit to cluster %0d reports %0d, expected %0d (%s)", targets[j], block_flits[i].flit[11:0], expected, when));
            last = block_flits[i].cycle;
            reports++;
          end
        if (reports < 3)
          fail($sformatf("%0d DEPTH flits to cluster %0d %s, expected at least 3", reports, targets[j], when));
      end
    endtask

    // Send a depth report and count the migrations that follow
    task report_depth(bit [4:0] neighbour, int depth, int expected);
      longint since = cycle;
      int seen;
      router_queue.push_back(depth_flit(neighbour, depth));
      cycles(200);
      seen = flits_of(FLIT_TASK, neighbour, since);
      note($sformatf("DEPTH %0d from cluster %0d: %0d tasks migrated there", depth, neighbour, seen));
      if (seen != expected)
        fail($sformatf("DEPTH %0d from cluster %0d with own depth %0d: %0d tasks migrated, expected %0d",
                       depth, neighbour, model.ready_depth() + seen, seen, expected));
    endtask

    task test_network();
      bit        finished;
      bit [31:0] remote_key;
      bit [4:0] home;
      longint   since;
      int       migrated[$];
      settings.neighbours = {14'b0, 1'b1, 1'b1, 3'b0, 5'd6, 3'b0, 5'd4};
      settings.migration  = 32'h0001_0004;
      settings.base       = 40'h00_ffff_0000;
      settings.stride     = 16'h0100;
      power_up(1);
      home = settings.cluster;

      note("DEPTH to both neighbours every 64 cycles");
      since = cycle;
      cycles(400);
      check_depth_reports(0, since, "with empty queues");

      note("fill the ready queues one task at a time");
      auto_complete = 0;
      model.strict = 1;
      for (int i = 0; i < 49; i++) begin
        int task_id = (i >= 40 && i < 48) ? 100 + i : 300 + i;
        request(i % CORES, spawn_word(task_id, 0, i % 4));
        request(i % CORES, spawn_word(900 + i, 1));
        request(i % CORES, add_word(task_id, 900 + i));
        cycles(16);
      end
      cycles(40);
      since = cycle;
      cycles(200);
      check_depth_reports(model.ready_depth(), since, "with queues filled");

      note("migration to the neighbour that reports a lower depth");
      report_depth(5'd4, 0, 1);
      report_depth(5'd6, 10, 1);
      report_depth(5'd4, 11, 0);
      report_depth(5'd4, 10, 1);
      if (flits_of(FLIT_TASK_HIGH, 5'd4, 0) == 0)
        fail("no TASK_HIGH flit came before a migrated task with descriptor bits 39:32 set");

      note("the other cluster completes the migrated tasks at home");
      foreach (block_flits[i])
        if (block_flits[i].flit[63:60] == FLIT_TASK) begin
          bit [63:0] flit = block_flits[i].flit;
          migrated.push_back(flit[10:0]);
          router_queue.push_back(make_flit(FLIT_COMPLETE, flit[54:50], home, {34'b0, home, flit[10:0]}));
        end
      cycles(100);
      model.loosen();
      for (int round = 0; round < 10 && (model.ready_depth() > 0 || held_count() > 0); round++) begin
        complete_all_held();
        cycles(30);
      end
      foreach (migrated[i]) begin
        int successor = 0;
        for (int j = 0; j < 49; j++)
          if (((j >= 40 && j < 48) ? 100 + j : 300 + j) == migrated[i])
            successor = 900 + j;
        wait_dispatch(home, successor);
      end
      complete_all_held();
      cycles(40);
      model.strict = 1;

      note("tasks from other clusters keep their own descriptors");
      neighbour_task(5'd4, {32'hcdef_0123, 2'd3, 5'd4, 11'd300}, 8'hab);
      cycles(30);
      neighbour_task(5'd6, {32'h0000_4440, 2'd1, 5'd6, 11'd301});
      cycles(60);
      wait_dispatch(5'd4, 300);
      wait_dispatch(5'd6, 301);
      model.loosen();
      complete_all_held();
      wait_flits();

      note("DR-4: remote key, ACQUIRE forwarded and GRANT flit back");
      remote_key = make_key(5'd9, 8'h23, 2);
      request(1, spawn_word(550, 1));
      request(1, acquire_word(550, home, remote_key));
      wait_flits();
      cycles(30);
      expect_no_dispatch(home, 550);
      router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'd550));
      wait_dispatch(home, 550);
      request(2, release_word(remote_key));
      wait_flits();
      complete_all_held();

      case_held_core_errors();
      case_held_errors_every_core();
      case_held_core_other_error();

      note("credits held back by the router");
      router_hold_credits = 1;
      cycles(20);
      for (int i = 0; i < 10; i++)
        send(i % CORES, complete_word(1000 + i, 5'd9));
      cycles(150);
      if (model.flits.size() < 7)
        fail($sformatf("block sent %0d COMPLETE flits on four credits", 10 - model.flits.size()));
      router_hold_credits = 0;
      drain();
      wait_flits();

      note("a fifth credit is ignored");
      cycles(20);
      router_extra_credit = 1;
      model.status[STATUS_CREDIT] = 1;
      cycles(4);
      router_hold_credits = 1;
      for (int i = 0; i < 10; i++)
        send(i % CORES, complete_word(1000 + i, 5'd9));
      cycles(150);
      if (model.flits.size() < 7)
        fail($sformatf("block sent %0d COMPLETE flits on four credits after a fifth credit pulse", 10 - model.flits.size()));
      router_hold_credits = 0;
      drain();
      wait_flits();

      case_fullest_queues();
      case_full_neighbour();
      case_neighbour_reset();
      case_router_buffers(finished);
      if (!finished)
        return;

      task_manager_coverage_pkg::network_cases(this);
      case_returned_errors();
      case_coincident_errors();
      case_forward_turns();
      check_statistics("after network");
      check_leftovers();
    endtask

    // Send a request flit from another cluster that fails here, and wait for
    // the ERROR flit back to that cluster
    task expect_error_flit(bit [63:0] flit, string what);
      longint since = cycle;
      int     waited = 0;
      router_queue.push_back(flit);
      while (flits_of(FLIT_ERROR, flit[59:55], since) == 0 && waited < HOME_RETURN_BOUND) begin
        @(clk_fall);
        waited++;
      end
      if (flits_of(FLIT_ERROR, flit[59:55], since) == 0)
        fail($sformatf("%s: no ERROR flit to cluster %0d within %0d cycles of the request flit", what, flit[59:55], HOME_RETURN_BOUND));
      else
        note($sformatf("%s: ERROR flit to cluster %0d sent %0d cycles after the request flit", what, flit[59:55], waited));
      wait_flits();
    endtask

    // Send an ERROR flit for a request that a core forwarded, and wait for the
    // error on that core's response channel
    task expect_returned_error(int core, bit [63:0] flit, string what);
      int seen = returned_log.size();
      int waited = 0;
      router_queue.push_back(flit);
      while (returned_log.size() == seen && waited < CORE_RETURN_BOUND) begin
        @(clk_fall);
        waited++;
      end
      if (returned_log.size() == seen)
        fail($sformatf("%s: core %0d got no error within %0d cycles of the ERROR flit", what, core, CORE_RETURN_BOUND));
      else if (returned_log[seen].core != core)
        fail($sformatf("%s: error %016h went to core %0d, expected core %0d", what, returned_log[seen].word,
                       returned_log[seen].core, core));
      else
        note($sformatf("%s: core %0d got %016h %0d cycles after the ERROR flit", what, core, returned_log[seen].word, waited));
    endtask

    // Wait until the router has nothing left to send and holds all four receive credits
    task wait_receive_credits(int limit, string what);
      int waited = 0;
      while ((router_queue.size() > 0 || router_credits != 4) && waited < limit) begin
        @(clk_fall);
        waited++;
      end
      if (router_queue.size() > 0 || router_credits != 4)
        fail($sformatf("%s: %0d flits unsent and %0d of 4 receive credits back after %0d cycles", what,
                       router_queue.size(), router_credits, limit));
      else
        note($sformatf("%s: every flit taken and every receive credit back within %0d cycles", what, waited));
    endtask

    // Returned errors that a core has taken since entry first of the log
    function int returned_to(int core, int first);
      int found = 0;
      for (int i = first; i < returned_log.size(); i++)
        if (returned_log[i].core == core)
          found++;
      return found;
    endfunction

    // Core 3 holds rsp_ready low while four of its forwarded COMPLETEs come back
    // refused. A GRANT flit for a local task, 300 cycles after the hold began,
    // must be taken and performed during the hold, and core 3 must get its four
    // errors once it takes words again.
    task case_held_core_errors();
      bit [4:0] home = settings.cluster;
      longint   start;
      int       first = returned_log.size();

      note("ERROR flits for core 3 while it holds rsp_ready low, then a GRANT flit for a local task");
      model.loosen();
      request(2, spawn_word(670, 1));
      hold[3] = 1;
      start = cycle;
      for (int i = 0; i < 4; i++)
        send(3, complete_word(660 + i, 5'd9));
      wait_flits();
      for (int i = 0; i < 4; i++)
        router_queue.push_back(make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'd3, 8'b0, 5'd9, 11'(660 + i)}));
      while (cycle < start + 300)
        @(clk_fall);
      router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'd670));
      wait_receive_credits(40, "GRANT flit behind four ERROR flits for held core 3");
      wait_dispatch(home, 670, 100);
      if (dispatch_count(home, 670) != 0)
        note($sformatf("task %0d/670 dispatched while core 3 still holds rsp_ready low", home));

      // Let core 3 take its words again
      hold[3] = 0;
      drain(400, "core 3 after its hold");
      cycles(20);
      if (returned_to(3, first) != 4)
        fail($sformatf("core 3 got %0d of its four returned errors after its hold", returned_to(3, first)));
      else
        note("core 3 got its four returned errors after its hold");
      complete_all_held();
    endtask

    // Each core in turn holds rsp_ready low while two forwards sent before the
    // hold and one for every request slot sent during it are refused. Two errors
    // wait in the dispatch entries and the rest at the port, which is full but
    // drops none, and each must reach the core exactly once when it takes words
    // again.
    task case_held_errors_every_core();
      bit [4:0] home = settings.cluster;
      int       refused = SLOTS + 2;
      note($sformatf("%0d ERROR flits for each core in turn while it holds rsp_ready low", refused));
      for (int k = 0; k < CORES; k++) begin
        int first = returned_log.size();
        int task_id = 690 + refused * k;
        for (int i = 0; i < 2; i++)
          request(k, complete_word(task_id + i, 5'd9));
        hold[k] = 1;
        for (int i = 2; i < refused; i++)
          send(k, complete_word(task_id + i, 5'd9));
        wait_flits();
        for (int i = 0; i < refused; i++)
          router_queue.push_back(make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'(k), 8'b0, 5'd9,
                                                                    11'(task_id + i)}));
        wait_receive_credits(20, $sformatf("%0d ERROR flits for held core %0d", refused, k));
        hold[k] = 0;
        drain(400, $sformatf("core %0d after its hold", k));
        cycles(10);
        if (returned_to(k, first) != refused)
          fail($sformatf("core %0d got %0d of its %0d returned errors after its hold", k, returned_to(k, first), refused));
      end
    endtask

    // Core 0 holds rsp_ready low with a dispatch in each dispatch entry and a
    // refused forward of its own. An ERROR flit for core 5 must then reach core 5
    // within the bound. One more ERROR flit for core 0 for each request slot fills
    // its stored errors, the last is dropped with the credit error bit set, and
    // every flit is taken.
    task case_held_core_other_error();
      bit [4:0]  home = settings.cluster;
      int        first = returned_log.size();
      int        dispatched;
      bit [63:0] dropped;

      note("an ERROR flit for core 5 while core 0 holds rsp_ready low with two dispatches and an error waiting");
      model.loosen();
      if (model.ready_depth() != 0 || held_count() != 0)
        fail($sformatf("testbench error: %0d tasks queued and %0d held before the case", model.ready_depth(), held_count()));
      for (int i = 0; i < SLOTS; i++)
        request(0, complete_word(684 + i, 5'd9));
      request(5, complete_word(680, 5'd9));
      wait_flits();

      // Two dispatches for core 0 before it counts as stalled, then its own forward
      hold[0] = 1;
      request(1, spawn_word(682, 0));
      request(1, spawn_word(683, 0));
      cycles(10);
      send(0, complete_word(681, 5'd9));
      wait_flits();
      router_queue.push_back(make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'd0, 8'b0, 5'd9, 11'd681}));
      cycles(20);
      expect_returned_error(5, make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'd5, 8'b0, 5'd9, 11'd680}),
                            "ERR_STATE for core 5 while core 0 holds rsp_ready low");
      wait_receive_credits(20, "ERROR flit for core 5");

      note($sformatf("%0d more ERROR flits for held core 0, the last one dropped", SLOTS));
      for (int i = 0; i < SLOTS; i++)
        router_queue.push_back(make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'd0, 8'b0, 5'd9, 11'(684 + i)}));
      wait_receive_credits(20, $sformatf("%0d more ERROR flits for held core 0", SLOTS));
      dropped = {OP_COMPLETE, ST_ERR_STATE, 39'b0, 5'd9, 1'b0, 11'(684 + SLOTS - 1)};
      if (!model.take_returned(0, dropped))
        fail($sformatf("the ERROR flit for task 9/%0d of core 0 never reached the block", 684 + SLOTS - 1));
      model.status[STATUS_CREDIT] = 1;
      cycles(100);

      // Let core 0 take its words again
      hold[0] = 0;
      drain(400, "core 0 after its hold");
      cycles(20);
      dispatched = 0;
      foreach (dispatch_log[i])
        if (dispatch_log[i].core == 0 && dispatch_log[i].word[16:12] == home
            && (dispatch_log[i].word[11:0] == 682 || dispatch_log[i].word[11:0] == 683))
          dispatched++;
      if (dispatched != 2)
        fail($sformatf("testbench error: core 0 held %0d of the dispatches of tasks 682 and 683, expected both", dispatched));
      if (returned_to(0, first) != SLOTS)
        fail($sformatf("core 0 got %0d returned errors after its hold, expected %0d with the last dropped",
                       returned_to(0, first), SLOTS));
      else
        note($sformatf("core 0 got %0d returned errors after its hold and the last was dropped", SLOTS));
      complete_all_held();
      check_statistics("after a returned error dropped at a held port");
    endtask

    // Refuse four COMPLETE flits of a waiting task while the router holds the
    // block's credits back
    task case_dropped_error(int task_id);
      bit [4:0] home = settings.cluster;
      longint   since;

      // With one credit left, the first error leaves on it, the next two wait
      // and the fourth is dropped with the credit error bit set
      note("a returned error that finds both error registers full is dropped");
      router_hold_credits = 1;
      cycles(20);
      for (int i = 0; i < 10; i++)
        send(i % CORES, complete_word(1000 + i, 5'd9));
      cycles(150);
      since = cycle;
      for (int i = 0; i < 4; i++)
        router_queue.push_back(make_flit(FLIT_COMPLETE, 5'd9, home, {23'b0, 3'(i), 8'b0, home, 11'(task_id)}));
      cycles(150);
      if (flits_of(FLIT_ERROR, 5'd9, since) != 1)
        fail($sformatf("%0d ERROR flits sent on the last credit, expected 1", flits_of(FLIT_ERROR, 5'd9, since)));
      foreach (model.flits[i])
        if (model.flits[i][63:60] == FLIT_ERROR && model.flits[i][26:24] == 3'd3) begin
          model.flits.delete(i);
          break;
        end
      model.status[STATUS_CREDIT] = 1;
      router_hold_credits = 0;
      drain();
      wait_flits();
      if (flits_of(FLIT_ERROR, 5'd9, since) != 3)
        fail($sformatf("%0d ERROR flits sent for four refused COMPLETE flits, expected 3", flits_of(FLIT_ERROR, 5'd9, since)));
      else
        note("three ERROR flits sent and the fourth dropped");
      check_statistics("after a dropped returned error");
    endtask

    // Errors raised at a key's or task's home for a request from another cluster
    task case_returned_errors();
      bit [4:0]  home = settings.cluster;
      bit [31:0] key;
      bit [31:0] remote_key;

      note("ERR_SET_FULL for an ACQUIRE from another cluster goes back to it");
      for (int i = 0; i < 4; i++) begin
        request(i, spawn_word(600 + i, 1));
        request(i, acquire_word(600 + i, home, make_key(home, 8'h48, 5'(i))));
      end
      key = make_key(home, 8'h48, 5'd4);
      expect_error_flit(make_flit(FLIT_ACQUIRE, 5'd9, home, {2'b0, key_with_core(key, 3), 5'd9, 11'd90}), "ERR_SET_FULL at home");
      for (int i = 0; i < 4; i++)
        request(i, release_word(make_key(home, 8'h48, 5'(i))));

      note("ERR_STATE for a COMPLETE from another cluster goes back to it");
      request(5, spawn_word(610, 1));
      expect_error_flit(make_flit(FLIT_COMPLETE, 5'd9, home, {23'b0, 3'd5, 8'b0, home, 11'd610}), "ERR_STATE at home");

      note("errors returned to the core that forwarded the request");
      remote_key = make_key(5'd9, 8'h49, 5'd1);
      request(2, spawn_word(620, 1));
      request(2, acquire_word(620, home, remote_key));
      wait_flits();
      expect_returned_error(2, make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_SET_FULL, key_with_core(remote_key, 2), home, 11'd620}),
                            "ERR_SET_FULL returned");
      request(6, spawn_word(621, 1));
      request(6, acquire_word(621, home, remote_key));
      wait_flits();
      expect_returned_error(6, make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_NO_NODE, key_with_core(remote_key, 6), home, 11'd621}),
                            "ERR_NO_NODE returned");
      request(4, complete_word(622, 5'd9));
      wait_flits();
      expect_returned_error(4, make_flit(FLIT_ERROR, 5'd9, home, {REFUSED_STATE, 21'b0, 3'd4, 8'b0, 5'd9, 11'd622}),
                            "ERR_STATE returned");
    endtask

    // A refused COMPLETE from another cluster and an ERR_SET_FULL for an ACQUIRE
    // from a third, sent at offsets from 4 cycles before to 12 after each other.
    // At one offset the directory's error and the bank's refusal reach the error
    // registers on the same edge, and both ERROR flits must still leave.
    task case_coincident_errors();
      bit [4:0]  home = settings.cluster;
      bit [31:0] key = make_key(home, 8'h4a, 5'd4);
      bit [63:0] acquire;
      bit [63:0] complete;
      bit [63:0] set_full;
      bit [63:0] refused;
      int        errors_before;

      note("ERR_SET_FULL and ERR_STATE for two other clusters at offsets from -4 to 12 cycles");
      for (int i = 0; i < 4; i++) begin
        request(i, spawn_word(640 + i, 1));
        request(i, acquire_word(640 + i, home, make_key(home, 8'h4a, 5'(i))));
      end
      request(5, spawn_word(650, 1));
      wait_flits();

      // Build both requests and the ERROR flits expected for them
      acquire  = make_flit(FLIT_ACQUIRE, 5'd9, home, {2'b0, key_with_core(key, 3), 5'd9, 11'd92});
      complete = make_flit(FLIT_COMPLETE, 5'd11, home, {23'b0, 3'd5, 8'b0, home, 11'd650});
      set_full = make_flit(FLIT_ERROR, home, 5'd9, {REFUSED_SET_FULL, key_with_core(key, 3), 5'd9, 11'd92});
      refused  = make_flit(FLIT_ERROR, home, 5'd11, {REFUSED_STATE, 21'b0, 3'd5, 8'b0, home, 11'd650});

      errors_before = errors;
      for (int offset = -4; offset <= 12; offset++) begin
        int first = block_flits.size();
        int waited = 0;

        // Send the COMPLETE offset cycles after the ACQUIRE, or before it when negative
        router_queue.push_back(offset < 0 ? complete : acquire);
        cycles(offset < 0 ? -offset : offset);
        router_queue.push_back(offset < 0 ? acquire : complete);

        // Wait for both ERROR flits
        while ((errors_to(5'd9, first) == 0 || errors_to(5'd11, first) == 0) && waited < HOME_RETURN_BOUND + 12) begin
          @(clk_fall);
          waited++;
        end
        check_error_flit(set_full, first, $sformatf("offset %0d: ERR_SET_FULL for task 9/92 of core 3", offset));
        check_error_flit(refused, first, $sformatf("offset %0d: ERR_STATE for task %0d/650 of core 5", offset, home));
        wait_flits();
      end
      if (errors == errors_before)
        note("both ERROR flits sent at every offset");

      for (int i = 0; i < 4; i++)
        request(i, release_word(make_key(home, 8'h4a, 5'(i))));
      wait_flits();
    endtask

    function int errors_to(bit [4:0] destination, int first);
      int found = 0;
      for (int i = first; i < block_flits.size(); i++)
        if (block_flits[i].flit[63:60] == FLIT_ERROR && block_flits[i].flit[54:50] == destination)
          found++;
      return found;
    endfunction

    // Compare the ERROR flits to one cluster from entry first of the flit log on
    task check_error_flit(bit [63:0] expected, int first, string what);
      int matched = 0;
      int others  = 0;
      for (int i = first; i < block_flits.size(); i++)
        if (block_flits[i].flit[63:60] == FLIT_ERROR && block_flits[i].flit[54:50] == expected[54:50]) begin
          if (block_flits[i].flit == expected)
            matched++;
          else begin
            others++;
            fail($sformatf("%s: ERROR flit %016h, expected %016h", what, block_flits[i].flit, expected));
          end
        end
      if (matched == 0 && others == 0)
        fail($sformatf("%s: no ERROR flit %016h to cluster %0d", what, expected, expected[54:50]));
      else if (matched > 1)
        fail($sformatf("%s: ERROR flit %016h sent %0d times", what, expected, matched));
    endtask

    // Keys that a cluster has acquired or holds
    function automatic int keys_out(int key_state[]);
      int out = 0;
      foreach (key_state[i])
        if (key_state[i] != 0)
          out++;
      return out;
    endfunction

    // Forwards of every core while another cluster keeps taking and releasing keys homed here. Cores 0
    // to 6 keep two forwarded COMPLETEs waiting each, cluster 11 sends an ACQUIRE for a free key about
    // every ten cycles with at most six keys out and releases each 5 to 40 cycles after its GRANT, and
    // core 7 sends one COMPLETE for cluster 9, then a local RELEASE and a DECREMENT.
    //
    // Core 7's COMPLETE can be passed over by at most one forward of each other core, so at most eight
    // forwards leave up to its own. In this traffic a forward leaves every 7.2 cycles on average and
    // never more than 31 cycles after the one before, which bounds the answer at 8 x 31 = 248 cycles.
    // The RELEASE behind it and the DECREMENT are held to the same bound.
    task automatic case_forward_turns();
      localparam int WARM_UP      = 300;
      localparam int LIMIT        = 2400;
      localparam int KEYS         = 6;
      localparam int FORWARD_WAIT = 250;
      bit [4:0]  home      = settings.cluster;
      bit [4:0]  remote    = 5'd9;
      bit [4:0]  peer      = 5'd11;
      bit [31:0] local_key = make_key(home, 8'hb0, 5'd7);
      int        local_task = 1490;
      bit [31:0] peer_key   [KEYS];
      longint    release_at [KEYS];
      int        key_state  [KEYS];
      int        key_of_task [int];
      int        forwards   [CORES];
      int        tags       [3];
      int        first_flit;
      int        seen;
      int        acquired = 0;
      int        next_task = 0;
      longint    start;
      int        saved_delay = router_credit_delay;

      note("forwards of every core while cluster 11 takes and releases keys homed here");
      wait_flits();
      request(7, spawn_word(local_task, 2));
      request(7, acquire_word(local_task, home, local_key));
      router_credit_delay = 4;
      for (int i = 0; i < KEYS; i++)
        key_state[i] = 0;
      first_flit = block_flits.size();
      seen  = first_flit;
      start = cycle;
      foreach (tags[i])
        tags[i] = new_tag();

      while (cycle - start < LIMIT && !(tagged_response.exists(tags[0]) && tagged_response.exists(tags[1])
                                        && tagged_response.exists(tags[2]))) begin
        // Keep two forwards waiting at each of cores 0 to 6
        for (int k = 0; k < 7; k++)
          while (send_queue[k].size() < 2) begin
            send(k, complete_word(1000 + next_task % 400, remote));
            next_task++;
          end

        // Send an ACQUIRE for a free key of cluster 11
        if (random_below(10) == 0)
          for (int i = 0; i < KEYS; i++)
            if (key_state[i] == 0) begin
              peer_key[i]  = make_key(home, 8'(8'hb8 + i), 5'(acquired % 32));
              key_state[i] = 1;
              key_of_task[acquired % 2048] = i;
              router_queue.push_back(make_flit(FLIT_ACQUIRE, peer, home, {2'b0, peer_key[i], peer, 11'(acquired % 2048)}));
              acquired++;
              break;
            end

        // Release each key a while after its GRANT
        for (; seen < block_flits.size(); seen++)
          if (block_flits[seen].flit[63:60] == FLIT_GRANT && block_flits[seen].flit[54:50] == peer
              && key_of_task.exists(block_flits[seen].flit[10:0])) begin
            int i = key_of_task[block_flits[seen].flit[10:0]];
            key_state[i]  = 2;
            release_at[i] = cycle + 5 + random_below(36);
          end
        for (int i = 0; i < KEYS; i++)
          if (key_state[i] == 2 && release_at[i] <= cycle) begin
            router_queue.push_back(make_flit(FLIT_RELEASE, peer, home, {2'b0, peer_key[i], 16'b0}));
            key_state[i] = 0;
          end

        // Core 7's requests
        if (cycle - start == WARM_UP)
          send(7, complete_word(1400, remote), tags[0]);
        if (cycle - start == WARM_UP + 20) begin
          send(7, release_word(local_key), tags[1]);
          send(7, decrement_word(local_task), tags[2]);
        end
        @(clk_fall);
      end

      // Count the forwards of each core while core 7's requests waited
      for (int k = 0; k < CORES; k++)
        forwards[k] = 0;
      for (int i = first_flit; i < block_flits.size(); i++)
        if (block_flits[i].flit[63:60] == FLIT_COMPLETE && block_flits[i].cycle > start + WARM_UP)
          forwards[block_flits[i].flit[26:24]]++;
      note($sformatf("COMPLETEs forwarded for cores 0 to 7 after cycle %0d of the case: %0d %0d %0d %0d %0d %0d %0d %0d", WARM_UP,
                     forwards[0], forwards[1], forwards[2], forwards[3], forwards[4], forwards[5], forwards[6], forwards[7]));
      foreach (tags[i]) begin
        string what = i == 0 ? "forwarded COMPLETE" : i == 1 ? "local RELEASE" : "DECREMENT";
        if (!tagged_response.exists(tags[i]))
          fail($sformatf("core 7's %s not answered within %0d cycles of other cores' forwards and cluster 11's keys",
                         what, LIMIT - WARM_UP - (i == 0 ? 0 : 20)));
        else if (tagged_latency[tags[i]] > FORWARD_WAIT)
          fail($sformatf("core 7's %s answered after %0d cycles, the bound is %0d", what, tagged_latency[tags[i]],
                         FORWARD_WAIT));
      end
      if (tagged_latency.exists(tags[0]) && tagged_latency.exists(tags[1]) && tagged_latency.exists(tags[2]))
        note($sformatf("core 7's forwarded COMPLETE answered after %0d cycles, its RELEASE after %0d and its DECREMENT after %0d",
                       tagged_latency[tags[0]], tagged_latency[tags[1]], tagged_latency[tags[2]]));

      // Let cluster 11 release what it holds, then settle
      while (keys_out(key_state) > 0 && cycle - start < LIMIT + 400) begin
        for (; seen < block_flits.size(); seen++)
          if (block_flits[seen].flit[63:60] == FLIT_GRANT && block_flits[seen].flit[54:50] == peer
              && key_of_task.exists(block_flits[seen].flit[10:0]))
            key_state[key_of_task[block_flits[seen].flit[10:0]]] = 2;
        for (int i = 0; i < KEYS; i++)
          if (key_state[i] == 2) begin
            router_queue.push_back(make_flit(FLIT_RELEASE, peer, home, {2'b0, peer_key[i], 16'b0}));
            key_state[i] = 0;
          end
        @(clk_fall);
      end
      drain(4000, "forwards and keys of cluster 11");
      wait_flits();
      router_credit_delay = saved_delay;
      complete_all_held();
    endtask

    // Make each core's queue the fullest in turn, with three tasks, the queue of
    // the core four places away next with two and every other queue with one.
    // The migration that a low DEPTH starts must take the oldest entry of the
    // fullest queue, which the strict model checks.
    task case_fullest_queues();
      for (int fullest = 0; fullest < CORES; fullest++) begin
        int     next = fullest ^ 4;
        longint since;
        note($sformatf("migration from the queue of core %0d, the fullest, with core %0d next", fullest, next));
        router_queue.push_back(depth_flit(5'd4, 40));
        cycles(20);
        model.strict = 1;
        fill_queues(1200, 3);

        // Let every other core take one task, and every core but the next one more
        for (int round = 0; round < 2; round++)
          for (int k = 0; k < CORES; k++)
            if (k != fullest && !(round == 1 && k == next)) begin
              bit [15:0] held = directed_held[k][0];
              complete_held(held[15:11], held[10:0]);
            end
        cycles(40);
        since = cycle;
        report_depth(5'd4, 0, 1);
        task_manager_coverage_pkg::complete_migrated(this, since);
        cycles(60);
        empty_queues();
      end
    endtask

    // A neighbour's rst_n alone drops the block's tasks in its arrival buffer and the credits it owed
    // for them, and clearing and setting the neighbour's enable bit gives the block its credits back
    task case_neighbour_reset();
      longint since;
      note("rst_n alone at cluster 4 while it holds both of the block's arrival credits");
      router_queue.push_back(depth_flit(5'd4, 40));
      cycles(20);
      model.strict = 1;
      fill_queues(1200, 3);
      since = cycle;

      // Keep both migrated tasks in the neighbour's arrival buffer, then lose them with its reset
      for (int i = 0; i < 2; i++) begin
        arrival_owed[4] = 0;
        report_depth(5'd4, 0, 1);
      end
      arrival_owed[4] = 0;
      task_manager_coverage_pkg::complete_migrated(this, since);
      cycles(60);
      report_depth(5'd4, 0, 0);

      // Clear and set the enable bit of cluster 4, each write given time to reach the clk domain
      note("enable bit of cluster 4 cleared and set again");
      depth_any = 1;
      settings.neighbours[16] = 1'b0;
      ring_write(REG_NEIGHBOURS, settings.neighbours);
      cycles(120);
      use_settings();
      settings.neighbours[16] = 1'b1;
      ring_write(REG_NEIGHBOURS, settings.neighbours);
      cycles(120);
      use_settings();
      depth_any = 0;

      since = cycle;
      report_depth(5'd4, 0, 1);
      report_depth(5'd4, 0, 1);
      task_manager_coverage_pkg::complete_migrated(this, since);
      cycles(60);
      empty_queues();
    endtask

    // Migrated tasks that reach the block while every ready queue is full
    task case_full_neighbour();
      bit [4:0] home = settings.cluster;
      int       fill = 8 * QUEUE_DEPTH + CORES * CREDITS + 12;
      note("tasks from a neighbour while every ready queue is full");
      auto_complete = 0;
      for (int i = 0; i < fill; i++)
        send(i % CORES, spawn_word(1100 + i, 0));
      send(0, spawn_word(1450, 1));
      drain(8000, "filling the ready queues");
      cycles(60);
      neighbour_task(5'd4, {32'h0000_2000, 2'd0, 5'd4, 11'd20});
      neighbour_task(5'd6, {32'h0000_2100, 2'd1, 5'd6, 11'd21});
      router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'd1450));
      cycles(100);
      note($sformatf("%0d ready tasks, %0d flits left at the router, %0d of 4 receive credits back", model.ready_depth(),
                     router_queue.size(), router_credits));
      if (router_queue.size() != 0 || router_credits != 4)
        fail($sformatf("flits behind the migrated tasks wait in the receive buffers while the ready queues are full (%0d of 4 credits back)",
                       router_credits));
      for (int round = 0; round < 20 && (model.ready_depth() > 0 || held_count() > 0); round++) begin
        complete_all_held();
        cycles(30);
      end
      wait_dispatch(5'd4, 20);
      wait_dispatch(5'd6, 21);
      wait_dispatch(home, 1450);
      if (dispatch_count(5'd4, 20) != 1 || dispatch_count(5'd6, 21) != 1)
        fail($sformatf("migrated tasks 4/20 and 6/21 dispatched %0d and %0d times", dispatch_count(5'd4, 20),
                       dispatch_count(5'd6, 21)));
      complete_all_held();
      cycles(200);
      for (int i = 0; i < 2; i++) begin
        bit [4:0] neighbour = i == 0 ? 5'd4 : 5'd6;
        if (arrival_credits[neighbour] != ARRIVAL_CREDITS || model.arrival_unreturned[neighbour] != 0)
          fail($sformatf("cluster %0d holds %0d arrival credits after its tasks left the block, expected %0d",
                         neighbour, arrival_credits[neighbour], ARRIVAL_CREDITS));
      end
    endtask

    // Grants that the neighbour has received
    function int peer_grant_count();
      int total = 0;
      foreach (peer_granted[t])
        total += peer_granted[t];
      return total;
    endfunction

    // Local tasks whose grant has arrived
    function int granted_between(int first, int count);
      int found = 0;
      for (int t = first; t < first + count; t++)
        if (model.state[t] != WAITING)
          found++;
      return found;
    endfunction

    // Two clusters that use each other's keys, through router buffers that stop
    // draining for a while
    task automatic case_router_buffers(output bit finished);
      localparam int LOCAL_REQUESTS = 12;
      localparam int PEER_REQUESTS  = 40;
      bit [4:0]  home = settings.cluster;
      bit [4:0]  peer = 5'd6;
      bit [31:0] local_keys [LOCAL_REQUESTS];
      bit [31:0] peer_keys  [PEER_REQUESTS];
      longint    start;
      int        taken;
      bit        completed [int];
      finished = 0;
      note("two clusters that use each other's keys through router buffers that stop draining");
      wait_flits();
      cycles(20);
      peer_granted.delete();
      peer_holder.delete();
      peer_waiters.delete();
      peer_cluster    = peer;
      router_buffered = 1;
      router_stopped  = 1;
      for (int i = 0; i < LOCAL_REQUESTS; i++) begin
        local_keys[i] = make_key(peer, 8'(8'h40 + i), 5'(i));
        send(i % CORES, spawn_word(1460 + i, 1));
      end
      drain();
      for (int i = 0; i < LOCAL_REQUESTS; i++)
        send(i % CORES, acquire_word(1460 + i, home, local_keys[i]));
      for (int i = 0; i < PEER_REQUESTS; i++) begin
        peer_keys[i] = make_key(home, 8'(8'h80 + i), 5'(i % 32));
        peer_outbox.push_back(make_flit(FLIT_ACQUIRE, peer, home, {2'b0, peer_keys[i], peer, 11'(40 + i)}));
      end

      // The block must keep taking flits while it cannot send
      cycles(400);
      taken = PEER_REQUESTS - peer_outbox.size() - router_queue.size();
      note($sformatf("router stopped: block took %0d of %0d ACQUIRE flits from cluster %0d, %0d flits held toward it",
                     taken, PEER_REQUESTS, peer, router_held.size()));
      if (taken != PEER_REQUESTS)
        fail($sformatf("block stopped taking flits while it could not send: %0d of %0d ACQUIRE flits from cluster %0d taken",
                       taken, PEER_REQUESTS, peer));

      // Drain again and wait for every grant in both directions
      router_stopped = 0;
      start = cycle;
      router_moved = cycle;
      while ((peer_grant_count() < PEER_REQUESTS || granted_between(1460, LOCAL_REQUESTS) < LOCAL_REQUESTS)
             && cycle - router_moved < 1000 && cycle - start < 8000)
        @(clk_fall);
      note($sformatf("router draining: %0d of %0d grants reached cluster %0d, %0d of %0d local tasks granted after %0d cycles",
                     peer_grant_count(), PEER_REQUESTS, peer, granted_between(1460, LOCAL_REQUESTS), LOCAL_REQUESTS,
                     cycle - start));
      if (peer_grant_count() < PEER_REQUESTS || granted_between(1460, LOCAL_REQUESTS) < LOCAL_REQUESTS) begin
        fail($sformatf("the two clusters hang: no flit moved for %0d cycles (router %0d and %0d flits held, neighbour %0d received, %0d requests unsent)",
                       cycle - router_moved, router_held.size(), router_queue.size(), peer_rx.size(), peer_outbox.size()));
        return;
      end
      foreach (peer_granted[t])
        if (peer_granted[t] != 1)
          fail($sformatf("task %0d/%0d got %0d grants", peer, t, peer_granted[t]));

      // Release every key at both ends and complete the local tasks
      for (int i = 0; i < PEER_REQUESTS; i++)
        peer_outbox.push_back(make_flit(FLIT_RELEASE, peer, home, {2'b0, peer_keys[i], 16'b0}));
      // Release and complete the local tasks in the order they are dispatched. The queues do not
      // count credits, so a task can wait behind a core that holds four of the others.
      start = cycle;
      while (completed.size() < LOCAL_REQUESTS && cycle - start < 2000) begin
        int next = -1;
        for (int i = 0; i < LOCAL_REQUESTS && next < 0; i++)
          if (!completed.exists(i) && dispatch_count(home, 1460 + i) > 0)
            next = i;
        if (next < 0) begin
          @(clk_fall);
          continue;
        end
        send(holder_of(home, 1460 + next), release_word(local_keys[next]));
        complete_held(home, 1460 + next);
        completed[next] = 1;
        start = cycle;
      end
      for (int i = 0; i < LOCAL_REQUESTS; i++)
        if (!completed.exists(i))
          fail($sformatf("task %0d/%0d was not dispatched within %0d cycles of the last local task (router: %0d credits, %0d flits waiting)",
                         home, 1460 + i, cycle - start, router_credits, router_queue.size()));
      drain(4000, "releases through the router buffers");
      complete_all_held();
      start = cycle;
      while ((peer_outbox.size() > 0 || router_held.size() > 0 || router_queue.size() > 0 || peer_rx.size() > 0
              || peer_holder.size() > 0) && cycle - start < 2000)
        @(clk_fall);
      if (peer_holder.size() > 0)
        fail($sformatf("cluster %0d still has %0d of its keys held after every release", peer, peer_holder.size()));
      wait_flits();
      router_buffered = 0;
      cycles(20);
      finished = 1;
    endtask

    //--------------------------------------------------------------------------
    // Configuration ring

    task check_age(bit [7:0] address, bit [31:0] value_before, bit [31:0] value_after, realtime event_time, string name);
      int ids[$];
      realtime stop = event_time + 900.0;
      int id;
      while ($realtime < stop) begin
        id = ring_packet({3'b000, ring_cluster()}, address, 0);
        ids.push_back(id);
        wait_ring_done(id);
      end
      foreach (ids[i]) begin
        bit [31:0] value = ring_value(ids[i]);
        realtime   read_at = ring_results[ids[i]].sent_at;
        if (read_at >= event_time + 600.0 && value != value_after)
          fail($sformatf("%s read %0.0f ns after the event is %08h, expected %08h", name, read_at - event_time, value, value_after));
        else if (value != value_after && value != value_before && !(address == REG_DECREMENTS && value > value_before && value < value_after))
          fail($sformatf("%s reads %08h, a value it never held (before %08h, after %08h)", name, value, value_before, value_after));
      end
      note($sformatf("%s: %0d reads within 900 ns of the change", name, ids.size()));
    endtask

    task test_ring();
      bit [31:0] value;
      bit [4:0]  home;
      int        ids[3];
      bit [7:0]  addresses[$] = '{8'h06, 8'h07, 8'h0d, 8'h0e, 8'h10, 8'h7f, 8'h80, 8'hff};
      bit [63:0] response;
      longint    latency;
      realtime   event_time;
      bit [31:0] value_before;
      depth_any = 1;
      power_up(0);

      note("reset values");
      settle_status();
      for (int a = 0; a <= REG_MIGRATION; a++)
        ring_read(8'(a), value);
      check_register(REG_STATUS, 0, 32'h0000_00ff, "STATUS after reset");
      check_register(REG_FREE_NODES, NODES, 32'hffff_ffff, "FREE_NODES after reset");
      check_register(REG_READY_DEPTH, 0, 32'hffff_ffff, "READY_DEPTH after reset");
      check_register(REG_DECREMENTS, 0, 32'hffff_ffff, "DECREMENTS after reset");
      check_register(REG_DISPATCHES, 0, 32'hffff_ffff, "DISPATCHES after reset");
      foreach (addresses[i])
        ring_read(addresses[i], value);

      note("packets that the node passes unchanged");
      ids[0] = ring_packet(8'h03, REG_CLUSTER, 32'h1234_5678);
      ids[1] = ring_packet(8'h23, REG_DESC_STRIDE, 32'h0000_0010);
      ids[2] = ring_packet(8'h80, REG_DESC_STRIDE, 32'hcafe_f00d);
      ring_gap(3);
      ids[0] = ring_packet(8'ha0, REG_DESC_STRIDE, 32'h0000_0020);
      wait_ring_done(ids[0]);
      check_register(REG_DESC_STRIDE, 64, 32'hffff_ffff, "DESC_STRIDE after packets for others");

      note("enumerate");
      ids[0] = ring_packet(8'h40, 8'h00, 32'h0000_001e);
      wait_ring_done(ids[0]);
      check_register(REG_CLUSTER, 30, 32'hffff_ffff, "CLUSTER after enumerate");
      ids[0] = ring_packet(8'h40, 8'h00, 32'haa55_ff05);
      wait_ring_done(ids[0]);
      check_register(REG_CLUSTER, 5, 32'hffff_ffff, "CLUSTER after a second enumerate");

      note("writes of every bit, and writes that must be ignored");
      for (int a = 0; a <= REG_MIGRATION; a++)
        if (a != REG_CLUSTER)
          ring_write(8'(a), 32'hffff_ffff);
      for (int a = 0; a <= REG_MIGRATION; a++)
        ring_read(8'(a), value);
      ring_write(REG_STATUS, 32'hffff_ffff);
      ring_write(REG_DECREMENTS, 32'h1234_5678);
      ring_write(8'h06, 32'hffff_ffff);
      ring_read(8'h06, value);
      check_register(REG_DECREMENTS, 0, 32'hffff_ffff, "DECREMENTS after a write");

      note("configure and check a dispatch");
      write_settings();
      cycles(120);
      use_settings();
      home = settings.cluster;
      request(1, spawn_word(77, 0, 2));
      wait_dispatch(home, 77);

      note("DR-5: write, read-back and a packet for the next cluster, ring phase swept");
      for (int i = 0; i < 16; i++) begin
        bit [31:0] base = 32'h1000_0000 + 32'(i) * 32'h0111_1110 + 32'h40;
        ring_stretch = 0.37 * real'(i % 5) + 0.11;
        ids[0] = ring_packet({3'b001, home}, REG_DESC_BASE_LO, base);
        ids[1] = ring_packet({3'b000, home}, REG_DESC_BASE_LO, 0);
        ids[2] = ring_packet({3'b001, home + 5'd1}, REG_DESC_BASE_LO, ~base);
        wait_ring_done(ids[2]);
        if (ring_value(ids[1]) != base)
          fail($sformatf("read-back of DESC_BASE_LO is %08h, written %08h", ring_value(ids[1]), base));
        if (ring_value(ids[2]) != ~base || ring_results[ids[2]].bytes[0] != {3'b001, home + 5'd1})
          fail("packet for the next cluster was changed");
        cycles(120);
        model.desc_base[31:0] = base;
        request(i % CORES, spawn_word(80 + i, 0, i % 4));
        wait_dispatch(home, 80 + i);
      end
      drain();

      note("a register written once crosses while the others are rewritten on every packet");
      begin
        bit [7:0] others[4] = '{REG_DESC_BASE_LO, REG_DESC_STRIDE, REG_MIGRATION, REG_CLUSTER};
        bit [7:0] high = model.desc_base[39:32] ^ 8'h5a;
        int       high_id;
        // Rewrite the other registers with their own values. A crossing outlasts a packet, so
        // after a few rounds some of them are dirty at every pick, and DESC_BASE_HI crosses
        // only on its turn.
        for (int round = 0; round < 4; round++)
          foreach (others[i])
            ids[0] = ring_packet({3'b001, home}, others[i], ring_registers[others[i]]);
        high_id = ring_packet({3'b001, home}, REG_DESC_BASE_HI, {24'b0, high});
        for (int round = 0; round < 8; round++)
          foreach (others[i])
            ids[0] = ring_packet({3'b001, home}, others[i], ring_registers[others[i]]);
        wait_ring_done(high_id);
        ring_cycles(50);
        model.desc_base[39:32] = high;
        request(5, spawn_word(96, 0, 1));
        wait_dispatch(home, 96);
        wait_ring_done(ids[0]);
        drain();
      end

      note("status registers are at most 600 ns old");
      request(2, spawn_word(90, 100));
      check_statistics("before the age checks");
      value_before = 32'(model.decrements);
      for (int i = 0; i < 24; i++)
        send_relaxed(i % CORES, decrement_word(90), ~64'h0000_0000_7ffe_0000, 0);
      drain();
      event_time = $realtime;
      check_age(REG_DECREMENTS, value_before, 32'(model.decrements), event_time, "DECREMENTS");
      value_before = {23'b0, status_clk_reset, model.status};
      call(3, {4'h9, 60'h0}, response, latency);
      event_time = $realtime;
      check_age(REG_STATUS, value_before & 32'hff, {23'b0, status_clk_reset, model.status} & 32'hff, event_time, "STATUS bit 4");
      value_before = model.free_nodes;
      call(4, add_word(90, 91, 92), response, latency);
      event_time = $realtime;
      check_age(REG_FREE_NODES, value_before, model.free_nodes, event_time, "FREE_NODES");

      check_statistics("after ring");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Resets

    task random_traffic(int length, string what);
      longint stop = cycle + length;
      traffic_mode    = MODE_RANDOM;
      random_draining = 0;
      while (cycle < stop)
        cycles(1);
    endtask

    task random_drain(string what);
      int waited = 0;
      random_draining = 1;
      while (waited < 3000) begin
        bit held = 0;
        for (int k = 0; k < CORES; k++)
          if (random_held[k].size() > 0)
            held = 1;
        if (!held && !ports_busy() && router_queue.size() == 0)
          break;
        cycles(1);
        waited++;
      end
      traffic_mode    = MODE_NONE;
      random_draining = 0;
      cycles(SETTLE);
      drain(2000, what);
      for (int k = 0; k < CORES; k++)
        while (random_held[k].size() > 0) begin
          bit [15:0] held = random_held[k].pop_front();
          send(k, complete_word(held[10:0], held[15:11]));
        end
      drain(2000, what);
    endtask

    function void random_keys_for(bit [4:0] home);
      random_keys.delete();
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 6; i++)
          random_keys.push_back(make_key(home, 8'(8'h10 + s), 5'(i)));
    endfunction

    task test_resets();
      settings.cluster = 0;
      settings.base    = 40'h00_0010_0000;
      settings.stride  = 16'h0080;
      power_up(1);
      random_keys_for(settings.cluster);
      auto_complete = 0;
      resets_across_writes();
      test_reset_reads();
      test_reset_flits();
      resets_in_traffic();
    endtask

    // Every core holds four credits after a reset, whatever it held before
    task check_four_credits(string when);
      traffic_mode = MODE_NONE;
      drain(2000, when);
      random_clear();

      // Complete what the reset left dispatched, so only the reset's credits count. Repeat
      // while dispatches arrive, since a task queued before the drain can leave after it.
      for (int round = 0; round == 0 || (round < 10 && held_count() > 0); round++) begin
        complete_all_held();
        cycles(40);
      end

      // The strict model places each ready task and dispatches it while credits last
      model.strict = 1;
      for (int i = 0; i < 4 * CORES; i++) begin
        request(i % CORES, spawn_word(1320 + i, 0));
        cycles(16);
      end
      cycles(40);
      for (int k = 0; k < CORES; k++)
        if (model.sent[k].size() > 0)
          fail($sformatf("%s: core %0d did not get %0d expected dispatches", when, k, model.sent[k].size()));
      model.loosen();
      for (int round = 0; round < 10 && (model.ready_depth() > 0 || held_count() > 0); round++) begin
        complete_all_held();
        cycles(30);
      end
    endtask

    // Each reset alone and both together, with random traffic running
    task resets_in_traffic();
      bit [4:0]  home = settings.cluster;
      int        id;
      auto_complete = 0;

      note("rst_n alone in mid-traffic");
      random_traffic(600, "before rst_n");
      cycles(random_below(20));
      pulse_clk_reset();
      status_known = 1;
      wait_open();
      note($sformatf("ports open %0d cycles after rst_n", ports_open_cycle - clk_release_cycle));
      check_four_credits("after rst_n in mid-traffic");
      random_traffic(800, "after rst_n");
      random_drain("after rst_n");
      check_statistics("after rst_n alone");
      check_leftovers();

      note("ring_rst_n alone in mid-traffic");
      random_traffic(300, "before ring_rst_n");
      model.allow_old_descriptors(1);
      model.configure(0, 0, 64);
      pulse_ring_reset();
      status_known = 1;
      id = ring_packet({3'b000, ring_cluster()}, REG_DESC_STRIDE, 0);
      wait_ring_done(id);
      note("ring read in the first cycle after ring_rst_n is answered");
      random_traffic(400, "during reload");
      model.allow_old_descriptors(0);
      random_traffic(500, "with reset values");
      model.allow_old_descriptors(1);
      use_settings();
      write_settings();
      random_traffic(400, "after reconfiguration");
      model.allow_old_descriptors(0);
      random_traffic(300, "after reconfiguration");
      random_drain("after ring_rst_n");
      check_statistics("after ring_rst_n alone");
      check_leftovers();

      note("both resets together in mid-traffic");
      random_traffic(400, "before both resets");
      @(clk_fall);
      fork
        begin
          assert_clk_reset();
          repeat (16) @(clk_fall);
          release_clk_reset();
        end
        begin
          assert_ring_reset();
          repeat (8) @(ring_fall);
          release_ring_reset();
        end
      join
      status_known = 0;
      use_reset_settings();
      wait_open();
      check_four_credits("after both resets in mid-traffic");
      random_traffic(400, "after both resets");
      model.allow_old_descriptors(1);
      use_settings();
      write_settings();
      random_traffic(400, "after reconfiguration");
      model.allow_old_descriptors(0);
      random_drain("after both resets");
      check_statistics("after both resets");
      check_leftovers();
    endtask

    // A ring write crossing to clk, cut by rst_n or ring_rst_n at every offset
    task resets_across_writes();
      bit [4:0]  home = settings.cluster;
      int        id;
      auto_complete = 0;

      note("rst_n at each cycle of a ring write crossing to clk");
      // The packet and its crossing fit in 48 clk cycles
      for (int offset = 0; offset < 48; offset++) begin
        bit [31:0] base = 32'h2000_0000 + 32'(offset) * 32'h0010_1000;
        id = ring_packet({3'b001, home}, REG_DESC_BASE_LO, base);
        wait_ring_sent(id);
        @(clk_fall);
        cycles(offset);
        pulse_clk_reset();

        // Present the request from the first cycle after the reset ends
        model.desc_base[31:0] = base;
        send(offset % CORES, spawn_word(1000 + offset, 0, offset % 4));
        wait_open();
        drain();
        wait_dispatch(home, 1000 + offset);
        complete_all_held();
      end
      status_known = 1;

      note("ring_rst_n at each cycle of a ring write crossing to clk");
      for (int offset = 0; offset < 14; offset++) begin
        bit [31:0] base = 32'h3000_0000 + 32'(offset) * 32'h0010_1000;
        id = ring_packet({3'b001, home}, REG_DESC_BASE_LO, base);
        wait_ring_sent(id);
        ring_cycles(offset);
        pulse_ring_reset();
        id = ring_packet({3'b000, ring_cluster()}, REG_DESC_BASE_LO, 0);
        wait_ring_done(id);
        cycles(200);
        use_reset_settings();
        request(offset % CORES, spawn_word(1100 + offset, 0));
        wait_dispatch(home, 1100 + offset);
        complete_all_held();
        write_settings();
        cycles(200);
        use_settings();
      end
      check_statistics("after the reset sweeps");
      check_leftovers();
    endtask

    // DR-8: rst_n in every cycle of a flit stream in both directions
    task test_reset_flits();
      bit [4:0] home;
      home = settings.cluster;
      auto_complete = 1;

      note("DR-8: rst_n at every cycle of a flit stream in both directions");
      for (int offset = 0; offset < 16; offset++) begin
        for (int t = 0; t < 8; t++)
          send(t, spawn_word(1300 + t, 1));
        drain();
        @(clk_fall);
        for (int i = 0; i < 6; i++)
          send(1 + i % 2, complete_word(200 + i, 5'd9));
        send(3, acquire_word(210, home, make_key(5'd12, 8'h01, 5'd2)));
        send(4, release_word(make_key(5'd12, 8'h01, 5'd2)));
        for (int t = 0; t < 8; t++)
          router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'(1300 + t)));
        cycles(offset);
        pulse_clk_reset();
        wait_open();
        cycles(60);
        if (router_credits != 4 || block_credits != 4)
          fail($sformatf("after rst_n at offset %0d the router holds %0d credits and the block %0d, expected four each",
                         offset, router_credits, block_credits));
        if (offset % 4 == 3)
          note($sformatf("rst_n at stream offsets 0 to %0d done", offset));
      end

      note("1,000 cycles of traffic after the resets");
      random_percent_remote = 7;
      auto_complete = 0;
      random_traffic(1000, "after the flit resets");
      random_drain("after the flit resets");
      for (int t = 0; t < 8; t++)
        send(t, spawn_word(1300 + t, 1));
      drain();
      complete_all_held();
      for (int t = 0; t < 8; t++)
        router_queue.push_back(make_flit(FLIT_GRANT, 5'd9, home, 50'(1300 + t)));
      for (int t = 0; t < 8; t++)
        wait_dispatch(home, 1300 + t);
      status_known = 1;
      check_statistics("after the flit resets");
      check_leftovers();
    endtask

    // DR-10: ring reads while rst_n is pulsed at every clk offset
    task test_reset_reads();
      bit [4:0] home;
      home = settings.cluster;
      auto_complete = 1;
      note("DR-10: ring reads with rst_n at every clk offset");

      for (int offset = 0; offset < 26; offset++) begin
        bit [31:0] old_status;
        bit [31:0] old_decrements;
        int        ids[$];
        int        id;
        realtime   reset_at;

        // Build status and counts that span more than one byte
        for (int t = 0; t < 8; t++)
          send(t, spawn_word(40 + t, 3000));
        drain();
        for (int i = 0; i < 272; i++)
          send(i % CORES, decrement_word(40 + i % CORES));
        send(0, {4'h8, 60'h0});
        send(1, decrement_word(60));
        send(2, spawn_word(61, 5000));
        drain();
        settle_status();
        old_status     = {23'b0, status_clk_reset, model.status};
        old_decrements = 32'(model.decrements);

        // Reads back to back, with rst_n pulsed partway through the first
        id = ring_packet({3'b000, home}, REG_STATUS, 0);
        ids.push_back(id);
        wait_ring_sent(id);
        @(clk_fall);
        fork
          begin
            cycles(offset);
            reset_at = $realtime;
            pulse_clk_reset();
          end
          begin
            realtime stop = $realtime + 1300.0;
            while ($realtime < stop) begin
              id = ring_packet({3'b000, home}, ids.size() % 2 == 0 ? REG_STATUS : REG_DECREMENTS, 0);
              ids.push_back(id);
              wait_ring_done(id);
            end
          end
        join
        foreach (ids[i]) begin
          bit [31:0] value = ring_value(ids[i]);
          bit [7:0]  address = i % 2 == 0 ? REG_STATUS : REG_DECREMENTS;
          bit [31:0] old_value = address == REG_STATUS ? old_status : old_decrements;
          bit [31:0] new_value = address == REG_STATUS ? 32'h100 : 32'h0;
          // Bit 8 lives in the ring domain and can change apart from bits 7:0
          bit low_held = value[7:0] == old_value[7:0] || value[7:0] == new_value[7:0];
          bit high_held = value[8] == old_value[8] || value[8] == new_value[8] || !status_known;
          if (address == REG_STATUS ? !(low_held && high_held && value[31:9] == 0) : (value != old_value && value != new_value))
            fail($sformatf("rst_n at offset %0d: read of %02h returned %08h, held values are %08h and %08h",
                           offset, address, value, old_value, new_value));
          if (ring_results[ids[i]].sent_at >= reset_at + 600.0 && value != new_value)
            fail($sformatf("rst_n at offset %0d: read of %02h %0.0f ns after the reset returned %08h, expected %08h",
                           offset, address, ring_results[ids[i]].sent_at - reset_at, value, new_value));
        end
        wait_open();
        status_known = 1;
        if (offset % 5 == 4)
          note($sformatf("rst_n at read offsets 0 to %0d done", offset));
      end
      check_statistics("after the read resets");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Random traffic

    task test_random();
      bit [4:0] home;
      bit [31:0] value;
      power_up(1);
      home = settings.cluster;
      random_keys_for(home);
      auto_complete = 0;
      random_percent_remote = 5;
      for (int part = 0; part < 6; part++) begin
        random_traffic(1000, "random");
        ring_read(REG_STATUS, value);
        note($sformatf("random traffic: %0d requests, %0d dispatches, STATUS %08h", accepted_total, model.dispatches, value));
      end
      random_drain("random");
      check_statistics("after random traffic");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Sustained workload

    // No task completed for 2,000 cycles
    int     stall_seen_completed;
    longint stall_seen_cycle;

    function bit workload_stalled();
      if (wl_completed != stall_seen_completed) begin
        stall_seen_completed = wl_completed;
        stall_seen_cycle     = cycle;
      end
      return cycle - stall_seen_cycle > 2000;
    endfunction

    task test_workload();
      longint open_cycle;
      longint next_report;
      longint stop_cycle;
      real    decrement_rate;
      real    dispatch_rate;
      real    stall_decrement_rate;
      real    stall_dispatch_rate;
      power_up(1);
      auto_complete  = 0;
      log_dispatches = 0;
      wl_start();
      wl_core0_paused = 0;
      wl_core0_filler = 0;
      wl_fillers      = 0;
      wl_window_dispatches = 0;
      wl_window_decrements = 0;
      wl_stall_dispatches  = 0;
      wl_stall_decrements  = 0;
      wl_latency_sum       = 0;
      wl_latency_count     = 0;
      wl_full_cycles       = 0;

      open_cycle      = cycle;
      stall_seen_completed = -1;
      wl_window_start = open_cycle + 2000;
      wl_window_end   = open_cycle + 6000;
      wl_stall_start  = open_cycle + 6500;
      wl_stall_end    = wl_stall_start + 1000;
      stop_cycle      = open_cycle + 11000;
      next_report     = open_cycle + 1000;
      wl_spawning     = 1;
      traffic_mode    = MODE_WORKLOAD;

      while (cycle < stop_cycle && !workload_stalled()) begin
        cycles(1);
        if (cycle >= wl_stall_start - 40 && cycle < wl_stall_end + 20)
          wl_core0_paused = 1;
        else
          wl_core0_paused = 0;
        wl_core0_filler = cycle >= wl_stall_start && cycle < wl_stall_end;
        hold[0] = cycle >= wl_stall_start && cycle < wl_stall_end;
        if (cycle >= next_report) begin
          note($sformatf("workload: %0d spawned, %0d dispatched, %0d completed, %0d live", wl_next_spawn, wl_dispatched,
                         wl_completed, wl_live));
          next_report += 1000;
        end
      end
      hold[0] = 0;
      wl_core0_paused = 0;
      wl_core0_filler = 0;

      wl_spawning = 0;
      wl_total    = wl_next_spawn;
      note($sformatf("workload: spawning stops at %0d tasks", wl_total));
      while (wl_completed < wl_total && !workload_stalled())
        cycles(1);
      if (wl_completed < wl_total)
        fail($sformatf("workload stalled: %0d of %0d tasks completed, none in the last 2,000 cycles", wl_completed, wl_total));

      // Figures first, so that a failing run still reports them
      decrement_rate       = real'(wl_window_decrements) / real'(wl_window_end - wl_window_start);
      dispatch_rate        = real'(wl_window_dispatches) / real'(wl_window_end - wl_window_start);
      stall_decrement_rate = real'(wl_stall_decrements) / real'(wl_stall_end - wl_stall_start);
      stall_dispatch_rate  = real'(wl_stall_dispatches) / real'(wl_stall_end - wl_stall_start);
      note($sformatf("window of %0d cycles: %0d dispatches, %0d decrements", wl_window_end - wl_window_start,
                     wl_window_dispatches, wl_window_decrements));
      note($sformatf("window: %0d requests answered in %0.2f cycles on average, ports full for %0.1f%% of cycles",
                     wl_latency_count, real'(wl_latency_sum) / real'(wl_latency_count > 0 ? wl_latency_count : 1),
                     100.0 * real'(wl_full_cycles) / real'(CORES * (wl_window_end - wl_window_start))));
      note($sformatf("while core 0 holds rsp_ready low: %0.3f decrements and %0.3f dispatches per cycle",
                     stall_decrement_rate, stall_dispatch_rate));
      $display("FIGURE decrements_per_cycle %0.3f", decrement_rate);
      $display("FIGURE dispatches_per_cycle %0.3f", dispatch_rate);
      $display("FIGURE banks %0d", model.banks);
      $display("FIGURE cycles %0d", cycle - open_cycle);
      if (decrement_rate < model.banks / 2.0)
        fail($sformatf("sustained decrement rate %0.3f per cycle, the goal is %0.2f", decrement_rate, model.banks / 2.0));
      if (dispatch_rate < model.banks / 8.0)
        fail($sformatf("sustained dispatch rate %0.3f per cycle, the goal is %0.2f", dispatch_rate, model.banks / 8.0));
      if (stall_decrement_rate < model.banks / 2.0 || stall_dispatch_rate < model.banks / 8.0)
        fail("the other cores do not keep the rate while core 0 holds rsp_ready low");
      if (wl_completed < wl_total)
        return;

      traffic_mode = MODE_NONE;
      drain();
      for (int n = 0; n < wl_total; n++)
        if (!(wl_flags[n] & WL_DISPATCH)) begin
          fail($sformatf("workload task %0d was never dispatched", n));
          break;
        end
      check_statistics("after workload");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Model counterexamples

    function int response_count(int tag);
      return tagged_response.exists(tag) ? int'(tagged_response[tag][28:17]) : -1;
    endfunction

    // Take a held task off its core's list and return the core
    function int release_holder(bit [4:0] home, int task_id);
      int core = holder_of(home, task_id);
      if (core >= 0)
        foreach (directed_held[core][i])
          if (directed_held[core][i] == {home, 11'(task_id)}) begin
            directed_held[core].delete(i);
            break;
          end
      return core;
    endfunction

    // MC-1: the bank keeps taking the walker's decrements
    task case_walker_decrements(int delay, int base);
      bit [4:0] home = settings.cluster;
      bit [63:0] relaxed = ~64'h0000_0000_7ffe_0000;
      int holder32;
      longint start;
      for (int i = 0; i < 3; i++)
        send(i, spawn_word(base + model.banks * i, 10));
      for (int i = 3; i < 6; i++)
        send(i, spawn_word(base + model.banks * i, 0));
      send(6, spawn_word(base + 6 * model.banks, 200));
      drain();
      cycles(20);
      void'(release_holder(home, base + 3 * model.banks));
      holder32 = release_holder(home, base + 4 * model.banks);
      start = cycle;
      fork
        begin
          send(0, complete_word(base + 3 * model.banks, home));
          cycles(1);
          send(0, add_word(base + 3 * model.banks, base, base + model.banks, base + 2 * model.banks));
          cycles(1);
          send(0, add_word(base + 3 * model.banks, base, base + model.banks, base + 2 * model.banks));
          cycles(1);
          send_relaxed(0, add_word(base + 4 * model.banks, base, base + model.banks), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_WALKED));
          cycles(1 + delay);
          send(holder32 == 0 ? 1 : holder32, complete_word(base + 4 * model.banks, home));
          cycles(1);
          send(0, add_word(base + 5 * model.banks, base));
          cycles(1);
          send(0, add_word(base + 5 * model.banks, base + model.banks));
        end
        while (cycle < start + 21) begin
          for (int k = 2; k < CORES; k++)
            if (send_queue[k].size() == 0 && pending[k].size() < 4)
              send_relaxed(k, decrement_word(base + 6 * model.banks), relaxed, 0);
          cycles(1);
        end
      join
      drain(2000, "MC-1");
      cycles(60);
      for (int i = 0; i < 3; i++)
        request(i, decrement_word(base + model.banks * i));
      request(3, decrement_word(base + 6 * model.banks));
      complete_all_held();
      top_up_credits();
    endtask

    // Refused COMPLETEs still return credits, which restores cores that completed others' tasks
    task top_up_credits();
      for (int k = 0; k < CORES; k++)
        repeat (CREDITS)
          send(k, complete_word(model.capacity - 1, settings.cluster));
      drain();
    endtask

    // MC-2 and MC-3: forwarded requests against grants, with credits held back
    task case_crossed_forwards(int first_credits, int requests);
      bit [4:0]  home = settings.cluster;
      bit [4:0]  neighbour = 5'd6;
      bit [31:0] key = make_key(home, 8'h60, 5'(first_credits));
      int        tags[5];
      int        answered = 0;
      longint    since;
      router_first_credits = first_credits;
      pulse_clk_reset();
      wait_open();
      cycles(60);
      router_hold_credits = 1;
      router_first_credits = 4;
      for (int i = 0; i < requests; i++)
        send(i, spawn_word(300 + i, 1));
      drain();
      since = cycle;
      for (int i = 0; i < requests; i++) begin
        tags[i] = new_tag();
        send(i, acquire_word(300 + i, home, make_key(neighbour, 8'(8'h61 + i), 5'(i))), tags[i]);
      end
      if (requests < 5)
        cycles(10);
      for (int i = 0; i < (requests == 5 ? 4 : 1); i++)
        router_queue.push_back(make_flit(FLIT_ACQUIRE, neighbour, home, {2'b0, key, neighbour, 11'(i)}));
      cycles(200);
      foreach (tags[i])
        if (i < requests && tagged_response.exists(tags[i]))
          answered++;
      note($sformatf("%0d credits: %0d ACQUIRE and %0d GRANT flits sent, %0d of %0d cores answered",
                     first_credits, flits_of(FLIT_ACQUIRE, neighbour, since), flits_of(FLIT_GRANT, neighbour, since),
                     answered, requests));
      if (flits_of(FLIT_GRANT, neighbour, since) != 1)
        fail($sformatf("GRANT for the neighbour's task not sent while credits were held back (%0d credits)", first_credits));
      // The GRANT may leave before or after the last ACQUIRE that the credits allow
      if (flits_of(FLIT_ACQUIRE, neighbour, since) > first_credits - 1
          || flits_of(FLIT_ACQUIRE, neighbour, since) < first_credits - 2)
        fail($sformatf("%0d ACQUIRE flits sent on %0d credits, expected %0d or %0d", flits_of(FLIT_ACQUIRE, neighbour, since),
                       first_credits, first_credits - 2, first_credits - 1));
      router_hold_credits = 0;
      for (int i = first_credits; i < 4; i++)
        credit_due.push_back(cycle);
      drain(2000, "forwards after the credits return");
      wait_flits();
      for (int i = 1; i < (requests == 5 ? 4 : 1) + 1; i++) begin
        router_queue.push_back(make_flit(FLIT_RELEASE, neighbour, home, {2'b0, key, 16'b0}));
        cycles(40);
      end
      wait_flits();
    endtask

    // MC-4 and MC-6: a link and a completion of one predecessor from two cores
    task case_link_and_complete(int offset, int base, bit queued_appends);
      bit [4:0] home = settings.cluster;
      int holder;
      int adder;
      send(0, spawn_word(base, 0));
      send(1, spawn_word(base + model.banks, 1));
      send(2, spawn_word(base + 2 * model.banks, 1));
      send(3, spawn_word(base + 4 * model.banks, 1));
      send(4, spawn_word(base + 5 * model.banks, 4));
      drain();
      wait_dispatch(home, base);
      holder = release_holder(home, base);
      adder  = (holder + 1) % CORES;
      if (queued_appends)
        for (int i = 0; i < 4; i++) begin
          if ((i + 2) % CORES != holder && (i + 2) % CORES != adder)
            send((i + 2) % CORES, add_word(base + 4 * model.banks, base + 5 * model.banks));
          cycles(1);
        end
      if (offset >= 0) begin
        send_relaxed(adder, add_word(base, base + model.banks), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_WALKED));
        cycles(offset);
        send(holder, complete_word(base, home));
      end else begin
        send(holder, complete_word(base, home));
        cycles(-offset);
        send_relaxed(adder, add_word(base, base + model.banks), '1, 16'(1 << ST_LINKED) | 16'(1 << ST_WALKED));
      end
      cycles(20);
      send(adder, add_word(base, base + 2 * model.banks));
      drain();
      wait_dispatch(home, base + model.banks);
      wait_dispatch(home, base + 2 * model.banks);
      cycles(30);
      if (dispatch_count(home, base + model.banks) != 1 || dispatch_count(home, base + 2 * model.banks) != 1)
        fail($sformatf("successors of task %0d dispatched %0d and %0d times", base, dispatch_count(home, base + model.banks),
                       dispatch_count(home, base + 2 * model.banks)));
      complete_all_held();
    endtask

    // MC-5: decrements of both halves of one word on consecutive cycles
    task case_one_word(int gap, int base);
      int tags[4];
      int counts_low[$];
      int counts_high[$];
      send(0, spawn_word(base, 3));
      send(1, spawn_word(base + model.banks, 3));
      drain();
      foreach (tags[i])
        tags[i] = new_tag();
      send_relaxed(0, decrement_word(base), ~64'h0000_0000_7ffe_0000, 0, tags[0]);
      cycles(gap);
      send_relaxed(1, decrement_word(base + model.banks), ~64'h0000_0000_7ffe_0000, 0, tags[1]);
      cycles(gap);
      send_relaxed(2, decrement_word(base), ~64'h0000_0000_7ffe_0000, 0, tags[2]);
      cycles(gap > 0 ? gap : 1);
      send_relaxed(0, decrement_word(base + model.banks), ~64'h0000_0000_7ffe_0000, 0, tags[3]);
      drain();
      counts_low  = '{response_count(tags[0]), response_count(tags[2])};
      counts_high = '{response_count(tags[1]), response_count(tags[3])};
      counts_low.sort();
      counts_high.sort();
      if (counts_low[0] != 1 || counts_low[1] != 2 || counts_high[0] != 1 || counts_high[1] != 2)
        fail($sformatf("decrements of tasks %0d and %0d gave counts %p and %p, expected 2 and 1 each", base, base + model.banks,
                       counts_low, counts_high));
    endtask

    // MC-7: a key passed between local and remote waiters
    task case_mixed_waiters(int offset, int round);
      bit [4:0]  home = settings.cluster;
      bit [4:0]  neighbour = 5'd6;
      bit [31:0] key = make_key(home, 8'(8'h70 + round), 5'(round));
      int        first = 20 + 2 * round;
      int        second = first + 1;
      int        tag = new_tag();
      bit [63:0] flit = make_flit(FLIT_ACQUIRE, neighbour, home, {2'b0, key, neighbour, 11'd5});
      int        order[$];
      int        expected[$];
      send(0, spawn_word(first, 1));
      send(1, spawn_word(second, 1));
      drain();

      // Hold the model back so that it takes the two ACQUIREs in the order the directory did
      log_dispatches = 1;
      send_unmodelled(0, acquire_word(first, home, key), 16'(1 << ST_GRANTED) | 16'(1 << ST_QUEUED), tag);
      cycles(offset);
      router_unmodelled.push_back(flit);
      while (!tagged_response.exists(tag))
        cycles(1);
      if (tagged_response[tag][59:56] == ST_GRANTED) begin
        void'(model.request(0, acquire_word(first, home, key)));
        model.flit_to_block(flit);
        expected = '{first, 5};
      end else begin
        model.flit_to_block(flit);
        void'(model.request(0, acquire_word(first, home, key)));
        expected = '{5, first};
      end
      cycles(8);
      request(1, acquire_word(second, home, key));
      expected.push_back(second);

      // Release as each holder gets the key
      foreach (expected[i]) begin
        if (expected[i] == 5) begin
          wait_flits();
          router_queue.push_back(make_flit(FLIT_RELEASE, neighbour, home, {2'b0, key, 16'b0}));
        end else begin
          int core;
          wait_dispatch(home, expected[i]);
          core = release_holder(home, expected[i]);
          request(core, release_word(key));
          request(core, complete_word(expected[i], home));
        end
        cycles(30);
      end
      request(2, spawn_word(first, 1));
      request(2, acquire_word(first, home, key));
      wait_dispatch(home, first);
      request(2, release_word(key));
      complete_all_held();
    endtask

    // MC-8: completion of a migrated task comes home as a flit
    task case_migrated_completion();
      bit [4:0] home = settings.cluster;
      int       free_before;
      longint   since;
      for (int i = 0; i < 4 * CORES; i++)
        send(i % CORES, spawn_word(400 + i, 0));
      drain();
      cycles(60);
      free_before = model.free_nodes;
      request(0, spawn_word(440, 0));
      request(0, spawn_word(448, 1));
      request(0, add_word(440, 448));
      settings.neighbours = {14'b0, 1'b0, 1'b1, 8'b0, 3'b0, 5'd6};
      settings.migration  = 32'h0001_0000;
      use_settings();
      write_settings();
      cycles(120);
      since = cycle;
      router_queue.push_back(depth_flit(5'd6, 0));
      cycles(200);
      if (flits_of(FLIT_TASK, 5'd6, since) != 1)
        fail($sformatf("%0d tasks migrated after a DEPTH of 0 with threshold 0, expected 1", flits_of(FLIT_TASK, 5'd6, since)));
      router_queue.push_back(make_flit(FLIT_COMPLETE, 5'd6, home, {34'b0, home, 11'd440}));
      cycles(100);
      complete_all_held();
      wait_dispatch(home, 448);
      complete_all_held();
      if (model.free_nodes != free_before)
        fail($sformatf("model holds %0d free nodes, expected %0d", model.free_nodes, free_before));
      settings.neighbours = 0;
      settings.migration  = 32'd4;
      write_settings();
      cycles(120);
      use_settings();
    endtask

    task test_cases();
      power_up(1);
      auto_complete = 0;

      note("MC-1: walker decrements while the bank hands off walks");
      for (int delay = 0; delay <= 4; delay++)
        case_walker_decrements(delay, 8 * model.banks * delay);
      check_statistics("after MC-1");

      note("MC-2: five forwarded ACQUIREs against four received");
      settings.neighbours = 0;
      case_crossed_forwards(4, 5);
      note("MC-3: forwarded ACQUIREs against a GRANT on two credits");
      case_crossed_forwards(2, 2);
      status_known = 1;

      note("MC-4: walk start against an append of the same task");
      for (int offset = -4; offset <= 4; offset++)
        case_link_and_complete(offset, 2 * model.banks * (40 + 4 * (offset + 4)), 1);

      note("MC-5: decrements of one word on consecutive cycles");
      for (int gap = 0; gap <= 3; gap++)
        case_one_word(gap, 2 * model.banks * (104 + 2 * gap));

      note("MC-6: completion right behind a link");
      for (int offset = 0; offset <= 4; offset++)
        case_link_and_complete(offset, 2 * model.banks * (80 + 4 * offset), 0);

      note("MC-7: key passed between local and remote waiters");
      for (int offset = 0; offset <= 6; offset++)
        case_mixed_waiters(offset, offset);

      note("MC-8: completion of a migrated task");
      case_migrated_completion();

      check_statistics("after the model counterexamples");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Walk rate on a prebuilt graph, where every walked node is recycled

    localparam int WALK_LAYERS = 7;
    localparam int WALK_WIDTH  = 128;
    localparam int WALK_OFFSET = 33;

    task test_walk_rate();
      int     total = WALK_LAYERS * WALK_WIDTH;
      int     first;
      int     last;
      int     seen [int];
      real    rate;
      longint start;
      power_up(1);
      auto_complete  = 1;
      log_dispatches = 1;

      // Spawn every layer, then link each task to four tasks of the next, 33 apart
      note($sformatf("walk rate: %0d layers of %0d tasks, four successors each", WALK_LAYERS, WALK_WIDTH));
      for (int n = 0; n < total; n++)
        send(n % CORES, spawn_word(n, n < WALK_WIDTH ? 1 : 4));
      drain(4000, "walk rate spawns");
      for (int n = 0; n < total - WALK_WIDTH; n++) begin
        int next = n - n % WALK_WIDTH + WALK_WIDTH;
        int successors[4];
        foreach (successors[j])
          successors[j] = next + (n + WALK_OFFSET * j) % WALK_WIDTH;
        send(n % CORES, add_word(n, successors[0], successors[1], successors[2], successors[3]));
      end
      drain(4000, "walk rate links");
      note($sformatf("walk rate: graph built, %0d nodes in use", NODES - model.free_nodes));
      cycles(20);

      // Release the first layer, then let the cores complete each task as it arrives
      dispatch_log.delete();
      start = cycle;
      for (int n = 0; n < WALK_WIDTH; n++)
        send(n % CORES, decrement_word(n));
      while (dispatch_log.size() < total && cycle < start + 20 * total)
        cycles(1);
      drain(4000, "walk rate completions");
      if (dispatch_log.size() < total) begin
        fail($sformatf("walk rate: %0d of %0d tasks dispatched", dispatch_log.size(), total));
        return;
      end
      foreach (dispatch_log[i]) begin
        int id = dispatch_log[i].word[11:0];
        if (seen.exists(id))
          fail($sformatf("walk rate: task %0d dispatched twice", id));
        seen[id] = 1;
      end

      // Rate between the 20th and 80th percentile of dispatches, away from the release and the tail
      first = total / 5;
      last  = total - total / 5;
      rate  = real'(last - first) / real'(dispatch_log[last].cycle - dispatch_log[first].cycle);
      note($sformatf("walk rate: dispatch %0d at cycle %0d, dispatch %0d at cycle %0d, last at cycle %0d", first,
                     dispatch_log[first].cycle - start, last, dispatch_log[last].cycle - start,
                     dispatch_log[total - 1].cycle - start));
      $display("FIGURE walk_dispatches_per_cycle %0.3f", rate);
      $display("FIGURE banks %0d", model.banks);
      if (rate < model.banks / 8.0)
        fail($sformatf("walk rate: %0.3f dispatches per cycle, the goal is %0.3f", rate, model.banks / 8.0));
      check_statistics("after walk rate");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Link rate on layers linked while they run

    int     link_seen_completed;
    longint link_seen_cycle;

    // 2,000 cycles without a completion
    function bit link_stalled();
      if (link_completed != link_seen_completed) begin
        link_seen_completed = link_completed;
        link_seen_cycle     = cycle;
      end
      return cycle - link_seen_cycle > 2000;
    endfunction

    function real link_average(bit [3:0] opcode);
      return real'(link_answer_cycles[opcode]) / real'(link_answers[opcode] > 0 ? link_answers[opcode] : 1);
    endfunction

    task test_link_rate();
      longint open_cycle;
      longint next_report;
      int     total;
      real    decrement_rate;
      real    dispatch_rate;
      power_up(1);
      auto_complete  = 0;
      log_dispatches = 0;
      link_start();

      open_cycle          = cycle;
      link_seen_completed = -1;
      link_window_start   = open_cycle + 2500;
      link_window_end     = link_window_start + 12000;
      next_report         = open_cycle + 2000;
      link_spawning       = 1;
      traffic_mode        = MODE_LINK;
      note($sformatf("link rate: layers of %0d tasks, each linked to the next while it runs, %0d banks", LINK_WIDTH,
                     model.banks));

      while (cycle < link_window_end && !link_stalled()) begin
        cycles(1);
        if (cycle >= next_report) begin
          note($sformatf("link rate: %0d layers spawned, %0d linked, %0d dispatched, %0d completed, %0d waiting dispatch",
                         link_layers_spawned, link_layers_linked, link_dispatched, link_completed, link_undispatched));
          next_report += 2000;
        end
      end

      // Finish the layers in flight
      link_stop();
      total = link_layers_spawned * LINK_WIDTH;
      note($sformatf("link rate: spawning stops at %0d layers, %0d tasks", link_layers_spawned, total));
      while (link_completed < total && !link_stalled())
        cycles(1);
      if (link_completed < total)
        fail($sformatf("link rate stalled: %0d of %0d tasks completed, none in the last 2,000 cycles", link_completed,
                       total));

      // Report before judging, so that a miss still prints its figures
      decrement_rate = real'(link_window_decrements) / real'(link_window_end - link_window_start);
      dispatch_rate  = real'(link_window_dispatches) / real'(link_window_end - link_window_start);
      note($sformatf("window of %0d cycles: %0d dispatches, %0d decrements", link_window_end - link_window_start,
                     link_window_dispatches, link_window_decrements));
      note($sformatf("window: %0d ADD_SUCCESSORS, %0d SPAWN and %0d COMPLETE answered", link_answers[OP_ADD_SUCCESSORS],
                     link_answers[OP_SPAWN], link_answers[OP_COMPLETE]));
      $display("FIGURE link_dispatches_per_cycle %0.3f", dispatch_rate);
      $display("FIGURE link_decrements_per_cycle %0.3f", decrement_rate);
      $display("FIGURE banks %0d", model.banks);
      $display("FIGURE link_add_successors_cycles %0.1f", link_average(OP_ADD_SUCCESSORS));
      $display("FIGURE link_spawn_cycles %0.1f", link_average(OP_SPAWN));
      $display("FIGURE link_complete_cycles %0.1f", link_average(OP_COMPLETE));
      if (decrement_rate < model.banks / 2.0)
        fail($sformatf("link decrement rate %0.3f per cycle, the goal is %0.2f", decrement_rate, model.banks / 2.0));
      if (dispatch_rate < model.banks / 8.0)
        fail($sformatf("link dispatch rate %0.3f per cycle, the goal is %0.2f", dispatch_rate, model.banks / 8.0));
      if (link_completed < total)
        return;

      traffic_mode = MODE_NONE;
      drain();
      for (int n = 0; n < total; n++)
        if ((link_flags[n] & LINK_FINISHED) != LINK_FINISHED) begin
          fail($sformatf("link rate: task %0d has flags %02h, short of spawned, dispatched and done", n, link_flags[n]));
          break;
        end
      check_statistics("after link rate");
      check_leftovers();
    endtask

    //--------------------------------------------------------------------------
    // Run selection

    function real watchdog_ns(string name);
      case (name)
        "workload":     return 60_000.0;
        "network":      return 80_000.0;
        "resets":       return 200_000.0;
        default:        return 40_000.0;
      endcase
    endfunction


    task run_test(string name);
      case (name)
        "workload":    test_workload();
        "latency":     test_latency();
        "limits":      test_limits();
        "errors":      test_errors();
        "keys":        test_keys();
        "review":      test_review();
        "network":     test_network();
        "ring":        test_ring();
        "resets":      test_resets();
        "cases":       test_cases();
        "random":      test_random();
        "walk_rate":   test_walk_rate();
        "link_rate":   test_link_rate();
        default:       fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Whole run, ending in the verdict line
    task run();
      $display("test %s seed %0d clk %0.3f ns ring_clk %0.1f ns phase %0.3f ns", test_name, seed, clk_period,
               ring_period, ring_phase);
      fork
        begin
          #(watchdog_ns(test_name));
          fail($sformatf("watchdog: test %s still running", test_name));
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_none
      run_test(test_name);
      if (errors == 0) begin
        $display("accepted %0d requests, %0d responses, %0d dispatches, %0d flits out, %0d flits in",
                 accepted_total, responses_total, model.dispatches, router_received, router_sent);
        $display("BENCH PASS");
      end else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
