// Task manager coverage cases

package task_manager_coverage_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import task_manager_model_pkg::*;
  import task_manager_bench_pkg::*;

  // Send a COMPLETE flit home for every task migrated since a cycle
  task automatic complete_migrated(task_manager_bench bench, longint since);
    bit [4:0] home = bench.settings.cluster;
    foreach (bench.block_flits[i])
      if (bench.block_flits[i].cycle >= since && bench.block_flits[i].flit[63:60] == FLIT_TASK) begin
        bit [63:0] flit = bench.block_flits[i].flit;
        bench.router_queue.push_back(make_flit(FLIT_COMPLETE, flit[54:50], home, {34'b0, home, flit[10:0]}));
      end
  endtask

  function automatic int held_total(task_manager_bench bench);
    int total = 0;
    for (int k = 0; k < CORES; k++)
      total += bench.directed_held[k].size();
    return total;
  endfunction

  // Complete every task that the cores hold
  task automatic complete_held(task_manager_bench bench);
    for (int k = 0; k < CORES; k++)
      while (bench.directed_held[k].size() > 0) begin
        bit [15:0] held = bench.directed_held[k].pop_front();
        bench.send(k, complete_word(held[10:0], held[15:11]));
      end
    bench.drain(4000, "completing held tasks");
  endtask

  // TASK_HIGH flits from both neighbours before either TASK
  task automatic interleaved_high(task_manager_bench bench);
    bit [4:0] home = bench.settings.cluster;
    bench.note("TASK_HIGH from both neighbours, then their TASK flits in the other order");
    bench.router_queue.push_back(make_flit(FLIT_TASK_HIGH, 5'd4, home, 50'h05a));
    bench.router_queue.push_back(make_flit(FLIT_TASK_HIGH, 5'd6, home, 50'h0c3));
    bench.arrival_credits[6]--;
    bench.router_queue.push_back(make_flit(FLIT_TASK, 5'd6, home, {32'h1357_9bdf, 2'd2, 5'd6, 11'd320}));
    bench.arrival_credits[4]--;
    bench.router_queue.push_back(make_flit(FLIT_TASK, 5'd4, home, {32'h2468_ace0, 2'd1, 5'd4, 11'd321}));
    bench.cycles(30);
    bench.wait_dispatch(5'd6, 320);
    bench.wait_dispatch(5'd4, 321);

    // Fill both slots, then one more from each side in turn
    bench.router_queue.push_back(make_flit(FLIT_TASK_HIGH, 5'd6, home, 50'h011));
    bench.router_queue.push_back(make_flit(FLIT_TASK_HIGH, 5'd4, home, 50'h022));
    bench.arrival_credits[4]--;
    bench.router_queue.push_back(make_flit(FLIT_TASK, 5'd4, home, {32'h0000_1000, 2'd0, 5'd4, 11'd322}));
    bench.arrival_credits[6]--;
    bench.router_queue.push_back(make_flit(FLIT_TASK, 5'd6, home, {32'h0000_2000, 2'd3, 5'd6, 11'd323}));
    bench.cycles(30);
    bench.wait_dispatch(5'd4, 322);
    bench.wait_dispatch(5'd6, 323);
    complete_held(bench);
  endtask

  // Migrations started at 24 offsets against a dispatch on every core. The
  // two cores of each queue memory read on the same edge, so one read waits
  // a cycle, and a steal in that cycle finds the output register empty and
  // takes the oldest entry from the memory instead.
  task automatic steal_sweep(task_manager_bench bench);
    bit [4:0] home = bench.settings.cluster;
    bench.note("migrations against a dispatch on every core");
    for (int round = 0; round < 48; round++) begin
      longint since = bench.cycle;
      int offset = round / 2 - 16;
      int tasks = 32 + 8 * (2 + round % 2);
      int first = round % 2 ? 1000 : 600;

      // Use up every credit and queue two or three more tasks a core
      for (int i = 0; i < tasks; i++)
        bench.send(i % CORES, spawn_word(first + i, 0));
      bench.drain(4000, "spawning the steal round");
      bench.cycles(60);

      // Free one credit on every core on one edge, and send a DEPTH of 0 up to 16 cycles before or 7 after
      if (offset < 0) begin
        bench.router_queue.push_back(bench.depth_flit(round % 2 ? 5'd6 : 5'd4, 0));
        bench.cycles(-offset);
      end
      for (int k = 0; k < CORES; k++)
        if (bench.directed_held[k].size() > 0) begin
          bit [15:0] held = bench.directed_held[k].pop_front();
          bench.send(k, complete_word(held[10:0], held[15:11]));
        end
      if (offset >= 0) begin
        bench.cycles(offset);
        bench.router_queue.push_back(bench.depth_flit(round % 2 ? 5'd6 : 5'd4, 0));
      end
      bench.cycles(100);
      complete_migrated(bench, since);

      // Drain every queue
      for (int pass = 0; pass < 20 && (bench.model.ready_depth() > 0 || held_total(bench) > 0); pass++) begin
        complete_held(bench);
        bench.cycles(30);
      end
    end
  endtask

  // Network run
  task automatic network_cases(task_manager_bench bench);
    interleaved_high(bench);
    steal_sweep(bench);
  endtask

endpackage
