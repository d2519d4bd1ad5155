First global route
==================

What was run
------------

``flow/global_route.tcl`` on ``build/flowC/5_cts.odb`` (commit faaf1e7, the first clock tree with its
setup and hold repair, 108,472 cells without the taps), with the scripts of commit 8cc37a2: M2 to M7, a quarter of
every layer's tracks held back, up to 100 extra iterations against overflow, on ten threads. A second run
of the same database with three extra iterations was started to read the congestion report sooner and was
stopped, because it had not finished either after 45 minutes on four threads.

Results
-------

Pin access took six minutes and found an access point for every pin::

    #stdCellPinNoAp        = 0
    #macroNoAp             = 0
    [INFO DRT-0267] cpu time = 01:00:30, elapsed time = 00:06:08, memory = 1611.13 (MB), peak = 1702.54 (MB)

The first pass left overflow, and the extra iterations take about two and a half minutes each. Between
them the router drops the clock nets' non-default rule to relieve congestion (GRT-0273). The nets named
there lie in core port 2, the crossbar's queues 1, 2 and 4, the banks' hand-off and take clock gates and
the dispatch unit.

The placement that the router was given was read for signal pins in 10 um bins: the mean is 1,009 pins
a bin, and the densest bins hold 1,730 to 1,890 pins on 45 to 60 um2 of cells. They lie at x 90 to 140 um
and y 20 to 90 um, beside the first bank channel, and at x 220 to 240 um near the second.

A second run of the same database with ten extra iterations (ending the iterations with overflow left,
``-allow_congestion``, on twelve threads) went through its ten iterations in 40 minutes, then dropped the
non-default rule of ten clock nets (GRT-0273: the crossbar's queues 0, 2 and 9, bank 5's hand-off and the
ring's load flags) and started another ten. It was stopped there, so it gave no congestion report either.

What is open
------------

The run was stopped after 19 extra iterations in 85 minutes, since the remaining 81 would have taken
about three more hours, so neither the overflow nor the congestion map is known, and detailed routing has
not started. The next run needs the congestion map: a lower placement
density in the hot bins, or padding on the flops and multiplexers there, is the first thing to try, since
the hot bins have no more cell area than their neighbours but almost twice their pins.
