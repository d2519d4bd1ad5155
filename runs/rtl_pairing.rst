RTL comparison of flow run build/flowM
======================================

The sign-off's ``rtl`` check compares the final netlist with the RTL register by register. It pairs each
netlist register with an RTL register, compares their next states from equal start states, and treats every
register left without a partner as a free input to the logic it feeds. On the final netlist of
``build/flowM`` (commit 53b62e0, ``make signoff`` in ``build/signoff/full``) it passed 2 of its 6 items:

.. code-block:: text

   fail outputs: 24 of 603 outputs differ from the RTL: core0_rsp_data[61], core0_rsp_data[62], ...
   fail registers: 1533 of 18397 registers' next states differ from the RTL: u_dispatch.g_fifo[0].store[0][0], ...
   fail clocks: 10 of 17579 registers' clocks and edges differ from the RTL: g_port[6].u_port.node_taken[0], ...
   fail macros: 48 of 2052 macro inputs differ from the RTL: g_bank[5].u_bank.u_records.u_macro/raddr_in[0], ...
   note: 263 registers of the RTL have no partner: in_req[992], in_req[991], ...
   note: 71 registers of the final netlist have no partner: u_crossbar.g_queue[9].g_slots.first[0], ...

The ten clocks are a real difference, made by the layout. Every other point reads, within one cycle, a
register that synthesis re-created, merged or named differently from the check's own reading of the RTL, so
that the check compares it with the wrong register or with none. The cause lies in how synthesis maps the
RTL's small memories (the dispatch FIFOs, the walker's hand-off queues and a constant ROM in the ring). A
synthesis of the same RTL that maps them to flops before optimising them passes 5 of the 6 items, and one
register remains, whose difference exists only before reset.

How the points were traced
--------------------------

The same sign-off run's ``equiv`` check proves the final netlist equal to ``1_synth.v`` except for the clocks
of the same ten registers (``fail clocks: 10 of 17563 registers' clocks and edges differ from the synthesised
netlist``). Every output, next-state and macro point therefore already differs on the synthesised netlist,
and the layout steps after synthesis (scan stitching, port and hold buffers, the removal of dead scan logic
in ``flow/dead_logic.tcl``) add none. The ECO of ``build/flowN`` came after this netlist and plays no part.

For each point in ``build/signoff/full/rtl/points.txt`` the logic of one cycle was walked back to registers,
in ``1_synth.v`` and in the check's own reading of the RTL (the ``rtl.json`` that its
``read_slang-written`` step writes, kept from the run below). A point is explained when that logic reads a
register that has no partner or one whose partner holds another bit.

====================================  ===========  =======  ======  ======  ==============================================
what is left free or mispaired        next states  outputs  macros  clocks  cause
====================================  ===========  =======  ======  ======  ==============================================
clock gate ``u_walker.cell_31889``                                      10  clock pin left open by the tree builder (real)
opcode bits of port entries 4 and 5                     24                  equal registers merged
crossbar queue 9's ``first`` flags            997               48          unpaired under two names, after merged inputs
other merged key request bits                  25                           equal registers merged
other merged copies                            30                           equal registers merged
hand-off queues' read address copies          210                           read address register re-created
ring mask ROM data registers                  162                           ROM output registered
dispatch FIFOs' read address copies            13                           read address register re-created
dispatch FIFO 0's store bits                   96                           names shifted by one bit
total                                       1,533       24      48      10
====================================  ===========  =======  ======  ======  ==============================================

The hand-off queue row holds their ``count`` and ``read_pointer`` too. The other merged copies are the RTL
registers ``u_dispatch.cluster`` (loaded from ``cfg.cluster`` like ``u_directory.home_cluster``, which the
netlist keeps), ``u_directory.held_home``, ``list_req`` and ``fwd_flit[62]``. Only the first was traced to its
twin. The walk is not part of the project and was run on this netlist alone.

The clock gate
--------------

In ``6_final.v`` the instance ``u_walker.cell_31889`` has only ``ENA``, ``GCLK`` and ``SE`` connected, while in
``1_synth.v`` it has ``.CLK(clk)``. It gates ``g_port[6].u_port.node_taken[0]`` to ``[9]``, the ten registers
of the ``clocks`` item. This is the defect that the record "Fourth routed design" describes, and commit
0662ff3 repairs it in the tree stage. It has no share in the other items: ``equiv`` finds nothing else, and
none of the other points reads these ten registers in one cycle.

Merged registers
----------------

Entries 4 and 5 of each core port's response buffer hold dispatch words, whose opcode bits 63 to 60 are all
loaded with ``OP_DISPATCH`` (4'hf) and cleared by reset. Synthesis keeps one flop for the four bits,
``g_port[k].u_port.entry_data[316]`` for entry 4 and ``[380]`` for entry 5, and ``rsp_data[61]`` to ``[63]``
read it. The check lists ``[317]`` to ``[319]`` and ``[381]`` to ``[383]`` among the RTL registers with no
partner, so those three outputs differ in every port while ``rsp_data[60]`` passes.

The migration unit's key request is merged in the same way: the index field (``key_set`` takes the key's
bits 7 to 0) equals the key bits of the data word, and the requester and target fields are constants loaded
after reset. The netlist has ``u_migration.key_req[74]`` to ``[80]`` and ``[35]`` but no ``[28]`` to ``[34]``,
``[81]`` or ``[82]`` to ``[91]``, and the check lists ``in_req[856]`` to ``[862]``, ``[909]``, ``[911]`` and
``[912]`` without a partner. Crossbar queue 9 takes these requests, and its four ``first`` flags read them.
The check then leaves the flags unpaired as well, under their two names (``u_crossbar.entry_first[36]`` to
``[39]`` in its reading of the RTL, ``u_crossbar.g_queue[9].g_slots.first[0]`` to ``[3]`` in the netlist).
Every bank's request selection reads them, which is where the 997 next states and the 48 macro inputs come
from (``g_bank[5].u_bank.u_records.u_macro/raddr_in[0]``, for example, reads 237 registers, the four flags
among them).

The check does pair merged registers where the rest of the design pairs: on the netlist of the synthesis
below, which keeps the same single flops (``entry_data[316]`` and ``[380]``, the same ``key_req`` bits), none of
these points is left. Why it leaves them unpaired on the netlist of ``build/flowM`` was not traced further.

Re-created read registers
-------------------------

The dispatch FIFOs, the walker's hand-off queues and its node pool are read through a register address. The
synthesis log shows the address register folded into each memory's read port and then taken out again as a
new register:

.. code-block:: text

   1_synth.log:20020: Checking read port address `\u_dispatch.g_fifo[1].store'[0] in module `\task_manager': merged address FF to cell.
   1_synth.log:20248: Extracted addr FF from read port 0 of task_manager.u_dispatch.g_fifo[1].store: $\u_dispatch.g_fifo[1].store$rdreg[0]

The new register has a private name, so the flow's ``rename -wire`` leaves it alone and ``autoname`` names
it after its D net (``u_dispatch.g_fifo[1].read_pointer[0]$_SDFFE_PP0P__D_AO21x1_..._DFFHQNx1_ASAP7_75t_L_D``).
It holds the same value as ``read_pointer``, but the check does not pair it. The ring's configuration mask,
a ROM addressed by ``packet_address``, is treated alike (line 20263, ``Extracted data FF``), and its seven
data registers (named after ``u_ring.write_low``) feed the 162 ``config_copy`` next states. The hand-off
queues' own ``count`` and ``read_pointer`` carry the same names on both sides, and the check still lists them
as unpaired on both.

Shifted names in dispatch FIFO 0
--------------------------------

Bank 0's task numbers are even, so bit 0 of FIFO 0's store word (the task number's bit 0) is constant.
Yosys removes that bit from the memory before mapping it (``1_synth.log:19824: task_manager.u_dispatch.g_fifo[0].store:
removing const-0 lane 0``), and the 12 remaining bits are mapped as ``store[e][0]`` to ``[11]``. The netlist's
bit k therefore holds the RTL's bit k+1. The D pin of ``u_dispatch.g_fifo[0].store[0][11]`` comes from
``g_bank[0].u_bank.ready_task[1]`` (the priority's bit 1, the RTL's bit 12), where the same register of FIFO 1
is fed from ``g_bank[1].u_bank.ready_task[0]``. FIFOs 2 and 4 lose the same constant bit later, as single
flops, and keep their names. The check pairs the 96 bits by name, lists each pair as differing, and lists the
RTL's ``store[e][12]`` without a partner.

A copy of ``1_synth.v`` with these 96 names moved up by one bit (``build/flowR``, made into a database with
``read_verilog`` and ``link_design`` only) was compared by the same check:

.. code-block:: text

   signoff run build/flowR/task_manager.toml -j 2 --only rtl --out build/signoff/rtl_renamed

The 96 store points and the eight RTL registers ``store[e][12]`` are gone. ``pick_id[0]`` remains, because it
also reads FIFO 0's read address copy, and the clocks item passes on the netlist before the tree (second
column of the table below). A few crossbar and walker points move between "unmatched" and "undecided" from
one run to another, since the points that the proof leaves open rest on random runs.

Memories mapped to flops first
------------------------------

A copy of ``flow/synth.tcl`` (``build/exp_memmap/synth.tcl``) maps the memories to flops right after reading
the RTL, before ``opt_mem`` and ``memory_dff`` see them, and passes ``-nordff`` to the flat synthesis:

.. code-block:: text

   # Map memories to flops before they are optimised
   yosys proc
   memory_collect
   memory_map

   # Flat synthesis
   synth -top $top -flatten -nordff -run :fine

Its log has no ``removing const-0 lane`` and no ``Extracted addr FF``, FIFO 0 keeps bits 1 to 12 under their
own names, and the netlist has 91,088 cells with 17,526 flops and 20,955.5 um2 (``1_synth.v`` of
``build/flowM``: 91,200 cells, 17,563 flops, 20,977.4 um2). The 37 flops fewer are the 30 read address copies
and the 7 ROM data registers. Its netlist was compared by the same check:

.. code-block:: text

   signoff run build/exp_memmap/task_manager.toml -j 2 --only rtl --out build/signoff/rtl_memmap
   OPEN  rtl          5 of 6 items passed, 902 s
           fail registers: 1 of 18727 registers' next states differ from the RTL: u_migration.forward_flit[62]
           note: 1 registers of the RTL have no partner: fwd_flit[62]

===================================  =================  ===============  =====================
item                                 build/flowM final  FIFO 0 renamed   memories mapped first
===================================  =================  ===============  =====================
outputs differing                    24 of 603          24 of 603        pass
register next states differing       1,533 of 18,397    1,433 of 18,406  1 of 18,727
clocks differing                     10 of 17,579       pass             pass
macro inputs differing               48 of 2,052        48 of 2,052      pass
RTL registers without a partner      263                255              1
netlist registers without a partner  71                 71               0
items passed                         2 of 6             3 of 6           5 of 6
check's time                                            1,201 s          902 s
===================================  =================  ===============  =====================

The register left is ``u_directory.fwd_flit[62]``. It has no reset and loads only 1, because bit 62 is set in
``FLIT_COMPLETE``, ``FLIT_ACQUIRE`` and ``FLIT_RELEASE`` (4'h4, 4'h6, 4'h7). Yosys ties it to 1, as its
undefined start value allows, in this netlist and in that of ``build/flowM``. The check reads the RTL's copy as
a free input, so ``u_migration.forward_flit[62]``, which loads it, differs. From reset the two agree:
``fwd_valid`` rises in the cycle in which ``fwd_flit`` is loaded, and ``forward_flit`` loads only while
``fwd_valid`` is set.

This synthesis has not been placed or timed, and it has not been run through the bench.

Function
--------

The synthesised netlist passes the bench: the sign-off run's ``gatesim`` passes 43 of its 44 runs on
``1_synth.v``, and the one that fails (``test=resets`` from all ones) fails in the same way on the RTL, as
its own pending row says. Every response word's opcode (bits 63 to 60) is checked by the bench, so a wrong
``rsp_data[61]`` to ``[63]`` would fail every run that dispatches a task.

What is open
------------

- The fix belongs in ``flow/synth.tcl``: mapping the memories before they are optimised, as above. It changes
  the synthesised netlist, so the layout has to be run again, and its timing is not known yet.
- ``fwd_flit[62]`` needs a ``tool:`` row: the check reads an RTL register without reset as a free input where
  synthesis has used its undefined start value.
- On the netlist of ``build/flowM`` the check leaves merged registers unpaired that it pairs on the other
  netlist. Why is not known.
- The ten clocks keep their own row until a routed design with commit 0662ff3 is signed off.
