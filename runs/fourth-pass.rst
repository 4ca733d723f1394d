Fourth routed run
=================

This run attacks the third run's failures class by class on the frozen RTL (4e8bc98). The flow is
that of 364b9fb, with the threshold voltage ECO of c33955b, at eight threads throughout.

.. image:: layout.png
   :width: 600

Changes
-------

The east output window was set by the forward delay. Every east output must hold until the
forward delay bound plus 30 ps at FF, and the five-repeater forward chain of the third run took
158.6 ps at SS and 112.1 ps at FF, so the outputs needed 1,590 delay cells in front of their port
buffers. Those cells crowded the east edge and took the setup of the outputs whose head register
stood far from its pin. The forward chain is now built for the least delay: a BUFx16f beside the
west pin, one in the channel at 120.5 um and the port buffer beside the east pin, all SLVT, on
wires of twice the width and spacing. At global route it reads 106.7 ps at SS and 70.9 ps at FF,
so the constraints now bound it by 120 ps and 85 ps. The outputs hold until 115 ps at FF instead
of 155 ps, and the chains shrank to 826 cells. Moving the head registers into columns beside their
pins, the second step that the review proposed, was not needed at the tree stage and was not done.

The late end of the clock tree hung below one third-level buffer that drove its loads over 159 um
of wire. A branch buffer more than 90 um from its farthest load now moves halfway towards its
loads, with its driver. The tree's root buffer at the die centre added a stage behind the trunk,
so the trunk's repeater now drives the tree's first buffers directly over a wide wire.

``east_chain_pos`` shared its inverter with the logic that reads the inverted strap, and missed its
300 ps bound under that load. The logic now has an inverter of its own, and the port path is a
feedthrough like the resets.

Hold repair put delay cells on the stems of west inputs ahead of their fanout, which cost the
descriptor paths into the east buffer 55 to 91 ps at SS. It now keeps 25 ps of setup on every
path that it delays.

The routed database then goes through the threshold voltage ECO (``make eco``), which moves no
wire.

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func`` with the
flow's constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Other
   * - Placement
     - 57,123
     - -1.6, -16.1
     - -63.5 (not repaired)
     - ideal clocks
   * - Tree and repair
     - 64,847
     - 0.0, 0.0
     - -4.6, -14.2 (0.0 at SS)
     - SLVT 5.0%; 826 chain cells at 375 east port buffers, none short of either margin
   * - Global route and repair
     - 65,271
     - -26.0, -528.4
     - -0.3, -0.3
     - no overflow (27.2% of resources)
   * - Detailed route
     - 65,271
     -
     -
     - 42 violations after ten iterations, not converging; stopped

At global route the east outputs meet setup and hold, the clock tree is 316.0 ps at the latest
and 36.5 ps of skew at SS (388.6 and 67.3 ps on the third run at the same stage), and the forward
chain reads 106.7 ps at SS and 70.9 ps at FF. Setup misses by up to 26.0 ps on about 40 endpoints,
all of them paths from west inputs (``win_valid``, ``res_ready``, ``dsc_valid``) into the east
buffers' level and clock-gate enables and the sequencer's entry registers::

    u_east_copy.u_win_buffer.u_head.source[1].level_high$_DFF_P_/D   1201.21 1227.17  -25.95 (VIOLATED)
    u_sequencer.entry_fenced[0]$_SDFF_PN0_/D                          1197.58 1223.40  -25.82 (VIOLATED)
    u_window_write.queue[1].u_queue.u_entry1.u_gate.u_icg/ENA         1164.99 1190.29  -25.30 (VIOLATED)

The input delay counts from the mean clock, 298.3 ps at SS with the late derate, and these
registers are clocked at 251.5 ps with the early derate. ``win_valid`` then crosses the die to the
east buffer through 475 ps of wire and logic. The narrower tree moved these registers from near
the mean to its early side, so the west input class lost what the hold margin had gained for it.

Detailed route
--------------

The router went from 15,692 violations after its first iteration to 2,063, 1,281, 108 and 52, and
then stayed at 42 from the seventh to the eleventh iteration, at about eleven minutes and 22 GB
each, and skipped the twelfth to the fourteenth. The third run, on the same netlist, reached 0 in
its seventh iteration. When the router was stopped in its fifteenth iteration, its log gave the
kind and layer of the 42::

    [INFO DRT-0199]   Number of violations = 42.
    Viol/Layer          M4     M5
    Rect Only            6     36
    [INFO DRT-0200] Skipping iteration 12

The kit requires every shape on M2 to M7 to be a rectangle (``LEF58_RECTONLY``). The only shapes
new to this run on M4 and M5 are the forward and trunk nets at twice the width, and where such a
wire meets a via or a narrower segment it makes an L or a T.

A trial on this run's placement kept those nets at twice the spacing but at default width, and
went through the tree stage and global route (not detailed route). Its setup and hold met at the
tree repair stage, but the wide wires carry about half of the gain in forward delay:

.. list-table:: Global route, same placement
   :header-rows: 1

   * - Forward and trunk wires
     - Forward delay at SS, FF
     - ``clk`` insertion, skew at SS
     - Setup WNS, TNS at SS
     - Hold WNS at FF
   * - twice the width and spacing (this run)
     - 106.7 ps, 70.9 ps
     - 316.0 ps, 36.5 ps
     - -26.0 ps, -528.4 ps
     - -0.3 ps
   * - twice the spacing only
     - 130.2 ps, 94.5 ps
     - 337.9 ps, 43.7 ps
     - -26.1 ps, -371.0 ps
     - -2.6 ps

At default width the forward delay is over its bounds of 120 and 85 ps, so the flow keeps the wide
wires, and a wide wire that the router can draw with rectangles only is the open item. Candidates
are a wide rule on M6 and M7 alone with the long runs held to those layers, or wide wires drawn
by the flow as straight pre-routes between the repeaters.

Classes
-------

Before is the third run at sign-off or in the own checks on its extracted layout; after is the
best stage this run reached, global route, from the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - third-pass
     - fourth-pass
   * - East output window
     - setup -35.8 ps at SS (18 of 495); hold -14.3 ps at TT (49) and -23.8 ps at FF (140);
       1,590 chain cells
     - met at the tree stage with 5 ps of setup and 8 ps of hold margin on every output, and at
       global route; 826 chain cells
   * - Forward delay ``clk`` to ``east_clk``
     - 158.6 ps at SS, 112.1 ps at FF (extracted)
     - 106.7 ps at SS, 70.9 ps at FF (global route); bounds now 120 and 85 ps
   * - West inputs
     - -17.1 ps at SS (descriptor data into the descriptor head and the format check)
     - -26.0 ps at SS, TNS -528.4 ps (valid and ready inputs into early-clocked registers)
   * - ``chain_pos`` to ``east_chain_pos``
     - 307.4 ps in ``func``, 319.6 ps in ``shift`` (bound 300 ps)
     - 273.1 ps in ``func``; ``shift`` not timed at this stage
   * - ``clk`` insertion, skew at SS
     - 356.7 ps, 78.3 ps (extracted)
     - 316.0 ps, 36.5 ps (global route)
   * - Remaining hold
     - -0.01 ps at SS, -1.4 ps at FF
     - met at SS, -0.3 ps at FF
   * - Drop by layer group (own check)
     - 2.83% and 2.69%, 2.4 to 3 times sign-off
     - 0.942% and 0.943% on the third-pass layout with the corrected check (ir-layers.rst); rails
       0.300% and 0.350% against 0.25%
   * - Surviving mutants
     - 29 of 30 and 17 of 20 killed
     - 30 of 30 and 19 of 20; the last one argued equivalent in the plan

Not run
-------

Nothing after the detailed route ran on this run: no fill, threshold voltage ECO, final views,
sign-off run, hand-off views or own checks. Its ECO, views and checks ran only on the third run's
database (eco-trial.rst, ir-layers.rst). Every figure above for this run is an estimate from the
global routes.
