Integration notes
=================

The macro is placed sixteen times, as eight abutted pairs. The encoder core drives the west edge of
the first copy of each pair, and the second copy takes every west input from the first copy's east
edge by abutment. This page lists what the chip must provide and what it may assume.

Pair
----

* Tie the first copy's ``chain_pos`` low. The second copy receives ``east_chain_pos`` (1) from it.
* At the second copy's east edge, tie ``east_win_ready``, ``east_org_ready`` and ``east_dsc_ready``
  high, and ``east_cfg_ack`` and ``east_cfg_rdata`` low. The second copy never forwards a register
  request, so the tied acknowledge is never waited for.
* Reach the north (result) and south (scan) pins of both copies directly.
* Drive ``rst_n`` and ``cfg_rst_n`` of the first copy only. Both copies of a pair reset together,
  and each reset pulse must last at least four cycles of its clock.
* Keep at most two jobs outstanding per copy, counted from the first descriptor beat to the
  transfer of its result.
* Do not interleave the beats of descriptors for the two copies.

Placement
---------

Mirrored copies are not supported: the east pins mirror the west pins only in the placed
orientation. Every east pin sits on the track and layer of its west pin (M4 or M6), so the two
copies abut with no routing between them.

Power
-----

M8 and M9 carry only power, on the chip grid's pitch. The macro's own drop is designed to 2%,
which leaves 1% of the 3% limit for the chip grid ahead of the strap ends. The drop analysis feeds
each rail at the ends of its M9 straps on the macro edge and assumes no bump over the macro.

Timing
------

The east data outputs are timed for 550 ps of output delay at SS and must hold until the forward
delay plus 30 ps after the mean clock arrival. The west readies are valid 400 ps after the mean
clock arrival at SS, and the east ready inputs take 400 ps plus the forward delay, at least
550 ps. Both figures assume that the east neighbour is another copy of the macro. The forward delay from ``clk`` to ``east_clk`` is
bounded by 160 ps at SS and 125 ps at FF in the constraints, and the run records state the
measured SS and FF values. The Liberty views of the macro are written
from the routed database, one corner per session.
