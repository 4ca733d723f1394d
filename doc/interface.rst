Interface
=========

The macro is driven by the encoder core on its west edge and returns one result per job on its
north edge. Two copies are abutted as a pair: the second copy takes every west input from the first
copy's east edge. This page specifies what is seen at the ports and registers, fully enough to
verify from. Sizes are given for ``LANES`` = 4 (L) where a figure depends on it; T = 128/L is the
slot length in ``clk`` cycles.

Ports
-----

All data ports are synchronous to ``clk`` except the register port, which is synchronous to
``cfg_clk``. Every ``*_ready``, ``*_valid`` and ``*_ack`` output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low (see Resets)
   * - ``cfg_clk``
     - in
     - west
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - west
     - register port reset, active low
   * - ``chain_pos``
     - in
     - west
     - position in the pair, 0 for the copy that the encoder drives; static
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - west
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - west
     - register acknowledge and read data
   * - ``win_valid``, ``win_inst``, ``win_bank[1:0]``, ``win_addr[7:0]``, ``win_data[127:0]``
     - in
     - west
     - window write beat
   * - ``win_ready``
     - out
     - west
     - window beat accepted when high with ``win_valid``
   * - ``org_valid``, ``org_inst``, ``org_addr[5:0]``, ``org_data[159:0]``
     - in
     - west
     - original write beat
   * - ``org_ready``
     - out
     - west
     - original beat accepted when high with ``org_valid``
   * - ``dsc_valid``, ``dsc_inst``, ``dsc_last``, ``dsc_data[63:0]``
     - in
     - west
     - job descriptor beat
   * - ``dsc_ready``
     - out
     - west
     - descriptor beat accepted when high with ``dsc_valid``
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - north
     - result
   * - ``res_ready``
     - in
     - north
     - result accepted when high with ``res_valid``
   * - ``east_clk``, ``east_cfg_clk``
     - out
     - east
     - buffered copies of ``clk`` and ``cfg_clk``
   * - ``east_rst_n``, ``east_cfg_rst_n``
     - out
     - east
     - buffered copies of the raw reset pins
   * - ``east_chain_pos``
     - out
     - east
     - inverse of ``chain_pos``
   * - ``east_win_*``, ``east_org_*``, ``east_dsc_*`` (valid, inst, bank, addr, data, last)
     - out
     - east
     - every accepted west beat, unchanged, from a three-entry buffer per bus
   * - ``east_win_ready``, ``east_org_ready``, ``east_dsc_ready``
     - in
     - east
     - the neighbour's west readies
   * - ``east_cfg_req``, ``east_cfg_we``, ``east_cfg_addr[7:0]``, ``east_cfg_wdata[31:0]``
     - out
     - east
     - register request forwarded to the neighbour
   * - ``east_cfg_ack``, ``east_cfg_rdata[31:0]``
     - in
     - east
     - the neighbour's acknowledge and read data
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     - south
     - scan controls; 0 in functional operation
   * - ``scan_out[8:0]``
     - out
     - south
     - scan chain outputs; low in functional operation

Handshakes
----------

The three west buses and the result use valid/ready. A beat transfers at a rising edge of ``clk``
at which valid and ready are both high. The sender holds valid and the beat's fields until the
transfer, and ready may fall at any edge. The macro's readies never depend on valid or on the
beat's fields in the same cycle.

A west ready is high when, after the current edge, the east buffer of that bus has room for one
more beat and, for the window and original buses, every own write queue of that bus has room for
one more beat. The east buffer's room is counted from the beats it held before the edge and the
beat accepted at the edge, without the beat that leaves east at the same edge, so the ready falls
when these come to three. With the east side always ready, each bus still takes a beat every cycle while its own write
queues have room, except that descriptor beats held back behind window or original beats (see Instance select) can
lower the descriptor ready. Note that the descriptor ready depends only on the east buffer (see
Credits).

Instance select
~~~~~~~~~~~~~~~

Each beat carries ``*_inst``. A copy keeps a beat whose ``*_inst`` equals its ``chain_pos`` and
ignores the others for its own use. Every accepted beat, kept or not, is presented on the east port
in the order of acceptance, with its fields unchanged. A window or original beat is presented one
cycle after it was accepted when its east buffer is empty. A descriptor beat is presented from the
cycle after the latest of these edges:

* the edge at which it was accepted;
* the edge at which the descriptor beat ahead of it left the east port;
* the edge after the one at which the last window or original beat accepted in the same cycle or
  earlier left the east port.

The neighbour therefore never sees a job ahead of its data. For example, with all east buffers
empty and the east side ready, a descriptor beat accepted alone leaves the east port at the next
edge, and one accepted together with a window beat leaves three edges after it was accepted, two
after the window beat.

Window write
------------

Each list has two banks of 256 words, and each word holds 12 samples of 10 bits. Sample ``i`` of a
word is in bits ``[10i+9:10i]``, and bits 127 to 120 are stored but never read.
``win_bank[1]`` is the list and ``win_bank[0]`` the bank.

A window slot is 32 rows by 48 columns of reference samples, that is four 12-sample words per row.
Each bank holds four slots of 64 words. Column word ``w`` (0 to 3) of row ``r`` (0 to 31) of slot
``s`` is stored at

* bank ``(w + r) mod 2``
* address ``64 s + 2 r + floor(w / 2)``

The bank alternates between rows so that the worst span alignment does not keep the same bank busy
in every row. For example, row 5, columns 24 to 35 of slot 1 (word 2) go to bank 1 at address 75.

Window row 7, column 7 of a slot holds the reference sample at the unit's top-left position
displaced by the integer part of the job's base vector for that list. The slot therefore covers
3 samples of filter support and 4 samples of search range on the top and left, and the rest of a
16x16 unit with its support on the bottom and right.

Original write
--------------

The original buffer has 64 words of 16 samples (``org_data[10i+9:10i]`` is sample ``i``). Slot
``s`` (0 to 3) holds row ``r`` (0 to 15) of an original unit at address ``16 s + r``. For an 8-wide
unit only samples 0 to 7 are read.

Job descriptor
--------------

A descriptor is a burst of 64-bit beats on the descriptor bus, the last one marked by ``dsc_last``.
All beats of one descriptor carry the same ``dsc_inst``. Descriptors for the two copies of a pair
must not interleave.

Beat 0, header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - returned in the result
   * - 9:8
     - ``size``
     - 0: 8x8, 1: 16x8 (16 wide, 8 high), 2: 8x16, 3: 16x16
   * - 14:10
     - ``count``
     - number of offsets N, minus one
   * - 15
     -
     - reserved, ignored
   * - 17:16
     - ``win_slot``
     - window slot of both lists
   * - 19:18
     - ``org_slot``
     - original slot
   * - 21:20, 23:22
     - ``frac0_x``, ``frac0_y``
     - quarter-sample phase of the list-0 base vector
   * - 25:24, 27:26
     - ``frac1_x``, ``frac1_y``
     - quarter-sample phase of the list-1 base vector
   * - 39:28
     -
     - reserved, ignored
   * - 63:40
     - ``lambda``
     - rate weight, unsigned, 16 fractional bits

Beat 1, rate: bits 15:0 are ``mvd_x`` and bits 31:16 are ``mvd_y``, the list-0 base vector minus
its predictor in quarter samples, two's complement. Bits 63:32 are ignored.

Beats 2 onward, offsets: four offsets per beat, offset ``j`` in bits ``[16k+15:16k]`` of beat
``2 + floor(j/4)`` with ``k = j mod 4``. Within an offset, bits 5:0 are ``dx`` and bits 13:8 are
``dy``, quarter samples, two's complement. Bits 7:6 and 15:14 are ignored, as are the unused offsets
of the last beat.

A well-formed descriptor has exactly ``2 + ceil(N/4)`` beats (3 to 10), and every ``dx`` and ``dy``
lies in -16 to 16. Any other descriptor is malformed: the job issues no candidate and returns an
error result in its turn.

Sub-blocks are taken in raster order, (0, 0), (8, 0), (0, 8), (8, 8) in samples, so S is 1, 2, 2 or
4 for the four sizes.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``cost``
     - cost of the best offset; all ones for an error result
   * - 28:24
     - ``index``
     - index j of the best offset; 0 for an error result
   * - 31:29
     -
     - 0
   * - 39:32
     - ``tag``
     - the descriptor's tag
   * - 40
     - ``error``
     - 1 for a malformed descriptor
   * - 63:41
     -
     - 0

Results leave in the order in which the descriptors' last beats were accepted.

Computation
-----------

For offset j with components ``(dx, dy)``, the list-0 vector phase is ``q0 = 4 i0 + frac0 + d`` and
the list-1 phase is ``q1 = 4 i1 + frac1 - d`` per component, where ``i0`` and ``i1`` are the
integer base positions that the host placed at window column and row 7. The integer part
``floor(q / 4)`` selects the window position and ``q mod 4`` the filter phase.

Interpolation
~~~~~~~~~~~~~

Each list is filtered separably with the luma quarter-sample filters of the standard, taps on
samples ``x - 3`` to ``x + 4``:

.. list-table::
   :header-rows: 1

   * - Phase
     - Coefficients
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1

The horizontal pass is shifted right by 2 and the vertical pass by 6, both arithmetic (toward
minus infinity), with no clipping in between. Phase 0 is the same filter as the others, so an
integer or one-dimensional vector gives exactly the standard's result (the horizontal pass then
yields the sample times 16, and the vertical pass returns its input). The horizontal result fits
16 bits and the vertical result 18 bits, signed.

Average, residual and cost
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample, ``p = clip(0, 1023, (p0 + p1 + 16) >> 5)`` and the residual is the original sample
minus ``p``. Each 8x8 sub-block of residuals is transformed by the 8-point Walsh-Hadamard transform
on rows and on columns, without scaling, and ``satd = (sum of absolute coefficients + 2) >> 2``.

The rate of offset j uses the vector difference ``(mvd_x + dx, mvd_y + dy)``. Each component v maps
to ``k = 2v - 1`` for v > 0 and ``k = -2v`` otherwise, and its exponential-Golomb length is
``2 floor(log2(k + 1)) + 1``. With ``len`` the sum over both components,
``rate = (lambda * len) >> 16``.

The cost of offset j is the sum of its S sub-blocks' ``satd`` plus its rate. The result is the
offset of least cost, and the earlier offset wins a tie.

Timing of a job
---------------

Candidates (one sub-block at one offset, on both lists) issue every T cycles, offset-major: the S
sub-blocks of offset 0, then of offset 1, and so on. A stream of jobs with their windows loaded runs
at exactly one candidate per T cycles, with no idle slot between jobs, when each descriptor's first
beat comes as soon as its credit allows.

With the engine idle, every beat that loads the job's slots accepted no later than its last
descriptor beat, and ``res_ready`` high, ``res_valid`` rises at most ``T (S N + 1) + 16`` cycles
after the edge at which the descriptor's last beat is accepted. A job that waits behind another counts from the edge at which its first candidate may
issue, one slot after the previous job's last candidate. A malformed job's error result rises at most
16 cycles after its last beat, or after the result of the job ahead of it is queued, whichever is
later.

Write fence
~~~~~~~~~~~

A job's first read waits until every window and original beat that this copy kept, accepted in the
same cycle as the descriptor's last beat or earlier, has been written to its bank. Beats accepted
later are not waited for.

Slot reuse
~~~~~~~~~~

A write to a window or original slot that a queued or running job uses is not blocked. The job then
reads whatever each word holds at the cycle it is read, and its cost and index are unspecified,
but the result is returned with its tag. The host reloads a slot only after the results of every job that uses it, or accepts an
unspecified result.

From version 2 on, ``STATUS.conflict`` records a break of this rule. A job uses its ``win_slot``
and its ``org_slot`` at every edge after the one at which its last descriptor beat is accepted, up
to but not including the edge at which its result is transferred, and it stays in the descriptor
store for all that time. A malformed job reads nothing
and uses no slot, and a descriptor dropped on overflow is never a job. The bit is set at an edge at
which this copy keeps a window beat whose ``win_addr[7:6]`` equals the ``win_slot`` of a job in use
at that edge, or an original beat whose ``org_addr[5:4]`` equals the ``org_slot`` of such a job.
Window beats of both lists and both banks count alike. The outcome where two events meet on one
edge:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Beat kept at the same edge as
     - ``conflict``
   * - any beat of the job's descriptor, the last one included (the write fence waits for it)
     - not set by this job
   * - the transfer of the job's result or error result
     - not set by this job
   * - the internal clear of ``overflow``, ``malformed`` and ``conflict``
     - set; the set wins, as for the other sticky bits
   * - the edge at which a core reset clears the ready outputs
     - set, and cleared at the next edge with the rest of the core

A beat that this copy does not keep (``*_inst`` differs from ``chain_pos``) never sets its bit.
The neighbour judges it against its own jobs at the edge at which it keeps the beat. A host that
loads a slot while the descriptor of the job that reads it is still arriving therefore sees no
conflict from that job. One that reloads a slot while an earlier job that names it waits or runs
sees one, even when that job has not read the slot yet.

Credits
~~~~~~~

The host keeps at most two jobs outstanding per copy, from the first beat of a descriptor to the
transfer of its result. A job stops counting at the edge at which its result transfers, so a first
beat may be sent at that edge. The descriptor store holds two jobs, the running one included, so a
credited descriptor always finds room, and ``dsc_ready`` does not fall when this copy's own jobs
are queued. A descriptor whose first beat is kept while the store already holds two jobs is
dropped whole, sets ``STATUS.overflow`` and returns no result.

Bandwidth
~~~~~~~~~

Each job loads 256 window beats (64 per bank) and, for a 16-high unit, 16 original beats. The pair
shares one window bus, so the bus keeps pace with both copies when every job has S N of at least 16
at L = 4 (8 at L = 2), and the host interleaves the four banks. With the row-alternating bank
mapping, every bank has at least 9 idle cycles in each slot at the worst alignment, so 64 words
drain within 8 slots and the bank ports are not the limit at that threshold.

Register port
-------------

Accesses are request and acknowledge on ``cfg_clk``. The host raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and holds them until it samples ``cfg_ack`` high. The access
completes at that edge, where ``cfg_rdata`` is valid for a read. ``cfg_ack`` is high for exactly
one cycle, and a request seen while ``cfg_ack`` is high is not taken, so the host may present its
next access in the cycle after completion. A local access completes at the second rising edge at which
``cfg_req`` is seen high. ``cfg_rdata`` is 0 outside an acknowledge cycle, and returns the register's old value in the
acknowledge cycle of a write. A write takes effect at the edge that completes it.

``cfg_addr[7]`` names the copy. A copy answers an address whose bit 7 equals its ``chain_pos``.
When ``chain_pos`` is 0 and bit 7 is 1, the request is passed to the east port unchanged at the first edge
at which it is seen, and the neighbour's acknowledge and read data are returned on the west port one
cycle after they arrive, so the access completes at the fourth edge.
No other request is forwarded. A copy with ``chain_pos`` 1 that receives an address with bit 7 low
acknowledges it as a local access, with read data 0, and ignores a write. The last copy of a chain has
``east_cfg_ack`` and ``east_cfg_rdata`` tied low and its east readies tied high.

Registers
~~~~~~~~~

``cfg_addr[6:0]`` selects a 32-bit register.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - [7:0] L, [15:8] version, 2 (1 before the slot-conflict bit), [31:16] 0x534D
   * - 0x01
     - ``STATUS``
     - RO
     - [0] ``chain_pos``, [1] ``busy`` (the store holds a job, from its first kept beat, or a result is pending), [2] ``overflow``
       (sticky, set at the edge that keeps the first beat of a descriptor dropped on overflow),
       [3] ``malformed`` (sticky, set at the edge that keeps the last beat of a malformed descriptor
       that is not dropped), [4] ``conflict`` (sticky, version 2, see Slot reuse), others 0
   * - 0x02
     - ``JOBS``
     - RO
     - [15:0] results transferred since reset or clear, wrapping; others 0
   * - 0x03
     - ``CONTROL``
     - RW
     - writing 1 to bit 0 clears ``overflow``, ``malformed``, ``conflict`` and ``JOBS`` in the core; bit 0 reads
       1 until the clear has been done; bits 31:1 read 0
   * - 0x04
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - others
     -
     - RO
     - read 0, writes ignored

``STATUS`` bits 4:1 and ``JOBS`` are sampled from the core by a four-phase handshake that repeats
continuously, so a read returns a value at most 16 ``cfg_clk`` cycles old at the edge that completes it, also
for a read of the second copy through the first. That bound holds
outside the two resets, whose reads are given under Resets. ``ID``, ``STATUS[0]`` and
``SCRATCH`` are exact. No register steers the datapath.

The clear is done in the core at one ``clk`` edge after the edge that completes the ``CONTROL``
write and before the edge that completes the first read that returns ``CONTROL`` bit 0 as 0. A
sticky bit set before the write completes is cleared, and one set after that read completes
stays set. For one set in between, either outcome is allowed. A result transferred in between may or may not
be counted in ``JOBS``. The status samples and the clear
travel by separate handshakes, so a ``STATUS`` or ``JOBS`` read can still return a sample from
before the clear for up to 16 ``cfg_clk`` cycles after ``CONTROL`` bit 0 first reads 0. Every
read that completes later returns a sample taken after the clear.

Versions
~~~~~~~~

Version 1 is the first release. Version 2 adds ``STATUS.conflict``, its clear by ``CONTROL`` bit 0
and its core reset, and reads 2 in ``ID[15:8]``. Every other port, register, result, throughput
and latency is the same in both, and a version 1 macro reads ``STATUS[4]`` as 0.

Resets
------

Each reset pin is synchronized in its own domain for both assertion and release, by two flip-flops.
At the first edge after the synchronized reset asserts, every ready, valid and acknowledge output of
that domain is cleared, and at the next edge the rest of the domain's logic resets. A transfer that
completes at the edge where the outputs clear is accepted by the macro and then dropped with the
rest of the queue, so both sides always agree on whether it took place. After release the domain
leaves reset one edge before its outputs may rise, so no port accepts a transfer while the logic
behind it is in reset. A reset pulse must last at least four cycles of its clock.

The raw reset pins are buffered to ``east_rst_n`` and ``east_cfg_rst_n``, so both copies of a pair
reset together.

Core reset alone (``rst_n``)
  Clears the write queues, the east buffers of the three buses, the descriptor store, the running
  job, the result queue, the sticky status bits and ``JOBS``. No result is returned for any job that
  was stored. Words already written to the window and original buffers are kept, and beats still in
  a queue are lost, so the host reloads any slot it was loading. ``res_valid``, ``win_ready``,
  ``org_ready``, ``dsc_ready`` and the east valids are low during reset. The register port keeps
  working. From the assertion of ``rst_n`` until 16 ``cfg_clk`` cycles after the core leaves reset,
  ``STATUS`` and ``JOBS`` read their last sampled values, which may date from before the reset, and
  every read that completes later returns a sample taken after it. The word that the core holds
  for the handshake is not reset, so a sample in flight at the reset arrives whole, with the
  values from before the reset.
  The core side of the status handshake stays idle for 15 ``clk`` cycles after its reset ends, so
  that an acknowledge still in flight from before the reset is never taken as the answer to a new
  request. With ``cfg_clk`` at a quarter of ``clk`` and the four-cycle minimum pulse, that covers
  every handshake signal in the synchronizers. A clear that is still requested at a core reset
  (``CONTROL`` bit 0 reads 1) may be done again at an edge within the first 20 ``clk`` cycles after the core
  leaves reset. It then also clears what was set in those cycles, so a host that needs the sticky
  bits and ``JOBS`` of that time waits for ``CONTROL`` bit 0 to read 0 before it sends traffic.

Register-port reset alone (``cfg_rst_n``)
  Returns ``SCRATCH`` to 0, abandons an access in progress (no acknowledge is given for it), drops
  ``east_cfg_req``, clears ``CONTROL`` bit 0 and clears the sampled status, which is sampled again
  within 16 ``cfg_clk`` cycles of the pin's release. Until that sample arrives, ``STATUS`` bits 4:1 and ``JOBS`` read 0, so a 0 in
  a sticky bit then does not show that the bit is clear. The core is not affected. A clear requested before the reset is done at most
  once. A request held high across the release is taken at the first edge after the logic leaves
  reset, and completes at the next edge as any local access.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both clocks run at
10 ns, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the reset synchronizers.
There are eight chains on ``clk`` and one on ``cfg_clk`` (``scan_in[8]`` to ``scan_out[8]``).
Since the kit's scan flip-flop has only an inverted output, a chain may invert; its polarity is
given by the chain list that the flow writes.
