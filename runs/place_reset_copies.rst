Placement with a reset copy for each unit
=========================================

What was run
------------

``make place`` twice on the 161.46 um L, at the slow corner with ideal clocks, 35 ps of setup
uncertainty and the derates of ``constraints/func.sdc``:

- ``FLOW_DIR=build/flowA`` at commit 6ec61fc, which gives each unit its own copy of the reset
  synchroniser's second stage and changes nothing else.
- ``FLOW_DIR=build/flowC`` at commit faaf1e7, which adds the ready-queue record scan, the queue moves
  away from a stalled core, the owed grants in the key directory and migration's arrival buffer.

Cause and fix
-------------

At 4509efe the worst path started at the one second-stage flop of the reset synchroniser and reached
every synchronously reset register across the die in one cycle. With 19 copies of that flop, one for each
core port, bank and unit, each copy is placed beside its unit and the reset path leaves the top of the
report. All copies sample the one first stage, so every unit still leaves reset on the same edge, and the
bench gives the same results.

Results
-------

::

    flowA: flow: placed wns -0.054 ns, tns -14.399 ns, hold 0.007 ns
    flowA: flow: 87566 cells, 4.4% SLVT
    flowC: flow: synthesised area 21102 um2, 48.6% of this L, filling an L of height 164.1 um to 47%
    flowC: flow: placed wns -0.075 ns, tns -9.882 ns, hold 0.005 ns
    flowC: flow: 93176 cells, 3.6% SLVT
    flowC: flow: cell and macro area 22991 um2, 52.9% of the L

=====================  ===========  ===========  ===========
figure                  4509efe      6ec61fc      faaf1e7
=====================  ===========  ===========  ===========
WNS                     -0.103 ns    -0.054 ns    -0.075 ns
TNS                     -18.07 ns    -14.40 ns    -9.88 ns
cells after placement   87,384       87,566       93,176
key_directory cells     1,649        1,658        5,271
utilisation of the L    51.2%        51.2%        52.9%
=====================  ===========  ===========  ===========

At 6ec61fc the worst path runs from the walker's hand-off space through the crossbar's arbitration
to a bank's operation register (-54 ps). At faaf1e7 the worst endpoints are the key directory's SRAM
write data (-75 ps): the read entry is compared with the key, the hit selects the way, and the written
entry goes to all four ways. The owed-grant search added 3,600 cells to the directory. A register
stage on the directory's write data is the planned fix.

The picture below is the placement of faaf1e7, drawn by ``flow/layout_image.py`` (the script of ``make
place-image``) from ``build/flowC/4_place.def``: macros black, cells grey, the M7 straps blue and the
notch orange.

.. image:: place_faaf1e7.png

What is open
------------

The synthesised netlist of faaf1e7 fills the fixed outline to 48.6%, so an outline derived from it at
47% would be 164.1 um tall. The outline is derived again at RTL freeze.
