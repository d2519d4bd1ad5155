Staged run build/flowZ
======================

``build/flowZ`` is the first layout of the crossbar's ranking change (commit 29d1c0a, RTL freeze record,
"Changes after the freeze"). It is a staged run in a clean clone with an empty ``HOME``, at
``FLOW_THREADS=12``:

- synthesis through the tree's setup repair at commit 72a9c94 (``make build/flow/5_0_setup.odb``);
- the tree's hold repairs through the global-route hold stage at commit ab95102, which adds the scan
  inputs' own 5 ps margin, the hold repairs' 40 ps setup margin and the ECO's scan-flop swaps;
- detailed route, route mend, ECO and final stage at the same commit, then the sign-off's timing groups
  alone.

A first pass of the hold stages at commit 17605b3 (40 ps setup margin, no scan margin of its own) was
replaced; its figures are kept below because they show what the scan inputs' own margin changes.

Setup through the stages
------------------------

.. code-block:: text

   flow: placed wns 0.055 ns, tns 0.000 ns, hold 0.030 ns
   flow: 92174 cells, 0.3% SLVT
   flow: after the tree and setup repair, wns 0.053 ns, tns 0.000 ns
   flow: after the tree at slow, setup wns 0.040 ns, hold wns 0.008 ns
   flow: global route at slow, setup wns 0.044 ns
   flow: global route after hold repair at slow, setup wns 0.022 ns, hold wns 0.012 ns
   flow: global route after hold repair at fast, setup wns 0.252 ns, hold wns 0.000 ns

=======================================  ==================  ==================
step (slow corner, ps)                   ``build/flowY``     ``build/flowZ``
=======================================  ==================  ==================
synthesis, cells                         93,202              91,859
placement                                +47 (2.2% SLVT)     +55 (0.3% SLVT)
tree and its setup repair                +28                 +53
hold repairs after the tree              +1                  +40
global route and its repair              +15                 +44
hold repair on the global route          +3                  +22
=======================================  ==================  ==================

The crossbar's paths no longer lead: the worst placed paths are the walker's node macro to its engine
slots, and the worst after the global-route hold stage runs from the directory's current data through an
HB4xp67 of 130 ps at SS into way 3's write data, a hold cell for the SRAM input's own 15 ps of extra margin.
The repair had placed it on placement parasitics with 40 ps of setup to keep, and the global route's
parasitics read 22 ps.

In the first pass of the hold stages, the tree stage's repair with the 40 ps setup margin left setup at
+43 ps, but the global-route hold stage left +7 ps: an HB4xp67 (79 ps at SS) on the output of
``g_bank[3].u_bank.write_word[6]``, which drives both a clock gate's enable path and the next scan
input. The scan inputs' own margin, mended at the scan input's pin, keeps such cells off the functional
paths.

Hold cells at the hold stage
----------------------------

``make hold-census`` on ``5_1_hold.odb``:

.. code-block:: text

   census: ports      530 hold cells in    522 chains
   census: macros      47 hold cells in     47 chains
   census: scan      4650 hold cells in   4437 chains
   census: reset        0 hold cells in      0 chains
   census: other     1655 hold cells in   1583 chains
   census: total     6882 hold cells in   6589 chains

``build/flowY``'s hold stage had 10,925 on scan inputs and 12,842 in all. The design area at the hold stage
is 25,507 um2 against 26,618 um2.

Detailed route and ECO
----------------------

The detailed route ended with no marker after 13 iterations (57,390, 17,039, 15,724, 1,705, ... 7, 0), in
1 h 40 min at 12 threads and a peak of about 42 GB, and the route mend had nothing to take. The M4 stubs of
commit 8f5743d were not in this run. The ECO stage on the flow's extraction:

.. code-block:: text

   flow: eco before at slow, setup wns -0.021 ns, hold wns -0.001 ns
   flow: eco before at fast, setup wns 0.260 ns, hold wns -0.006 ns
   flow: eco round 1, 23 failing endpoints, 160 cells swapped to SLVT, setup wns 0.010 ns at slow
   flow: eco swapped 167 cells to SLVT
   flow: eco hold round 1, 175 endpoints under 2.0 ps (175 scan inputs), 317 of 318 candidates swapped one step slower, hold wns 0.003 ns slow, 0.001 ns fast
   flow: eco swapped 321 cells one step slower for hold (174 scan flops), 0 undone for slew
   flow: eco hold, 0 scan inputs under 0 ps left
   flow: eco after at slow, setup wns 0.017 ns, hold wns 0.003 ns
   flow: eco after at fast, setup wns 0.260 ns, hold wns 0.001 ns
   flow: eco 107543 cells, 2.9% SLVT, 319 RVT

Routing took 43 ps from the hold stage's +22 ps, a little more than the 40 ps that the margins allow. The
endpoints under 0 ps before the ECO (flow extraction, slow corner):

=========================================================  ========
endpoint                                                   slack
=========================================================  ========
``u_directory.current_origin[0]`` (D)                      -20.7 ps
``u_directory.g_way[3].u_entries.u_macro/wd_in[37]``       -20.3 ps
``u_directory.g_way[3].u_entries.u_macro/wd_in[33]``       -19.9 ps
``u_migration.cell_54596/ENA`` (clock gate)                -19.0 ps
``g_bank[4].u_bank.op_data[48]`` (D)                       -9.0 ps
``u_directory.g_way[3].u_entries.u_macro/wd_in[36]``       -8.4 ps
``g_bank[4].u_bank.op_data[45]`` (D)                       -7.0 ps
``u_directory.g_way[3].u_entries.u_macro/wd_in[42]``       -6.1 ps
``u_directory.g_way[3].u_entries.u_macro/wd_in[35]``       -4.3 ps
``u_crossbar.g_queue[4].g_slots.first[1]`` (D)             -1.6 ps
``u_migration.cell_54596_split_1/ENA``                     -0.2 ps
=========================================================  ========

The crossbar's offer registers are no longer among them. Its ``first`` registers of queues 3 and 4 still
lie within 10 ps before the ECO and are the worst endpoint after it. The way 3 write data paths carry the
SRAM inputs' hold cells (an HB4xp67 of 130 ps at SS on ``wd_in[37]``), which the global-route hold stage
placed with 40 ps of setup to keep on placement parasitics. The ECO reached its 15 ps aim, but with 167
setup swaps and 321 hold swaps, not the touch-up of about a hundred that the release asks.

After the final stage, on its extraction:

.. code-block:: text

   check-slvt: worst setup slack 16.8 ps at SS, to u_crossbar.g_queue[4].g_slots.first[1]$_SDFF_PP0_/D
   check-slvt: 12 endpoints within 30 ps
   check-slvt: 141 cells on those paths, 0 paths SLVT end to end
   check-slvt: PASS

``make hold-census`` on ``6_final.odb`` gives the same 6,882 hold cells as the hold stage, 4,650 of them on
scan inputs; the ECO adds none.

=============================================  ===================  ===================
final database                                 ``build/flowY``      ``build/flowZ``
=============================================  ===================  ===================
cells                                          116,289              107,543
design area (cells and macros)                 26,618 um2           25,507 um2
hold cells, on scan inputs                     12,842, 10,925       6,882, 4,650
SLVT share                                     3.8%                 2.9%
RVT cells                                      0                    319
setup before the ECO, slow (flow extraction)   -13 ps               -21 ps
setup swaps, hold swaps                        72, 0                167, 321
setup, hold after the ECO (flow extraction)    +8 / +6 / +3 ps     +17 / +3 / +1 ps
=============================================  ===================  ===================

(The last row gives setup at slow, then hold at slow and fast.)

Sign-off timing
---------------

``signoff run signoff/task_manager.toml -j 8 --only slack,electrical,parasitics,corners`` on the final
database (the other checks were not run on this staged run):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 645 s
   PASS  electrical   13 of 13 items passed, 645 s
   PASS  slack        45 of 45 items passed, 648 s
   PASS  corners      11 of 11 items passed, 648 s
   figures: period_ns=1.176 setup_slack_ns=0.016779 hold_slack_ns=0.000869

=========  ==================  ==================  =================
corner     setup, ``func``     setup, ``shift``    hold, both modes
=========  ==================  ==================  =================
SS         +16.8 ps            +3.975 ns           +2.8 ps
TT         +194.5 ps           +4.232 ns           +1.9 ps
FF         +261.1 ps           +4.377 ns           +0.9 ps
=========  ==================  ==================  =================

Setup at SS reaches the release's +10 ps and hold passes at every corner with 4,650 hold cells on scan
inputs, under the 5,000 asked. Not met: the ECO was not a touch-up (167 setup swaps and 321 hold swaps),
and routing took 43 ps, more than the hold repairs' 40 ps setup margin allows. Hold is thin at FF
(+0.9 ps), where the ECO's swaps stop at a 2 ps margin on the flow's extraction.

Not run on this database: power, IR drop, the clock checks, DRC, LVS, routing, the gate-level and
equivalence checks, the own checks other than ``make check-slvt-paths`` and ``make hold-census``, and the
hand-off. Its power therefore cannot yet be compared with ``build/flowY``'s 165.6 mW.
