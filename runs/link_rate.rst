Sustained rate on layers linked while they run
==============================================

``test=link_rate`` builds a layered graph of 96 tasks a layer, four successors a task spread over the
banks, and links each layer only once every ``SPAWN`` of the next layer is answered. Each request goes to
the core with the fewest waiting, and a core sends a task's ``COMPLETE`` the cycle after its dispatch, or
once that task's own ``ADD_SUCCESSORS`` is answered. The test and its reading of the input are described
in the verification document (section "Runs"). The interface states no limit on the order in which cores
send their requests, so the goal is the same as the workload's: ``BANKS / 8`` dispatches and ``BANKS / 2``
decrements a cycle.

On the RTL of 50bd6f1 (the RTL of every layout since), the test fails at every bank count:

.. code-block:: text

   6 banks  FIGURE link_dispatches_per_cycle 0.623   FIGURE link_decrements_per_cycle 2.491
            FIGURE link_add_successors_cycles 23.0   FIGURE link_spawn_cycles 10.4   FIGURE link_complete_cycles 17.5
   7 banks  0.664 dispatches, 2.655 decrements a cycle
   8 banks  0.698 dispatches, 2.790 decrements a cycle

An independent count of the same input on the same RTL read 0.655 dispatches a cycle at 6 banks. The
test's own reading of two loose points (a spawned task counts as waiting for dispatch from the cycle its
``SPAWN`` is queued, and a core's waiting requests include the word it presents) gives 0.623; counting from
the answer gives 0.641. The difference was not found, and under every reading tried the test fails.

Where the ports wait
--------------------

Counters added to a copy of ``core_port`` and ``counter_bank`` (not committed) classified every cycle in
which a core offered a request and ``req_ready`` was low, over the whole 6-bank run (15,718 cycles after
the ports open):

.. list-table:: Port cycles, share of all cycles, lowest and highest of the eight ports
   :header-rows: 1

   * - Reason
     - RTL of 50bd6f1
     - With a second node grant
   * - ``req_ready`` low with a request offered
     - 58 to 68%
     - 47 to 67%
   * - a second ``ADD_SUCCESSORS`` waits for the link register
     - 30 to 34%
     - 19 to 20%
   * - every request slot reserved
     - 14 to 22%
     - 20 to 32%
   * - crossbar transport queue full
     - 5 to 12%
     - 4 to 14%
   * - request held behind a link to the same bank
     - 4 to 5%
     - 2 to 3%
   * - a dispatch waits for a credit
     - 31 to 55%
     - 27 to 49%

The banks took an operation in 67% of cycles (57% of those were walker decrements) and never refused one
that was offered. The six banks gave equal counts, since the graph loads them equally. So the node supply
holds a port's second link, the ports behind it stop taking ``COMPLETE`` words, and the cores keep their
dispatch credits. Once nodes come faster, the requests' time in the crossbar and the banks (19 to 24
cycles from acceptance to answer) fills the request slots instead. Where in the crossbar that time is
spent was not measured.

Attempts
--------

Each attempt is a patch in ``runs/patches`` against the RTL of 50bd6f1 and applies with ``git apply``.
All figures come from ``tb/run_all.sh`` (6 banks) and ``tb/run_banks.sh 8`` on a patched copy.

1. Two and three link registers a port (``link_registers.patch``, ``LINK_REGISTERS`` in the package).
   A port then holds up to that many ``ADD_SUCCESSORS`` waiting for nodes, oldest first. Requests for the
   bank of any of them must stay behind it, which the interface's ordering rule needs, and they block the
   input register more often.
2. A second node grant a cycle (``node_grant_second.patch``). The walker hands the next node of its
   pointer FIFO to a second port in the same cycle.
3. Eight request slots a port in place of six, with and without the second grant (``REQUEST_SLOTS``, and
   ``SLOTS`` in the bench model). ``test=limits`` then fails, because it checks six slots.

.. list-table:: Dispatches a cycle (goal 0.75 at 6 banks, 1 at 8)
   :header-rows: 1

   * - RTL
     - ``link_rate`` 6 banks
     - ``link_rate`` 8 banks
     - workload seed 1, 6 banks, window / core 0 held
     - held window, mean of seeds 1 to 8
     - workload 8 banks, window / held
   * - 50bd6f1
     - 0.623
     - 0.698
     - 0.768 / 0.756
     - 0.744
     - 0.976 / 0.794
   * - two link registers
     - 0.625
     - not run
     - 0.772 / 0.722
     - 0.730
     - not run
   * - second node grant
     - 0.653
     - 0.741
     - 0.774 / 0.742
     - 0.753
     - 0.985 / 0.923
   * - both
     - 0.638
     - 0.720
     - 0.779 / 0.744
     - not run
     - 0.975 / 0.913
   * - three link registers and the second grant
     - 0.638
     - not run
     - 0.775 / 0.770
     - 0.762
     - not run
   * - eight slots
     - 0.625
     - not run
     - 0.763 / 0.751
     - not run
     - not run
   * - eight slots and the second grant
     - 0.655
     - not run
     - 0.767 / 0.756
     - not run
     - not run

None of them reaches the goal on this input. The second node grant gains 5% at 6 banks and 6% at 8, and
it is not kept: the 6-bank goal is still missed by 13%, the sign-off's own run (``test=workload,seed=1``)
then misses its held window (0.742 against 0.75, although the mean over eight seeds rises), and the grant
adds a second round-robin pick on the path from the walker to every port's node register, which needs a
new layout. Link registers lose what the node supply gains, and more slots only lengthen each request's
wait. The miss is listed in ``signoff/pending`` as ``sustained_rate_linked_layers``, and the
specification states the rate that the block sustains on this traffic.

What was not checked: the crossbar's queues were not instrumented, and none of the patched copies was
synthesised, so their timing is unknown.

Mend along the whole path
-------------------------

From commit 00cf100 the test keeps up to 384 spawned tasks waiting for
dispatch and sends a held ``COMPLETE`` in the cycle after its link is
answered. On the RTL of 50bd6f1 it then gives 0.701 dispatches a cycle at
6 banks and 0.798 at 8. Counters in a copy of the RTL (not committed) over the
test's window found one wait behind another, from the ports through the banks
to the walker:

- The banks took an operation in 82% of cycles at 6 banks, against the 87.5%
  that the goal needs.
- The walker handed out one node a cycle, and ports wanted one in 71% of
  cycles, so a port's second ``ADD_SUCCESSORS`` held its input register and
  the ``COMPLETE`` behind it.
- A hand-off queue reported room only while it held at most one entry. The
  banks whose queues walk engine 1 drains reported none in 56 to 58% of
  cycles, against 13% for engine 0's banks, and passed over 65% of the
  ``ADD_SUCCESSORS`` and ``COMPLETE`` requests offered to them. Engine 0 went
  first for the last place of a decrement queue and for every node memory, so
  engine 1's start register waited for a slot in 30% of cycles (engine 0's in
  3%).
- A queue's next entry waited while a lane register held its last one, and a
  lane's append lost its memory to an engine read in 7% (lane 0) and 14%
  (lane 1) of cycles.
- The decrement queues of four refused a successor in 12 to 15% of cycles,
  and the walker's decrements were offered to their bank in 74 to 77% of
  cycles and taken in 47%.

The mend changes each of them in ``successor_walker`` and ``counter_bank``:

.. list-table:: Dispatches a cycle on ``test=link_rate``, each step added to the one above
   :header-rows: 1

   * - RTL
     - 6 banks
     - 8 banks
   * - 50bd6f1
     - 0.701
     - 0.798
   * - decrement queues of eight entries and two node grants a cycle, one to each half of the ports
     - 0.748
     - 0.861
   * - hand-off room kept only for a request in the bank's data cycle, and the engines taking turns at the last place of a decrement queue
     - not run
     - 0.880
   * - the engines and the lane writes taking turns at the node memories, and a queue's head moving into the free lane register of its kind
     - 0.778
     - 0.909
   * - the lane writes ahead of the engine reads at the node memories
     - 0.772
     - 0.951

Moving a queue's head into the free register of its kind gained nothing on its
own (0.876 at 8 banks against 0.880), but with the memory order it is worth
0.030 at 8 banks: the same RTL with the old rule gives 0.921. A second start
register in each lane, tried from the other register after a cycle in which
the engine did not start, gave 0.969 at 8 banks and 0.778 at 6, and was not
kept, because it adds a multiplexer on the node memories' address path for
2%.

.. code-block:: text

   6 banks  FIGURE link_dispatches_per_cycle 0.772   FIGURE link_decrements_per_cycle 3.089
            FIGURE link_add_successors_cycles 21.6   FIGURE link_spawn_cycles 9.6   FIGURE link_complete_cycles 17.9
   8 banks  FIGURE link_dispatches_per_cycle 0.951   FIGURE link_decrements_per_cycle 3.806

.. list-table:: Figures before and after
   :header-rows: 1

   * - Run
     - 50bd6f1
     - After the mend
   * - ``test=link_rate``, 6 / 7 / 8 banks
     - 0.701 / not run / 0.798
     - 0.772 / 0.847 / 0.951
   * - workload seed 1, 6 banks, window / core 0 held
     - 0.768 / 0.756
     - 0.839 / 0.795
   * - held window, seeds 3 and 5
     - 0.738, 0.721
     - 0.804, 0.797
   * - workload 7 banks, window / held
     - 0.887 / 0.816
     - 0.959 / 0.918
   * - workload 8 banks, window / held
     - 0.976 / 0.794
     - 1.001 / 0.987
   * - ``test=walk_rate``, 6 / 8 banks
     - 0.984 / 1.000
     - 0.996 / 1.000
   * - ``test=latency``
     - 6 cycles
     - 6 cycles
   * - ``make coverage``, lines / branches
     - 99.513% / 98.199%
     - 99.513% / 98.393%
   * - ``make mutants``, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The test passes at 6 banks and misses at 7 and 8. At 8 banks the banks take
an operation in 83% of cycles, against the 87.5% that the goal needs. The
walker binds: each lane's start register is full in 87% of cycles, and the
start in it waits for its node memory, which a lane write takes first, in 25%
of cycles, and for an engine slot in 11%. The hand-off queues have no room in
about 40% of bank-cycles, so the banks pass over 50% of the ``ADD_SUCCESSORS``
and ``COMPLETE`` requests offered to them, and the walker's decrements are
offered in about 80% of cycles and taken in 48%.

``tb/run_all.sh`` passes 14 of 14, ``make test THREADS=2`` passes, and
``make model`` passes 5 of 5 with the bank pipeline model's new rule. The new
survivor of the mutants check, number 106, changes which free list a
written-back node joins and shows at no port (``mutant_106`` in
``signoff/pending``).

Area, from a generic Yosys synthesis of the changed units at 6 banks: the
walker goes from 3,190 to 3,371 flops and from 19,012 to 20,759 cells. The
decrement queues add 192 entry flops and their insert multiplexers, and the
lane rule removes 30 flops. The bank is unchanged (385 flops, 1,338 and
1,326 cells). Neither the timing of the changed paths nor a layout of this
RTL has been run.

Two start registers a lane, tried and not kept
----------------------------------------------

Counters in a copy of the RTL (not committed) over the test's window at 8 banks found the lanes binding. Each
lane's start register held a start in 87% of cycles and passed one to its engine in 48%; a start that stayed
had lost its node memory in 25% of cycles (19% to a lane write) or found its engine unable to start a node in
14%. The head of each hand-off queue was a start waiting for that register in 45 to 48% of cycles, so the
queues had no room in 35 to 44% of them. With a second start register the memory waits fell to 18% and the
engines bound instead: a full decrement queue refused a push in 38% of an engine's cycles.

``runs/patches/walker_two_starts.patch`` (against the RTL of 4d4ee49) gives each lane two start registers,
the engine taking the older start unless a lane write wants its memory and the other start's memory is free,
and decrement queues of sixteen entries:

.. list-table:: Figures of the RTL of 4d4ee49 and of the patch
   :header-rows: 1

   * - Run
     - 4d4ee49
     - with the patch
   * - ``test=link_rate``, 6 / 7 / 8 banks
     - 0.772 / 0.847 / 0.951
     - 0.797 / 0.925 / 1.000
   * - workload seed 1, 6 banks, window / core 0 held
     - 0.839 / 0.795
     - 0.851 / 0.831
   * - held window at 6 banks, seeds 1 to 8
     - 0.795 0.795 0.804 0.795 0.797 0.797 0.795 0.785
     - 0.831 0.831 0.793 0.831 0.829 0.829 0.831 0.791
   * - workload 7 banks, window / held
     - 0.959 / 0.918
     - 0.995 / 0.968
   * - workload 8 banks, window / held
     - 1.001 / 0.987
     - 1.002 / 0.977
   * - ``test=walk_rate``, 6 / 8 banks
     - 0.996 / 1.000
     - 1.000 / 1.000
   * - ``test=latency``
     - 6 cycles
     - 6 cycles
   * - ``make coverage``, lines / branches
     - 99.513% / 98.393%
     - 99.515% / 98.495%
   * - ``make mutants THREADS=2``, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The patch meets the link rate at every bank count, but three figures fall: the held window at 8 banks (0.987
to 0.977), seed 3's held window at 6 banks (0.804 to 0.793) and the mutants caught (a new survivor changes
only which of two waiting starts goes first). Over the 1,000 held cycles at 8 banks the dispatch unit writes
a task in every cycle with both RTLs and the seven other cores wait for a credit in about 71% of cycles, so
that window sits at the dispatch side's limit and moves by about ten dispatches with the order of the walks.
The walker's area also grows from 3,201 to 3,619 um2 (the unit alone, mapped to the slow LVT Liberty, no
wires), 0.9% of the L, and its worst slack on that mapping from +91.5 to +30.8 ps.

Variants, each on a copy of the RTL, at 8 banks:

========================================================  ===============  ===========================
variant                                                   held, seed 1     ``link_rate`` (12,000 cycles)
========================================================  ===============  ===========================
decrement queues of 16 alone                              0.987            0.977
second start register alone                               0.985            0.980
second start, queues of 12 (7 banks: 0.898)               0.984            1.000
second start, queues of 14                                0.982            1.000
second start, the older start always first                0.986            11,999 dispatches, fails
second start, older first, queues of 18                   0.984            1.000
hand-off queues of eight entries                          0.965            0.990
six engine slots                                          0.973            0.942
========================================================  ===============  ===========================

None keeps every figure of 4d4ee49 and meets the goal, so the RTL is unchanged and
``sustained_rate_linked_layers`` stays listed. No variant was synthesised with the flow or laid out, and
``make model`` was not run on any of them.
