Decrement latency on the final netlist
======================================

The own check ``make netlist-latency`` was rebuilt around a directed
testbench of its own (``tb/netlist/latency_tb.sv``). It times three
``DECREMENT`` requests from every core port to every counter bank on the
netlist that ``scripts/write_netlist.tcl`` writes from ``6_final.odb``, and
checks in each bank's register file that the request reached the bank that
its task maps to (task ``t`` in bank ``t mod BANKS``). The verification
document, section "Latency on the netlist", describes the check.

What was run
------------

The testbench and script of commit 7fd80eb, with ``CHECK_THREADS=2`` and
the output in ``build/``:

- ``build/flowM`` (``make signoff`` from commit 53b62e0):
  ``make -o <flowM>/6_final.odb netlist-latency FLOW_DIR=<flowM>
  CHECK_DIR=build/checks_clean53 CHECK_THREADS=2``, where ``-o`` holds the
  database as it is (see below).
- ``build/flowN`` (the same routed design after the ECO stage of commit
  68ece72): ``make netlist-latency FLOW_DIR=<flowN>
  CHECK_DIR=build/checks_eco68 CHECK_THREADS=2`` at commit 4670994.

Both netlists hold 106,788 cells and 17,563 flops, with 151,752 physical
cells left out. They differ only in the masters of 1,764 cells, which the
ECO moved from LVT to SLVT: with every ``_SL`` master renamed to ``_L`` the
two netlist files are the same.

Results
-------

Both runs passed, with every pair measured three times. Every one of the 144
decrements of each run took 6 cycles from the edge that accepts it to the
edge that takes its response, and changed exactly the expected record in the
expected bank. The report ``latency_report.txt`` of ``build/flowN``:

.. code-block:: text

   Port      Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5
   core 0         6       6       6       6       6       6
   core 1         6       6       6       6       6       6
   core 2         6       6       6       6       6       6
   core 3         6       6       6       6       6       6
   core 4         6       6       6       6       6       6
   core 5         6       6       6       6       6       6
   core 6         6       6       6       6       6       6
   core 7         6       6       6       6       6       6

   Worst: 6 cycles, core 0 to bank 0, against the bound of 7
   Result: PASS, worst 6 cycles against the bound of 7, all 48 pairs measured

The table of ``build/flowM`` is the same, entry for entry.

.. list-table::
   :header-rows: 1

   * - Flow run
     - Worst (cycles)
     - Pairs measured
     - Build (s)
     - Run (s)
     - Check (s)
   * - ``build/flowM``
     - 6
     - 48 of 48
     - 411
     - 6.4
     - 418
   * - ``build/flowN``
     - 6
     - 48 of 48
     - 448
     - 5.1
     - 453

Build is the Verilator build, run the simulation and check the script from
start to verdict. Writing the netlist from the database adds about 25 s, so
each ``make`` took 7 to 8 minutes. The ports opened 240 cycles after ``rst_n``
rose in both runs. A few lines of the ``build/flowM`` log:

.. code-block:: text

   latency: round 0 core 0 bank 0 task 6 word 0 half 1: 6 cycles
   latency: round 1 core 3 bank 4 task 784 word 65 half 0: 6 cycles
   latency: round 2 core 7 bank 5 task 1535 word 127 half 1: 6 cycles

The clock gate without a clock
------------------------------

``u_walker.cell_31889`` has no net on its clock pin in both netlists (the ECO
did not change it). The ten flops behind it are ``node_taken[9:0]`` of core
port 6, the node that the port takes for an ``ADD_SUCCESSORS``. A
``DECREMENT`` never sets ``node_held``, so the port sends the null node and
never reads ``node_taken``. The fault therefore does not touch this test, and
core 6's row is the same as every other. It does touch ``ADD_SUCCESSORS``
from core 6, which this check does not send.

Failing cases
-------------

``make netlist-latency-bad FLOW_DIR=<flowN> CHECK_DIR=build/checks_eco68_bad
CHECK_THREADS=2`` at commit 4670994 passed, because the check failed on both
broken databases for the expected reason. It took 15 minutes, two builds.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken database
     - Table
     - Failure
   * - ``response_delayed``
     - two flops between each of the 65 core 7 response outputs and its port
     - core 7 row 8 in every bank, the other rows 6
     - "the worst decrement takes 8 cycles, over the 7-cycle bound"
   * - ``request_port_tied``
     - the one load of ``core3_req_valid`` moved onto a ``TIELOx1`` cell
     - core 3 row ``-`` in every bank, the other rows 6
     - "6 of 48 core and bank pairs were not measured"

Before the netlist runs, the testbench was built on the RTL of this branch
with a hand-written ``latency_banks.svh`` that names the register files by
their RTL paths (``dut.g_bank[b].u_bank.u_records.u_macro``). It passed with 6
cycles in every entry. With banks 0 and 1 swapped in that file it failed every
decrement to those two banks, for example "DECREMENT of task 6 from core 0
changed 1 register file words, the last in bank 1 word 0, where bank 0 word 0
alone was expected", and the table left both columns empty. Neither RTL run is
part of a make target.

In the second case the testbench sees its requests on core 3 taken, since
``req_ready`` stays high, and reports each as "got no response within 64
cycles". The spawns that core 3 could not send were sent again from core 4,
so all 18 tasks were spawned and only core 3's row is empty.

Notes
-----

The first try of ``make netlist-latency FLOW_DIR=<flowN>`` from the top-level
makefile took ``6_final.odb`` for out of date, because the worktree's sources
are newer, and started the flow in that folder: it copied the Liberty files
again and began synthesis before it was stopped. The copies were the same
bytes as before. ``netlist-latency`` now writes its netlist in a make of
``flow/checks.mk`` alone, which has no rule for the database, and
``netlist-latency-bad`` checks that the database exists in place of naming it
as a prerequisite. ``scan-shift``, ``four-state`` and their failing cases
still name the database as a prerequisite and so carry the same hazard when
they are run from the top-level makefile on another ``FLOW_DIR``.

Not checked: latency under contention, with ``rsp_ready`` low, or for other
opcodes; the walker's decrements; timing, since the simulation has no
delays. The run has no ``BANKS`` other than 6.
