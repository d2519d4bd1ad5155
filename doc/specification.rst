Cluster task manager specification
==================================

The task manager holds the task graph of one eight-core cluster in hardware.
Cores spawn tasks, link successors to them, complete them and take
synchronisation keys through eight request ports. The block counts each
task's outstanding predecessors, walks a completed task's successor list,
queues the tasks that become ready and dispatches them back to the cores. It
moves work to the neighbouring clusters over the management network and is
configured through the register ring.

The block is one flat ASAP7 partition, ``task_manager``, clocked at 850 MHz
(``clk``, 1.176 ns) with a 200 MHz ring clock (``ring_clk``). It is instanced
32 times on the die. What is seen at the ports and registers is given in the
interface document. This document gives the plan behind it: the units, their
pipelines and memories, the clocks and resets, and the floorplan, power grid
and clock structure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Macros
     - Cells (estimate)
   * - ``core_port``: port registers, decode, response buffer, dispatch credits
     - 8
     - none
     - 10,000
   * - ``crossbar``: transport queues, target arbiters, response transport
     - 1
     - none
     - 12,000
   * - ``counter_bank``: task records, read-modify-write pipeline
     - ``BANKS`` (6)
     - ``fakeregfile_128x64`` each
     - 9,600
   * - ``successor_walker``: node pool, hand-off queues, two walk engines
     - 1
     - 4 ``fakeram_256x64``
     - 5,000
   * - ``key_directory``: four-way key directory
     - 1
     - 4 ``fakeram_256x64``
     - 3,000
   * - ``dispatch``: ready queues
     - 1
     - 4 ``fakeregfile_64x64``
     - 3,500
   * - ``migration``: network interface, depth exchange, forwarding
     - 1
     - none
     - 4,000
   * - ``config_ring``: ring node, register copies, handshakes, status
     - 1
     - none
     - 2,000

The first estimate of about 50,000 cells came from the plan. Synthesis of the
frozen RTL gives about 91,000, and that is the planned size now; the
sign-off's cell ceiling is twice it. The table below is synthesis of commit
2386bdf (flow run ``build/flowQ``), with cells from its unit report and flops
counted in its netlist. Placement adds port, repair and hold buffers, and the
clock tree adds its buffers and split clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (synthesis)
     - Flops
     - First estimate
   * - ``core_port`` (8)
     - 22,057
     - 3,944
     - 10,000
   * - ``crossbar``
     - 10,800
     - 4,041
     - 12,000
   * - ``counter_bank`` (6)
     - 20,584
     - 2,304
     - 9,600
   * - ``successor_walker``
     - 18,141
     - 3,166
     - 5,000
   * - ``key_directory``
     - 5,451
     - 849
     - 3,000
   * - ``dispatch``
     - 7,586
     - 1,847
     - 3,500
   * - ``migration``
     - 3,615
     - 1,091
     - 4,000
   * - ``config_ring``
     - 2,132
     - 645
     - 2,000
   * - Reset synchronisers and glue
     - 2,215
     - 24
     - none
   * - Total
     - 92,581
     - 17,911
     - 49,100

Every memory is reached through a wrapper (``sram_2p_128x64``,
``sram_1p_256x64``, ``sram_2p_64x64``), and so are the synchronisers
(``sync_2ff``), the reset synchronisers (``reset_sync``) and the clock gates
(``clock_gate``). The kit's views of the three macros are used for layout and
timing. Their simulation models are the project's own, because the kit's
register file models have other ports. A read that meets a write to the same
word on the same edge returns a scrambled word in these models, so the bank's
forwarding logic is what the testbench sees.

The size parameter ``BANKS`` is 6, the value that the plan's rule gives
(runs record "Bank count from the first synthesis and placement"). The block
holds ``256 * BANKS`` tasks (1,536) and rejects a task ID at or above its
capacity. The RTL works at 6, 7 and 8 banks. The rate goal is ``BANKS / 2``
decrements and ``BANKS / 8`` dispatches a cycle (3 and 0.75 at 6 banks). Each
figure below holds for the traffic that it was measured on and for no other.

.. list-table::
   :header-rows: 1

   * - Banks
     - Traffic
     - Decrements a cycle
     - Dispatches a cycle
   * - 6
     - the bench workload (``test=workload,seed=1``), its graph and its
       request order
     - 3.357
     - 0.839
   * - 6
     - the same, while core 0 holds ``rsp_ready`` low
     - 3.180
     - 0.795 (0.785 to 0.804 with seeds 1 to 8)
   * - 6
     - ``test=link_rate``, layers of 96 tasks with four successors each, a
       layer linked once every ``SPAWN`` of the next is answered
     - 3.089
     - 0.772
   * - 7
     - the bench workload
     - 3.834
     - 0.959 (0.918 while core 0 holds ``rsp_ready`` low)
   * - 7
     - ``test=link_rate``
     -
     - 0.847
   * - 8
     - the bench workload
     - 4.003
     - 1.001 (0.987 while core 0 holds ``rsp_ready`` low)
   * - 8
     - ``test=link_rate``
     - 3.806
     - 0.951

The goal is missed on ``test=link_rate`` at 7 and 8 banks and while core 0
holds ``rsp_ready`` low at 8 banks (``signoff/pending``). There the walker's
lanes bind: a start waits for its node memory or an engine slot, so the banks'
hand-off queues to the walker fill.

Request path
------------

A core request passes through six registers on its way to a bank and back.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit and place
   * - 0
     - request accepted into the port input register, decoded, range checked
     - ``core_port``, south edge
   * - 1
     - transport queue (four entries per requester)
     - ``crossbar``, beside the bank array
   * - 2
     - arbitration, memory read address
     - ``crossbar`` and ``counter_bank``, bank channel
   * - 3
     - memory data, forward, decrement, compare, result and response registers
     - ``counter_bank``, bank channel
   * - 4
     - response transport register
     - ``crossbar``, between the banks and the ports
   * - 5
     - response slot, which is the port output register
     - ``core_port``, south edge

A ``DECREMENT`` accepted at edge 0 is presented after edge 5 and can move at
edge 6, one cycle inside the bound of 7. The spare cycle is kept for a
retiming stage at the inside corner.

A core port has six request slots, and a slot is reserved from acceptance
until the core takes the response. A task costs three requests (``SPAWN``,
``ADD_SUCCESSORS`` and ``COMPLETE``), and while one core holds ``rsp_ready``
low the other seven must carry the sustained rate. At 0.75 tasks a cycle that
is 0.32 requests a cycle a port, and at 8 banks 0.43. By Little's law a port
holds its request rate times the mean latency in slots. With the 12 cycles
that a request takes under the sustained load, a port needs 3.9 slots at 6
banks and 5.1 at 8, so it has six. At 6 banks the banks are then busy in about
90% of cycles, and further requests wait in the crossbar queues instead of
raising the rate.

Each requester (eight core ports, the walker, migration and the network)
offers every target the oldest request that it holds for that target, so a
busy bank does not block requests to the others, and requests from one
requester to one target stay in order. The walker offers one decrement a bank
from its own per-bank queues. The targets are the ``BANKS`` counter banks and
the key directory, which also forwards requests for other clusters to
migration.

Each target grants the offering requester that it granted least recently. The
order is kept in flops, one bit for each pair of requesters, and the winner
moves behind all others when its request is taken. A request that a target
holds (see Counter bank and Migration and network) keeps its place in that
order while it is held, so it goes ahead of every requester granted since
when it is offered again. The walker's decrements and the bank's record scan
are ordered apart, which gives a bank 12 requesters and the directory 10.
While a request is offered, its target grants others at most 11 times before
it at a bank and at most 9 times at the directory. The pick is one AND-OR of
the offers with registered order bits. The order takes 66 flops at each bank
and 45 at the directory, where the walker and the scan never ask.

Counter bank
------------

A bank holds 256 task records in one two-port 128x64 register file, two
records a word. Task ``t`` is in bank ``t mod BANKS`` at index ``t / BANKS``:
word ``index / 2``, half ``index mod 2``. The record layout is given in the
interface document.

The bank performs one read-modify-write a cycle. The read address is latched at
the end of cycle 2. In cycle 3 the word is taken from the memory or from a
forwarding register, one half is changed, and the result is registered. The
write register drives the memory's write port in cycle 4, with the write mask
on the changed half only. A read of a word that one of the two previous
operations is writing takes the whole word from the newer matching forwarding
register, since the memory's read data is undefined when a read meets a write
to the same word and stale for the operation before that. There are no other
stalls or bypasses in the bank.

The bank holds ``ADD_SUCCESSORS`` and ``COMPLETE`` while the walker's hand-off
queue has room for fewer than two more entries besides the one that an
``ADD_SUCCESSORS`` or ``COMPLETE`` in the bank's data cycle may write. The two
places cover the requests that the bank takes in the cycle in which the walker
registers the room and in the cycle after. It keeps taking every other
request, and the crossbar's arbiter passes over a request that its target
holds. A bank that refused every request while its hand-off queue was short
of room would deadlock with the walker: the walker waits for room in that
bank's decrement queue, and only the walker drains the hand-off queue (the
bank pipeline model's counterexample). After a reset the bank writes every
word to zero, which frees every record, in 128 cycles.

Each bank passes the tasks that become ready to the dispatch unit through a
FIFO of eight entries. ``SPAWN`` and ``DECREMENT``, the walker's decrements
among them, are held while that FIFO has room for fewer than three more
entries and some ready queue has a free entry. The dispatch unit keeps
writing the queues meanwhile and takes the FIFOs in turn, so the FIFO drains
and a held request moves on. While every ready queue is full nothing is held.

Up to 1,536 tasks can be ready, and the queues hold 256. A task that becomes
ready in a data cycle in which its FIFO has no room is written back as ready
with the record's ``unqueued`` bit set, and the bank goes on. Each bank counts
its unqueued records. While the count is not zero and the FIFO has room, the
bank scans its records in index order, one record a scan operation, and an
operation that finds a ready record with the bit set clears the bit and passes
the task to the FIFO. A scan operation is a read-modify-write of the normal
pipeline, so the forwarding registers keep it coherent with the requests
around it. It reaches the bank as a request of the walker's requester number
but has its own place in the bank's arbiter, and it carries opcode 0, which the
core ports never pass to a bank. The arbiter grants a waiting scan operation
within 12 operations, and a sweep of 256 scan operations visits every record,
so an unqueued task is queued by the first sweep that reaches it while its
FIFO has room.

The flag lives in a reserved bit of the record (bit 28), because it changes in the same
read-modify-write as the state and must be forwarded with it. A flag store
beside the memory would need its own forwarding path and write port for 256
tasks a bank, while the record has four spare bits. The cost is that a flagged
task has to be found by reading the records, which the scan does.

Successor walker
----------------

Nodes live in four single-port 256x64 memories: node ``n`` is in memory ``n mod
4`` at address ``n / 4``. Nodes 0 to 1,022 are usable and 1,023 is the null
pointer.

.. list-table:: Node formats
   :header-rows: 1

   * - Kind
     - Bits
   * - successor node
     - 43:0 four successor IDs of 11 bits (successor 0 in 10:0), 45:44 number of successors minus one, 55:46 next node
   * - waiter node
     - 47:0 three waiters of 16 bits (home cluster 15:11 and task 10:0, oldest in 15:0), 49:48 number of waiters, 59:50 next node
   * - free node
     - 9:0 next free node

A node is taken from a small pointer FIFO of recently walked nodes, or from the
free list kept in the node memories, before its request enters a bank. With no
node free, the request is answered at once and nothing changes, so the banks
never wait for a node. The walker hands out up to two nodes a cycle, one to
cores 0 to 3 and one to cores 4 to 7, each half with a round-robin pick of its
own. The two halves take turns at the oldest node, so that neither waits
behind the other while the FIFO is short. After a reset the walker builds the
free list of 1,023 nodes in 256 cycles.

Each bank passes its appends and its walk hand-offs to the walker on one
in-order queue of four entries. A hand-off can write a node (append), start a
walk at a node (start) or return a node to the pool (recycle). Each walk
engine has a lane with one register for a write and one for a start, and a
queue's head entry moves into the register of its kind as soon as that
register is free. A start waits in its register while the write register
holds the node that it starts at. Because each queue is served in order, a
walk starts only after every older append from the same bank is written. Two
walk engines each read one node a cycle, put up to four successor decrements
into per-bank queues of eight entries, and recycle each node as it is walked.
When one place is left in a decrement queue and both engines push, they take
turns. Each bank takes one decrement a cycle from its queue through the
crossbar.

Each node memory serves one access a cycle, in this order: the lane writes,
the engines' reads, the waiter list operations, the write-backs and the refill.
The two lane writes take turns, and so do the two engines. An append goes
first because, while it waits, its lane's write register and the bank's
hand-off queue behind it wait too.

A walked node goes back to the pointer FIFO, which holds 16 nodes. While it
holds eight or more, the newest node is written back to the free list, and
while it holds nine or more, a second one is too. The free list is kept as two
lists, and each takes one node a cycle. Two write-backs a cycle are needed
because the engines can recycle two nodes in a cycle and a write-back waits
while an engine reads the same memory. With them, walking keeps one node a
cycle when no ``ADD_SUCCESSORS`` takes the walked nodes. An engine starts a read
only while the FIFO holds at most ten nodes, because up to six more (two
captures and one refill a cycle) can reach it in the next two cycles.

The walker also performs the key directory's waiter list operations. An
append adds a waiter to the tail node, or writes a new node when the tail is
full. A pop takes the oldest waiter from the head node and grants it. The
memories have no write mask, so each change is a read and a whole-word write
of one node.

Key directory
-------------

The directory has four ways of 256 sets, one single-port 256x64 memory a way,
and holds 1,024 keys. A key's home cluster is fixed by its bits (the formula
is in the interface document), the set is ``key[7:0]`` and the tag
``key[31:8]``.

.. list-table:: Directory entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - tail node of the waiter list
   * - 19:10
     - head node of the waiter list, 1,023 for none
   * - 43:20
     - tag
   * - 54:44
     - holder task ID
   * - 59:55
     - holder home cluster
   * - 60
     - valid
   * - 61
     - owed, a grant to a holder of another cluster not yet sent
   * - 62
     - released, a ``RELEASE`` that waits for the owed grant
   * - 63
     - reserved

A valid entry always has a holder: an entry is reclaimed when its key is
released with no waiters. While a waiter list operation of a set is in the
walker, the directory holds every other request to that set, so a release and
an acquire of one key never rewrite one node at the same time. Because the
home is fixed, a cluster that has no entry for a key always knows where the
key lives, and two clusters can never grant one key at once. Keys never move
their home, so the plan's key-location updates are not needed, and no old home
ever forwards a request.

A grant to a local task goes to the walker as a decrement. A grant to a task
of another cluster is not sent from the pipeline. The entry is written with
its new holder and the owed bit set, and a flop for each set marks the sets
that owe a grant. When the grant register toward migration is empty, the
directory searches these flops in groups of 16 sets, one group a cycle, and
runs the set it finds through its own pipeline as an internal operation. The
operation reads the four ways, clears the owed bit of the lowest owed way,
loads the grant register with its holder and leaves the set's flop set only
when another way still owes a grant. It takes the pipeline ahead of a waiting
request, but only while the grant register is empty, so grants take no more
of the pipeline than the network lets them leave. It never starts on a set that a
list operation holds. Because a key has one holder, an entry owes at most one
grant, so the 1,024 entries are storage for every grant that requests
arriving from the network can cause.

The entry is the owed grant's only record, so a ``RELEASE`` that finds the
owed bit set must neither replace the holder with the next waiter nor free
the entry. It sets the released bit instead and is answered ``DONE``. The
internal operation that sends the grant then performs the release. With no
waiter it writes the entry back free, and otherwise it hands the walker a pop
whose result is written as for any other release. The release can't wait in
the pipeline for the grant register instead, because a ``RELEASE`` flit from
the network would then wait for the transmit side. The entry has room for one
waiting release, so a ``RELEASE`` that finds the released bit set is answered
``ERR_NOT_HELD`` and changes nothing.

Ready queues and dispatch
-------------------------

The four two-port 64x64 memories each hold the 32-entry queues of two cores:
memory ``q`` holds core ``2q`` at addresses 0 to 31 and core ``2q + 1`` at 32
to 63. An entry holds the task ID, home cluster, priority and 40-bit
descriptor pointer (``queue_entry_t``). Each memory takes one write and one
read a cycle, so four dispatches a cycle are possible against the one that
the sustained rate needs. Each core holds four dispatch credits, so a dispatch
can never sit in front of a response that the core is waiting for.

A three-stage pipeline (pick, multiply, add) writes one task a cycle. The
pick stage takes an arriving task from migration first, then a task moved
from a stalled queue, and otherwise the banks' FIFOs in turn. A local task's
descriptor pointer is computed in the other two stages. The task goes into the
least occupied queue among those that are neither full nor stalled, the lowest
core on a tie. When every queue is full or stalled, it goes into the least
occupied queue that is not full. While every queue is full the pipeline
stops, the FIFOs fill and the banks mark further ready tasks unqueued.

A core is stalled once it has left a response waiting on its channel
(``rsp_valid`` high and ``rsp_ready`` low) for 16 cycles, and stops being
stalled once it takes a word. Its queue does not drain meanwhile,
so its tasks and their successors would wait for the whole stall. While a
stalled queue holds tasks and some queue is neither stalled nor full, the
dispatch unit takes the stalled queue's oldest entry, the lowest such core
first, and writes it back through the pipeline into another queue. Moves use
the state machine that takes entries for migration, and a migration request
waits for a move in progress, which is well inside the 16 cycles that
migration waits for its entry. Credits are not used as a sign of a stall,
because at the sustained rate a core that is working normally has no credit
left most of the time.

An arriving task has no record to wait in, so it is never refused once it is
offered. ``arrive_ready`` is high only in a cycle in which the pick stage
takes the task, and a task taken is always written into a queue. Once the
pipeline has stopped at full queues, the task stays in migration's arrival
buffer until an entry frees.

Migration and network
---------------------

The network interface has four receive buffers and a transmit credit counter
that starts at zero. Received flits become requests of the network requester
(``GRANT`` and ``COMPLETE``, to the banks) or of the migration requester
(``ACQUIRE`` and ``RELEASE``, to the directory), or go to the ready queues
(``TASK``), and an ``ERROR`` goes to the port of the core that it answers.
Transmitted flits come from the directory's forwards, the replies (the
walker's remote grants and returned errors), the depth exchange and migrated
tasks, served in turn.

The network is kept free of deadlock by one principle: a received flit never
waits for this block to send one. The router buffers between clusters are
shared with other traffic, so a flit that cannot be sent can wait for any
length of time, and a receive buffer that waits for it stops the router and,
through it, the clusters that wait for this one. Every kind of received flit
therefore has somewhere to go that does not depend on the transmit side:

- ``GRANT`` and ``COMPLETE`` go to the banks, which never wait for the
  network.
- ``ACQUIRE`` and ``RELEASE`` go to the directory, which keeps every grant to
  another cluster in the key's entry (see Key directory) instead of waiting
  for a credit.
- ``TASK`` goes to a four-entry arrival buffer in migration, and a neighbour
  may send one only on an arrival credit (below), so a slot is always free.
- ``ERROR`` goes to its core's port, which takes it at once (below).
- ``DEPTH`` and ``TASK_HIGH`` are taken into registers at once.

A forwarded ``ACQUIRE`` that the directory answers ``ERR_SET_FULL``, or whose
waiter append finds no node, and a forwarded ``COMPLETE`` that finds its task
not ready, raise an error that goes back to the requesting cluster as an
``ERROR`` flit. The request flits carry the requesting core for this. The
``ACQUIRE`` has no spare field for it, so the core number replaces key bits 12:8,
which the home rebuilds from its own cluster number. The directory keeps the
requester's cluster and core with a request, and with a list operation until
the walker answers. Migration sends one received ``COMPLETE`` at a time to the
banks and waits for the bank to report how it ended, so the refusal names its
sender without a table. This wait is on a bank, never on the transmit side.

An error waits at the home in one of two registers until a credit allows it
to leave. ``ERROR`` is a reply like ``GRANT``: it may take the last credit, it
shares the grant's turn in the transmit order, and at its destination it
needs no flit to be sent. There it is registered once and passed to its
core's port, which keeps six returned errors until a dispatch entry frees. A
reply therefore never waits for a request, receiving still never waits for
sending, and a core that holds ``rsp_ready`` low never holds the receive
buffer, so no cycle of waits can form through the router buffers. The price
is that the stores are finite. An error raised at the home while both of its
registers are full, or received for a core whose port already keeps six, is
dropped and counted as a credit error in the status register. A bound on the
outstanding errors would need an answer for every forwarded request, which
the block does not have. The port's six places match its request slots. A
core that takes no words can have at most six forwards accepted meanwhile,
because each holds a slot with its ``FORWARDED``, so their errors are kept
even while both dispatch entries hold dispatches. Errors of forwards whose
``FORWARDED`` the core took earlier share the same places.

Requests from the cores for other clusters obey two more rules. The directory
accepts such a request only while its pipeline is idle and its forward
register is empty. The flit then waits in that register, or in migration's,
until migration holds the credits, so a forward never waits inside the
directory's pipeline in front of received requests. Migration sends a flit
other than a reply (``GRANT`` or ``ERROR``) only while it holds at least two
credits, which keeps replies moving when requests fill the path. The
outstanding remote requests of a cluster need no count of their own, since
each one waits at its home as a waiter or as an owed grant, both of which
have storage there, or comes back as an error.

Each neighbour holds two arrival credits for this block's arrival buffer, and
this block holds two for each neighbour's. A migrated task is chosen only
while a credit for its destination is held, and the credit is spent when the
``TASK`` flit leaves. Once an arrived task leaves the arrival buffer for the
ready queues' write pipeline, where it can wait while every queue is full, a
credit is owed to its source, and the next ``DEPTH`` flit to that neighbour
returns it. The credits of a neighbour whose enable bit is clear stay at two,
so disabling and enabling a neighbour restores them. A task that arrives at
full ready queues waits in the arrival buffer or that pipeline, not in the
receive buffers, and runs exactly once when a queue entry frees.

Configuration ring and crossings
--------------------------------

The ring node and the register copies run on ``ring_clk``. The copies are the
masters. A write marks its register, and the marked registers are sent to the
``clk`` domain one at a time through a four-phase level handshake. Its request
and acknowledge pass through two-flop synchronisers, and its data register is
loaded only when a transfer starts and has no reset. Status values are copied
back through a second handshake of the same kind, whose data register is in
the ``clk`` domain. These handshakes are the only paths between the two
clocks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Registers
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - ring node, register copies, ring side of both handshakes

Every register has a synchronous reset, since ASAP7's scan flops have none.
Only the two reset synchronisers use flops with an asynchronous reset, and
they stay off the scan chains. In scan mode (``scan_mode`` high) each reset is
taken from its pin. Each synchroniser has two stages, the first feeding only
the second. The ``clk`` synchroniser adds a third rank with one flop for each
unit (20 copies), each placed beside its unit, all sampling the settled
second stage, so every unit leaves reset on the same edge, the third after
``rst_n`` rises; a single second stage had driven every unit's reset across
the die (flow run ``build/flowH``), and 20 second-stage copies on one first
stage could resolve a late first stage in different cycles and failed the
sign-off's crossings check (flow run ``build/flowK``).

A reset of ``clk`` alone (``rst_n``) clears the task records, the key
directory, the node pool, the ready queues, the network interface and the
``clk`` side of both handshakes, and the ports stay closed until the 256-cycle
sweep and the configuration reload have ended. The ring side records that the
reset happened and sends every configuration register again. A reset of
``ring_clk`` alone (``ring_rst_n``) returns the register copies to their reset
values and sends them, so the ``clk`` domain uses the reset values too, while
its tasks, keys and queues are kept.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk``
cycles for ``ring_rst_n``. A reset must outlast its synchroniser (three
cycles for ``rst_n``, two for ``ring_rst_n``) and every pipeline that it
clears. The deepest ``clk`` pipeline is the
six-stage request path, and the ring node's packet is six bytes, so both
minimums leave margin. The far side of a handshake needs no reset, since each
side restarts its own phase from its reset state and the data registers are
never cleared.

Scan is full, with 16 chains in the ``clk`` domain and one in the ``ring_clk``
domain, so no chain crosses between clocks. The chains are stitched after
global placement. Within a domain the flops are grouped by their clock net
(the root or a clock gate's output) and by a tile of 20 um in a band of
10 um, the groups follow a serpentine of those bands, and each group's flops
follow one of 2.16 um bands, so most links join two flops of one clock net
(section "Hold margin of the scan inputs"). Clock gates are inferred at
synthesis for register groups of eight or more bits with a common enable. A
gate's enable is the group's enable or the synchronous reset, so a reset
reaches a gated register, and its test pin is on ``scan_en``, so every chain
shifts whatever the functional enables are.

Floorplan
---------

The outline is an L inside a bounding box twice as wide as it is tall. The
north-east corner, a third of the width and half the height, is cut out for
the cluster's L2 controller. The die is the bounding box. The notch is covered
by a hard placement blockage and by an obstruction on every routing layer, and
the rows that reach into it are cut short, so it holds no cell, pin, wire or
strap. Its inner vertical edge lies on the 0.24 um grid that the M5 and M8
tracks share. The core is inset 1.08 um (four rows) from every edge.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Trial outline
     - Outline at RTL freeze
   * - bounding box
     - 280 um by 140 um
     - 328.32 um by 164.16 um (``die_area_um2`` 53,897.0)
   * - notch
     - x from 186.72 um, y from 70 um
     - x from 218.88 um, y from 82.08 um
   * - area of the L
     - 32,670 um2
     - 44,914.2 um2

The trial outline was used until RTL freeze. At freeze the height is set so
that the cells and macros of the frozen netlist fill the L to 47%. The L
covers five sixths of its box, so its area is 5/3 of the height squared, and
the height is ``sqrt(3 * area / (5 * 0.47))``. The frozen RTL (the RTL of
commit faaf1e7) synthesises to 21,102 um2 of cells and macros, which gives
164.13 um; rounded up to whole rows of 0.27 um this is 608 rows, 164.16 um,
and the box is 328.32 um by 164.16 um. The floorplan script prints the figure
for every netlist (flow run ``build/flowE``: "synthesised area 21102 um2,
47.0% of this L"). From the freeze on, the outline does not grow.

The macros are placed by script, found by their master and instance names,
and follow the data flow from the south edge to the bank array.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - counter banks
     - north edge, one row of three facing pairs between the directory and the inside corner, 6 um west of the notch to leave a corridor for the ring
     - pairs alternate MY and R0, so each pair faces one 20 um channel
   * - key directory ways
     - north edge, west end, one row of four
     - pairs face a 14 um channel
   * - walker node memories
     - south bar, west end, below the directory in the same columns
     - pairs face a 14 um channel
   * - ready queues
     - top of the south bar, two facing pairs: the west pair at x 157 to 194 um, above cores 3 and 4; the east pair against the arm's east edge, above core 7
     - each pair faces a 20 um channel, which holds dispatch logic

A bank channel holds the pipeline and arbiter logic of the banks on both of
its sides. The design review sized it at 1,600 um2 of cells for four banks,
which needs at least 25 um of width to stay near half density, and the trial
outline had a two-high array of four columns with two 25 um channels. On the
frozen outline that array and a two-by-two block of ready queues in the middle
of the south bar stood across the buses between the crossbar and the banks,
which can cross a macro only on M5 to M7: global routing of the first routed
design left 6,053 overflows, most of them over those macros (runs record "First
routed design"). The banks therefore stand in one row along the north edge, two
to a 20 um channel, and the queues at the top of the south bar, east of the
crossbar's wiring. On global placements of the same netlist the routing
probes gave 4,566 overflows for the old floorplan and 1,620 for one row of
queues centred at x 200 um (runs record "Floorplan probes on the frozen
outline"). That row put its east queue in the arm's mouth below the inside
corner, which every bus to cores 4 to 7 crosses; with the east pair against the
arm's east edge the probe's overflow halved, and with timing-driven placement
it fell to none (runs record "Ready queues out of the arm's mouth, and
timing-driven placement"). The bank channels hold under
40% cells after global placement, so each bank keeps enough room beside its
pins. The inside corner carries the crossbar's buses from
the whole south edge into the arm, so a 30 um by 20 um region at the corner
is held to 50% density during global placement and its buses are left to the
upper signal layers.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge and layer
   * - ``core<k>_*``
     - south edge, M5, core ``k`` in the ``k``-th eighth of the edge, west to east
   * - ``clk``, ``rst_n``
     - south edge, M5, in a 4 um gap between core 3 and core 4
   * - ``mgmt_*``
     - west edge, M4, from 30% to 95% of the height
   * - ``scan_*``
     - west edge, M4, from 2 um to 20% of the height
   * - ``ring_*``
     - inner vertical edge of the notch, M4, from 1 um above its foot, eight tracks apart

The north edge, the east edge and the notch's horizontal edge carry no pins.
Signals use M1 to M7. M8 and M9 are left to the chip's grid.

Power grid
----------

The grid has M1 and M2 rails under the rows, M5 straps (0.12 um every
5.4 um), M6 straps (0.288 um every 5.4 um) and M7 straps (0.544 um every
10.8 um), which carry the block's supply pins. The macros join the grid from
their M4 supply pins through a macro grid of their own M5 straps (0.12 um every
1.8 um), joined to the M6 straps; with only the core's M5 straps, one or two of
each rail crossed a bank, and the routed design of flow run ``build/flowH``
dropped 2.29% at bank 1. The M6 to M7 cuts are spaced
80 nm apart, since the default spacing breaks the via rule.

The pitch follows from the densest load, a 128x64 bank at 4 mW on 281 um2
(about 20 uA/um2 at 0.7 V). The budget is 2% of the supply, 14 mV a rail.
Between M7 straps 10.8 um apart the M6 straps drop about 2 mV, the M5 straps
about 1.5 mV and the vias about 4 mV, so a rail drops about 1.1% at worst.
These are estimates from the strap resistances. The drop itself is measured by
the sign-off's IR check once the design is routed.

Clock structure
---------------

The ``clk`` tree starts at the south edge between core 3 and core 4 and is
built for the registers and clock gates, each gated net with a tree of its
own: BUFx4 at the root of every tree, BUFx4 and BUFx8 on the wires and BUFx4
at leaf clusters of at most 16 registers within 30 um, without dummy loads,
and with every clock wire over 40 um buffered. A gate is never left to drive
its registers alone: an ICGx1 driving 16 registers gave their clock pins up to
344 ps of slew at the slow corner. With BUFx12f at the roots the tree's buffers
took 0.9% more of the L than with BUFx4 (runs record "Staged run build/flowRA:
smaller clock trees and late port registers").

Synthesis puts a clock gate on every group of eight or more registers that
share an enable, and a group can spread over 100 um (a core port's entry of
64 bits, for example). Before the tree is built, each gate whose registers
spread wider than 30 um is split into copies: its registers are halved along
the longer side until every group fits in 30 um, and each group gets a copy
of the gate, placed at the group's centre, on the same clock, enable and test
enable. A gate therefore sits among its registers and drives them through at
most one level of buffers, and the tree builder balances it as one more sink.
Left whole, a gate's leaves carried the long-wire buffers of the tree's wire
repair, and its registers arrived up to 70 ps after the mean.

The SRAM clock pins are taken off before clock tree synthesis. After it each
macro gets a BUFx12f beside its clock pins, fed from the ungated tree net whose
arrival puts the macro 50 ps ahead of the mean register arrival (within
12 ps), so that the macros' 50 ps input hold is met by the clock rather than
by delay cells. A gated net is never used, because it would stop the macro's
clock with another unit's enable.

The port registers, those that capture from a data input or launch to an
output, must arrive within 5% of the period (59 ps) of the mean arrival of all
the clock's registers at every corner, and a register's clock pin must see at
most 60 ps of slew at the typical corner. After the tree they are measured at
the slow corner, a round at a time (up to three rounds). A leaf whose port
registers arrive more than 30 ps before the mean gets a BUFx4f in front of
them. A port register that arrives more than 30 ps after the mean moves its
clock pin, or the clock pin of the gate in front of it, to the net of the
ungated tree within 20 um (a leaf, read at its registers, or a trunk net, read
at its driver) whose arrival brings the latest register behind that pin to
the mean, at most four pins onto a net in a round and never back to a net
that it left. Moving a late register's gate one level up the tree, onto the
net in front of its leaf buffer, which the flow did before, took the latest
port register from 60 to 166 ps after the mean on the trees of BUFx4. The ``ring_clk`` tree is small and starts at the notch edge.

Every data port meets a BUFx2 of its own, placed at the pin after global
placement, so that no port drives or loads logic directly; the clock ports are
left to the trees, and ``scan_en`` and ``scan_mode``, which the constraints
hold constant in both modes, to synthesis and repair.

Global placement is timing-driven: at two points of its spreading the placer
repairs slew and long wires, keeps the buffers, and weights the nets of the
worst paths, which met the placed target where the plain placement missed it by
up to 90 ps.

Setup is repaired at the slow corner to a margin of 59 ps, 5% of the period,
at placement, after the tree and on the global route. The routed parasitics
come out slower than the estimates before routing: flow run ``build/flowM``
placed at -0.003 ns and routed at -0.056 ns with a repair that stopped at
zero. With the margin the routed design starts near zero and the ECO stage
closes the rest. Slew and capacitance are repaired to 80% of their limits at
placement and after the tree, for the same reason (113 pins passed the slew
limit after routing on ``build/flowM``). On the global route slew is repaired
to 60% of its limit: routing raised the slew of nets that met 80% there to
1.30 to 1.54 times the global route's estimate on ``build/flowU``, where a
BUFx12 driving 94 walker inputs reached 0.339 ns at the fast corner and a BUFx5
driving 20 inputs of bank 3 reached 0.330 ns at the slow one. At 1.54 times,
60% (192 ps) becomes 296 ps.

Hold is repaired after the tree at the slow and fast corners together, first
in mode ``func`` with ``scan_en`` free so that the shift paths are repaired
too, and then in mode ``shift``, which alone times the removal of the raw
reset pins that the synchronisers hide in mode ``func``. Both repairs leave
the scan flops' scan inputs out and keep 40 ps of setup slack (section "Setup
margins from placement to the ECO"). Each scan input is then mended to 5 ps
with a delay cell of its own at the pin, sized to the shortfall (section "Hold
margin of the scan inputs"). The scan ports and the reset pins keep 40 ps of
hold slack, one delay cell behind the port buffer at a time, because the routed
clock reaches their first registers 30 to 40 ps later than the estimate
(``scan_in[14]`` was at -32 ps after routing on ``build/flowM``). Other
endpoints that the repairs leave are reported.

Where global routing leaves at most 300 overflowing tracks, slew, capacitance
and setup are repaired again on its parasitics. Detailed placement keeps one
free site on each side of every BUFx12f, because the tree's BUFx12f branch
buffers of many clock gates once stacked in one bin (on ``build/flowM`` about
20 of them took a 10 um bin from 51% to 76% utilisation, and 42 of the 45
routing markers sat there). The trees' BUFx4 and BUFx8 are not padded; the
SRAM clock buffers are the BUFx12f that remain.

The global route's repair of slew and setup reads the slow corner alone and
makes some paths faster, so hold is repaired once more after it, at the slow
and fast corners with ``scan_en`` free, and the design is routed globally
again. The margin is 15 ps, and 15 ps more at the SRAM inputs, whose clock
pins hang on branches apart from the registers' subtree. The scan inputs are
mended to their own 5 ps again. The global route's
slew repair reads the slow corner alone too, and the walker net above slewed
most at the fast corner, so on this stage's global route every net with a pin
over 200 ps at either corner is split: its loads are grouped by location, at
most 16 within 24 um, and each group but the one nearest the driver gets a
BUFx4f at the standard cell nearest its centre; two such rounds at most, each
routed incrementally. A hold cell there may take a path's
setup slack down to 40 ps, as after the tree (section "Setup margins from
placement to the ECO"). On ``build/flowR`` no such stage ran, and ready queue 3's read address,
whose setup slack was 99 ps, missed hold by 34.4 ps at the fast corner after
routing. On that run's global route the stage, at a 10 ps margin, found 438
endpoints below it (-31 ps at the fast corner on placement parasitics), added 422 hold
buffers, and left hold at +20 ps (slow) and +5 ps (fast) and setup at +13 ps
on the global route's parasitics; after routing (``build/flowU``) the
sign-off read hold misses of 1.1 ps (slow) and 5.2 ps (fast), worst at ready
queue 1's read address. With the margins above the stage adds 3,380 hold
buffers on that global route and leaves +31 ps (slow) and +8.4 ps (fast). The detailed router runs up to twenty-one
iterations and stops early at zero violations. A mend stage then takes the
markers it leaves: one between a signal wire and the M3 or M4 enclosure of a
supply via stack (V2 to V4, an M2 rail to an M5 stripe) is mended by removing
that stack, with the grid generator's M3 and M4 minimum-area patches that
belong to it, where its row keeps three or more like it; any other marker's
signal nets are routed again with every other wire kept. On staged run
``build/flowX`` the router left one such marker (M3, to the patch of a VSS
stack) after twenty iterations; rerouting its net stopped twice on scan-enable
pins that the router found without access points on the routed database
(DRT-1231), so the stack was removed, 37 stacks remaining on that row. On the
clean-checkout run ``build/flowY`` the router ended with no marker after
twelve iterations, and the mend stage changed nothing.

After detailed routing, an ECO stage times the design on the flow's own
extraction at the slow and fast corners and changes only threshold voltages,
since an ASAP7 cell and its twins of the other flavours share footprint and
pins, so no wire changes. A setup path under 15 ps gets SLVT twins for its
LVT cells outside the clock trees, its slowest cells first, until the
expected gain (a fifth of each cell's delay on the path) covers its
shortfall, and the rounds repeat until no path is under 15 ps. The driver of
each net with a pin over 300 ps at either corner becomes SLVT, which shortens
its own transition (20 ps are kept for the sign-off's extraction). A path
within 2 ps of a hold miss at either corner gets one cell a round made one
step slower, SLVT to LVT or LVT to RVT, the launching scan flop first where
the path ends at a scan input, and otherwise a combinational cell. A swap is
kept only while setup at the slow corner stays at or above 15 ps, or at its
value before the swap where that is lower. Other registers, clock gates and
clock cells keep their flavour. A miss that swaps cannot mend is
reported: a repair that adds cells needs its nets routed again, and the
detailed router then works through the whole design. Scan inputs still under
0 ps are written with their slack to the stage's report
(``reports/eco_scan_hold.rpt``); the flow goes on to GDS so that the sign-off
reads the design's figures, and ``make signoff`` fails on its own check
``check-eco-hold`` if the report lists any.
On ``build/flowU``'s routed database the stage took hold from -1 and -10 ps to
+10 and -2.1 ps at the slow and fast corners with 52 RVT cells, and its two
slow nets below 320 ps, keeping setup at +3 ps (flow extraction; runs record
"Routed ECO by threshold-voltage swaps").

Setup margins from placement to the ECO
---------------------------------------

Each stage before routing repairs setup at the slow corner to 59 ps (5% of the
period), and each hold repair keeps 40 ps of it. The ECO after routing then
swaps threshold voltages on what is left under 15 ps, and the release asks
+10 ps at sign-off. The margins follow from what each step took on the runs
below, all at the slow corner in mode ``func``.

.. list-table:: Worst setup slack after each step (ps)
   :header-rows: 1

   * - Step
     - ``build/flowY``
     - other route of ``build/flowY``'s placement
     - ``build/flowZ``
   * - placement (repair to 59)
     - +47
     - +47
     - +55
   * - tree and its setup repair (to 59)
     - +28
     - +28
     - +53
   * - hold repairs after the tree
     - +1
     - +1
     - +40
   * - global route and its repair (to 59)
     - +15
     - +17
     - +44
   * - hold repair on the global route
     - +3
     - not logged
     - +22
   * - detailed route, before the ECO
     - -13
     - -37
     - -21
   * - after the ECO (cells swapped)
     - +8 (72)
     - -3 (160)
     - +17 (167)

``build/flowY`` is the clean-checkout run of commit 0e1d131. The second
column is a clean checkout of commit 32736cd built on another machine of 15
cores with the same thread counts. Its placement and tree matched
``build/flowY``'s logged figures exactly, and its global route and detailed
route did not, so the two columns are two routes of one placement.
``build/flowZ`` is the staged run of the crossbar's ranking change (commit
29d1c0a through the tree's setup repair, commit ab95102 from the hold repairs
on; runs record "Staged run build/flowZ").

Routing is the step that varies. From the hold stage's global route to the
detailed route, ``build/flowY`` lost 16 ps and the other route about 40 ps, on
the same crossbar path. That path ran from one request queue's entry class
through a target's arbiter to another queue's offer register, about 20 cells
deep and SLVT along its whole length, so the second route's ECO had nothing
left to swap. Commit 29d1c0a shortens it (RTL freeze record, "Changes after
the freeze"), and the placement repair then needed 0.3% SLVT cells in place of
2.2%.

The margins are chosen so that the worst route seen still leaves the ECO a
touch-up:

- 59 ps before routing covers the 40 ps that routing took, and about 20 ps of
  the estimate's error between the stages, where the tree's real clock
  arrivals replace the ideal clock of placement.
- The hold repairs keep 40 ps of setup slack, the most that routing took.
  Without that bound the tree stage's repair took ``build/flowY`` from +28 to
  +1 ps, because a delay cell on a register's output delays every path from
  it, and the global-route stage took it from +15 to +3 ps.
- The ECO aims at 15 ps on the flow's extraction, which read within 0.2 ps of
  the sign-off on ``build/flowX``, ``build/flowY`` and ``build/flowZ`` (+17
  against +16.8 ps), for the release's 10 ps.
  It swaps about two cells per failing endpoint (72 for 31 endpoints on
  ``build/flowY``), so a routed design that starts within a few picoseconds of
  zero needs about a hundred swaps. ``build/flowZ`` started at -21 ps, since
  routing took 43 ps there, and needed 167: the hold cells at the SRAM inputs,
  placed on placement parasitics, took 22 ps of the 44 on the global route.
- No setup path within 30 ps of failing at sign-off may be SLVT along its whole
  length, so that a later ECO can still speed it up (``make
  check-slvt-paths``).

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

Most of those cells sat on links between two clock nets. Such a link
carries the constraints' 5% derates on both clock paths below the point
where they part, and the tree parts them near its root, so it loses 10 to
30 ps of hold at the fast corner that a link within one net does not. On the
tree of ``build/flowRC``, before any hold repair, 7,560 of the 17,397 links
between two nets were under 5 ps and 258 of the 5,389 links within one net.
The chains are therefore ordered by clock net (section "Clocks, resets and modes"). On the same
tree, stitched again that way, 2,580 links are under 5 ps, against 7,866 with
the order by location alone, and the scan wires grow from 72 to 104 mm of
Manhattan length. The clean-checkout run ``build/flowRD`` then put 2,721 delay
cells on scan inputs at the tree stage, against 8,455 on ``build/flowRB``, and
stood at 64.2% of the L after the global-route hold stage, against 65.2%
(runs record "Scan chains ordered by clock net").

The repairs before routing also give the scan inputs a margin of their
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
expected. A scan input still under 0 ps after the swaps is a miss that
``make signoff`` reports through ``check-eco-hold``, with its slack.

To see where a database stands, run ``make scan-hold-probe`` on it: with
``PROBE_SPEF`` empty it reads the placement estimate that the repairs use, and
with an extraction it reads the routed slack.

A delay cell with its nets routed again was tried in place of the swaps and
not adopted: on a routed database the detailed router works through the whole
design however few nets changed (runs record "Recovering the hold cells on
the scan inputs").

Open items
----------

- A reset of ``rst_n`` at one cluster alone loses the arrival credits that
  were in flight to it. Software keeps them by the procedure in the
  interface's section "Reset of one cluster alone", which clears and sets the
  neighbours' enables for that cluster.
- A home keeps two returned errors waiting for a credit. A third raised while
  both wait is dropped with the credit error bit set, and its requesting task
  waits for ever (bench run ``test=errors`` checks the drop). ``ERR_NOT_HELD``
  for a forwarded ``RELEASE`` is not returned.
- A core port keeps six returned errors beside its dispatch entries. One
  more that arrives while the core takes no words is dropped in the same way
  (bench run ``test=network`` checks the drop).
- Release 1.0 (commit 705cde6, flow run ``build/flowR``) is not signed off.
  Setup, slew, capacitance, the clock arrival and slew limits, power and IR
  drop pass on its routed design; hold misses after routing by 4.2 ps at the
  slow corner and 32.8 ps at the fast one, the detailed router left 9
  markers (2 shorts), and its ECO stage dropped the router's patches, which
  gave DRC markers (the stage is fixed from commit a2b132b).
- The whole run from a clean checkout (flow run ``build/flowY``, commit
  0e1d131; runs record "Clean-checkout run build/flowY") ends SIGNOFF OPEN:
  26 checks pass, and DRC rule M4.S.2 inside the kit's SRAM abstracts and the
  die area goal, whose limit rounds the frozen outline's area down, stay on
  the pending list. Its detailed route ended with no marker, so its route
  mend changed nothing, and its ECO needed no hold swap.
- The scan inputs' own 5 ps margin and the ECO's scan-flop swaps have not
  been through a whole run. The staged run ``build/flowZ`` carries 4,650 hold
  cells on scan inputs at the hold stage (``build/flowY``: 10,925), and its
  routed figures are in the runs record "Staged run build/flowZ".
- Ready queue 3's macro, at the east end of the south row, is clocked about
  4 ps after the register mean on ``build/flowQ`` and ``build/flowR`` and
  directory way 1 leads by 25 ps, against the intended 50 ps, because no
  early enough ungated tree net lies within 50 um of them; ``build/flowY``
  has the same leads. Their input hold rests on hold cells: the global-route
  hold stage gives the SRAM inputs 15 ps more margin, and ``build/flowY``
  passes hold at every corner.
