Function faults after commit fe9c448
====================================

Four faults were found in the RTL of commit fe9c448 after its layout. Each got a case in the testbench that
fails on that RTL, then a mend, and all of them go into one RTL change and one new layout. The lines below
are from ``build/tb/obj/Vtask_manager_tb +test=NAME +period_ns=1.176`` at 6 banks unless they name another
bank count.

Owed remote grant lost by a second RELEASE
------------------------------------------

A grant to a task of another cluster stays in the directory entry as its holder, with the owed bit set, until
the owed-grant scan sends its flit. A ``RELEASE`` that met the entry in that time treated the owed holder as
an ordinary one: the pop wrote the next waiter over it, and the clear of an entry allocated for a remote
``ACQUIRE`` freed it. Both core requests and ``RELEASE`` flits took these paths. Now such a ``RELEASE`` is
answered ``DONE`` and marks the entry released (bit 62 of the entry, reserved before). It takes effect when
the grant leaves the entry, by freeing the entry or popping the next waiter. A further ``RELEASE`` in that
time is answered ``ERR_NOT_HELD``. The mend is commit eadd84f, and ``test=keys`` case ``case_owed_grants``
covers the report's input, releases 0 to 6 cycles after a remote ``ACQUIRE`` flit, and grants held for a
credit.

.. code-block:: text

   fe9c448  BENCH FAIL ... cycle 2071: RELEASEs 4 cycles apart, both waiters of cluster 9: 0 GRANT flits for task 9/81 within 600 cycles, expected 1
   fe9c448  BENCH FAIL ... cycle 3377: RELEASE 2 cycles after the ACQUIRE flit, answered DONE: 0 GRANT flits for task 9/102 within 200 cycles, expected 1
   fe9c448  BENCH FAIL 24 errors
   eadd84f  [1510] RELEASEs 4 cycles apart, both waiters of cluster 9: one GRANT flit for each of 2 tasks
   eadd84f  BENCH PASS

A ``RELEASE`` that waits on an unsent remote grant also holds back the next waiter, local ones included,
until a transmit credit lets the grant leave. The reference model applies a ``RELEASE`` at once, so the case
checks those outcomes with requests that the model does not predict. The Murphi models let only a holder
release, so this path is not model-checked.

Returned errors of a core that takes no words
---------------------------------------------

Migration had one answer register for all eight cores. An ``ERROR`` flit left the receive buffer only while
that register was free, and the register emptied only when the named port had a free dispatch entry, so one
core that held ``rsp_ready`` low held the receive buffer, every flit behind its head and every receive credit.
Now an ``ERROR`` flit leaves the receive buffer when it reaches the head, and each port keeps up to six
returned errors (one per request slot, since a core that takes no words has at most that many forwards
accepted) ahead of its dispatches. A seventh is dropped and sets status bit 5. Commits 8e409dc and 8d2a617;
``test=network`` has the report's two inputs and a sweep in which each core in turn holds while its forwards
are refused.

.. code-block:: text

   fe9c448  BENCH FAIL ... cycle 4923: GRANT flit behind four ERROR flits for held core 3: 0 flits unsent and 2 of 4 receive credits back after 40 cycles
   fe9c448  BENCH FAIL ... cycle 5157: ERR_STATE for core 5 while core 0 holds rsp_ready low: core 5 got no error within 8 cycles of the ERROR flit
   8d2a617  [4888] GRANT flit behind four ERROR flits for held core 3: every flit taken and every receive credit back within 5 cycles
   8d2a617  [5030] ERR_STATE for core 5 while core 0 holds rsp_ready low: core 5 got 38000000000092a8 6 cycles after the ERROR flit

Errors of forwards whose ``FORWARDED`` the core took earlier share the same places and have no bound, as on
the home side. The reference model keeps every returned error, so the drop is checked by hand in the case.

Forwards of the higher-numbered cores starved
---------------------------------------------

Each crossbar target took the lowest request above its last winner. While a forward waited in the directory,
the directory target passed over forwards, the network requester won meanwhile and the pointer moved above
it, so the lowest core with a forward always won afterwards. Every target now grants the requester that it
granted least recently, with the order kept in flops (one bit per pair of requesters), and a held request
keeps its place. The walker's decrement and the record scan share a bank's port in the same way. Commit
e084c73. While a request is offered, its target grants others at most 11 times at a bank and 9 times at the
directory; ``make crossbar-turns`` checks those bounds over 200,000 random cycles, and ``make
crossbar-waits-bad`` shows the crossbar of fe9c448 breaking them (102 grants to others at a bank, 34 at the
directory).

.. code-block:: text

   fe9c448  COMPLETEs forwarded for cores 0 to 7 after cycle 300 of the case: 141 65 42 22 11 5 1 0
   fe9c448  BENCH FAIL ... core 7's forwarded COMPLETE not answered within 2100 cycles
   e084c73  core 7's forwarded COMPLETE answered after 9 cycles, its RELEASE after 10 and its DECREMENT after 6

The crossbar alone, synthesised to ASAP7 LVT and timed at SS without wires, went from 14 to 13 gates on the
``first`` registers and from 13 to 10 on the ``offer`` registers. The order bits add 366 flops.

The sustained rate with links sent at once
------------------------------------------

The workload now sends each task's ``ADD_SUCCESSORS`` as soon as its successors' ``SPAWN`` requests are
answered, with no other limit (commit 16aa9cf). It used to present at most three at a time. The rate mends,
in the order they were made:

1. A port kept an ``ADD_SUCCESSORS`` in its input register until the walker granted it a node, one port a
   cycle, so every request behind it waited. It now waits in a link register of its own (commit d97642d).
2. The walker wrote back at most one recycled node a cycle, so its pool stayed above the read limit and
   walking ran at the spill's rate. It now has two spill registers, one for each free list (commit 39edc2c).
   ``test=walk_rate``, a graph linked before it is released, gives 0.975 dispatches a cycle at 8 banks on
   fe9c448 and 1.000 after.
3. Two link registers a port: no gain (6 banks 0.791 and 0.723 with core 0 held; 8 banks 0.971 to 0.977).
   Not kept.
4. Two link registers and a second node grant a cycle: 8 banks 0.993 to 1.001, 6 banks 0.781 to 0.787 and
   0.736 to 0.752 with core 0 held. Not kept, since the 6-bank figure did not move.
5. Six request slots a port in place of four (commits d3f39a4 and 18249d8). With four, the ports had all
   slots reserved in 61% of the window's cycles, and a request took 12.0 cycles on average.

.. list-table:: Dispatches a cycle in ``test=workload,seed=1`` (goal ``BANKS / 8``)
   :header-rows: 1

   * - RTL
     - 6 banks, window
     - 6 banks, core 0 held
     - 7 banks, window / held
     - 8 banks, window / held
   * - fe9c448, links held back (old workload)
     - 0.798
     - pass
     - not run
     - 0.998
   * - fe9c448, links at once
     - 0.798
     - 0.703
     - 0.845 / 0.758
     - 0.843 / 0.772
   * - link register
     - 0.785
     - 0.741
     - 0.927 / 0.759
     - 0.974 / 0.760
   * - all four mends and the two spill registers, four slots (67ccc08)
     - 0.795
     - 0.721
     - 0.924 / 0.770
     - 0.965 / 0.817
   * - six slots (50bd6f1)
     - 0.768
     - 0.756
     - 0.887 / 0.816
     - 0.976 / 0.794

With six slots the sign-off's run passes, but the window in which core 0 holds ``rsp_ready`` low is close to
its goal: seeds 1 to 5 give 0.756, 0.756, 0.738, 0.756 and 0.721, so seeds 3 and 5 fail. With four slots they
gave 0.721, 0.721, 0.733, 0.721 and 0.736. At 7 and 8 banks the goals are missed (``make bench-banks``).
Counters added to a copy of the RTL (not committed) show what binds now: a task costs seven bank operations,
so 0.75 dispatches a cycle at 6 banks needs the banks busy 87.5% of the time, and they were busy 89.7% of the
window and 89.9% of the held window with six slots (92.8% and 85.8% with four). The extra slots mostly add
requests waiting in the crossbar's queues, which took the mean request latency from 12.0 to 17.9 cycles.
The 8-bank case was not instrumented. These misses are listed in ``signoff/pending``.

Six slots cost about 2,090 flops over the eight ports (two response entries, two error places, order bits
and slot bits), 47 in the crossbar, and one more bit in the slot field of the request and response formats.
Generic synthesis of one port went from 801 to 1,062 flops and from 6,546 to 9,280 cells, with no longer
logic path at any port output.

Checks on the merged RTL
------------------------

At commit 50bd6f1 (each figure from the worker's branch as merged, and ``tb/run_all.sh`` on the merge): every
run of ``tb/run_all.sh`` passes at 6 banks, ``test=latency`` gives 6 cycles, ``make coverage`` 99.513% of
lines and 98.199% of branches, ``make mutants`` 28 of 30 (one proved equivalent) and 19 of 20, and ``make
crossbar-turns``, ``make crossbar-cosim`` and ``make network-node-proof`` pass. Mutant 16 (bit 13 of port 1's
response data from the targets stuck at 0) survives in this draw and was not examined. No gate-level
simulation or layout of the merged RTL is part of this record.
