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

ROUTED_SECTION
