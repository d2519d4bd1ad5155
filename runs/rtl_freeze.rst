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


Commit ab80711 changes ``rtl/tm_pkg.sv``, ``rtl/key_directory.sv``, ``rtl/migration.sv``,
``rtl/core_port.sv``, ``rtl/counter_bank.sv`` and ``rtl/task_manager.sv``. Reason: the bench cases of commit
4562913 fail on the RTL of commit 8847a93. A forwarded ``ACQUIRE`` that its home answers ``ERR_SET_FULL`` or
``ERR_NO_NODE``, and a forwarded ``COMPLETE`` of a task that is not ready at its home, were answered
``FORWARDED`` at the requesting cluster and never again, so the requesting task waited for ever (review case
R-8, protocol models finding 3). The home now returns an ``ERROR`` flit to the requesting cluster, which answers
the requesting core with the error in a dispatch entry of its port. Forwarded ``ACQUIRE`` and ``COMPLETE`` flits
carry the requesting core (in the ``ACQUIRE`` in place of key bits 12:8, which the home rebuilds), the directory
keeps the requester with a request and a list operation, migration holds one received ``COMPLETE`` at a time in
the banks, and each bank reports how a ``COMPLETE`` from the network ended (two new outputs of
``counter_bank``). An ``ERROR`` is a reply on the credit kept for ``GRANT`` and waits at the home in one of two
registers, so receiving never waits for sending. A third error while both wait is dropped and sets the credit
error bit.

The cases fail on the RTL of 8847a93 as follows. For ``test=errors`` this is the run of the whole suite. For
``test=network`` the earlier cases of that run fail first on the new flit format and stop the run, so the record
is of a copy of the suite in which ``test=network`` runs the new cases first::

    BENCH FAIL 3108168 cycle 2643: ERR_NO_NODE at home: no ERROR flit to cluster 9 within 32 cycles of the request flit
    BENCH FAIL 511560 cycle 435: ERR_SET_FULL at home: no ERROR flit to cluster 9 within 32 cycles of the request flit
    BENCH FAIL 1076040 cycle 915: ERR_STATE at home: no ERROR flit to cluster 9 within 32 cycles of the request flit
    BENCH FAIL 2046240 cycle 1740: ERR_SET_FULL returned: core 2 got no error within 8 cycles of the ERROR flit
    BENCH FAIL 2546040 cycle 2165: ERR_NO_NODE returned: core 6 got no error within 8 cycles of the ERROR flit
    BENCH FAIL 3036432 cycle 2582: ERR_STATE returned: core 4 got no error within 8 cycles of the ERROR flit

On commit ab80711 the same cases pass::

    [2626] ERR_NO_NODE at home: ERROR flit to cluster 9 sent 15 cycles after the request flit
    [35059] ERR_SET_FULL at home: ERROR flit to cluster 9 sent 11 cycles after the request flit
    [35116] ERR_STATE at home: ERROR flit to cluster 9 sent 9 cycles after the request flit
    [35138] ERR_SET_FULL returned: core 2 got 5a0000284900526c 5 cycles after the ERROR flit
    [35160] ERR_NO_NODE returned: core 6 got 590000284900526d 5 cycles after the ERROR flit
    [35174] ERR_STATE returned: core 4 got 380000000000926e 5 cycles after the ERROR flit

Commit 25c7d62 adds the dropped error to ``test=errors`` (three ``ERROR`` flits for four refusals, STATUS
``0xac``). With the credit error bit left out of the RTL that case fails with "STATUS after a dropped returned
error reads 0000008c, expected 000000ac".

What was run on it (commit 25c7d62 for the bench): all 11 bench runs pass, with the same figures as before
(3.194 decrements and 0.798 dispatches a cycle, decrement latency 6 cycles). ``make test THREADS=2`` in a clean checkout of
commit 02175aa passes lock (2 of 2 items), design (14 of 14) and bench (15 of 15). ``MODEL_THREADS=2 make model`` passes 5 of 5 checks
(protocol models document, Results). Synthesis and floorplan of commit ab80711 (``make synth floorplan
FLOW_DIR=build/flow_err``) give these figures:

====================================  ====================  ====================
figure                                53b62e0 (flowM)       ab80711
====================================  ====================  ====================
cells at synthesis                    91,200                93,330
cells and macros (floorplan report)   21,145 um2, 47.1%     21,425 um2, 47.7%
====================================  ====================  ====================

A synthesis of 8847a93 (same RTL as 53b62e0) in a separate checkout gave the same 91,200 cells and these unit
counts, against ab80711's. The crossbar and walker are unchanged, so their differences show how much the
counts move from one synthesis to the next.

================  =======  =======  ======
unit              8847a93  ab80711  change
================  =======  =======  ======
core_port (8)     21,145   22,195   +1,050
migration         2,739    3,683    +944
key_directory     5,220    5,429    +209
counter_bank (6)  20,345   20,638   +293
other             2,136    2,429    +293
crossbar          10,990   10,534   -456
successor_walker  17,992   17,854   -138
================  =======  =======  ======

The floorplan stage of ab80711 reports "synthesised area 21425 um2, 47.7% of this L, filling an L of height
165.4 um to 47%". The outline stays at 164.16 um, since it never grows, so the L starts 0.7 points fuller than
derived. Coverage, mutants, the gate-level runs, timing and the later flow stages were not run on it.

Commit 0250d4c changes ``rtl/successor_walker.sv``. Reason: the mutants check could not take the walker
into its draw, and the sign-off configuration kept it out with a ``[[mutants.keep]]`` row. The walker's
node insert, ``list_word[16*list_fill +: 16] <= list_waiter``, comes out of Yosys as a part-select with a
negative signed base, which Verilator reads as base 0. A four-line module with the same insert
(``word[16*fill +: 16] <= value``) shows it when it is passed through ``read_slang; proc; opt; bwmuxmap;
write_verilog`` (Yosys 0.69) and simulated after writing 1111, 2222 and 3333 with fill 0, 1 and 2:

=====================================  ======================
reader                                 word after the writes
=====================================  ======================
Verilator 5.046 on the RTL             0000333322221111
Verilator 5.046 on the written file    0000000000001111
Icarus on the written file             xxxx333322221111
=====================================  ======================

The written file holds ``assign _02_ = _15_[$signed(_00_) +: 64]`` with ``_00_`` equal to -16 times fill.
The insert is now a case on ``list_fill`` that writes one 16-bit slice in each arm. Through the same path
Verilator then gives 0000333322221111, and commit 34760cd removes the keep row.

Commit 678930c changes ``rtl/counter_bank.sv``, ``flow/synth.tcl`` and ``flow/reset_enable_map.v``.
Reason: the own four-state check on flow run ``build/flowM`` failed with 2,619 unknown control outputs, and
``req_ready`` never rose, because ``sweep_word[0]`` of banks 0, 2 and 4 stayed unknown through reset. In
that netlist the bit's next state is ``OA21(QN, a, NAND2(QN, b))``, that is (QN + a)(QN b)', with a = 0
and b = 1 during reset, so it reduces to QN QN', which is 0 in two-valued simulation and unknown in
four-state simulation. The sweep word now counts with no hold and is cleared whenever no sweep runs (it
was held at 127 after the sweep, a value that nothing reads). It also carries the attribute
``reset_gate``. Synthesis moves the mark to the word's registers and maps each marked register with a
synchronous reset to a plain flop behind an AND2x2 (OR2x2 for a set) on its D pin. The gate is a cell
of its own during logic mapping, so ABC cannot fold the reset into the register's feedback.

What was run on it:

- ``bash tb/run_all.sh``: all 11 runs pass, and ``make test THREADS=2`` passes design and bench with the
  same figures (3.194 decrements and 0.798 dispatches a cycle, decrement latency 6 cycles).
- ``make synth FLOW_DIR=build/flow FLOW_THREADS=2``: 42 kept gates (6 banks of 7 bits), 91,562 cells and
  20,997.4 um2, against 91,200 cells and 20,977.4 um2 for ``build/flowM``. The 42 gates add about 4 um2,
  and the rest of the difference comes from logic mapping.
- ``make floorplan`` and then ``make four-state CHECK_DB=build/flow/2_floorplan.odb``. The netlist is
  written from the unplaced database without trouble. The check is unchanged.

================================  ===================================  ===================================
figure                            ``build/flowM``, routed              this branch, floorplan
================================  ===================================  ===================================
flops unknown as ``rst_n`` rises  4,864 of 17,563                      4,850 of 17,563
sweep word bits unknown           3                                    0
``req_ready`` on every core       never high                           high from cycle 260
unknown control outputs           2,619, the first 260 cycles after    1,362, the first 262 cycles after
                                  reset                                reset
verdict                           FOUR-STATE FAIL                      FOUR-STATE FAIL
================================  ===================================  ===================================

The check still fails. Once the sweeps end, ``mgmt_rx_credit`` turns unknown at cycle 262 and
``rsp_valid`` of every core at cycle 265. Among the flops with a synchronous reset that are unknown as
``rst_n`` rises are ``u_migration.credit_owed[0]``, ``u_migration.wait_count[0]`` and
``u_directory.search_group[0]``, counters with a reset and a hold like the sweep word was.
``credit_owed`` drives ``mgmt_rx_credit``. A trial synthesis of copies of the RTL with ``reset_gate``
also on these three signals (not committed, flow folder ``build/flow_trial``) kept 54 gates, had
20,986.4 um2 of cells and macros, and passed the check from its floorplan:

.. code-block:: text

   four-state: 400 clk cycles after rst_n, 0 unknown outputs so far
   four-state: every req_ready high from cycle 260 after rst_n
   four-state: unknown data bits at the end: rsp_data 0, mgmt_tx_data 0, ring_out_data 0, scan_out 0
   FOUR-STATE PASS

The marks in ``rtl/migration.sv`` and ``rtl/key_directory.sv`` are not part of this change. Until they
are added, the four-state check stays a listed miss. The check has not been run on a placed or routed
database of this branch.

Mutants with the walker in the draw, from ``signoff run signoff/task_manager.toml -j 2 --only mutants
--out build/signoff/mutants -v``:

===================================  =====================  ===================  ==================
run                                  all (bar 26 of 30)     control (bar 14/20)  walker mutants
===================================  =====================  ===================  ==================
at commit 34760cd                    28 of 30 caught        18 of 20 caught      6 drawn, 6 caught
at commit 3d2320b (new ring case)    29 of 30 caught        18 of 20 caught      6 drawn, 6 caught
===================================  =====================  ===================  ==================

No run failed with no mutant on, so the walker that Yosys writes now passes every bench run in Verilator.
Commit 3d2320b adds a case to the ring run for survivor 9 (``config_turn`` taking only odd values after a
pick, ``rtl/config_ring.sv`` line 236). The case rewrites the other registers with their own values on every
packet and writes DESC_BASE_HI among them. Each crossing takes about 35 ns, longer than a 30 ns packet,
so several registers are dirty at each pick. With the faulty turn DESC_BASE_HI never gets its turn while
the writes go on, and a dispatch shows the old descriptor (``dispatch of task 5/96 has descriptor
1220007830, expected 4820007830`` on a copy of the RTL with the fault written in). The mutants run at
3d2320b confirms that the ring run catches it.

The other three survivors change no output, and no test can catch them. The check's proof did not
finish on them, so they stay survivors:

- 7, bit 9 of the constant node field in the migration unit's ``bank_next``: the unit sends only
  DECREMENT and COMPLETE to the banks, and a bank reads the node field only for ADD_SUCCESSORS.
- 92, ``node_taken`` of port 3 loaded in every cycle: an ADD_SUCCESSORS is forwarded in the cycle after its
  node grant, while ``node_taken`` still holds the granted node. A core has 4 slots and its crossbar input
  queue 4 entries, so the queue is never full while the core holds a request of its own.
- 95, ``dispatch_total`` written in every cycle: with ``dispatch_step`` at 0 the sum equals the total.

Coverage and the gate-level runs were not repeated for these commits.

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

Commit 29d1c0a changes ``rtl/crossbar.sv``. Reason: a clean checkout of commit 32736cd, built by
``make signoff FLOW_THREADS=12 THREADS=8`` on another machine of 15 cores, ended ``SIGNOFF FAIL`` on
``setup/func/SS: -0.00348 ns`` from ``u_crossbar.g_queue[2].g_slots.kind[8]`` to
``u_crossbar.g_queue[4].g_slots.offer[1]``. Its placement and tree matched ``build/flowY``, but its routed
setup at SS before the ECO was -37 ps against -13 ps on ``build/flowY``, and the path, about 20 cells deep,
was SLVT along its whole length, so the ECO had nothing left to swap. On ``build/flowY`` the same family
(``g_queue[0].kind[11]`` to ``g_queue[3].first[3]``) was the third worst path at sign-off, +9.0 ps.

The path runs from one queue's entry class through the held-class test and a target's round-robin
arbiter to another queue's grant, and from there through the release of the entry, the next valid vector,
the age and target comparison of every pair of entries and the OR of the first entries' targets into the
offer register. The queue now keeps the ranking terms that do not depend on the grant ahead of it: for each
target whether two or more entries wait, and for each entry whether exactly one older entry of its target
waits. The next offer of a target is then "two or more wait, or one waits and it was not taken, or a new
entry goes there", and an entry goes first next cycle when it is first and stays, or is second and the first
of its target leaves. A grant passes through three gates to the offer and first registers, where it passed
through about ten. The arbiter, the held-class test and the request select are unchanged, and so is the
behaviour in every cycle. No register is added or removed, so the pipeline and the plan's latencies stand as
reviewed.

What was run on it:

- ``bash tb/run_all.sh``: all 13 runs pass with the same figures (3.194 decrements and 0.798 dispatches a
  cycle, decrement latency 6 cycles), and ``make test`` passes lock, design and bench.
- ``make crossbar-cosim``: the crossbar against the one of commit 219d4ab on the same random inputs,
  2,000,000 cycles in which 4,497,479 requests were taken, and no output differed in any cycle.
  ``make crossbar-cosim-bad`` fails as it must on a copy that never promotes the second entry (outputs
  differ from cycle 49). A bounded proof of the same equality did not finish its third step within five
  minutes and was stopped, so none stands.
- ``make mutants`` on four threads: passes in 484 s, with 28 of 30 mutants caught over all modules (1 more
  proved equivalent by the check) and 18 of 20 in control logic. The draw follows the RTL text, and two of its
  survivors are new. Mutant 29 (bank 4's ``scan_turn`` reset to 1) is caught by the crossbar unit test
  ``make crossbar-turns``, and mutant 30 (bit 9 of the node of the network's bank request) is proved
  equivalent by ``make network-node-proof``. Verification, section "Mutants", gives both.
