Functional ECO of version 2, fifth run
======================================

This run builds release 1.2 with the stage of 55486f5 on the base of runs eco-reuse, eco-rounds
and eco-last-round (release 1.1 rebuilt, every recorded figure equal to run seventh-pass's). It
ran as ``make signoff SIGNOFF_THREADS=8`` in a clean clone of 55486f5 whose ``build/`` is the same
folder as theirs, so the base was not rebuilt and the ECO's stages ran from its netlists. It is the
first ECO run whose stages all ran under ``make``. Two changes of 55486f5 answer eco-last-round's
sign-off failures:

* the last round of the route holds the 16 nets with a non-default rule that the ECO did not
  change (the forwarded clocks and the tree's trunks), as special wiring at their drawn width;
  with them ordinary, eco-last-round's last round had rerouted all 16, written ``net3513`` back
  open and put a new net's M6 wire 32 nm along the 160 nm wire of ``clk_forward_net4258``;
* a threshold voltage ECO in ``shift`` mode (``flow/eco_shift.tcl``) follows the functional one,
  since the port path from ``chain_pos`` to ``east_chain_pos`` has its 300 ps bound in both modes
  and twice the output load in ``shift``, where eco-last-round missed it by 0.8 ps.

The last round is also a stage of its own now, after the held round's result (``held.odb``), so
that a change to it does not run the held round again.

.. image:: layout-eco.png
   :width: 600

The picture is this run's final layout.

Trials that decided something
-----------------------------

Both ran by hand on eco-last-round's databases before the run started.

The last round with the rule nets held, on eco-last-round's held round result (its round state
rebuilt from the database: 210 nets whose wires differ from the base, 109 new cells), at eight
threads, 56 minutes::

    eco: 16 nets held, 445 shapes
    [ERROR DRT-1231] Pin u_sequencer.rate_carry_high\[3\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 82.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco: the last round changed the wires of 79 nets: ...
    eco: router violations 0, checker markers at changed nets 0

79 nets changed against eco-last-round's 111, none of them a rule net. Against the base's final
database, 162 nets had other wires, 109 were new and 12 gone.

The shift-mode stage on eco-last-round's timed database (``eco.odb``): before it, its worst
``shift`` setup at SS read -0.8 ps on ``chain_pos`` to ``east_chain_pos``, as sign-off had. The
first version walked each path from its end and made the output buffer ``output3516`` SLVT (+9.8
ps); the stage now takes the RVT to LVT step on every cell of the path first, and there one swap
was enough::

    eco: place1547 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L: east_chain_pos -0.8 -> 14.4 ps

A first try of that stage read the constraints through the flow's reader, which frees
``scan_en``, and timed paths that sign-off's ``shift`` mode holds constant (-4456.7 ps to
``scan_out[8]``); the stage sets ``scan_en`` to 1 again, as the mode does.

The stage
---------

Netlists, cones, sweep, placement and repair took 26 minutes at four threads, with the base's
sign-off run and own checks beside them; every figure up to placement is eco-last-round's::

    eco: eco_cells_added 109 eco_cells_removed 12 eco_cells_moved 0 eco_flip_flops_added 3 eco_nets_rerouted 191
    eco: 8 nets without wires after the incremental global route: net3073 net3078 net3173 net3200 net3204 net3205 net1233 net6338
    eco: 18 held nets lie on new cells

The held round routed 217 nets at four threads in 56 minutes (peak 13.6 GB) and left the 11 router
violations and 11 checker markers of eco-last-round; the last round took them up::

    eco: round 1 leaves 22 violations, and round 2 routes the whole design (flow/eco_last.tcl)
    eco: 16 nets held, 445 shapes
    eco: the router stopped on pins without access and ran again: eco_nets_stuck_round1 36
    eco: the last round changed the wires of 79 nets: ...
    eco: checker: 5 boxes, 120 markers, 0 counted at routed nets, 116 between untouched nets alone, 4 checked again at a tile edge
    eco: router violations 0, checker markers at changed nets 0
    eco_nets_routed 278
    eco_round2_minutes 53

That round took 53 minutes at eight threads, with a peak of 25.6 GB, and stopped once on the same
pin without access as in eco-rounds and eco-last-round, which takes up 36 nets. The 116 markers
between nets that it did not change are the same count as in eco-last-round.

The threshold voltage ECO took 7 minutes; its report, after the swaps::

    setup_worst_ss_ps 8.0
    hold_worst_ss_ps 12.0
    setup_worst_ff_ps 148.1
    hold_worst_ff_ps 1.3

The shift-mode stage took 6 minutes with its fill::

    shift_setup_worst_ss_ps_before -0.9
    eco: place1547 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L: east_chain_pos -0.9 -> 14.3 ps
    shift_setup_worst_ss_ps 14.3
    shift_setup_worst_ff_ps 143.2

The final stage and the GDS took 5 minutes, and the views about 15, beside the base's own checks.

Sign-off
--------

In that ``make signoff``, with the lock beside the clone and ``--record``, in 32 minutes at eight
jobs, with the pending rows of eco-last-round still in place::

    SIGNOFF FAIL smvd_eco (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Each of the five failed only on its pending row, with nothing under it that failed::

    FAIL  routing      6 of 7 items passed, 1694 s
            fail pending/*: nothing fails under the pending row smvd_eco:routing: remove the row

and likewise for lvs, parasitics, slack and goals. The figures of the frozen check::

    cells_added 109 (at most 125)
    cells_removed 12 (at most 51)
    cells_moved 0 (at most 0)
    nets_rerouted 295 (at most 300)

with 36 cells resized. The rows were removed (bb18c83, ``signoff/pending``), and ``make signoff``
ran again from the clone at that commit, where every stage was up to date; its result is below.

``make signoff SIGNOFF_THREADS=8`` in the clone at bb18c83, with the lock beside it and
``--record``: no stage ran again, and both sign-off runs and both sets of own checks did::

    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS smvd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figures are those of the first run (``nets_rerouted`` 295, 36 cells resized), and its
recorded figures went into ``runs/signoff.csv`` (setup 6.764 ps, hold 0.730 ps, 71.94 mW).
Both sets of own checks passed again (``own checks: pass`` for each design, seen-to-fail inputs
on the base); the ECO's 77 CHECK lines are the same as the first run's, below. That second
``make signoff`` took 1 hour 18 minutes.

Own checks on this layout
-------------------------

Run by ``make signoff`` after the first sign-off run, with the ECO's settings: scan shift, clock
tree, SLVT share, outline, pins, forward delay, reset X check, boundary arcs, pair timing and drop
by layer group. The seen-to-fail inputs run on the base, in the same ``make signoff``.

All 77 CHECK lines passed; among them::

    CHECK scan_shift 9 9 PASS
    CHECK clock_latency_clk_ss 292.3 350 PASS
    CHECK clock_skew_clk_ss 45.5 80 PASS
    CHECK forward_delay_clk_ss 107.3 120 PASS
    CHECK forward_delay_clk_ff 76.5 85 PASS
    CHECK slvt_share 4.95 25.0 PASS
    CHECK pin_edges 0 0 PASS
    CHECK east_tracks 0 0 PASS
    CHECK xreset 0 0 PASS
    CHECK pair_setup_forward_ss 192.2 0 PASS
    CHECK pair_hold_forward_ff 64.4 0 PASS
    CHECK pair_forward_clk_ff 72.5 85 PASS
    CHECK boundary_output_ss 0.00 5.0 PASS
    CHECK ir_rails_VDD 0.089 0.250 PASS
    CHECK ir_total_VDD 0.768 2.000 PASS
    CHECK ir_total_VSS 0.752 2.000 PASS

The base's own checks passed in the same ``make signoff``, and its seen-to-fail inputs failed as
they must (``own checks: pass`` for both designs).

The forward delays are the base's again (107.3 ps and 76.5 ps for ``clk``, 109.2 and 78.3 for
``cfg_clk``), since the forwarded clocks' nets keep the base's wires.

Before and after
----------------

Base: its sign-off run and own checks in this ``make signoff``. ECO: this run. Slack in ps, worst
over the mode's checks of each corner (register and output paths).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, removed, resized, moved (sign-off)
     -
     - 109, 12, 36, 0
   * - Nets rerouted (sign-off)
     -
     - 295
   * - Setup ``func`` SS, TT, FF
     - +7.5, +101.2, +148.0
     - +6.8, +107.3, +149.8
   * - Setup ``shift`` SS, TT, FF
     - +3.9, +92.2, +141.7
     - +14.3, +98.2, +143.2
   * - Hold ``func`` SS, TT, FF
     - +13.1, +9.9, +0.9
     - +10.6, +9.0, +0.7
   * - Hold ``shift`` SS, TT, FF
     - +13.1, +9.9, +3.3
     - +10.6, +9.0, +0.7
   * - ``clk`` insertion and skew at SS, FF (own check)
     - 291.5 and 46.5 ps, 193.3 and 35.6 ps
     - 292.3 and 45.5 ps, 193.5 and 34.8 ps
   * - ``cfg_clk`` insertion and skew at SS (own check)
     - 198.5 and 29.2 ps
     - 203.7 and 29.1 ps
   * - Forward delay ``clk`` and ``cfg_clk`` at SS, FF (own check)
     - 107.3 and 109.2 ps, 76.4 and 78.4 ps
     - 107.3 and 109.2 ps, 76.5 and 78.3 ps
   * - Static drop, VDD and VSS (sign-off)
     - 0.795%, 0.779%
     - 0.795%, 0.779%
   * - Power at TT, workload (sign-off)
     - 71.93 mW
     - 71.94 mW
   * - Cell area (sign-off)
     - 9,616.5 um2
     - 9,627.5 um2
   * - SLVT share (own check)
     - 4.96%
     - 4.95%

Hold at FF is the ``func`` and ``shift`` register path from ``win_data[111]`` on both designs
(+3.3 ps on the base, +0.7 ps on the ECO); the base's +0.9 ps in ``func`` is an output path. Why
that path lost 2.6 ps of hold was not traced; the last round changed the wires of three leaf nets
of the tree (``clknet_leaf_56``, ``_65`` and ``_98`` of ``clk_trunk_net4260_regs``), and the
threshold voltage ECO of the flow left it at +1.3 ps in its own report.

Runtime of the ECO stage: 26 minutes for netlists, cones, placement and repair at four threads, 56
for the held round at four (13.6 GB), 53 for the last round at eight (25.6 GB), a minute for fill;
then 7 minutes for the threshold voltage ECO, 6 for the shift-mode one, 5 for the final stage and
GDS, and about 15 for the views.

Not checked
-----------

* The cause of eco-last-round's open and spacing on the rule nets, inside the router, was not
  found; the stage keeps those nets out of the router's reach instead.
* The stop on the pin without access (``u_sequencer.rate_carry_high[3]`` SE) came back in the last
  round, as in every run of it; its cause was not found, and it costs about 20 minutes and 36 nets.
* The checker's 116 markers between nets that the last round did not change were not judged one
  by one; sign-off's routing and drc checks pass on the whole layout.
* One mutant of the control draw is caught by no bench run, and no better test was written for
  it: number 97, the lost reset of the sequencer's ``org_take`` (``smvd_sequencer.v`` of the
  patched copy, line 645; line 640 of ``rtl/smvd_sequencer.v`` in the base's draw). In the
  second sign-off run of the ECO the sign-off command set it aside, as a change to reads that no
  output uses; in the first, and in the base's run of the second ``make signoff``, it stayed a
  survivor (19 of 20 caught, against the bar of 14), since that analysis may not finish. By
  reading of the RTL, and not by any run: without its reset, ``org_take`` follows ``org_rd_en``,
  which the reset clears, one cycle late, so it differs only in the cycle after the first edge of
  a core reset that falls on an original read; it then loads ``original_row`` in the residual
  stage once more, and the next take overwrites that before any result uses it.
