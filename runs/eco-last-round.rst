Functional ECO of version 2, fourth run
=======================================

This run builds release 1.2 with the ECO stage of 1f6a67e on the base of runs eco-reuse and
eco-rounds (release 1.1 rebuilt, every recorded figure equal to run seventh-pass's), in a clean
clone with ``build/`` on the same folder. It is the first run with the fixes that eco-rounds'
sign-off called for: the nets left without wires and the held nets on new cells are routed in
the held round, port-to-port nets are read through buffers of the stage's own, and a last round
runs the router over the whole design with every net an ordinary one.

.. image:: layout-eco.png
   :width: 600

The picture is this run's final layout.

The stage
---------

Netlists, cones, sweep, placement and repair took 26 minutes at four threads, beside a trial at
eight and the base's own checks. The figures up to placement are eco-reuse's; what is new::

    eco: 2 new loads on port-to-port net net1546 read it through eco_isolation_0
    eco: 1 new loads on port-to-port net net6417 read it through eco_isolation_1
    eco: 1 new loads on port-to-port net net3112 read it through eco_isolation_2
    eco: 3 buffers on port-to-port paths
    eco: eco_cells_added 109 eco_cells_removed 12 eco_cells_moved 0 eco_flip_flops_added 3 eco_nets_rerouted 191
    eco: 8 nets without wires after the incremental global route: net3073 net3078 net3173 net3200 net3204 net3205 net1233 net6338
    eco: 18 held nets lie on new cells

So the incremental global route is the step that takes the wires of nets whose pins the stage
changed and put back: the eight nets had their wires in the placed database and none right after
it. ``net3112`` is the port buffer's net of ``chain_pos``.

The held round routed the 217 nets at four threads in 49 minutes, with a trial at eight threads
beside it for most of that time. As in eco-rounds, the router stopped improving at the seventh
iteration, with shorts on M2 where new cells' pin access meets held wires, and the checker around
the new cells counted the same kind::

    eco: checker: 5 boxes, 28 markers, 11 counted at routed nets, 0 between untouched nets alone, 18 checked again at a tile edge
    eco: router violations 11, checker markers at routed nets 11

The last round then ran the router over the whole design at eight threads, alone on the machine
for most of it, in 71 minutes at a peak of 27.6 GB. Twenty minutes in, it stopped on the pin
without access that the trial on eco-rounds' layout had met (``u_sequencer.rate_carry_high[3]``
SE), took up that net and 35 of its neighbours', and ran again::

    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco: the router stopped on pins without access and ran again: eco_nets_stuck_round1 36
    eco: the last round changed the wires of 111 nets: _00919_ _00927_ ... east_clk ... eco_net_68
    eco: checker: 5 boxes, 120 markers, 0 counted at routed nets, 116 between untouched nets alone, 4 checked again at a tile edge
    eco: router violations 0, checker markers at changed nets 0

The stage's report counts 306 nets routed in the two rounds. The checker's 116 markers between
nets that the last round left alone are 90 end-of-line keep-outs, 19 metal spacings, 5 corner
spacings and 2 minimum widths; 34 of the 120 lie at y = 67.84 um or 67.86 um and 18 at 75.78 um
or 75.80 um, rows of markers across a box. Whether those are the checker's tile edges was not
worked out. The stage does not judge markers between nets whose wires the last round did not change, and sign-off's
routing check is what does.

Fill took a minute, and the threshold voltage ECO and the final stage 11 minutes more; the views
took 9. The stage's report::

    setup_worst_ss_ps 5.1
    hold_worst_ss_ps 10.7
    setup_worst_ff_ps 148.2
    hold_worst_ff_ps 1.1

Sign-off
--------

``make build/smvd_eco/signoff.status SIGNOFF_THREADS=8`` in the clone, with the lock beside it and
``--record``, in 28 minutes at eight jobs::

    SIGNOFF FAIL smvd_eco (not signed off): 22 passed; failed: drc, slack, electrical; open: routing, lvs, parasitics, goals; not applicable: antenna, rebuilt, levels, faults, record

The shorts, the seven open nets and the corner spacings of eco-rounds are gone, and frozen,
equiv, rtl, gatesim, power, ir and the electrical checks pass. What fails:

One open net
  ``net3513``, from the clock buffer ``_94035_`` (BUFx16f) to ``output3517``, the output buffer of
  the forwarded clock ``east_clk``: sign-off traces the GDS from ``_94035_/Y`` on M1 at (121.214,
  57.744) um and does not reach ``output3517/A``, and the net has partial parasitics at every
  corner. The last round changed this net's wires (76 shapes against the base's 55), and the
  router counted no violation on it. The net carries the non-default rule ``forward_wide``. In the
  final database its wire climbs from the pin to a via onto M6 at x = 121.98 um, and sign-off's
  two minimum areas on M6 stand there and at x = 198.06 um, on the same y of 54.67 um, but no M6
  wire of the net runs between them near the pin: the long M6 segment of the forwarded clock
  looks lost. Why, and why the router did not count it, was not found in this session.

The port path, 0.8 ps short
  ``chain_pos`` to ``east_chain_pos`` in ``shift`` at SS: -0.762 ps (eco-rounds -0.498, base
  +3.869). The cone reads three nets of that path, and each now goes through a buffer of the
  stage's own, so the XOR of eco-rounds is off it; but the path is slower than the base's all the
  same, and the threshold voltage ECO does not see it: its report gives a worst setup of +5.1 ps,
  against sign-off's -0.8 ps. That stage times only the ``func`` constraints, where sign-off's
  worst port path is another one. Reading a strap such as ``chain_pos`` from a register, or
  giving the timing ECO the ``shift`` constraints too, are what this leaves to try.

The routing check also names two metal spacings on M6 between ``clk_forward_net4258`` and the new
net ``eco_net_68`` at (81.85, 56.43) um, and two minimum areas on M6 on ``net3513``, all four
from the last round; ``net3513`` is again the net of the open. drc and electrical fail only on
their pending rows, under which nothing fails now. The goal on nets rerouted is missed::

    nets_rerouted 325 (at most 300)

The held round's 217 nets, the 36 that the stop on a pin without access took up and the others
that the last round changed make that count; the cells' goals are met (109 added, 12 removed,
none moved). The figures were recorded in ``runs/signoff.csv``.

Own checks on this layout
-------------------------

Run by hand beside the sign-off run, with the ECO's settings of ``make signoff`` (the Makefile runs
them after it): scan shift, clock tree, SLVT share, outline, pins, forward delay, reset X check,
boundary arcs and pair timing, then drop by layer group once sign-off had written its power. The
seen-to-fail inputs run on the base alone, as in ``make signoff``.

Every one of them passed::

    CHECK scan_shift 9 9 PASS
    CHECK clock_latency_clk_ss 293.2 350 PASS
    CHECK clock_skew_clk_ss 47.0 80 PASS
    CHECK forward_delay_clk_ss 87.0 120 PASS
    CHECK forward_delay_clk_ff 59.5 85 PASS
    CHECK slvt_share 4.95 25.0 PASS
    CHECK pin_edges 0 0 PASS
    CHECK east_tracks 0 0 PASS
    CHECK xreset 0 0 PASS
    CHECK pair_hold_forward_ff 83.0 0 PASS
    CHECK pair_forward_clk_ff 54.7 85 PASS
    CHECK boundary_output_ss 0.00 5.0 PASS
    CHECK ir_rails_VDD 0.089 0.250 PASS
    CHECK ir_total_VDD 0.768 2.000 PASS
    CHECK ir_total_VSS 0.752 2.000 PASS

These figures do not stand for the forwarded clock. The forward delay from ``clk`` to ``east_clk``
reads about 20 ps less than the base's (87.0 against 107.3 ps at SS, 59.5 against 76.4 at FF), and
the pair check's hold on the forwarded data 19 ps more (+83.0 against +63.7 ps at FF), but that
clock's last net, ``net3513``, is the open net above and has partial parasitics, so its wire is
missing from every figure that crosses it, the views' forward arc among them.

Before and after
----------------

Base: its sign-off run and own checks in run eco-rounds. ECO: this run. Slack in ps, worst over
the mode's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, removed, resized, moved (sign-off)
     - 
     - 109, 12, 38, 0
   * - Nets rerouted (sign-off)
     - 
     - 325
   * - Setup ``func`` SS, TT, FF
     - +7.5, +101.2, +148.0
     - +6.0, +99.3, +148.2
   * - Setup ``shift`` SS, TT, FF
     - +3.9, +92.2, +141.7
     - -0.8, +90.2, +141.8
   * - Hold ``func`` SS, TT, FF
     - +13.1, +9.9, +0.9
     - +11.4, +8.8, +1.0
   * - Hold ``shift`` SS, TT, FF
     - +13.1, +9.9, +3.3
     - +11.4, +8.8, +1.5
   * - ``clk`` insertion and skew at SS, FF (own check)
     - 291.5 and 46.5 ps, 193.3 and 35.6 ps
     - 293.2 and 47.0 ps, 194.4 and 35.6 ps
   * - ``cfg_clk`` insertion and skew at SS (own check)
     - 198.5 and 29.2 ps
     - 199.5 and 29.2 ps
   * - Forward delay ``clk`` and ``cfg_clk`` at SS, FF (own check)
     - 107.3 and 109.2 ps, 76.4 and 78.4 ps
     - 87.0 and 109.7 ps, 59.5 and 78.8 ps
   * - Static drop, VDD (sign-off)
     - 0.795%
     - 0.795%
   * - Power at TT, workload (sign-off)
     - 71.93 mW
     - 71.93 mW
   * - SLVT share (own check)
     - 4.96%
     - 4.95%

Runtime of the ECO stage: 26 minutes for netlists, cones, placement and repair at four threads, 49
for the held round at four, 71 for the last round at eight (peak 27.6 GB), a minute for fill; then
11 minutes for the threshold voltage ECO and the final stage, and 9 for the views.

Not checked
-----------

* The held round and the last round ran by hand, not under ``make``: the round state that the
  held round of df7b78a wrote (round 2, with 9 nets to take up) was rewritten to the one that
  1f6a67e writes (round 2, the last, with none), and the last round ran with 1f6a67e in the clone.
  The held round's code is the same in both. A ``make signoff`` from a clean checkout of the final
  commit has not been run: it would build the stage again from its netlists.
* The seen-to-fail inputs of the own checks ran on the base in eco-rounds, not in this run.
* The cause of the open on ``net3513`` was not found, nor why the router counted no violation on
  it.
* The checker's 116 markers between nets that the last round did not change were not judged one
  by one.
