Task manager interface
======================

The task manager is seen by its eight cores through eight request and response
ports, by the neighbouring clusters through the management network, and by
software through the configuration ring. This document gives every port, word
format, opcode, status code and register, and the outcome wherever requests
meet on one task, key, node, queue, credit or ring packet.

All fields are little-endian bit ranges of 64-bit words. Reserved bits are
written as zero and ignored on input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - 
     - south, between core 3 and core 4
   * - ``core<k>_req_valid``, ``core<k>_req_data``
     - 1, 64
     - in
     - ``clk``
     - south, core order west to east
   * - ``core<k>_req_ready``
     - 1
     - out
     - ``clk``
     - south
   * - ``core<k>_rsp_valid``, ``core<k>_rsp_data``
     - 1, 64
     - out
     - ``clk``
     - south
   * - ``core<k>_rsp_ready``
     - 1
     - in
     - ``clk``
     - south
   * - ``mgmt_rx_valid``, ``mgmt_rx_data``, ``mgmt_tx_credit``
     - 1, 64, 1
     - in
     - ``clk``
     - west
   * - ``mgmt_tx_valid``, ``mgmt_tx_data``, ``mgmt_rx_credit``
     - 1, 64, 1
     - out
     - ``clk``
     - west
   * - ``ring_clk``, ``ring_rst_n``
     - 1, 1
     - in
     - 
     - notch, inner vertical edge
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ``ring_clk``
     - notch, inner vertical edge
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ``ring_clk``
     - notch, inner vertical edge
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - 1, 1, 17
     - in
     - 
     - west, south end
   * - ``scan_out``
     - 17
     - out
     - 
     - west, south end

``k`` runs from 0 to 7. The core ports are valid/ready channels: a word moves
on a rising edge of ``clk`` at which both valid and ready are high. Once valid
is high it stays high with the same data until the word moves.

Tasks and records
-----------------

A task is named by its home cluster (5 bits) and its task ID. Requests carry
12-bit task fields so that an ID at or above the capacity can be named. The
capacity is ``256 * BANKS`` tasks (1,536 in this design, where ``BANKS`` is 6),
and a request that
names a task at or above it is answered with ``ERR_RANGE`` and changes nothing.
Task ``t`` lives in counter bank ``t mod BANKS``, word ``(t / BANKS) / 2`` and
half ``(t / BANKS) mod 2`` (bits 31:0 for half 0).

.. list-table:: Task record (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``count``
     - pending count, saturating at 4,095
   * - 12
     - ``overflow``
     - set when a count was clipped to 4,095
   * - 22:13
     - ``head``
     - first node of the successor list, 1,023 (``0x3ff``) for none
   * - 24:23
     - ``state``
     - 0 free, 1 waiting, 2 ready, 3 done
   * - 26:25
     - ``priority``
     - as given at ``SPAWN``
   * - 27
     - ``error``
     - set by a decrement that was an error
   * - 28
     - ``unqueued``
     - ready, but not yet in a ready queue
   * - 31:29
     - 
     - reserved, zero

Every record is free after the sweep that follows ``rst_n``.

Core requests
-------------

Bits 63:60 hold the opcode. Any other opcode is answered with ``ERR_OPCODE``.
Opcode ``0xf`` is the dispatch's, and a core must not send it, because its
``ERR_OPCODE`` answer can't be told from a dispatch.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - ``0x1``
     - ``SPAWN``
     - 11:0 task, 27:12 pending count (16 bits), 29:28 priority
   * - ``0x2``
     - ``ADD_SUCCESSORS``
     - 11:0 predecessor, 23:12 successor 0, 35:24 successor 1, 47:36 successor 2, 59:48 successor 3
   * - ``0x3``
     - ``COMPLETE``
     - 11:0 task, 16:12 home cluster
   * - ``0x4``
     - ``DECREMENT``
     - 11:0 task
   * - ``0x5``
     - ``ACQUIRE``
     - 11:0 task, 16:12 home cluster of the task, 59:28 key
   * - ``0x6``
     - ``RELEASE``
     - 59:28 key

An ``ADD_SUCCESSORS`` slot that holds ``0xfff`` is empty, and so is every slot
after it. Successor 0 must be present.

Responses and dispatches
------------------------

Every request gets exactly one response on its own core's response channel.
Bits 63:60 echo the opcode and bits 59:56 give the status.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Response fields
   * - ``SPAWN``, ``ADD_SUCCESSORS``, ``COMPLETE``
     - 11:0 task (the predecessor for ``ADD_SUCCESSORS``), 16:12 home cluster (``COMPLETE`` only, else zero)
   * - ``DECREMENT``
     - 11:0 task, 28:17 new count, 29 ready (this decrement made the task ready), 30 overflow flag of the record
   * - ``ACQUIRE``
     - 11:0 task, 16:12 home cluster, 55:24 key
   * - ``RELEASE``
     - 55:24 key
   * - unknown opcode
     - 55:0 zero

A ``DECREMENT`` answered ``ERR_DECREMENT`` or ``SATURATED`` carries the
record's count and overflow flag unchanged, with ready clear. One answered
``ERR_RANGE`` carries zeros in 30:17.

A dispatch arrives on the response channel of the core whose queue held the
task, as an unsolicited word with opcode ``0xf``: 11:0 task, 16:12 home
cluster, 57:18 descriptor pointer (40 bits), 59:58 priority.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Given to
   * - ``0x0``
     - ``DONE``
     - ``SPAWN``, ``COMPLETE``, ``DECREMENT``, ``RELEASE`` performed
   * - ``0x1``
     - ``LINKED``
     - ``ADD_SUCCESSORS`` linked to a waiting or ready predecessor
   * - ``0x2``
     - ``WALKED``
     - ``ADD_SUCCESSORS`` to a done predecessor, successors decremented at once
   * - ``0x3``
     - ``GRANTED``
     - ``ACQUIRE`` of a free key
   * - ``0x4``
     - ``QUEUED``
     - ``ACQUIRE`` of a held key, the task waits
   * - ``0x5``
     - ``FORWARDED``
     - ``ACQUIRE``, ``RELEASE`` or ``COMPLETE`` sent to another cluster
   * - ``0x6``
     - ``SATURATED``
     - ``DECREMENT`` of a saturated count, which is never decremented
   * - ``0x8``
     - ``ERR_STATE``
     - ``SPAWN`` of a task that is waiting or ready, ``COMPLETE`` of a task that is not ready (also returned for a forwarded ``COMPLETE``), ``ADD_SUCCESSORS`` to a free predecessor
   * - ``0x9``
     - ``ERR_NO_NODE``
     - ``ADD_SUCCESSORS`` or ``ACQUIRE`` with no free node (also returned for a forwarded ``ACQUIRE``)
   * - ``0xa``
     - ``ERR_SET_FULL``
     - ``ACQUIRE`` of a fifth live key in one directory set (also returned for a forwarded ``ACQUIRE``)
   * - ``0xb``
     - ``ERR_RANGE``
     - a task ID at or above the capacity, or an empty successor 0
   * - ``0xc``
     - ``ERR_DECREMENT``
     - ``DECREMENT`` of a task at count 0 or not waiting
   * - ``0xd``
     - ``ERR_OPCODE``
     - an unknown opcode
   * - ``0xe``
     - ``ERR_NOT_HELD``
     - ``RELEASE`` of a key that has no directory entry, or whose last ``RELEASE`` still waits for a grant (see Operations)

Operations
----------

``SPAWN`` writes a free or done record as waiting with the given count, or as
ready at count 0. A count above 4,095 is stored as 4,095 with ``overflow``
set. The successor list starts empty. A task that becomes ready is queued for
dispatch.

``ADD_SUCCESSORS`` takes a node from the pool before it enters the bank. With
no node free it is answered ``ERR_NO_NODE`` at once and nothing changes. The
node holds the successors and is linked at the head of the predecessor's list
when the predecessor is waiting or ready. When the predecessor is done, the
node is linked and walked at once, so each successor is decremented. When the
predecessor is free, the answer is ``ERR_STATE`` and the node returns to the
pool.

``COMPLETE`` with a home cluster other than the block's own goes to the
management network as a ``COMPLETE`` flit and is answered ``FORWARDED``. If
the task is not ready at its home, ``ERR_STATE`` comes back later as a
returned error (below). At home it needs a ready task, marks it done and hands its successor list to the
walker, which decrements every successor once and returns every node to the
pool. A ready task that has not been dispatched can be completed too. If it
was still waiting for a queue entry it is then never dispatched, and
otherwise its dispatch still follows. Every ``COMPLETE`` accepted from a core also returns one dispatch credit
to that core.

``DECREMENT`` of a waiting task with a count above 0 lowers the count, and at
0 the task becomes ready and is queued. A saturated count (4,095 with
``overflow``) is left unchanged and answered ``SATURATED``, so the task is
never released early. A decrement of a task that is not waiting, or at count
0, is answered ``ERR_DECREMENT``, sets the record's ``error`` bit and status
bit 0 (decrement error), and changes nothing else. A decrement from the walker
or from a grant that meets such a task sets the same two bits.

``ACQUIRE`` and ``RELEASE`` act at the key's home cluster, which is fixed by the
key's bits::

    home = key[12:8] ^ key[17:13] ^ key[22:18] ^ key[27:23] ^ {0, key[31:28]}

A request for a key whose home is another cluster is sent there as a network
flit and answered ``FORWARDED``. At home, the directory set is ``key[7:0]`` and
the tag ``key[31:8]``. ``ACQUIRE`` of a key with no entry allocates one and
grants the key, unless all four ways of the set are live (``ERR_SET_FULL``).
``ACQUIRE`` of a held key appends the task to the key's waiter list
(``QUEUED``), or is answered ``ERR_NO_NODE`` when a new waiter node is needed
and none is free. A forwarded ``ACQUIRE`` that the home answers
``ERR_SET_FULL`` or ``ERR_NO_NODE`` comes back as a returned error, and the
task is neither granted nor queued. ``RELEASE`` passes the key to the oldest waiter, or frees the
entry when there is none. A grant is one decrement of the granted task: a local
task is decremented through its bank, and a task of another cluster is sent a
``GRANT`` flit. A task that needs a key is therefore spawned with one more
pending count. The directory does not check that the releasing task is the
holder.

A grant to a task of another cluster waits in the key's entry until the block
can send it (see Management network). A ``RELEASE`` that meets the key while
that grant waits there is answered ``DONE`` and takes effect when the grant
leaves the entry, at the latest when its ``GRANT`` flit leaves the block. It
then passes the key to the oldest waiter or frees the entry, so no grant is
lost. While the grant waits, the key counts as held, so an ``ACQUIRE`` of it
is queued, and a further ``RELEASE`` is answered ``ERR_NOT_HELD`` and changes
nothing.

Returned errors
---------------

A request for another cluster is answered ``FORWARDED`` once the directory has
passed it on toward the network interface, and its flit leaves the block when
the transmit credits allow. A forwarded request that fails at its home is
answered twice: ``FORWARDED`` first, and the error later, as an unsolicited
word on the response channel of the core that sent it. The word has the
layout of the request's own response.

.. list-table::
   :header-rows: 1

   * - Request
     - Status
     - Word
   * - ``ACQUIRE``
     - ``ERR_SET_FULL`` or ``ERR_NO_NODE``
     - 63:60 ``0x5``, 59:56 status, 55:24 key, 16:12 home cluster, 11:0 task
   * - ``COMPLETE``
     - ``ERR_STATE``
     - 63:60 ``0x3``, 59:56 ``0x8``, 16:12 home cluster, 11:0 task

A returned error takes a dispatch entry of the core's port but no dispatch
credit, and it goes ahead of a dispatch offered in the same cycle. While both
entries are full, the port keeps up to six returned errors in arrival order.
The block therefore takes every ``ERROR`` flit at once, and a core that holds
``rsp_ready`` low delays only its own words. An ``ERROR`` flit that finds six
errors kept for its core is dropped, and status bit 5 (credit error) is set.
Apart from that drop, a returned error sets no status bit at the requesting
cluster. A core must accept a returned error at any time, as it accepts a
dispatch. With the requesting port able to take the word, it is presented at
most 8 cycles after the ``ERROR`` flit reaches the head of the receive buffer.
The home sends the ``ERROR`` flit at most 32 cycles after the request flit
reaches it, while it holds a credit and its directory and banks are otherwise
idle.

A home keeps two errors waiting for a credit. A third error raised while both
wait is dropped, and the home sets status bit 5 (credit error), so the
requesting task then waits for ever as before. ``ERR_NOT_HELD`` for a forwarded
``RELEASE`` and ``ERR_RANGE`` for a flit that names a task at or above the
capacity are not returned. ``ERR_RANGE`` from a flit sets status bit 3 at the
home, and ``ERR_NOT_HELD`` sets no status bit.

Ready queues and dispatch
-------------------------

Each core has a ready queue of 32 entries, and each queue is dispatched in
order. A task that becomes ready, or a task that arrives from another
cluster, is written into the least occupied queue among those that are
neither full nor stalled (the lowest core number on a tie), or into the least
occupied queue that is not full when every queue is full or stalled. A core
is stalled once it has left a response waiting for 16 cycles with
``rsp_ready`` low, and stops being stalled when it takes a word. While a
stalled core's queue holds tasks and another queue can take them, they are
moved there one at a time, oldest first. The descriptor pointer of a local
task is ``DESC_BASE + ID * DESC_STRIDE`` (40 bits, wrapping). A task from
another cluster keeps the pointer that its home gave it.

The queues hold 256 tasks, and up to 1,536 can be ready. A local task that
becomes ready when its bank cannot pass it on is marked ``unqueued`` in its
record, and the bank queues it later, once there is room. Every ready task
that is not completed first is dispatched exactly once. The order among tasks that waited for room is
free, and a request is never held because the queues are full. A task that
arrives from another cluster while every queue is full waits until an entry
frees, and is never dropped.

Each core holds four dispatch credits after reset. A dispatch takes one, and
every ``COMPLETE`` that the core sends returns one, up to four. A core must be
able to accept four dispatches at any time, so that ``rsp_ready`` is never
held low waiting for a response that sits behind a dispatch.

Ordering
--------

Operations on one task are performed in the order in which its bank's arbiter
grants them. Requests from one core to one bank are granted in the order they
were accepted. Requests from one core to different banks, and from different
cores, are ordered freely. Responses return in the order their operations
finish, so a core can see responses out of request order, and each response
names its task or key. Answers to two requests of one core that name the same
task can return in either order (an ``ACQUIRE`` is performed in the directory
and a ``DECREMENT`` in the bank, for example), so a core that must tell them
apart sends the second request after the first is answered. The flit of a
forwarded request can leave after later requests of the same core have been
performed.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ADD_SUCCESSORS`` and ``COMPLETE`` of one predecessor
     - Either order. Every successor is decremented exactly once: by the walk of the list if the link came first, at once (``WALKED``) if the completion came first.
   * - Two decrements of one task, or of the two tasks in one word, on consecutive cycles
     - Both are applied. The bank forwards the newer word, so no update is lost.
   * - ``DECREMENT`` from a core and a walker decrement of one task
     - Order free, both applied once each. The one that reaches 0 gets ``ready`` set.
   * - ``SPAWN`` and ``DECREMENT`` of one task from two cores
     - Order free. A decrement performed first is an error.
   * - ``ACQUIRE`` and ``RELEASE`` of one key
     - In the order the directory's arbiter takes them. While a waiter list operation of a set is in the walker, every other request to that set waits. Waiters are granted oldest first, each exactly once.
   * - ``RELEASE`` of a key whose grant to another cluster is unsent, and a later request for the key
     - The ``RELEASE`` takes effect when the grant leaves the key's entry, which is before its ``GRANT`` flit leaves the block. A request that the directory takes before then sees the key still held. One taken after the ``GRANT`` flit has left sees the key passed on or free, and one taken in between can see either.
   * - Two ``ADD_SUCCESSORS`` when one node is free
     - One gets the node, the other ``ERR_NO_NODE``.
   * - Dispatch and a response for one core
     - Each takes its own buffer entry, so neither blocks the other.
   * - Ready tasks when every queue is full
     - Every request is answered as usual. Each ready task is queued when an entry frees and dispatched exactly once, in any order among those that waited.
   * - Migrated tasks when every queue is full
     - They wait in the arrival buffer, and the flits behind them are taken. Each runs once when an entry frees. Its arrival credit is owed once it leaves the arrival buffer for the ready queues' write pipeline, where it can wait while every queue is full.
   * - ``ACQUIRE`` flits while the block can't send
     - Each is taken. A grant to another cluster waits in the key's entry until a credit arrives.
   * - Refused ``ACQUIRE`` or ``COMPLETE`` flits while the block can't send
     - Each is taken. Two errors wait for a credit, and a third is dropped with status bit 5 set.
   * - ``ERROR`` flits for a core that holds ``rsp_ready`` low
     - Each is taken. The errors fill the free dispatch entries and then six places at the port, and a further one is dropped with status bit 5 set. The flits behind them and the errors of other cores go on.
   * - ``COMPLETE`` flits from the network back to back
     - Taken one at a time. The next waits at the head of the receive buffer, with the flits behind it, until the bank has performed the one before.
   * - A returned error and a dispatch for one core in one cycle
     - The error takes the dispatch entry first, and the dispatch follows once an entry is free.

Response buffer
---------------

Each core port has six request slots and two dispatch entries, which also
take returned errors. A slot is reserved when a request is accepted and freed
when its response moves. Responses, dispatches and returned errors are
presented in the order they enter the slots and entries. A core that holds
``rsp_ready`` low stops only its own port.

An accepted request waits in the port's input register until it goes to the
crossbar or is answered at the port. An ``ADD_SUCCESSORS`` moves on from there
into the link register, where it waits for its node, so the requests
behind it can go to other banks and to the directory meanwhile. A request for
the bank of a waiting ``ADD_SUCCESSORS`` stays in the input register until that
``ADD_SUCCESSORS`` has gone to the crossbar.

``req_ready`` is low in every cycle in which one of these holds:

- the ports are closed, from ``rst_n`` until the sweep and the configuration
  reload have ended (see Resets),
- all six request slots are reserved,
- the input register holds an ``ADD_SUCCESSORS`` and the link register is
  full, unless its request goes to the crossbar or is answered
  ``ERR_NO_NODE`` in that cycle,
- the input register holds another request, and that request is for the bank
  of the ``ADD_SUCCESSORS`` in the link register, or the port's queue in the
  crossbar is full (four requests that their targets have not taken), or the
  link register sends its ``ADD_SUCCESSORS`` to the crossbar in that cycle.

A request that is answered ``ERR_OPCODE`` or ``ERR_RANGE`` leaves the input
register in the cycle after it is accepted.

Latency
-------

A ``DECREMENT`` accepted at edge 0 with no contention is first presented on the
response channel after edge 5, so its response can move at edge 6. The
specification's bound is 7.

Management network
------------------

Every flit is one 64-bit word: 63:60 type, 59:55 source cluster, 54:50
destination cluster, 49:0 payload.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - ``0x1``
     - ``DEPTH``
     - 11:0 the sender's total ready-queue depth, 13:12 arrival credits returned to the destination
   * - ``0x2``
     - ``TASK``
     - 10:0 task, 15:11 home cluster, 17:16 priority, 49:18 descriptor bits 31:0
   * - ``0x3``
     - ``TASK_HIGH``
     - 7:0 descriptor bits 39:32 of the ``TASK`` flit that follows
   * - ``0x4``
     - ``COMPLETE``
     - 10:0 task, 15:11 home cluster, 26:24 requesting core
   * - ``0x5``
     - ``GRANT``
     - 10:0 task
   * - ``0x6``
     - ``ACQUIRE``
     - 10:0 task, 15:11 home cluster of the task, 47:16 key with 28:24 replaced by the requesting core (26:24, 28:27 zero)
   * - ``0x7``
     - ``RELEASE``
     - 47:16 key
   * - ``0x8``
     - ``ERROR``
     - 10:0 task, 15:11 home cluster of the task, 26:24 requesting core, 47:16 key of a refused ``ACQUIRE`` with 28:24 as in ``ACQUIRE``, 49:48 error (1 ``ERR_SET_FULL``, 2 ``ERR_NO_NODE``, 3 ``ERR_STATE``)

In an ``ACQUIRE`` or ``ERROR`` flit, bits 28:24 do not carry key bits 12:8.
The receiver rebuilds them from the key's home (the destination of an
``ACQUIRE``, the source of an ``ERROR``) with the home formula of the
operations section, since ``key[12:8]`` is the home XOR the other four fields.
An ``ERROR`` goes from the home to the cluster that sent the request, which is
the source of the request flit.

A migrated task whose descriptor has bits 39:32 set is sent as ``TASK_HIGH``
followed by ``TASK``. The network delivers the flits between one pair of
clusters in order. A received ``GRANT`` is a decrement of the local task and a
received ``COMPLETE`` a completion, with no response unless it fails. A
received ``ERROR`` is answered to its core (see Returned errors). A received ``TASK`` goes
into a four-entry arrival buffer and from there into a ready queue by the
rule of the ready queues section.

The block takes every received flit without waiting for a flit of its own to
leave, so the network must deliver every flit as long as each block keeps
taking them. A grant to a task of another cluster is kept in the key's
directory entry and sent when a credit allows, so it can leave after flits
that the block sends later, and grants of different keys leave in any order.

Each enabled neighbour holds two arrival credits for the block's arrival
buffer, and the block holds two for each neighbour's. A ``TASK`` (with its
``TASK_HIGH``) is sent only on an arrival credit of its destination. Once a
received task leaves the arrival buffer for the ready queues' write pipeline,
where it can wait while every queue is full, the block owes its source a
credit and returns it in bits 13:12 of its next ``DEPTH`` flit to that
neighbour. A neighbour must do the same. While a neighbour's enable bit
is clear, the block's credits for it stay at two and nothing is owed to it. A
``TASK`` from a cluster that holds no arrival credit is taken only when a slot
of the arrival buffer is free, and waits in the receive buffer otherwise.

Each side has four receive buffers. The block returns a credit on
``mgmt_rx_credit``, a one-cycle pulse, for every flit that leaves its buffer,
and sends a flit only while it holds a credit from ``mgmt_tx_credit``. A flit
other than ``GRANT`` or ``ERROR`` is sent only while the block holds at least
two credits, so the last credit is kept for these replies. Both
credit counters are zero after ``rst_n``. Once its reset and sweep have ended,
the block returns its four receive credits, one a cycle. The router port that
faces the block must be reset with ``rst_n``, because a credit link can't be
reset from one end. The router port must return its first credit no earlier
than 32 ``clk`` cycles after ``rst_n`` rises at the block, so that the block's
reset synchroniser has released its credit counter by then. Flits in flight at
a reset are lost, and the status
register's ``clk`` reset bit records that a reset happened. After ``rst_n``
the block holds two arrival credits for each neighbour and owes none, so a
reset of one cluster alone leaves its neighbours short of the credits that
were in flight. The procedure under "Reset of one cluster alone" in the Resets
section restores them. A credit pulse in the cycle in which a flit is sent is
counted after that flit has taken its credit, and a credit pulse that would
still take the transmit count above four is ignored.

The block sends ``DEPTH`` to each enabled neighbour every 64 cycles. When
migration is enabled, its own depth exceeds a neighbour's last reported depth
by more than the threshold and it holds an arrival credit for that neighbour,
it takes the oldest entry of its fullest queue (the lowest core on a tie) and
sends it to that neighbour, at most once for each ``DEPTH`` it receives.

Configuration ring
------------------

The ring runs on ``ring_clk``. A packet is six bytes on consecutive cycles
with ``ring_in_valid`` high: a header, an address and four data bytes (data
byte 0 is bits 7:0). Gaps between packets are allowed.

.. list-table:: Header byte
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - cluster
   * - 5
     - write (1) or read (0)
   * - 6
     - enumerate
   * - 7
     - answered

Every node passes every byte to its output one ``ring_clk`` cycle later. It
changes a packet only in these cases:

- An enumerate packet: the node takes data byte 0 bits 4:0 as its cluster
  number and passes data byte 0 on incremented by one (modulo 256), so one
  packet numbers the whole ring. An enumerate packet is never answered, and
  its header passes unchanged.
- A packet with answered clear and the node's own cluster number: the node
  sets answered. A read has its four data bytes replaced by the register's
  value. A write updates the register once the packet has passed.

Reads are answered from copies kept in the ``ring_clk`` domain, so a read never
waits on a crossing. A write is sent to the ``clk`` domain through a four-phase
handshake. After either reset every configuration register is sent again, and
the core ports accept requests only once the ``clk`` domain holds every
configuration register and the sweep has ended. The ring clock must therefore
run for the block to open its ports. Status registers are copied back to the
``ring_clk`` domain through a second handshake in turn, so a status value is
at most 600 ns old when it is read.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CLUSTER``
     - read, write, enumerate
     - 0
     - 4:0 cluster number
   * - ``0x01``
     - ``DESC_BASE_LO``
     - read, write
     - 0
     - descriptor base bits 31:0
   * - ``0x02``
     - ``DESC_BASE_HI``
     - read, write
     - 0
     - 7:0 descriptor base bits 39:32
   * - ``0x03``
     - ``DESC_STRIDE``
     - read, write
     - 64
     - 15:0 descriptor stride
   * - ``0x04``
     - ``NEIGHBOURS``
     - read, write
     - 0
     - 4:0 west cluster, 12:8 east cluster, 16 west enable, 17 east enable
   * - ``0x05``
     - ``MIGRATION``
     - read, write
     - 4
     - 11:0 threshold, 16 enable
   * - ``0x08``
     - ``STATUS``
     - read
     - 0
     - sticky: 0 decrement error, 1 count overflow, 2 state error, 3 range error, 4 opcode error, 5 credit error, 6 set full, 7 no node, 8 ``clk`` reset seen
   * - ``0x09``
     - ``FREE_NODES``
     - read
     - 
     - 10:0 free nodes
   * - ``0x0a``
     - ``READY_DEPTH``
     - read
     - 
     - 11:0 tasks in the ready queues, at most 256 (tasks marked ``unqueued`` are not counted)
   * - ``0x0b``
     - ``DECREMENTS``
     - read
     - 0
     - decrements that lowered a count (from cores, walks and grants), saturating at ``0xffffffff``. Those answered ``SATURATED`` or ``ERR_DECREMENT`` are not counted.
   * - ``0x0c``
     - ``DISPATCHES``
     - read
     - 0
     - dispatches, saturating at ``0xffffffff``

Other addresses read as zero and ignore writes. The status bits 0 to 7 and the
two statistics are cleared by ``rst_n``. Bit 8 is kept in the ``ring_clk``
domain and cleared only by ``ring_rst_n``. The first status copy after
``ring_rst_n`` never sets it, so it is clear after a power-up that asserts
both resets, and each later ``rst_n`` sets it. Besides a dropped returned
error, status bit 5 is set by a credit pulse that is ignored and by a flit
that is lost because it finds the receive buffer full.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Each is asserted at once. ``rst_n`` is released on the third ``clk`` edge
(two synchroniser stages and a rank of copies, one for each unit), and
``ring_rst_n`` on the second ``ring_clk`` edge.
``rst_n`` must be held low for at least 16 ``clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles, with both clocks running.

After ``rst_n``, a sweep of 256 cycles frees every record, clears the key
directory and builds the node free list (1,023 nodes). Every ``req_ready``
falls at once and stays low during the reset, the sweep and the configuration
reload. The other ``clk`` outputs come from registers with a synchronous
reset, so a response, a dispatch, a flit or a credit pulse can still move at
the first ``clk`` edge after ``rst_n`` falls. After that edge, and until the
ports open, no word, network flit or credit leaves the block. The ring domain
keeps its register copies and sends them again. In the testbench the ports
open 261 ``clk`` cycles after ``rst_n`` rises (bench run ``test=resets``, from
every start).

After ``ring_rst_n`` alone, the ring copies return to their reset values and
are sent to the ``clk`` domain, which then uses the reset values too. The
``clk`` domain keeps its tasks, keys and queues, and the core ports stay open.
The status registers read 0 until their first copy, at most 600 ns after
``ring_rst_n`` rises.

In scan mode (``scan_mode`` high) both resets come straight from their pins.

Reset of one cluster alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A neighbour of a cluster that takes ``rst_n`` alone keeps running, and a task
that it sent on an arrival credit is lost with the reset, together with the
credit that the reset cluster would have returned for it. The block can't
restore that credit itself, because the neighbour can't tell which of its
tasks reached the cluster before the reset. Without the procedure below, a reset
can leave the neighbour short of both its credits for the cluster, and with
none left it never migrates there again.

To reset cluster A alone, do the following for each neighbour N whose
``NEIGHBOURS`` register names A with its enable bit set:

1. Clear that enable bit at N. N then sends A no ``TASK`` or ``DEPTH`` flit,
   holds two arrival credits for A and owes A nothing.
2. Wait at least 120 ``clk`` cycles after the write has passed N's ring node,
   so that the write has reached N's ``clk`` domain, and until the network has
   delivered every flit that N sent to A before then.
3. Hold ``rst_n`` of A low for at least 16 ``clk`` cycles and wait until A's
   ports open.
4. Set the enable bit at N again.

A needs no change to its own registers, because its ``rst_n`` returns its
credits for each neighbour to two, clears what it owes them and keeps its
configuration. A task that A sent to N before the reset reaches N during A's
sweep, while the enable bit at N is still clear, so N owes A nothing for it. The
tasks that A held, and those in flight toward it, are lost with the reset and
must be spawned again by software. The testbench checks the procedure in
``test=network``, with the block as N: two tasks in a neighbour's arrival buffer
are dropped, no task migrates on the next ``DEPTH``, and after the enable bit
has been cleared and set one task migrates on each of the next two.
