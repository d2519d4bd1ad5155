RTL freeze and the derived outline
==================================

Declaration
-----------

The RTL is frozen at the content of commit faaf1e7: every file under ``rtl/`` is as that commit left it.
From here on an RTL change needs a reason from a report, a review finding or a failing test, and each such
change is recorded in this folder with its reason.

What the last RTL changes were
------------------------------

The changes that the reports of the first full pass called for and that went in before the freeze:

- ready tasks that meet a full ready FIFO are flagged in their record and queued later by a record scan;
  a core that leaves a response waiting 16 cycles is skipped (review case R-1, bench ``test=review``);
- migrated tasks take an arrival credit at the neighbour, and grants owed to another cluster wait in the
  key's directory entry (review cases R-3 and R-7, bench ``test=network``);
- the reset synchroniser's second stage is copied for each unit (placement record "Placement with a reset
  copy for each unit": the synchronised reset was the worst placed path);
- the directory's written-back entry is declared before its first use, which the synthesis front end
  requires.

What the freeze leaves open in the RTL
--------------------------------------

These are reported misses that no RTL change has answered. They stay listed in ``signoff/pending``:

- setup at the slow corner: the crossbar's arbitration loop from the key directory's ``fwd_valid`` and
  ``stage`` (``hold_forward``) through the grant back into the directory's ``stage`` and the queues'
  ``offer`` registers, and into the crossbar's clock gate enables. Registering ``hold_forward`` from the
  directory's next state does not shorten the loop, since that next state depends on the crossbar's grant
  in the same cycle; the loop would need another pipeline stage between the crossbar and the directory.
- the four-state check: synthesis folds the reset of the banks' sweep counter into logic that is 0 only in
  two-valued simulation (a flow matter, not an RTL one).

Outline
-------

The floorplan stage of flow run ``build/flowE`` (this RTL) reports::

    flow: synthesised area 21102 um2, 47.0% of this L, filling an L of height 164.1 um to 47%

The L covers five sixths of its 2:1 box, so its area is 5/3 of the height squared and the height at 47% is
``sqrt(3 * 21102 / (5 * 0.47))`` = 164.13 um. Rounded up to whole rows of 0.27 um this is 608 rows:

=============================  =====================
figure                         value
=============================  =====================
height                         164.16 um
width                          328.32 um
notch                          x from 218.88 um, y from 82.08 um (a third of the width, half the height)
bounding box (die_area_um2)    53,897.0 um2
area of the L                  44,914.2 um2
cells and macros at synthesis  21,102 um2, 47.0% of the L
=============================  =====================

``flow/outline.tcl`` sets this height. Before the freeze the outline was 161.46 um tall, derived from the
earlier 6-bank netlist (20,422 um2).

Changes after the freeze
------------------------

Commit 53b62e0 changes ``rtl/reset_sync.sv``. Reason: the sign-off's crossings check on flow run
``build/flowK`` failed because the reset synchroniser's first stage fed the 20 second-stage copies, one for
each unit, where a synchroniser's first stage must feed one flip-flop of its own; such copies can also
resolve a late first stage in different cycles, so that units leave reset apart. The synchroniser now has
two stages, the first feeding only the second, and with more than one copy a third rank of one flop for
each unit samples the settled second stage. ``rst_n`` is released on the third ``clk`` edge instead of the
second; ``ring_rst_n``, with one copy, keeps two stages. The specification's reset section and the
interface's release timing say so.

What was run on it (commit 53b62e0): all 11 bench runs pass with the same figures (3.194 decrements and
0.798 dispatches a cycle, decrement latency 6 cycles); ``make test`` passes lock, design and bench;
coverage 99.526% of lines and 98.158% of branches; mutants 28 of 30 and 18 of 20 in control, as before.
Synthesis of it (flow run of ``make signoff`` at commit 53b62e0) keeps the 20 copies and reports 21,145 um2
of cells and macros, 47.1% of the L, so the outline stays as derived above.

The failure of ``test=resets`` from an all-ones start (``+verilator+rand+reset+1``) on the RTL of commit
53b62e0 was traced to the testbench, and the RTL is not changed for it. Its random traffic queued a ``GRANT``
flit, which is one decrement of a task, and held that task back from other requests for 120 cycles from the
moment it queued the flit. After ``rst_n`` alone the flit was queued in cycle 84,320, while the block was
still sweeping, and it could enter only when the block gave its first receive credit in cycle 84,571. The
task's hold had expired by then, so core 3 sent ``SPAWN`` of the same task (0/218, count 1) two cycles
after the flit. The core's path to the bank is shorter than the network's, so the block spawned the task
and then took the grant as its decrement and dispatched it, which is correct. The model had already taken
the grant as a decrement of a free task and so expected no dispatch. The trace (``+trace=218``, with the queueing line that this
change adds) shows the sequence::

    TRACE [84320] network queues 54800000000000da
    [84570] ports open 260 cycles after rst_n
    TRACE [84571] flit in 54800000000000da
    TRACE [84573] core 3 request 10000000100010da
    TRACE [84586] core 3 response f4000041b40000da

The release rank only moves the reset's release one cycle later, which changes the random interleaving
after the reset. With the earlier testbench, the same start with the two-stage synchroniser of commit
faaf1e7 fails too under bench seed 11 (``+seed=11``, a dispatch in the credit check that the model did not
expect), and with the corrected testbench both synchronisers pass bench seeds 1 to 24 from the all-ones
start. The rank is therefore not the cause and is kept.

A sweep of bench seeds from the all-ones start found four more races of the same kind, each of them a
request that the testbench sent while an earlier operation on the same task was still on its way. The
testbench now makes these changes:

- A network flit of the random traffic holds the task and the key set that it touches from the cycle it
  is queued until 120 cycles after the block takes it (the failure above).
- No migrated task is sent while a task of the same ID waits in the model's queues, since the model
  can't tell the two apart (seed 16 dispatched two tasks 10/132 in the other order).
- Completing the held tasks waits for the walks of their successor lists, 120 cycles and two a
  successor, and completes what is dispatched meanwhile. A burst of completions before the last
  traffic phase had left walker decrements that reached a task after its next ``SPAWN`` (seed 16, task
  0/102), and the credit check after a reset had started with a task still held (seed 10).
- Completing the held tasks sends one ``COMPLETE`` a task in each round. A core's held list was kept
  across ``rst_n``, so two cores could hold one ID, and their two ``COMPLETE`` requests met at the bank in
  either order (seed 16 with the synchroniser of faaf1e7, task 0/196).
- Power-up raises both reset pins for 1 ps before it asserts them. With ``rst_n`` low from time zero,
  simulation cleared no asynchronously reset flop, since it acts only on a falling edge, and random starts
  under Verilator seeds 1, 2, 3 and 5 failed in the first two cycles (a response, or an assertion in
  ``rtl/migration.sv``, before the reset had acted).

========================================================  =========================  ===========
``test=resets`` unless named                              before (53b62e0)           after
========================================================  =========================  ===========
all ones (``+verilator+rand+reset+1``)                    FAIL, 10 errors            PASS
all zeros (``+verilator+rand+reset+0``)                   PASS                       PASS
random, Verilator seed 7 (the bench's run)                PASS                       PASS
random, Verilator seeds 1, 2, 3, 5                        FAIL in cycles 1 to 2      PASS
random, Verilator seed 4                                  FAIL, as all ones          PASS
bench seeds 1 to 24 from all ones, all zeros, random      not run                    PASS
``test=random``, bench seeds 1 to 12, from all ones       not run                    PASS
========================================================  =========================  ===========

In the sweep the random start of bench seed N used Verilator seed N. The bench's run set gains the
all-ones start of ``test=resets``. The all-zeros start is not a run of its
own, because the sign-off allows at most twelve runs, and every run without a start plusarg already starts
from zeros. The gate-level runs of the sign-off (``gatesim``) were not repeated with the corrected
testbench.
