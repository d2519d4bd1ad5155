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
