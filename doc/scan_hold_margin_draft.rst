Hold margin of the scan inputs
------------------------------

Each scan flop's scan input (SI) is fed by the previous flop of its chain,
mostly through no logic at all. At the fast corner the launching flop's
clock-to-output barely exceeds the scan input's hold time: on ``build/flowY``
the median link would hold 11.6 ps after routing without its hold cells and at
zero skew. A scan input therefore needs a delay cell whenever the repair's
margin is more than a few picoseconds, and the margin, not the clock skew, sets how many cells the
chains carry. With the margin of 10 ps after the tree and 15 ps on the global
route that every other endpoint gets, ``build/flowY`` carried 10,925 hold
cells on its scan inputs, each an HB4xp67 of about 35 ps at the fast corner.

The repairs before routing therefore give the scan inputs a margin of their
own. Each hold repair first runs with the scan inputs' hold set false, to the
stage's own margin, and then mends every scan input under 5 ps at the slow
and fast corners with a delay cell of its own. The cell starts as an
HB1xp67 and steps up a size each round that leaves its link short, so that
its delay follows the shortfall. On staged run ``build/flowYh`` (runs
record "Recovering the hold cells on the scan inputs") the scan inputs
carried 4,748 hold cells after the global-route hold stage, 2,831 of them
HB1xp67, where ``build/flowY`` carried 10,925. Cell delays:

==========  ======================
cell        delay at FF (ps)
==========  ======================
HB1xp67     13.0 (11.7 to 15.4)
HB2xp67     19.0 (17.4 to 22.7)
HB3xp67     25.4 (23.5 to 29.9)
HB4xp67     32.3 (30.2 to 37.1)
==========  ======================

The delays are medians (and ranges) over 60 scan links of ``build/flowY``'s
global-route hold stage, on placement parasitics. A link still short with an
HB4xp67 gets a second cell.

The margin
~~~~~~~~~~

The margin before routing has to cover what routing takes from a link. That
loss was measured link by link on ``build/flowY``, as the hold slack at a
scan input on the placement estimate of the global-route hold stage less the
slack on the final extraction, in mode ``shift`` at the fast corner, the
corner that binds on 9,824 of its 10,448 links with cells (17,762 links):

=============  ========================================
loss over      links
=============  ========================================
0 ps           7,688 (43%)
2 ps           1,597 (9.0%)
3 ps           905 (5.1%)
5 ps           325 (1.8%)
6 ps           214 (1.2%)
8 ps           63 (0.35%)
10 ps          12 (0.07%)
15 ps          1 (largest 17.2 ps)
=============  ========================================

At SS and TT routing takes more (99th percentile 12.1 and 8.5 ps, largest
24.7 and 18.6 ps), but the links hold more there too: on ``build/flowYh``'s
estimate the median link held 40.3 ps at SS and 23.3 ps at TT against
14.3 ps at FF, and its worst 7.8, 6.9 and 4.8 ps. The fast corner therefore
sets the margin.

The loss follows the clock. It correlates with the change of the link's
skew from estimate to routing (coefficient 0.81) and hardly with anything the
estimate shows, and it grows with the skew between the two flops: the 99th
percentile is 4.0 ps where they lie within 5 ps of each other (11,570 links)
and 7.6 to 9.0 ps beyond.

No margin that the chains can afford covers the largest loss. On
``build/flowY``'s estimate, the links under a margin at the fast corner, each
of which asks a cell, are 3,718 at 5 ps, 4,860 at 8 ps, 6,118 at 10 ps,
9,760 at 15 ps and 11,730 at 17 ps. The margin is therefore 5 ps, where the
estimate asks about a third of the cells that ``build/flowY`` carries, and
the links that routing takes further are repaired after routing. By the
table, a link repaired to exactly 5 ps comes out of routing under the ECO's
margin of 2 ps with a probability of 5%, and under 0 ps with 1.8%. Most links
end above the margin, because each cell size adds 6 to 7 ps. Applied link by
link to ``build/flowYh``'s estimate, ``build/flowY``'s losses leave about 30
links under 0 ps and about 100 under 2 ps at FF after routing, a few at TT and
none at SS.

After routing, the ECO stage repairs what routing took. Its hold swaps, which
make each cell of a path within 2 ps of a miss one threshold voltage slower,
also take the launching scan flop of a scan link, so that a link without a
hold cell can be slowed without a new wire. Going from LVT to RVT, an SDFHx1
gave its link at least 6.9 ps at the binding corner on ``build/flowY``'s
routed database (3.6 to 11.7 ps over 80 drivers of every kind), about what
routing took from 999 links in 1,000 (9.7 ps). A link repaired to 5 ps before
routing that still misses after such a swap has lost more than 12 ps, which 3
of ``build/flowY``'s 17,762 links did; on ``build/flowYh`` 0.3 such links are
expected. The stage stops if any scan input is still under 0 ps after its
swaps.

To see where a database stands, run ``make scan-hold-probe`` on it: with
``PROBE_SPEF`` empty it reads the placement estimate that the repairs use, and
with an extraction it reads the routed slack.

A delay cell with its nets routed again was tried in place of the swaps and
not adopted: on a routed database the detailed router works through the whole
design however few nets changed (runs record "Recovering the hold cells on
the scan inputs").
