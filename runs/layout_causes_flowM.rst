Causes of the routing markers, the M4 spacing markers and the hold cells of build/flowM
=====================================================================================

The routed design of flow run ``build/flowM`` (commit 53b62e0) was read for the causes of three classes of
miss. Everything here was measured on that run's databases, GDS and sign-off output, with scripts kept beside
the probes and not in the repository.

Routing markers
---------------

Detailed routing went from 55,521 violations to 45 in six iterations (55,521, 16,071, 14,957, 937, 140, 45;
the last took 1 minute 3 seconds). 42 of the 45 lie in two clusters, at x 162 to 164 um, y 92 to 94 um (31)
and at x 156 to 160 um, y 82 to 84 um (11): 15 end-of-line keep-outs and 5 shorts on M2, 3 shorts on M3, and
the rest on M2 to M4 and V3. The global route had no overflow, but its guides show the spot: the cluster's
mean on M2 is 18.8 nets a gcell against 10.1 for the die, and the gcell at (162.45, 93.48) carries 52 nets on
M2 and M3, the third most of 95,774.

===============================  ==========  =============  ===========  =============
area                             placement                  after global route
-------------------------------  -------------------------  --------------------------
\                                use         pins per um2   use          pins per um2
===============================  ==========  =============  ===========  =============
die                              40.7%       10.42          46.7%        11.22
x 150-170 um, y 80-100 um        53%         13.96          65%          15.35
x 160-166 um, y 90-96 um         51%         15.6           76%          17.9
===============================  ==========  =============  ===========  =============

The 6 um cluster holds 83 logic cells, mostly the banks' select cells (OA222x2, OA22x2) that each crossbar
queue's payload bit feeds, one for each bank, and 30 clock buffers, 20 of them the branch buffers
(``clkbuf_3_7__f_*``) of separate crossbar clock gates. Its 10 um bin holds 36 BUFx12f, the most of any bin.
Pin density alone does not cause markers (bins on the south edge reach 22 pins an um2 without any); the
buffers that the tree put on one spot, whose pins reach M4 through M2 and M3, did.

Fix, in flow run ``build/flowQ``: one free site on each side of every BUFx12f in every detailed placement,
split clock gates, which spread the gated trees, and up to eleven router iterations (commit 2386bdf).

M4 spacing markers
------------------

The sign-off's DRC found 94 markers of M4.S.2 (40 nm) in windows 95, 97, 106, 108 and 109, as 47 pairs of
facing edges 24 nm apart at the pin edges of directory ways 2 and 3 and banks 4 and 5. At the first marker:

.. code-block:: text

   (79.288,123.36;95.912,123.456)   fakeram_256x64 PIN VSS  RECT 0.048 2.304 16.672 2.400
   (79.24,123.408;79.264,123.432)   PIN rd_out[8]           RECT 0.000 2.352 0.024 2.376

Both shapes belong to the macro's own abstract. In the kit's views of ``fakeram_256x64`` and
``fakeregfile_128x64`` every signal pin is an M4 shape at x 0 to 0.024 um and the VDD and VSS M4 shapes start
at x 0.048 um, so 35 and 52 pins of them sit 24 nm from a strap; ``fakeregfile_64x64`` starts its straps at
0.096 um and has none. Over the die that is 592 pairs, of which the windows that the check ran on held 47.
The flow's power grid draws no M4. The kit's files are used where they lie, so the class stays, and a block
with these macros shows it. A copy of the two views with the straps moved to 0.096 um cleared the markers of
one window in a trial measure, and was not adopted.

Hold cells
----------

``5_cts.odb`` of ``build/flowM`` holds 10,086 hold cells, every one an HB4xp67 (``RSZ-0032`` reported 3,795
buffers inserted, which counts something other than cells). They were sorted by the worst hold path through
each chain of them, at both corners:

=========================================  ======  ======
start to end                               chains  cells
=========================================  ======  ======
register to scan input                     7,731   8,378
input port to data pin, through logic      606     606
register to data pin, through logic        406     409
register to data pin                       282     344
register to macro input, through logic     208     221
register to macro input                    72      92
not constrained                            20      20
other (clock gate enables, scan_in)        14      16
=========================================  ======  ======

Scan paths hold 83% of them: a flop on the ungated tree launches into the next flop of its chain behind a
clock gate, up to 81 ps later. The input ports' cells sit in front of the core ports' ``in_data`` registers,
whose gate clocked them 61 ps after the reference of the port budgets. The macros' input hold is 50 ps, and a
macro clocked 30 ps after the gated register that launches into it needs the rest in cells. All three come from
clock skew between gated and free registers, which the split clock gates of ``build/flowQ`` narrow. The same
sort on ``build/flowQ``'s ``5_cts.odb`` (its repair reported 9,253 buffers):

=========================================  ==============  ==============
class, cells                               build/flowM     build/flowQ
=========================================  ==============  ==============
register to scan input                     8,378           7,967
input port to data pin                     606             727
register to data pin                       753             435
register to macro input                    313             274
other                                      36              29
total                                      10,086          9,432
=========================================  ==============  ==============

The split gates removed about 650 cells, most of them between registers. The scan paths keep most of theirs,
because the chains still cross between gated and free registers, and the core ports' input registers gained
some.

Not checked: the DRC deck on a GDS with moved straps, the twenty unconstrained chains, and the density of the
final database.
