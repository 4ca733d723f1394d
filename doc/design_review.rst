Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and again later from the plan alone. Each row gives the failing case they showed, its severity,
the fix now in the specification, and the test or run of this repository that covers it. A row
whose cover has not passed yet says so, and the item stands in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The second copy of a pair abuts only the bus pins of the first. Its clocks, resets and
       register port face a macro that blocks M1 to M7, so it has no reachable clock.
     - serious
     - Clocks, resets, ``chain_pos`` and the register port are forwarded to east pins on the track
       and layer of their west pins.
     - floorplan check (``make check-floorplan``); pin edge check; pair bench (``tb/run_icarus.sh``);
       pair timing on the hand-off views (``make check-pair-timing``, run seventh-pass)
   * - R2
     - A copy-select register crossing on a toggle loses its value after a reset of either side and
       opens the ports before it arrives.
     - serious
     - No register steers the datapath. The copy is named by ``chain_pos``. The clear and status
       crossings are four-phase handshakes that restart after either reset.
     - bench runs ``core_reset``, ``cfg_reset`` and ``regs``; ``crossings`` at sign-off
   * - R3
     - A core reset of the first copy alone clears beats held for the second, which then merges a
       truncated descriptor with the next.
     - serious
     - The raw resets are forwarded with the clocks, so a pair resets together.
     - pair bench; bench run ``core_reset`` (east buffers empty after reset, fresh descriptor
       forwarded whole)
   * - R4
     - A registered ready stays high through the cycle in which the reset pin falls, and a beat is
       lost at that edge.
     - serious
     - Resets are synchronized for assertion too; the port outputs clear one edge before the logic,
       and a beat taken at that edge is dropped with the queue on both sides (see S3).
     - bench run ``core_reset`` and ``cfg_reset`` (reset asserted with valid high on every port)
   * - R5
     - A job can read its window before the writes that loaded it have drained, and in a pair a
       descriptor can pass window beats held in the east buffer.
     - serious
     - Write fence by per-queue counts. A descriptor beat leaves the east buffer only after the
       window and original beats accepted before it.
     - bench run ``reuse`` (worst alignment, last words and descriptor back to back), east order
       check in every run
   * - R6
     - The kit's 256x128 model ORs writes into the old word and the 64x256 has no model, so no run
       is bit-exact after a slot is reused.
     - serious
     - Own simulation models with a plain write, for RTL and netlists.
     - bench run ``reuse`` (fifth load into slot 0); ``gatesim`` at sign-off
   * - R7
     - A full descriptor queue in one copy holds the shared bus and starves the other copy.
     - serious
     - Host credits, and a descriptor ready that does not depend on the copy's own store (see S1).
     - bench run ``regs`` (credit overflow) and ``workload``
   * - R8
     - One candidate per T cycles cannot hold for short jobs, because every job needs 256 window
       beats on a bus the pair shares.
     - serious
     - Throughput is the issue rate with windows loaded; the bus keeps pace from S N of 16 at L = 4.
     - bench run ``workload`` (``FIGURE candidate_cycles``)
   * - R9
     - Hold between abutted copies at FF: east data can arrive inside the second copy's hold window.
     - serious
     - East data outputs must hold until the forward delay plus 30 ps after the mean clock at FF;
       the west readies are held to 400 ps, so the east ready inputs get 400 ps plus the forward
       delay (at least 550 ps), and the register inputs 2400 ps plus the forward delay.
     - ``constraints/func.sdc``; each copy's sign-off at SS, TT and FF (run seventh-pass); pair
       timing on the hand-off views at SS and FF (run seventh-pass); see C1 for the bounds now in use
   * - R10
     - The drop budget spent the whole 3% inside the macro.
     - minor
     - Designed to 2% by layer group, the 3% limit stands.
     - ``ir`` at sign-off (3% per rail) and the drop check by layer group (``checks/ir_layers.tcl``),
       both on run seventh-pass (0.79% and 0.78% at sign-off; by layer group every group within its
       share, the rails 0.089% and 0.118% against 0.25%, ``runs/rail-ends.rst``)
   * - R11
     - The region table gave a bank less than its width and the east strip less than 14 um.
     - minor
     - Table redrawn.
     - floorplan check
   * - R12
     - About 900 ps per stage was claimed, against about 800 ps after scan flip-flop overhead.
     - minor
     - 800 ps stated, synthesis aims at 650 ps.
     - placed timing at trial (runs table)
   * - R13
     - L = 8 needs 15 contiguous samples per row and cycle, and two words give 13 at worst.
     - minor
     - L is 2 or 4.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With two jobs stored, a copy's full queue dropped its ``dsc_ready``. Every beat is also
       forwarded east, so the other copy's east buffer filled and it idled although the host
       respected its credits.
     - serious
     - The descriptor store holds both credited jobs, the running one included, and ``dsc_ready``
       depends only on the east buffer. A descriptor beyond the credit is dropped and flagged.
     - bench run ``regs`` (credit overflow) and ``workload``
   * - S2
     - Spans starting at sample 10 of a word kept one bank busy 30 of 32 cycles, so a window took 32
       slots to load and jobs ran at half rate from S N = 16.
     - serious
     - The bank of a column word alternates with the row, which leaves each bank at least 9 idle
       cycles per slot.
     - bench runs ``reuse`` and ``workload`` (worst alignment vectors)
   * - S3
     - A reset pin falling late in a cycle clears a ready that the encoder has already sampled, or
       clears it inside the encoder's setup window; timing sign-off sees nothing because the pin is
       asynchronous.
     - serious
     - Assertion is synchronized too, the handshake outputs clear one edge ahead of the logic, and a
       reset pulse lasts at least four cycles.
     - bench runs ``core_reset`` and ``cfg_reset``; ``crossings`` at sign-off
   * - S4
     - A register access to copy 0 was forwarded to copy 1, which waited for a neighbour that does
       not exist and hung later accesses.
     - serious
     - Only the copy with ``chain_pos`` 0 forwards, and only for addresses with bit 7 set; the end of
       a chain ties ``east_cfg_ack`` low.
     - pair bench (``tb/run_icarus.sh``); bench run ``chain``

After the trial placement
-------------------------

The trial placement changed the east buffers, and the changed plan was reviewed again in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An east ready arrives 650 ps into the cycle at the east edge, and the west ready counted the
       east transfer of the same edge, so the path crossed the die and missed setup by 64 ps.
     - serious
     - Three-entry east buffers; the west ready counts only the held beats and the west push.
     - placed timing (runs table); bench runs ``backpressure`` and ``workload``
   * - T2
     - A descriptor accepted at the edge where the last window beat ahead of it leaves east would
       wait forever if that beat were counted as still ahead.
     - minor
     - The plan states that the count includes the beat that leaves and drops it at the next edge,
       through the registered east transfer, so the descriptor waits one cycle and no more.
     - bench run ``backpressure`` (east order check)
   * - T3
     - The interface promised a beat per cycle with the east side ready, but a burst of kept original
       beats fills the original queue while the SRAM is read.
     - minor
     - The promise now holds while the own write queues have room.
     - none needed
   * - T4
     - A descriptor beat accepted with a window beat does not reach the east port one cycle later, as
       the interface promised.
     - minor
     - The interface gives the exact cycle.
     - bench, east order check

During closure
--------------

Changes to the pair's timing budgets that a routed run called for are listed in the same way,
with the run that showed the failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - On run third-pass the forward chain took 158.6 ps at SS and 112.1 ps at FF through five
       repeaters, so every east output had to hold 155 ps at FF. The 1,590 delay cells that this
       needed crowded the east edge, 18 outputs missed setup at SS and 140 missed hold at FF.
     - serious
     - The forward chain has three stages on wide wires, and the constraints bound the forward
       delay by 120 ps at SS and 85 ps at FF. The east outputs hold until 115 ps at FF, and the east
       ready inputs get 550 ps.
     - forward delay check at SS and FF with its fault input (``make check-forward-delay``):
       107.3 ps and 76.4 ps extracted on run seventh-pass; that run's sign-off at SS, TT and FF, and
       pair timing on its hand-off views

Version 2
---------

Before the version 2 patch was written, a reviewer who had no part in the change got the
requirements, the interface with its version 2 text and the change, and looked for faults at the
limits of the new bit and at the crossing of the status handshake. Each fault was fixed in the
interface. None needed a change of the RTL, since the status word is already kept out of the core
reset and the rest concern handshakes that version 1 has too.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The interface tied the internal clear to no edge the host can see, so a conflict kept near
       a clear could read either way. A host that writes ``CONTROL``, polls until bit 0 reads 0 and
       then reads ``STATUS`` could still get the ``conflict`` of before the clear, with nothing
       kept since.
     - serious
     - Registers gives the window of the clear (after the write completes, before the first read
       that returns bit 0 as 0), either outcome inside it, and up to 16 ``cfg_clk`` cycles of old
       samples after bit 0 first reads 0.
     - bench run ``conflict``: a clear, and a conflict after the first read of bit 0 as 0
   * - V2
     - A clear still requested at a core reset is done again after the reset's 15 idle cycles. A
       conflict, a malformed job or a result in those cycles is wiped, against the text's "changes
       nothing".
     - minor
     - Core reset alone bounds the repeat to the first 20 ``clk`` cycles after the core leaves
       reset and tells the host to wait for ``CONTROL`` bit 0 to read 0 before it sends traffic.
     - bench run ``conflict_reset``: a clear requested across a core reset
   * - V3
     - After a register-port reset, ``STATUS`` read 0 in a sticky bit that the core still held,
       against the age bound of 16 cycles. After a core reset the text gave no cycle from which
       the reset values must be read.
     - minor
     - The age bound holds outside the resets. Each reset's paragraph gives the window of old or
       zero reads and the bound after which a read returns a sample taken after the reset.
     - bench run ``conflict_reset``: reads in the first cycles after each reset and after its bound
   * - V4
     - The one-line definition of the change ("a job that its descriptor store holds") and the
       interface disagreed on a beat kept while the job's descriptor arrives, which the write
       fence covers, and on a malformed job.
     - minor
     - The interface is the specification. A job uses its slots from the edge after its last
       descriptor beat until its result is transferred, stays in the store for that time, and a
       malformed job uses none, so a host never sees a conflict for a load the fence covers.
     - bench run ``conflict``: a beat at each edge of the Slot reuse table
   * - V5
     - A core reset that cleared the status word while its acknowledge was in flight could give a
       read that mixes old and new bits.
     - minor
     - None in the RTL: the word is not reset and is loaded only when the core raises its
       acknowledge. The interface now says so.
     - ``crossings`` at sign-off (qualified ``u_regs.hold``); bench ``core_reset``, whose
       zero-delay runs cannot create the acknowledge in flight (plan, Verification)
