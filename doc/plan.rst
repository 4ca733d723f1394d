Plan
====

The ``smvd`` macro refines the symmetric motion vector of a bi-predicted unit of 8x8 to 16x16 luma
samples. For up to 32 quarter-sample offsets it interpolates both reference lists, averages them,
subtracts the original, takes the 8x8 Hadamard SATD of each sub-block, adds a rate term and keeps
the cheapest offset. It is hardened once in ASAP7 at 1.0 GHz and placed sixteen times on the chip
as eight abutted pairs. Ports, formats and registers are in the interface page; this page explains
how the macro is built and derives its sizes and margins.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module and sign-off name
     - ``smvd``, one flat level
   * - Clocks
     - ``clk`` 1.0 ns; ``cfg_clk`` 4.0 ns, asynchronous; forwarded as ``east_clk``, ``east_cfg_clk``
   * - Modes
     - ``func``; ``shift`` (scan shift, both clocks 10 ns)
   * - Lanes
     - ``LANES`` = L = 4 (2 is also supported); G = 8/L lane groups per row
   * - Slot
     - T = 128/L = 32 cycles per candidate
   * - Cells
     - about 50,000 placed (estimate); limit 100,000

L = 8 is not supported. A row of eight horizontal outputs at L lanes per cycle needs L + 7
contiguous samples per cycle, and two adjacent 12-sample words give at least 13 from any start,
which covers L = 2 (9) and L = 4 (11) but not L = 8 (15).

Data flow
---------

A candidate is one 8x8 sub-block at one offset, on both lists, and takes one slot of T cycles. The
horizontal pass needs 15 rows of 8 outputs (8 rows plus 7 of filter support). The slot holds 16
row times of G cycles; the sixteenth is idle on every bank and serves window writes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Window read and align
     - ``smvd_window_read`` (x2)
     - reads both banks of its list, registers the words, selects the L + 7 sample span
   * - Interpolation array
     - ``smvd_interp`` (x2)
     - L horizontal 8-tap lanes (>> 2), a 7-row buffer of 8 columns, L vertical lanes (>> 6)
   * - Average and residual
     - ``smvd_residual``
     - average, clip, original minus prediction
   * - Hadamard SATD
     - ``smvd_satd``
     - row transform, transpose buffer, column transform, sum of magnitudes
   * - Cost and best
     - ``smvd_cost``
     - sum over sub-blocks with the rate, single-cycle compare and update
   * - Job sequencer
     - ``smvd_sequencer``
     - descriptor store, candidate issue, read commands, rate, write fence, result queue
   * - Write paths
     - ``smvd_window_write``, ``smvd_original_write``
     - per-bank write queues drained into idle bank cycles, write counts for the fence
   * - East copies
     - ``smvd_east_copy``
     - west readies, east buffers, descriptor ordering, clock, reset and ``chain_pos`` forward
   * - Register port
     - ``smvd_regs``
     - registers, request forward, status and clear crossings
   * - Wrappers
     - ``smvd_sram_window``, ``smvd_sram_original``, ``smvd_clock_gate``, ``smvd_sync``,
       ``smvd_reset_sync``
     - kit SRAMs with read priority, ICG, synchronizers

Pipeline
~~~~~~~~

Cycle numbers below count from the cycle c0 in which the sequencer presents a read command. Every
unit has a fixed latency, so the sequencer delays its own small sideband to meet the data instead
of carrying it through the filters.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - c0
     - read command from sequencer registers; bank addresses at the SRAM pins
   * - c1
     - SRAM read data; registered at the end of c1
   * - c2
     - align: the L + 7 sample span is selected from the two registered words and registered
   * - c3, c4
     - horizontal 8-tap pass: partial sums, then carry-propagate add and shift by 2
   * - c5
     - horizontal result enters the row buffer; vertical partial sums from 7 stored rows and the new one
   * - c6
     - vertical carry-propagate add and shift by 6; prediction registered at the end of c6
   * - c5 to c6
     - original row read (command in c5, data registered at the end of c6)
   * - c7
     - prediction and original row valid; average, clip and residual, registered
   * - c8 onward
     - SATD rows, transpose, columns, sum; cost and compare

A residual row of a candidate leaves ``smvd_residual`` as G beats of L samples, and the eight rows
of a candidate come in 8G consecutive cycles, then the stream is idle for 8G cycles.

The SATD has a slot to finish a candidate. The row transform takes the two butterfly stages of
the 8-point transform in two cycles. The 8x8 transpose buffer is written row by row and read column
by column, one column per cycle, while no rows of the next candidate arrive, so one buffer serves.
The column transform takes two cycles and the sum of eight magnitudes two more, and the candidate's
SATD is out at most 14 cycles after its last residual beat. The cost unit adds it to the offset's
running total, which starts at the rate, and the compare and update of the best cost and index is
one stage.

Unit boundaries
~~~~~~~~~~~~~~~

These are the signals between units, with the cycle in which they are valid. Widths are for any L.

Sequencer to each window read and interpolation pair (list 0 and list 1 get separate commands in
the same cycle):

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Meaning
   * - ``cmd_valid``
     - c0
     - one horizontal row group is read
   * - ``cmd_slot[1:0]``, ``cmd_row[4:0]``, ``cmd_col[5:0]``
     - c0
     - window slot, window row, window column of the first tap of lane 0
   * - ``cmd_hrow[3:0]``, ``cmd_group[1:0]``
     - c0
     - horizontal row in the candidate (0 to 14), lane group in the row (0 to G - 1)
   * - ``cmd_frac_x[1:0]``, ``cmd_frac_y[1:0]``
     - c0
     - filter phases of this list for the candidate

Interpolation output: ``pred_valid`` and ``pred[18L-1:0]`` (lane i in bits ``[18i+17:18i]``,
signed) in c7 for every command with ``cmd_hrow`` of 7 or more, in command order. Output row
``cmd_hrow - 7`` of the candidate, lane group ``cmd_group``.

Within a candidate the commands come in order of ``cmd_hrow`` then ``cmd_group``, one per cycle,
for 15G cycles, then G idle cycles. ``cmd_frac_y`` is constant over a candidate, and the first
command of a candidate has ``cmd_hrow`` 0.

Sequencer to the original SRAM: read enable and address in c5, for the command of ``cmd_group`` 0
of each ``cmd_hrow`` of 7 or more. Sequencer to ``smvd_residual`` in c6: ``org_take`` (register the
row) and ``org_half`` (samples 8 to 15 when 1). In c7, aligned with the prediction:
``dp_valid``, ``dp_group[1:0]``, ``dp_row[2:0]``, ``dp_sub_last`` (last sub-block of the offset),
``dp_off_last`` (last offset of the job), ``dp_index[4:0]`` (offset index) and ``dp_entry``
(descriptor store entry).

``smvd_residual`` to ``smvd_satd`` in c8: ``rs_valid``, ``rs_data[11L-1:0]`` (signed), and the
sideband fields above renamed ``rs_*``.

``smvd_satd`` to ``smvd_cost``: ``sd_valid`` for one cycle per candidate, ``sd_value[19:0]``,
``sd_sub_last``, ``sd_off_last``, ``sd_index[4:0]``, ``sd_entry``.

Sequencer to ``smvd_cost``: ``rate_valid`` and ``rate_value[14:0]``, one per offset, in offset
order, no later than the cycle in which that offset's first command issues. The cost unit keeps
them in a four-entry queue and takes one at each ``sd_sub_last``.

``smvd_cost`` to sequencer: ``done_valid`` for one cycle per job, ``done_entry``,
``done_cost[23:0]``, ``done_index[4:0]``, at most 3 cycles after the job's last ``sd_valid``.

Window SRAM wrapper (``smvd_sram_window``): ``rd_en``, ``rd_addr[7:0]``, and ``rd_data[127:0]``
valid in the cycle after ``rd_en`` only; ``wr_valid``, ``wr_addr[7:0]``, ``wr_data[127:0]`` and
``wr_grant``, which is ``wr_valid`` and not ``rd_en`` in the same cycle. A granted write is
done at the end of that cycle. The original wrapper (``smvd_sram_original``) is the same with a
6-bit address and 160-bit data.

Reading the window
~~~~~~~~~~~~~~~~~~

For list l, offset ``(dx, dy)`` and sub-block origin ``(sx, sy)``, the quarter-sample position is
``q = frac + dx`` for list 0 and ``q = frac - dx`` for list 1 (likewise in y), with integer part
``i = floor(q/4)`` and phase ``q mod 4``. Horizontal row h (0 to 14) and lane group g read window row
``4 + sy + i_y + h`` from column ``4 + sx + i_x + L g``. Both stay within 0 to 30, inside the
32 by 48 slot, for every legal offset.

Each command needs word ``w = floor(col/12)`` and word ``w + 1`` of its row, which lie in different
banks. A bank whose needed word is the one it read last (same address, no read since) is not read
again, and the registered word is reused. At most alignments one pair of reads serves a whole row.
At the worst one (a span starting at sample 10 of a word), one bank is read twice per row and the
other once, and the row-alternating bank mapping moves the double read to the other bank on odd
rows. Each bank is then busy at most 23 of 32 cycles at L = 4.

Writes
~~~~~~

A kept west beat goes straight into the write queue of its bank (two entries each, four window
queues and one original queue) in the cycle it is accepted. A queue writes its head whenever its
bank has no read in that cycle. Each queue counts the beats that entered it and the beats written,
modulo 16, and the sequencer snapshots the entered counts when a descriptor's last beat is kept.
A job may issue once every written count has reached its snapshot. Since each queue writes in order,
this is exactly the write fence of the interface.

Descriptors and results
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer parses kept descriptor beats into the two-entry store: header, rate fields and up to
32 offsets of 12 bits. An entry is freed when its result transfers. Jobs issue in order, each at a
slot boundary after the previous job's last candidate. A malformed job issues nothing and gives its
error result once every earlier job's result is queued. The result queue has two entries, which
the credit rule never overfills.

Pair
----

Each copy forwards every accepted west beat unchanged to its east port through a three-entry buffer
per bus. The buffer entry of a descriptor beat holds two small counts (0 to 3), the window and
original beats held in their east buffers before the edge at which it was accepted plus any beat
accepted at that edge. A beat leaving east at that edge is still counted. The window and original
buffers register their east transfers, and each count falls one edge after those beats leave, so
``east_dsc_valid`` may rise only when both counts are zero. The descriptor therefore leaves east
one cycle later than the beats ahead of it would allow, and the window and original east readies
never reach the descriptor buffer.

The west ready of a bus is computed from the beats its east buffer holds and the beat accepted at
the edge, without the beat leaving east at that edge. The east ready inputs arrive late at the far
edge of the macro (see Timing budgets), so they feed only the east buffers and never cross to the
west readies. The third entry makes up for this pessimism, so a bus keeps one beat per cycle while
its east side is ready, apart from descriptor beats that the counts hold back. With a window beat
accepted in every cycle, for example, the descriptor bus takes three beats in five cycles.

The head beat of each buffer sits in a register of its own, which drives the east outputs with no
logic after the flip-flops, and the two beats behind it wait in entries written in place at a write
pointer. The head loads when it is empty or its beat leaves, from the oldest entry behind it or else
straight from the west. A beat accepted into an empty buffer is therefore presented at the next
edge. The descriptor counts are kept as thermometer codes, and a registered east transfer shifts
them by one place. The read pointer and the top level bit that choose the head's source are kept
in one copy for every 16 head bits, since a single register of each drove up to 167 selects through
a buffer chain. Each east ready is only the last select in front of its own buffer's head, level,
pointers, east valid and registered transfer. The flow places the logic and registers between
each east ready and the first register beside the ready pin, since the placer otherwise pulls them
toward the west side that feeds them.

Because the east outputs come straight from flip-flops, nearly all of the 420 ps that their output
delay leaves at SS is free for the hold delay of the abutted copy (see Timing budgets). An earlier
buffer that presented the head through a three-way select after the flip-flops left no such room.

The register request goes east only from the copy with ``chain_pos`` 0 and only for addresses with
bit 7 set, so the last copy never forwards and its tied-low ``east_cfg_ack`` cannot hang an access.
``clk`` and ``cfg_clk`` reach ``east_clk`` and ``east_cfg_clk`` through buffered paths kept apart from
the clock tree, and the raw resets reach ``east_rst_n`` and ``east_cfg_rst_n`` through buffers.

Clocks, resets and crossings
----------------------------

``clk`` enters on the west edge at mid-height and runs on a trunk to the die centre, where the tree
starts. Insertion delay is at most 350 ps and skew at most 80 ps to every register and SRAM clock
pin at SS and FF, so that abutted copies time against each other.

The trunk is a repeater beside the pin that drives the tree's first buffers at the centre over a
wire of twice the width and spacing. The RTL's 59 clock
gates each drive up to 160 flip-flops across the die; the clock-tree stage copies each gate so that
every copy drives at most 16 neighbouring flip-flops, with the gate's own clock, enable and test
enable, and hangs the copies one level above the leaf buffers, so that gated and free flip-flops
are the same number of stages from the root. The SRAM clock pins hang on the register tree, each
behind a buffer of its own. A branch buffer whose farthest load is more than 90 um away is moved
halfway towards its loads, with its driver, because one such branch carried every late register
of the third routed run. Groups of flip-flops that arrive early are delayed to the 90th percentile
of the group means.

``clk`` and ``cfg_clk`` reach ``east_clk`` and ``east_cfg_clk`` through chains of their own, kept
off the tree. The forward delay d sets the hold that every east output must give the abutted copy,
so the chain is built for the least delay: a repeater beside the west pin, one in the channel at
the middle of the die (120.5 um) and the port buffer beside the east pin, all BUFx16f in SLVT. The
long runs lie on M6, where the wires are five tracks wide (0.16 um) with the wide-metal spacing.
That width is in the kit's width table and an odd multiple of the least width, as the deck
requires, and a wire that wide ends beyond the enclosure of every via, as the rectangle-only rule
on M2 to M7 requires. Twice the width on every layer broke both rules and stalled the fourth
routed run's detailed route. Below M6 the wires keep the default width at twice the spacing.
Five repeaters on plain wires gave 158.6 ps at SS and 112.1 ps at FF on the third routed run. The
three-stage chain reads 107.3 ps at SS and 76.4 ps at FF on the rising edge, extracted, on the
seventh routed run (101.5 ps and 65.4 ps at global route; 106.6 ps and 75.7 ps on the fifth). The
constraints bound d by 120 ps at SS and 85 ps at FF, which leaves 12.7 ps (11%) and 8.6 ps (10%)
to the extracted figures, and
``checks/forward_delay.tcl`` holds the extracted layout to both bounds.

Each reset is synchronized for assertion and release by two flip-flops (``smvd_reset_sync``) and
then delayed one more cycle for the internal logic, so the port outputs clear one edge ahead of the
logic behind them. All registers reset synchronously, because the kit's scan flip-flops have no
asynchronous reset. ``test_mode`` bypasses both stages in scan.

The only crossings are between the register port and the core:

* a clear request, ``cfg_clk`` to ``clk``, by a four-phase request and acknowledge;
* the status snapshot (``busy``, ``overflow``, ``malformed``, ``JOBS``), ``clk`` to ``cfg_clk``, held
  in a core register while the four-phase handshake that requested it is open, and taken in the
  register domain when the synchronized acknowledge arrives.

Each handshake signal passes a two-flop synchronizer (``smvd_sync``). Each side restarts from idle
after its own reset: a request or acknowledge that falls during the other side's reset is seen as
idle, and the other side returns to idle by the ordinary protocol.

Clock gates (``smvd_clock_gate`` around ``ICGx1_ASAP7_75t_R``) sit ahead of the interpolation row
buffers, the transpose buffer, the write queues, the descriptor store and the east buffers. Their
test enable is ``scan_en``.

Test
----

Full scan, with eight chains on ``clk``, balanced within one flip-flop, and one on ``cfg_clk``. No
chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage.
The scan ports stand in the RTL with outputs tied low, and the flow swaps flip-flops for scan
flip-flops after the floorplan and stitches the chains by location after global placement.

Timing budgets
--------------

At SS, 0.63 V and 100 C, a 1000 ps cycle leaves about 800 ps for logic and wire after 30 ps of
setup uncertainty, about 120 ps of scan flip-flop clock-to-output and setup, and 5% derate on the
rest. Synthesis aims at 650 ps per stage. The placed design is judged at trial against a worst
slack of -50 ps, with scan flip-flops, clock gates, derates and uncertainty.

Port budgets count from the mean clock arrival at the registers. West data inputs and ``res_ready``
have 450 ps of input delay. East data outputs have 550 ps of output delay and the result 450 ps.
The west readies come straight from registers and are held to 400 ps after the mean clock, tighter
than their 450 ps budget. The register port has 40% of 4 ns at the west edge and 60% at the east
edge. The second copy is clocked later than the first by the forward delay d (clock pin to
``east_clk``, at most 120 ps at SS and 85 ps at FF). Its west readies therefore reach the first
copy's east ready inputs by 400 ps plus d, which is 520 ps at SS, and those inputs get that or the
550 ps of their port limit, whichever is larger, so 550 ps. The register inputs get 2400 ps plus d, and the
east data outputs must hold until d plus 30 ps after the mean clock. Sign-off times one corner a
session and takes that corner's bound; the flow, with both corners loaded, takes the SS bound for
setup and the FF bound for hold.

The east buffers are clocked with the rest of the tree. An east ready reaches the level, the
pointers, the east valid, the registered transfer, the descriptor head counts and the head clock
gates. The gates need about 60 ps of setup at SS, which fits in the 420 ps that the ready budget
leaves. The head registers drive the east outputs with no logic behind them. The outputs must hold
until d plus 30 ps, 115 ps at FF, so about 70 ps of hold delay fits in front of the pins, within
their 420 ps of setup at SS. The whole path may then be at most 2.3 times slower at SS than at FF, so the delay must
come from cells whose delay grows little at SS. HB2xp67 is 1.84 times slower in SLVT, 2.2 times in
RVT, and HB4xp67 in RVT 2.5 times. The clock tree repair stage therefore puts a chain of SLVT
HB2xp67 in front of each east output's port buffer, beside it, and makes the port buffer SLVT as
well. Each chain is as long as that output's hold at FF needs and its setup at SS allows, up to
eight cells, and is kept from slew and setup repair. The next scan input behind each head
register gets a buffer of its own, so that its hold repair adds no delay to the east output.
HB1xp67 and HB2xp67 in LVT and RVT, which synthesis leaves out, are free for hold repair.

Hold is checked at FF with 8 ps uncertainty. The window SRAM inputs need about 50 ps of hold.

After the tree, every wire over 90 um gets repeaters, because the resizer's own limit on this kit
is 178 um and a west valid input then crossed 141 um of bare wire. Hold repair before routing
keeps 25 ps of setup on the paths it delays, for the error of the estimates. At global route,
setup, slew and hold are repaired and the design is routed again as a whole; hold is then
repaired once more on that route, and only the nets it changes are routed again, incrementally,
since a third whole route moved the clock routes and undid the repair (``runs/sixth-pass.rst``).
On the routed and
extracted database, the last setup and hold misses are fixed by threshold voltage alone, since
the three flavors of a cell share their outline and pins. Setup takes faster flavors down to
5 ps of margin, and hold takes slower ones (SLVT to LVT to RVT) wherever the cell keeps 5 ps of setup.

Latency
~~~~~~~

The bound is ``T (S N + 1) + 16`` cycles from the last descriptor beat. At most 8 cycles pass
before the first command (store, fence check, slot start), and the last candidate's slot starts
``T (S N - 1)`` cycles after the first. In that slot the last command is in c29 (at L = 4), the
prediction is out in c36 and the last residual beat in c37. The SATD is out at most 14 cycles later,
the best cost 3 cycles after that and the result register one more, which is c55. The total is at
most ``8 + T (S N - 1) + 56 = T S N + 32`` cycles, 16 inside the bound of ``T S N + 48``.

The bound counts from the copy's own west port, and a copy's own descriptor beats never pass its
east buffer. For the encoder, a job of the second copy of a pair is later by the time its last
descriptor beat spends in the first copy's east buffer. That is one cycle when no window or original
beat is ahead of it, and three when a window beat was accepted with it (see Pair), which the 16
spare cycles cover.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Organization
   * - ``u_win_l0_b0``, ``u_win_l0_b1``, ``u_win_l1_b0``, ``u_win_l1_b1``
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 256 words of 12 samples (120 of 128 bits), four 64-word slots
   * - ``u_original``
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 64 words of 16 samples (160 of 256 bits), four 16-row slots

All five are single-port, and reads have priority over writes. The kit's simulation model of the
256x128 macro ORs each write into the old word and the 64x256 has none, so we use our own models,
with a plain write, for RTL and netlist simulation. Their timing views are typical only, so every
figure that rests on them is an estimate.

Floorplan
---------

The outline is a rectangle twice as wide as high at 56% starting utilization, macros included.
With about 6,000 um2 of cells and 7,174 um2 of SRAM the core is near 218 by 109 um. It is fixed at
RTL freeze from the synthesized area. The RTL is frozen at commit 4e8bc98, whose 7,608 um2 of
synthesized cells and 7,174 um2 of SRAM give a die of 232.2 by 116.1 um at 56.0% starting
utilization. Later RTL changes need a reason from a report, a review or a failing test. Data flows west to east, and each list's logic sits between
its own two banks.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Region
   * - 0 to 22
     - west interface: write queues, descriptor store, register port, start of the forward paths
   * - 22 to 38.7
     - ``u_win_l0_b0``, mirrored so its pins face east
   * - 38.7 to 68.7
     - list-0 channel: window read, interpolation array 0
   * - 68.7 to 85.4
     - ``u_win_l0_b1``, pins facing west
   * - 85.4 to 140.6
     - centre: ``u_original`` on the south edge, pins facing east; residual, SATD, cost, sequencer;
       result pins above them on the north edge
   * - 140.6 to 157.3
     - ``u_win_l1_b0``, pins facing east
   * - 157.3 to 187.3
     - list-1 channel
   * - 187.3 to 204
     - ``u_win_l1_b1``, pins facing west
   * - 204 to 218
     - east buffers and the ends of the forward paths

The window banks stand upright and centred in height, which leaves routing bands of about 12 um
above and below them. Channels are at least 14 um wide or closed, so that every row gets taps. The
west-to-east buses run on M4 and M6 in the bands and on M6 over the banks. Every east pin sits on the
track and layer of its west pin, so the second copy's west edge meets the first copy's east edge.

Power
-----

The grid has M1 and M2 rails, M5 and M6 stripes, and M7, M8 and M9 straps. M8 and M9 carry only
power, on the chip grid's pitch. Signals stay on M1 to M7. The limit is 3% of static drop per rail;
we design to 2% (1% for M9 to M7, 0.75% for M6 to M4 and the SRAM pins, 0.25% for the rails) and
keep 1% for the chip grid ahead of the macro. Sign-off feeds each rail at the ends of its M9 straps
on the macro's edge, which assumes no bump over the macro. The drop analysis assumes 6 mW per
256x128 macro and 4 mW per 64x256 macro.

The rails meet an M5 stripe of their net every 2.7 um, so a cell between two stripes is at most
1.35 um from each. Where the rows end, at the SRAM halos and the core edge, the stripe pattern can
leave the last stripe of a net up to 2.8 um from the rail end, and a cell there draws through that
whole length from one side. The grid therefore adds an M5 strap of that net near every rail end
that is more than 0.7 um from a stripe of its net (``RAIL_END_REACH``), 16 straps on this
floorplan. The core grid's stripes also reach one row past the SRAM halo to the south and north,
so that the top rail of the last row below a window bank has its via stacks; on the grid before,
that rail ran 18 um without one (``runs/rail-ends.rst``).

Functional ECO
--------------

Version 2 (``STATUS.conflict`` and ``ID`` version 2, interface Slot reuse and Versions) is made as
an ECO on the final database of release 1.1, so that its placement, tree, routing and closure stand.
The RTL and the flow that build release 1.1 are left as they are, and ``make`` still rebuilds it
exactly. The change is held in ``eco/`` as patches to the RTL, the bench and the design description,
which ``flow/eco.mk`` applies to a copy under ``build/smvd_eco/src``.

The ECO stage (``flow/eco_patch.tcl``) works as follows:

1. The patched copy is synthesized with the flow's own script and settings.
2. Both designs are also written as generic netlists, before technology mapping
   (``flow/eco_generic.tcl``). The mapper restructures the whole design for any change, so the
   mapped netlists of this change differ at 3,411 of 21,175 endpoints, while the generic netlists
   differ at the six that the change touches. Every register, clock gate and SRAM input and every
   output port gets a structural signature of its fan-in, which ends at registers and ports, and the
   endpoints whose signature differs are the changed ones.
3. The mapped cone of each changed endpoint is taken from the patched netlist. A net of the cone
   whose structural signature is that of a gate's output in the base's mapped netlist (the same
   cells on the same registers and ports) is read from that gate's net in the database, as long as
   the gate is still there, and the cone stops at it. The rest of the cone is copied into the
   database. Registers keep their RTL names, so the cone's inputs are found by name, and inputs
   from ports are taken after their port buffers, past any hold buffer ahead of those. A new gate
   that reads a net on a path from an input port to an output port (``chain_pos`` to
   ``east_chain_pos`` and two others on this ECO) reads it through a buffer of its own, placed at
   the net's driver, since those paths have bounds of their own with little to spare: in run
   eco-rounds an XOR on the port buffer's net of ``chain_pos`` made that path miss by 0.5 ps. New
   flip-flops are the scan version of the mapped cell and take the clock and scan enable of the
   register on the same clock net whose name is closest to their own, so they hang on an existing
   leaf or gate of the tree. The scan enable goes through a buffer of the new flip-flop's own, from
   the net ahead of that register's scan enable buffer, so that no scan enable net of 26
   flip-flops is routed again. A port net is never changed.
4. The new cells are placed at the median of the cells they connect to, first from the cells
   placed so far and then in twelve passes over all of them, new ones included. The base layers
   hold no spare cells, so the ECO places new cells where the fillers stood.
5. Each input of a new gate then moves to the net of its signal's buffer tree (plain buffers of
   the base) that has a pin nearest the gate, twice, with six passes of the median placement
   after each. Cells that only fed the old cones are swept after that, so a buffer that fed them
   and now feeds a new gate stays.
6. Each new flip-flop joins a shortest chain of its clock, between the two neighbours whose
   detour it lengthens least, so the chains stay within one flip-flop of each other.
7. Nets of the cone that still cross the die get repeaters from ``repair_design`` with the flow's
   settings (90 um, 40% slew and 10% load margins). Every unchanged net is dont_touch during that
   repair, and an earlier cell that it resizes gets its master back. The new cells are then
   legalized into free sites with every other cell locked.
8. Only the nets whose pins changed are routed again, in an incremental global route and a
   detailed route in which every other net is held as special wiring that the router cannot take
   up (``ECO_ROUTE=held``). The first round also routes two kinds of net that the stage did not
   change. The incremental global route takes the wires of every net whose pins the stage changed
   on the way, also where they came back as they were (8 nets on this ECO, port buffers' nets that
   the cone read before its inputs moved to nearer copies), and a held net without a wire is never
   routed; and the base routed over the free sites, so a held net can have wires on a new cell, on
   a layer of its pins or obstructions (18 nets, all on M2 over the three new flip-flops, whose
   SDFHx1 has pins and obstructions there). Run eco-rounds left both kinds open or shorted at
   sign-off. After the held round the wires are released and the router's checker runs in boxes
   around the new cells (cells within 20 um share a box, 3 um wider all round); a marker within
   0.1 um of the edge of one of its tiles (seven global-route cells) counts only if it comes back
   in a box of its own, since the checker reports false markers there. The number of held rounds
   is ``ECO_HELD_ROUNDS`` (one); with more, an untouched net that the router or the checker names
   next to a changed net, or that is left without a wire, is taken into the next, within a budget
   of 300 nets and six rounds in all.
   Then a last round (``flow/eco_last.tcl``, a stage of its own after the held rounds' result
   ``held.odb``) runs the router over the whole design with every net an ordinary one, at
   ``ECO_LAST_THREADS`` (eight), since with the other nets held it does not see corner spacing
   against them: run eco-version2 left 45 such spacings and run eco-rounds 37, some far from the
   new cells, where the boxed checker does not look. It takes up only the nets that its checks
   name, and so also ends what the held round leaves. A pin without an access point there takes up
   its net and its neighbours' nets, and the router runs again. That round must end with no router
   violation, no checker marker at the nets whose wires it changed, and no net without a wire. On
   run eco-rounds' layout, in a trial, it ended 105 violations in 60 minutes and changed the wires
   of 97 nets, clock trunk nets among them. The nets with a non-default rule (the forwarded clocks
   and the tree's trunks, 16 nets) stay held in the last round unless the ECO changed them: in run
   eco-last-round, with them ordinary, the router rerouted all 16, wrote ``net3513`` back open and
   put a new net's M6 wire 32 nm along a 160 nm wide one, and reported neither.
9. The fillers are placed again, and the result goes through the threshold voltage ECO and the
   final stage of the flow, in the ECO's own build folder. Between the two, a threshold voltage
   ECO in ``shift`` mode (``flow/eco_shift.tcl``) makes cells faster on the paths within the
   setup margin there, RVT to LVT first and SLVT only where that is not enough, touching only
   cells whose every start point is ``rst_n``, ``cfg_rst_n`` or ``chain_pos``, whose hold both
   modes cut. The functional ECO times ``func`` alone, and the port-to-port paths carry the same
   300 ps bound in both modes with twice the output load in ``shift``: in run eco-last-round
   ``chain_pos`` to ``east_chain_pos`` missed it by 0.8 ps there. That stage is the ECO's own;
   release 1.1's flow is unchanged.

The route of the changed nets around wires that the router may take up (``ECO_ROUTE=changed``)
never ended clean on this ECO, and a full route from the guides (``ECO_ROUTE=full``) moves every
wire of release 1.1 (``runs/eco-version2.rst``).

The change touches ``cfg_rdata[4]``, ``cfg_rdata[8]`` and ``cfg_rdata[9]`` (the new status bit and
the version), and adds ``status_conflict`` in the sequencer and bit 19 of ``hold`` and ``shadow``
in the register port.

ECO targets
~~~~~~~~~~~

The ECO configuration (``signoff/smvd_eco.toml``) holds goals on the sign-off command's figures of
the frozen check. They were set from the synthesized cone before the ECO run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 125
     - the mapped cone of the six changed endpoints is 119 cells (36 of them feed nothing else),
       three flip-flops are new and each has a scan enable buffer of its own; the threshold
       voltage ECO adds no cell
   * - ``cells_removed``
     - at most 51
     - the sweep removes only cells of the old cones of the three changed read-data bits, which
       hold 51 cells in the base netlist (9 of them feed nothing else)
   * - ``cells_moved``
     - 0
     - every cell of the base is locked during legalization
   * - ``nets_rerouted``
     - at most 300
     - the 125 new cells drive 125 nets and read about 60 more, to which come the six endpoint
       nets, the inputs of the swept cells, and the clock, scan enable and scan nets of the new
       flip-flops; the router may also move a few neighbouring wires

Names of combinational nets do not survive synthesis, so the first ECO run copied logic that the
base already has, such as the address decode of the register read and the reset's test bypass, and
read ``test_mode`` at its port. The structural match of step 3 finds 42 nets of the cone in the
base's mapped netlist, which leaves 77 cells to copy of 119 (run eco-reuse). It only ever reads a
net that computes the same function of the same registers and ports, and sign-off's equivalence
check compares the whole result with the patched netlist.

The frozen check keeps ports, pins, pin order, outline, placement and the clock tree. Its
exceptions, each with its reason, are listed in the ECO configuration.

Verification
------------

The C model in ``model/`` implements the interface's computation and writes the job vectors in
``tests/cases/`` (``make -C model cases``). The top-level bench (``tb/smvd_tb.sv``) was written from
the interface page alone. It plays the encoder on the west, the register host on ``cfg_clk`` and the
neighbour copy on the east, compares every result with the model's, and asserts every job's latency
against ``T (S N + 1) + 16``. Every accepted west beat is checked on the east port, in order and
unchanged, and each descriptor beat must appear there in exactly the cycle that the interface
gives, which is never before the window and original beats accepted with it or before it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``sizes``
     - every size, every phase on both lists, offsets of -16 and +16
   * - ``ties``
     - equal least costs (the earlier index wins), N = 1 and N = 32
   * - ``random``
     - random jobs; then every offset index winning in both store entries; then 32 jobs of 16x16
       whose every 8x8 residual is 1023 or -1023 times one Hadamard basis pattern, each of the 64
       patterns once in each sign, so that every coefficient position, odd and even of each pair,
       reaches the largest magnitude of 65,472 with its bit 15 set
   * - ``backpressure``
     - random stalls on every west port, ``res_ready`` and the east readies
   * - ``reuse``
     - a fifth load into slot 0; the write fence at the worst alignment behind a running job
   * - ``chain``
     - ``chain_pos`` 1, kept and forwarded beats, the register forward rule
   * - ``core_reset``
     - a core reset in mid-traffic with valid high and an access in the first cycle after release,
       then a reset behind a running job with the next load under way, after which the slots written
       before it are read without a reload and every west ready is up at the first edge allowed.
       ``STATUS`` and ``JOBS`` are read back to back across each release and must keep the sample
       held through the reset until the core may answer again. Last, a job whose first-read words
       hold other samples is reset at each of the first 12 edges after its descriptor and sent
       again once those words are written back, so its first row must be read from the banks
   * - ``cfg_reset``
     - a register-port reset during a local or forwarded access while jobs run, and an access in the
       first cycle after release
   * - ``regs``
     - the register map, malformed descriptors, a descriptor beyond the credit
   * - ``workload``
     - jobs of S N = 16 at the worst alignment with the next windows loading; prints
       ``FIGURE candidate_cycles`` and ``FIGURE lanes`` and gives the activity for power

``tb/run_icarus.sh`` runs two abutted copies with the end-of-chain ties, and a four-state run in
which no handshake output is unknown after reset.

The bench of version 2 (``eco/tb.patch``) expects version 2 in ``ID`` and ``STATUS[4]`` in every
status read, and adds two runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``conflict``
     - as ``chain_pos`` 1: reloads of a slot in use, by window beats of each bank and by original
       beats; a beat on the header, a middle and the last descriptor beat, and one edge after the
       last; a beat on the edge of the result transfer and one edge before it; the slots of a
       malformed job and of a descriptor dropped on overflow; beats for the other copy; the clear
       with all three sticky bits set, a reload after ``CONTROL`` bit 0 first reads 0, and clears
       back to back. Last, a reload and the first beat of a descriptor dropped on overflow are kept
       at one edge, one edge later at each pass of a clear, until they survive it
   * - ``conflict_reset``
     - as ``chain_pos`` 0: a reload kept at the edge where a core reset clears the readies, with
       ``conflict`` read as 0 after the release; a core reset in mid-traffic with a conflict set
       and reads straddling the release; two register-port resets with reads held across the
       release; a clear across a core reset, with the host waiting for ``CONTROL`` bit 0 and
       without; a clear written during a core reset that completes after it

The internal clear and the edge where the readies clear cannot be seen at the ports, so the clear
pass in ``conflict`` uses ``overflow`` as its reference. The dropped descriptor sets it at the edge
that keeps its first beat, so at every pass both bits must read the same after the clear. The
passes start before the ``CONTROL`` write, and the first one whose bits survive has its beats on
the clear edge. That edge must lie after the write completes and before the first read of
``CONTROL`` bit 0 as 0. In our runs it is the eighth clk edge after the cfg_clk edge that
completes the write.

The bench may not reach inside the design, and gatesim runs it on flattened netlists. The internal
view of both rows is therefore a separate build. ``make eco-internal`` builds the same bench with
``tb/smvd_tb_internal.sv`` bound into it and runs ``conflict`` and ``conflict_reset``. The bound module samples ``status_conflict``,
``status_clear`` and the logic reset of the sequencer between edges. For each beat that these two
tests keep on a slot in use, it requires ``status_conflict`` to be 1 after the beat's edge and,
when the readies clear at that edge, 0 after the edge that follows. Each run fails unless one of its
beats fell on the clear edge or on the edge where the readies clear.

Known weaknesses of the bench:

* The sign-off runs judge a beat on the clear edge only against ``overflow``, so a clear that
  wins over the set of all three sticky bits alike would pass them. A beat on the edge where the
  readies clear is seen only through ``conflict`` reading 0 after the release, so a copy of the RTL
  in which that edge does not set the bit passes every sign-off run. Both rows are checked in full
  by ``tb/run_internal.sh``, which CI runs as ``make eco-internal``. Its bad input, ``make
  eco-internal-fault``, is a copy of the RTL in which the clear wins over the set, and it must fail.
  Three of the new checks have not been seen to fail: the clear edge outside its allowed window,
  no pass of the clear surviving, and the internal build's check that a beat fell on the edge.

* A fault that drops the top bit of a pair sum in the SATD (the 18-bit sum of two magnitudes and
  their carries) cannot be seen at the ports. Two coefficients of one pair sum, or differ, over 32
  of the 64 residuals, each at most 1023, so their two magnitudes add up to at most 65,472 and that
  bit is never set. A copy of the RTL with that sum one bit narrower passes every sign-off run of the
  bench.
* The write fence cannot be seen at the ports. A job issues at least three cycles after its last
  descriptor beat and at a slot boundary, and the banks are idle in the last two cycles of every
  slot, so two-entry queues always drain before the first read. A copy of the RTL without the fence
  passes every run.
* The 15-cycle idle of the core side of the status handshake after a core reset is checked only
  through its timing, by the reads that straddle each release. The acknowledge still in flight that
  it guards against does not arise in a zero-delay simulation with these clock ratios.
* The reset of the original-row take (``org_take`` in the sequencer) cannot be seen at the ports
  under any input sequence, so a mutant that removes it is equivalent. Without the reset, a core
  reset that lands on an original read loads one more row into the residual stage. That row register
  feeds only the residuals, which count only while their valid is set, and every reset that reaches
  the logic, even one shorter than the four-cycle minimum, clears that valid and the command
  pipeline. The next job then starts from its first row, and every output row loads its own original
  row before its residual is formed, so the extra row is always overwritten before use. The mutant
  check reports it as a survivor when its proof does not finish in time.
