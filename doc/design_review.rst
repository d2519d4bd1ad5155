Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, for faults in ordinary operation, at limits and errors, at mode
changes and against the budgets. A second reading of the plan later added the
cases R-1 to R-7. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by their plusargs (``test=review`` is the run ``+test=review``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A walk reads a node before the append that links it is written, so old successors are decremented twice and new ones never.
     - serious
     - Each bank passes appends and walk hand-offs to the walker on one in-order queue.
     - ``test=review`` (link and completion of one predecessor from two cores at offsets -4 to 4, appends queued), ``test=cases``, bank pipeline model
   * - DR-2
     - A release and an acquire of one key rewrite one waiter node, and a waiter is lost or granted twice.
     - serious
     - The directory holds every request to a set while a list operation of that set is in the walker. The entry keeps head and tail.
     - ``test=review`` (acquire and release at offsets -6 to 6 with 0, 1, 4 and 5 waiters), ``test=keys``
   * - DR-3
     - Two live keys with one hash can't both be held, so a task that needs both deadlocks.
     - serious
     - Four-way set-associative directory, ``ERR_SET_FULL`` for a fifth live key in a set.
     - ``test=review`` (two colliding keys), ``test=limits`` (fifth key)
   * - DR-4
     - Remote tasks named by an 11-bit ID alone are confused with local tasks of the same ID.
     - serious
     - Waiters, queue entries, dispatches, ``COMPLETE`` and flits carry the home cluster.
     - ``test=network`` (remote acquire, migrated task's completion), ``test=keys``
   * - DR-5
     - A ring read can't cross to ``clk`` and back in one ``ring_clk`` cycle.
     - serious
     - Reads are answered from ring-domain copies.
     - ``test=ring`` (write, read-back and a following packet, phase swept)
   * - DR-6
     - Inferred clock gates lose the synchronous reset and the shift clock.
     - serious
     - Gate enable is the group's enable or the reset, test pin on ``scan_en``.
     - ``make scan-shift`` (all 17 chains shift with every functional enable low), ``make four-state`` (fails on the placed netlist, see Verification, Checks on the netlist)
   * - DR-7
     - One response register per port drops responses or stops the banks.
     - serious
     - Four request slots and two dispatch entries a port, slot reserved at acceptance. A core that leaves a response waiting for 16 cycles gets no new tasks, and its queued tasks are moved to the other queues, since they would otherwise hold up their successors for the whole stall.
     - ``test=workload`` (core 0 holds ``rsp_ready`` low for 1,000 cycles, the other cores keep the rate), ``test=review`` (two banks answer one core in one cycle)
   * - DR-8
     - A reset of ``rst_n`` alone loses flits and credits for good.
     - serious
     - Both credit counters reset to zero, credits returned after the reset and sweep, router port reset with ``rst_n``.
     - ``test=resets`` (``rst_n`` in every cycle of a flit stream)
   * - DR-9
     - A request waiting for a node in a bank stops the walker that would free one.
     - serious
     - A node is taken before the request enters a bank, ``ERR_NO_NODE`` at once otherwise.
     - ``test=errors`` (all 1,023 nodes taken, then completions and a retry)
   * - DR-10
     - A reset of ``rst_n`` during a ring read returns cleared or mixed data.
     - serious
     - Reads from ring copies, handshake data register without reset, loaded only when a copy starts.
     - ``test=resets`` (ring read with ``rst_n`` at every offset)
   * - DR-11
     - Bank channels of 15 um hold their cells at 78% before scan and repair.
     - serious
     - Channels at least 25 um wide for four banks; in the single bank row of the frozen outline, 20 um for two banks, which hold under 40% cells after global placement.
     - floorplan check (cell density in each bank channel after global placement), runs record "Placement on the trial outline"
   * - DR-12
     - Eight bank operations a task fill every slot of 8 banks at one task a cycle.
     - serious
     - Dispatched state kept in the dispatch unit, four requests a requester offered out of order.
     - ``test=workload`` (decrement and dispatch rates)
   * - DR-13
     - At 6 banks task 2,047 maps past the end of a bank.
     - serious
     - Capacity ``256 * BANKS``, larger IDs rejected.
     - ``test=limits`` (task ID 2,048 and above)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-1
     - Up to 1,536 tasks can be ready but the queues hold 256. One completion that releases 300 successors while every core is busy fills them, and a bank that then waits for queue room holds the ``SPAWN`` that a running task needs before it can finish, so the cluster hangs.
     - serious
     - A task that finds no room is marked ``unqueued`` in its record and the bank goes on. Each bank scans its records and queues marked tasks as room appears. Requests are held only while some queue has a free entry, and an arriving task waits in the arrival buffer (R-7).
     - ``test=review`` (R-1: 300 successors of one task and 16 spawns with every queue full, every request answered within 40 cycles, every task dispatched once, one task from another cluster among them)
   * - R-2
     - A key with no directory entry has no known home, so two clusters can each allocate it and grant it.
     - serious
     - A key's home is fixed by its bits, so every miss goes to one cluster.
     - ``test=keys`` and ``test=network`` (requests for a key homed elsewhere are forwarded)
   * - R-3
     - Requests and the grants they cause share one credit pool, so two clusters can deadlock with full receive buffers, on one link or through router buffers shared with other traffic.
     - serious
     - A received flit never waits for a send. A grant to another cluster is kept in its key's directory entry (one owed grant at most an entry) and sent from there. Forwards never wait in the directory, and the last credit is kept for ``GRANT``.
     - task graph model with router buffers, ``test=network`` (router stopped for 400 cycles, all 40 ``ACQUIRE`` flits taken), ``test=cases`` (MC-2, MC-3)
   * - R-4
     - A dispatch that the core can't take sits in front of the response that its running task waits for.
     - serious
     - Each core holds four dispatch credits, returned by ``COMPLETE``, and must accept four dispatches at any time.
     - ``test=limits`` (queue choice with credits exhausted), ``test=workload``
   * - R-5
     - Credits that the router returns while the block's counter is still in reset are lost.
     - serious
     - The router port must return its first credit no earlier than 32 ``clk`` cycles after ``rst_n`` rises.
     - ``test=resets`` (flit stream across ``rst_n``, router model returns credits after 32 cycles)
   * - R-6
     - After ``rst_n`` alone the ring copy keeps a written value that the ``clk`` domain has lost.
     - serious
     - The ring copies are the masters. Every register is sent again after either reset, and the ports open only once the ``clk`` domain holds them all.
     - ``test=resets`` (ring write across ``rst_n``, descriptors checked in dispatches), ``test=ring``
   * - R-7
     - A migrated task that reaches a neighbour with full ready queues waits in a receive buffer and stops every flit behind it.
     - serious
     - A four-entry arrival buffer in migration. Each neighbour sends a ``TASK`` only on one of its two arrival credits, which come back in ``DEPTH`` flits once the task leaves the buffer.
     - ``test=network`` (two tasks and a ``GRANT`` at full queues, each task dispatched once, credits returned)
   * - R-8
     - A forwarded ``ACQUIRE`` that its home answers ``ERR_SET_FULL`` or ``ERR_NO_NODE``, or a forwarded ``COMPLETE`` of a task that is not ready at home, was answered ``FORWARDED`` and never again, so the task waited for a grant or a completion that never came.
     - serious
     - The home returns an ``ERROR`` flit to the requesting cluster, which answers the requesting core with the error. The flit is a reply on the credit kept for ``GRANT``, and the home keeps it in one of two registers, so receiving never waits for sending. A third error while both wait is dropped with the credit error bit set.
     - ``test=errors`` (``ERR_NO_NODE`` at home), ``test=network`` (``ERR_SET_FULL`` and ``ERR_STATE`` at home, all three returned to their cores, a fourth error dropped), task graph model (``REFUSED`` workload)

Returned errors against the requirements
----------------------------------------

The returned error of R-8 changes the plan's message set and its rule that
every request gets exactly one response, so the changed plan was read again
against the requirements. Each item below is one that the change touches.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requirement
     - What the change does there
     - Still met
   * - Eight valid/ready core ports, 64 bits each way
     - The returned error is a 64-bit word on the existing response channel, in a dispatch entry of the port. No port or width changes. A forwarded request that fails gets a second, unsolicited word after its ``FORWARDED``, as a dispatch is unsolicited.
     - yes, with the plan's one-response rule now stated for requests answered at this block
   * - The 64-bit credit-based management network
     - One new flit type, ``ERROR``. Forwarded ``ACQUIRE`` and ``COMPLETE`` flits carry the requesting core, in the ``ACQUIRE`` in place of key bits 12:8, which the home rebuilds from its cluster number. Credits are unchanged: replies (``GRANT``, ``ERROR``) may take the last credit, every other flit needs two.
     - yes. The task graph model passes with the returned errors and deadlocks without them.
   * - The sustained rate of four decrements and one dispatch a cycle
     - Migration now holds one received ``COMPLETE`` at a time in the banks. Only completions of tasks that migrated away come that way, and the bank performs each within a few cycles.
     - yes: ``test=workload`` gives 3.194 decrements and 0.798 dispatches a cycle at 6 banks, as before the change
   * - An outline fixed at RTL freeze that never grows
     - About 400 flops in migration, the directory and the core ports, and no macro.
     - see the RTL freeze record, Changes after the freeze
   * - Pins on the south, west and notch edges only
     - No pin is added.
     - yes
   * - The protocol model-checked before its RTL
     - The task graph model takes the returned error as a workload of its own (``REFUSED``) in ``make model``.
     - yes, after the RTL, since the hang was found while writing the model and the fix came later
