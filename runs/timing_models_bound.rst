Timing models that bound the block
==================================

A chip team times the 32 instances of the task manager on the hand-off's
Liberty models, one pair (the model and its early copy) for each mode and
corner. On ``build/flowY`` (commit 0e1d131) the model check compared 120
sampled figures and found 90 of them optimistic, by up to 33.7 ps, and the
document "Hand-off views" asked the chip to leave 34 ps at the inputs and
17 ps at the outputs as extra margin. This record moves the models onto the
block's own derated timing and checks them at every port.

Cause
-----

``write_timing_model`` sets the constraints' derates aside while it times the
block, so the setup and hold values lack the 5% on the data path and on the
capture clock, whose insertion is about 400 ps at SS. It also writes each
clock-to-output arc from the latest arrival. The early copy took the difference between the latest and the
earliest arrival off each table, measured at no load and without derates, and
so missed how the block's arrival depends on the load. OpenSTA puts the
block's latest arrival at ``mgmt_tx_valid`` at 613.5 ps at SS for every load
from 1.44 to 12 fF and at 632.5 ps at 20 fF, while the model as written rises
by 2.7 ps per fF from 1.44 fF. Why OpenSTA's delay of the port's output
buffer (a BUFx2) stays flat below about 13 fF was not traced.

The sample hid the worst ports. Timed at every port in the way described
below, the models of ``build/flowY``'s hand-off (``build/handoff`` of that
run's clone) were optimistic by up to 36.7 ps on hold (``core4_rsp_ready``),
31.6 ps on setup and 25.8 ps on the shortest clock-to-output
(``mgmt_tx_data[11]``). The bound that the functional constraints put on
``rst_n`` from the pin (``set_max_delay -ignore_clock_latency``) read 328.0 ps
optimistic at SS, because the model's setup of -33.6 ps counts from the clock
at the pin. The models also had no setup check for a falling ``rst_n`` and
``ring_rst_n`` in the functional mode, which the block times.

Fix
---

The run that writes each model now also times every port of the routed block
with the derates, driving cells and loads of the mode's constraints, against
a budget of zero on each port's own clock, at the constraints' loads and at
25 loads from 1.44 to 92.16 fF. The model as written is timed the same way in
the wrapper, and ``flow/handoff_bound.py`` moves each arc by the difference in
slack: setup and hold values by the difference, clock-to-output tables entry
by entry at the 13 loads of the new tables and at the constraints' load,
divided by the chip's derate on the model's delay (1.05 late, 0.95 early). A
missing transition is added from the other one. The check
(``flow/handoff_compare.py``) compares the block and the finished models at
every port and every load, and ``make handoff`` fails where a model is
optimistic by more than 1 ps. ``make handoff-check-model-bad`` makes one setup
and one early clock-to-output 5 ps optimistic and must see the check fail.

Runs
----

``make -j3 handoff FLOW_DIR=build/flowY HANDOFF_DIR=build/handoff_final HANDOFF_RUN=flowY HANDOFF_THREADS=1``
on commit 02d5cc9, with ``build/flowY`` pointing at the database of
``build/flowY``, built every view from scratch in 916 s (rc 0). Each corner
run timed the block's 1,237 timed ports at 26 loads in about a minute of its
run. From its log:

.. code-block:: text

   handoff: 16 paths from an input straight to an output, left out, from: rst_n
   handoff-model-case: core3_req_valid setup 5.0 ps shorter in 2 tables, mgmt_rx_credit early clock-to-output 5.0 ps later in 2 tables
   handoff-compare: 54 port checks fail, the model must bound the block within 1.0 ps
   handoff-check-model-bad: the check failed as it must:
   handoff-compare: func SS core3_req_valid setup rise sdc: the model is optimistic by 4.95 ps
   handoff-compare: func SS mgmt_rx_credit clock_to_output_min rise sdc: the model is optimistic by 2.61 ps
   handoff-compare: func SS at the constraints' loads, 4944 checks, pessimism at most 2.84 ps, median 0.05 ps, least -0.07 ps
   handoff-compare: func SS at the tables' loads, 32240 checks, pessimism at most 2.84 ps, median 0.05 ps, least 0.04 ps
   handoff-compare: func SS between the tables' loads, 29760 checks, pessimism at most 3.13 ps, median 0.05 ps, least 0.04 ps
   handoff-compare: func TT at the constraints' loads, 4944 checks, pessimism at most 2.20 ps, median 0.05 ps, least -0.03 ps
   handoff-compare: func FF at the constraints' loads, 4944 checks, pessimism at most 1.85 ps, median 0.05 ps, least 0.03 ps
   handoff-compare: shift SS at the constraints' loads, 4948 checks, pessimism at most 2.84 ps, median 0.05 ps, least 0.04 ps
   handoff-compare: shift TT at the constraints' loads, 4948 checks, pessimism at most 2.20 ps, median 0.05 ps, least 0.04 ps
   handoff-compare: shift FF at the constraints' loads, 4948 checks, pessimism at most 1.85 ps, median 0.05 ps, least 0.04 ps
   handoff-compare: wrote build/handoff_final/timing_model_check.tsv and build/handoff_final/work/timing_model_check_summary.tsv, 29676 checks at the constraints' loads, none optimistic by more than 1.0 ps
   handoff: every view is in build/handoff_final, notes in build/handoff_final/NOTES.txt

The failing case's early clock-to-output reads 2.6 ps optimistic, not 4.75 ps,
because the bound early copy of ``mgmt_rx_credit`` was 2.1 ps pessimistic at
its load. The worst setup and hold slack of the block in the same runs, and
the clock insertion delays, are those that the document "Hand-off views"
gives. The hand-off of ``build/flowY``'s clone was timed by the same check
for the table below (``flow/handoff_model_check.tcl`` on each of its models,
then ``flow/handoff_compare.py``), which failed 190,350 checks over all loads,
as it must.

Before and after
----------------

Optimism and pessimism at the constraints' loads, in ps, the block's slack
less the model's. "Before" is the hand-off of ``build/flowY``'s clone timed
by the new check (its models read from that clone's ``build/handoff``, the
block from this run), "after" is this run.

=============  =======  ======================  =========================  ===========================  =============================
Mode, corner   Checks   Before: optimistic by   Before: most optimistic,   Before: most optimistic,     After: pessimistic by at
                        more than 1 ps          inputs / resets            shortest clock-to-output     most / median; optimistic by
=============  =======  ======================  =========================  ===========================  =============================
func, SS       4,944    3,700                   36.7 / 328.0               25.8                         2.84 / 0.05; 0.07
func, TT       4,944    3,702                   25.0 / 250.4               17.7                         2.20 / 0.05; 0.03
func, FF       4,944    3,702                   19.9 / 206.3               13.2                         1.85 / 0.05; none
shift, SS      4,948    3,706                   36.7 / 79.0                25.8                         2.84 / 0.05; none
shift, TT      4,948    3,708                   25.0 / 59.2                17.7                         2.20 / 0.05; none
shift, FF      4,948    3,708                   19.9 / 48.0                13.2                         1.85 / 0.05; none
=============  =======  ======================  =========================  ===========================  =============================

Before, the two falling reset checks of the functional mode were timed on the
block only (4,942 checks compared). The longest clock-to-output was
pessimistic before, by up to 28.5 ps at SS, and is now within 0.5 ps. After
the fix the most pessimistic check is a shortest clock-to-output at SS, where
both table entries around a bend in the block's arrival against load move by
the block's shortfall at the quarter point between them. At the loads of the
tables the figures are the same, and at the quarter points the models are
pessimistic by up to 3.1 ps and nowhere optimistic.

What was not verified
---------------------

- No chip was timed on the models. The check times each model alone in a
  wrapper with the integration constraints.
- The setup and hold values are scalars, valid for the BUFx4 edge of the
  constraints at the data and clock pins. No other slew was timed.
- Loads between the quarter points and above 92.16 fF, and ideal clocks, for
  which a chip reads the models' clock tree arcs, were not checked.
- The shift models' combinational arcs from ``rst_n`` to the
  ``core<k>_req_ready`` outputs (the reset's asynchronous path) are left as
  written and unchecked.
- The corner runs' memory was not measured.

``make test THREADS=3`` on the same tree passed lock, design and bench (3, 14
and 16 items, 56 s).
