Why the scan inputs carry hold cells
====================================

The hold-cell census of staged run ``build/flowX`` (runs record "Routed with the Vt-swap ECO and the route
mend") put 10,925 of its 12,842 hold cells in front of scan inputs. The census named the chains' stitching
before the tree as the likely cause, that is the clock skew between neighbours on a chain. This record
measures it.

The probe
---------

``make scan-hold-probe`` (``flow/scan_hold_probe.tcl``) reads a routed database with its extraction at one
mode and corner, leaves ``scan_en`` free as the flow's own constraints do (OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1), and walks back from every scan flop's scan input
through the hold cells to the register that launches it. For each such link it writes the clock skew
(capture arrival minus launch arrival), the hold cells' delay, the routed hold slack, the slack with the
hold cells taken out (wire kept) and that slack at zero skew. ``make scan-hold-probe-bad`` runs it on the
floorplan, whose scan inputs are not stitched yet, and passes only if the probe fails there; it failed as it
must on ``build/flowX``'s floorplan (``scan-hold: FAIL ... has no scan input net``).

Run on ``build/flowX``'s final database and its ``6_final.spef`` in mode ``shift``, one corner a session,
two threads each:

.. code-block:: text

   scan-hold: shift FF, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: skew capture minus launch: min -70.9, median 0.0, 95th percentile 16.4, max 67.2 ps
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 7860 (812 hold cells on them)
   scan-hold: links that need hold cells only because of the skew: 683 (620 hold cells)
   scan-hold: links that need hold cells at zero skew too: 9219 (9476 hold cells)
   scan-hold: shift SS, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: skew capture minus launch: min -143.9, median 0.0, 95th percentile 30.7, max 131.5 ps
   scan-hold: shift TT, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: skew capture minus launch: min -96.9, median 0.0, 95th percentile 21.2, max 89.6 ps

From the probe's tables (10,448 links carry 10,908 hold cells), the links that would need a hold cell at a
given margin, as clocked and at zero skew:

=======  ==========================  ===========  ==================  =================  ===================
corner   slack at zero skew, median  hold cells'  routed slack with   margin 15 ps:      margin 0 ps:
         (10th percentile)           delay,       the cells, median   as clocked /       as clocked /
                                     median                           at zero skew       at zero skew
=======  ==========================  ===========  ==================  =================  ===================
SS       38.4 ps (15.1)              62.0 ps      95.2 ps             2,338 / 1,754      1,273 / 579
TT       20.9 ps (4.2)               44.8 ps      61.8 ps             4,451 / 4,841      1,964 / 1,132
FF       11.6 ps (-1.8)              34.8 ps      43.3 ps             9,876 / 10,777     2,773 / 2,137
=======  ==========================  ===========  ==================  =================  ===================

At a margin of 5 ps the FF corner needs cells on 3,836 links as clocked (3,681 at zero skew).

Cause
-----

The skew is not what makes most of them. At the fast corner a scan flop's clock-to-output barely exceeds its
scan input's hold time (11.6 ps apart at zero skew, the median link), so the hold repairs' margin of 15 ps
at the fast corner (the global-route hold stage; 10 ps at the tree stage) asks a cell of nearly every link,
skewed or not: 9,219 links would need one at zero skew too, and only 683 need one because of the skew
alone. Each cell is a whole delay cell of about 35 ps at FF, three times the shortfall, so the links end
with 43 ps of hold slack at the median. A better clock arrival would spare at most the few hundred cells
that the skew makes; a smaller margin on the scan links alone would spare thousands (at 5 ps, 3,836 links
in place of 10,448), but routing takes more than that from some links (section "How much routing takes
from a scan link").

On the clean-checkout run build/flowY, all three corners
--------------------------------------------------------

The same probe on ``build/flowY``'s final database and extraction (runs record "Clean-checkout run
build/flowY"), mode ``shift``, one corner a session:

.. code-block:: text

   scan-hold: shift SS, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: skew capture minus launch: min -137.8, median 0.0, 95th percentile 29.6, max 125.3 ps
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 15414 (8100 hold cells on them)
   scan-hold: shift TT, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 13286 (5974 hold cells on them)
   scan-hold: shift FF, 17762 register-to-register scan links, 125 scan inputs fed by a port or a latch
   scan-hold: margin 15.0 ps; links that meet it without hold cells: 7851 (789 hold cells on them)
   scan-hold: links that need hold cells only because of the skew: 673 (611 hold cells)
   scan-hold: links that need hold cells at zero skew too: 9238 (9508 hold cells)

Joining the three corners' tables by scan flop (10,448 links carry 10,908 hold cells), the hold cells on
links whose slack without them stays at or above a margin at every corner, as routed:

=======  =====================================
margin   hold cells that no corner needs
=======  =====================================
15 ps    806
10 ps    4,130
5 ps     6,598
0 ps     7,678
=======  =====================================

The fast corner binds on 9,824 of the 10,448 links (the slow corner on 515, typical on 109), so the figures
follow the fast corner's. 806 cells are more than even the repairs' own 15 ps margin asks on the routed
design by this table, where the repairs before routing had placed them on estimated parasitics; the
table's slack without cells is a few picoseconds optimistic (section "Taking the cells out on the
estimate"). None was removed: taking them out of a routed
design needs the scan inputs' nets routed again, and the sign-off run again.

How much routing takes from a scan link
---------------------------------------

The probe also reads a database without its extraction (``PROBE_SPEF`` empty), with the wires estimated
from placement and the clock on M5, as the hold repairs before routing estimate them. Run so on
``build/flowY``'s hold stage database (``5_1_hold.odb``, which holds the same hold cells as the final one)
and joined by scan flop with the routed tables above, the hold slack that routing took from each link
(estimate less routed; 17,762 links):

=======  ======  ==================  ===================  =======  ===================================
corner   median  99th percentile     99.9th percentile    largest  worst routed link (estimate)
=======  ======  ==================  ===================  =======  ===================================
SS       -0.3    12.1 ps             19.5 ps              24.7 ps  +14.4 ps (+26.7 ps)
TT       -0.2    8.5 ps              13.2 ps              18.6 ps  +11.7 ps (+25.7 ps)
FF       -0.1    6.3 ps              9.7 ps               17.2 ps  +5.4 ps (+15.4 ps)
=======  ======  ==================  ===================  =======  ===================================

At FF, the corner that binds, routing takes up to 17 ps from a scan link and 10 ps or more from about one
link in a thousand; the worst routed link, ``g_port[7].u_port.entry_data[340]`` (the sign-off's worst hold
at FF, +5.4 ps), lost 10 ps. The repairs' 15 ps margin is therefore about what the estimate's error asks
at the worst links: of the links repaired to a scan margin of 5 ps, about one in a hundred would end below
zero after routing, and a link without a hold cell has nothing that the routed ECO's threshold-voltage swaps could slow. A
smaller scan margin needs a better estimate first (hold repaired on the global route's parasitics) or a
routed repair that can add delay. What a pass on the estimate could take out at once are the hold cells on
links that meet the margin without them: 670 on this database at FF, by the probe's count (the tables
round to 0.1 ps). Neither has been tried.

Taking the cells out on the estimate
------------------------------------

``flow/scan_hold_trim_probe.tcl`` reads a database after the hold stage at both corners as the hold
repairs do (placement estimate, clock on M5, ``scan_en`` free), removes the hold cells of the scan links
that a list names, times the scan inputs again and can write the result for the probe above. Its list
here: the 657 links of ``build/flowY``'s ``5_1_hold.odb`` whose slack without cells the probe put at
15.1 ps or more at SS, TT and FF on the estimate (one cell each, no chain shared).

.. code-block:: text

   trim: before, scan inputs: worst hold 14.9 ps, 0 below 0 ps, 4 below 15 ps
   trim: before at fast, hold wns 14.8 ps, setup wns 255.6 ps
   trim: 657 links listed, 657 hold cells on them, 0 links left as their chains are shared
   trim: hold cells 12842 before, 12185 after; 657 instances taken out
   trim: after, scan inputs: worst hold 9.6 ps, 0 below 0 ps, 655 below 15 ps
   trim: after at fast, hold wns 9.6 ps, setup wns 255.6 ps

The probe run again on the trimmed database puts those 657 links at 9.6 to 15.3 ps (median 14.1 ps) at FF,
0.2 to 6.3 ps below the slack without cells that it had predicted (median 2.3 ps); no other link moved.
The prediction subtracts the cells' delay from the slack and keeps the wire, so it leaves out how the
scan input's hold check and the launching output change once the cell's drive and load are gone. So the
counts of cells "not needed" above are optimistic by a few picoseconds of margin, and most of these 657
cells serve the repairs' 15 ps margin after all: taken out, their links would start routing at 10 to 15 ps,
which the largest losses above would take below zero. Nothing was adopted.

The probe's first run passed the list to ``remove_buffers`` as one argument, which OpenROAD read as no
match and so removed every buffer of the design (``Removed 30934 buffers``, setup and hold then off by
nanoseconds); the database was not written. The script now passes the names one by one and fails unless
exactly the listed cells come out, and it fails on an empty list (``trim: FAIL ... lists no scan flop``,
seen on an empty file).

What this leaves
----------------

Nothing in the flow was changed by this probe. The change that it points to, a hold margin of its own for
the scan inputs in the tree-stage and global-route hold repairs (for example a second repair pass with the
scan inputs' hold excluded, after a first pass to about 5 ps), changes every stage after the tree and needs
a whole run to be judged; it has not been tried. The margin of 5 ps is the probe's estimate, not a figure
that any run has shown to close at sign-off. It has a risk that the table above does not show: the
sign-off's worst hold path at FF on ``build/flowY`` (+5.4 ps) is itself a scan link
(``u_dispatch.left_stolen`` into a port register's scan input), so routing does take several picoseconds
from some of these links, and the routed ECO can slow only a link that still has a cell to swap.
