Functional ECO of version 2, third run
======================================

This run ends the route of run eco-reuse's ECO stage (flow 699ca8f) on the same base and puts
release 1.2 through sign-off. Sign-off fails on eight open nets, shorts and corner spacings of the
held-wire route, and one port path 0.5 ps short. Each failure was traced to its cause in the
databases; the fixes are in the stage of 1f6a67e (commits df7b78a, 5cc4eb9 and 1f6a67e), which
this run did not build.

Base
----

The base is release 1.1 as run eco-reuse rebuilt it. ``make signoff`` from a clean clone of ce3d869,
with ``build/`` on the same folder, rebuilt its hand-off views (their scripts were newer in the
clone) and ran its sign-off again, with the lock beside it and ``--record``, in 46 minutes beside
the ECO::

    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure is again run seventh-pass's (setup +3.869 ps, hold +0.924 ps, 9,616.46 um2,
71.93 mW, 456,063 um of wire).

The route
---------

The first round is eco-reuse's. The second routed 196 nets, the 188 changed nets and the 8 that
the first round's violations named, with every other net held, at four threads, alone on the
machine but for the base's sign-off. It took 27 minutes: 8 for pin access, 14.7 for the route and
about 5 for the checker::

    eco: round 2 routes 188 nets and takes up 8
    [INFO DRT-0199]   Number of violations = 0.
    eco: checker: 5 boxes, 17 markers, 0 counted at routed nets, 0 between untouched nets alone, 17 checked again at a tile edge
    eco: router violations 0, checker markers at routed nets 0

The 17 markers were 15 end-of-line keep-outs and 2 metal spacings on M2 and M3, all within 0.1 um
of a tile edge, and none came back in a box of its own.

eco-reuse's record says that in the first round the checker found 8 shorts that the router had not
reported. That is wrong: the router's own report of that round (``eco_patch_drc.rpt``) holds the
same 8 shorts, and the checker added none to them.

The threshold voltage ECO and the final stage took 13 minutes, and the views 11. The stage's
report::

    placed_cells 66255
    slvt_pct 5.0
    setup_worst_ss_ps 9.3
    hold_worst_ss_ps 10.8
    setup_worst_ff_ps 139.4
    hold_worst_ff_ps 1.3

Sign-off
--------

``signoff run signoff/smvd_eco.toml -j 4`` with an ``--out`` of its own, from the clean clone with
the lock beside it, without ``--record``, 53 minutes::

    SIGNOFF FAIL smvd_eco (not signed off): 22 passed; failed: drc, slack, electrical, goals, record; open: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults

What passes: frozen (ports, pins, pin order, outline, placement and clock tree, with the 12
removed cells and 3 added flip-flops that the table names), equiv, rtl, gatesim, power, ir,
mutants and coverage. drc, electrical and goals fail only on their pending rows, which name
failures that are gone (``nothing fails under the pending row``): the deck finds no violation, no
port meets a gate without a buffer, and every goal is met::

    cells_added 106 (at most 125)
    cells_removed 12 (at most 51)
    cells_moved 0 (at most 0)
    nets_rerouted 216 (at most 300)

What fails, with the cause found in the databases:

Eight open nets
  ``net1233``, ``net3205``, ``net3204``, ``net3200``, ``net3173``, ``net3073``, ``net3078`` and one
  more have no wire in the final database. The first seven had their base wires in the placed
  database (``eco_placed.odb``) and none after the first round (``eco_round.odb``). All but
  ``net1233`` are the nets of port buffers that the cone read (``east_cfg_rdata[9]``, ``[8]``,
  ``[4]``, ``east_cfg_ack``, ``cfg_addr[3]``, ``cfg_req``) before its inputs moved to nearer copies,
  so their pins ended as in the base and the stage did not route them; held without a wire, they
  were never routed. Which step took the wires, the incremental global route or the first round,
  was not isolated.

Shorts to the new flip-flops
  SDFHx1 has pins and obstructions on M2 and V1. The new flip-flops went into free sites under
  held M2 wires: 18 held nets have wires on them in the placed database, three of them leaf nets of
  the clock tree. Sign-off's lvs names four shorts there, two of them to a flip-flop's inside and
  two between a held net and the new scan enable net at a flip-flop's SE pin. With those nets
  held, the router reported none.

Corner spacings along the changed nets
  37 corner spacings on M2 to M5 and 3 end-of-line keep-outs, between routed and held nets, also
  far from the new cells (65.8, 91.6 um; 46.8, 101.9 um; 174.1, 68.0 um). The checker looks only
  around the new cells, and the router does not see corner spacing against held wires.

A port path 0.5 ps short
  ``chain_pos`` to ``east_chain_pos`` in ``shift`` at SS, a bound of 300 ps: -0.498 ps, against
  +3.869 ps on the base. The cone's XOR ``eco_cell_65`` reads ``chain_pos`` on its port buffer's
  net ``net3112``, 14 um from the buffer. The stage's own report does not show it.

The record
  ``excepted_endpoints`` 2256 against the 2260 of eco-version2 in ``runs/signoff.csv``.

Before and after
----------------

Base: its sign-off run in this session. ECO: the sign-off run above. Slack in ps, worst over the
mode's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, removed, resized, moved
     - 
     - 106, 12, 34, 0
   * - Nets rerouted
     - 
     - 216
   * - Placed cells
     - 66,161
     - 66,255
   * - Cell area (um2)
     - 9,616.46
     - 9,627.28
   * - Setup ``func`` SS, TT, FF
     - +7.5, +101.2, +148.0
     - +8.8, +93.5, +139.4
   * - Setup ``shift`` SS, TT, FF
     - +3.9, +92.2, +141.7
     - -0.5, +84.4, +133.0
   * - Hold ``func`` SS, TT, FF
     - +13.1, +9.9, +0.9
     - +11.4, +8.4, +1.3
   * - Hold ``shift`` SS, TT, FF
     - +13.1, +9.9, +3.3
     - +11.4, +8.4, +1.4
   * - ``clk`` insertion and skew at SS (sign-off)
     - 267.7 ps, 35.5 ps
     - 269.0 ps, 35.1 ps
   * - Static drop (VDD)
     - 0.795%
     - 0.795%
   * - Power at TT, workload
     - 71.93 mW
     - 71.94 mW
   * - Wire length
     - 456,063 um
     - 457,724 um

The forward delay and the drop by layer group are own checks, which did not run on this layout.

Runtime of the ECO stage at four threads: 21 minutes for netlists, cones, placement and repair
(eco-reuse), 61 minutes for the first round with the base's sign-off and own checks beside it
(eco-reuse), 27 minutes for the second round, a minute for fill; peak 13.3 GB, in the first
round's router. Then 13 minutes for the threshold voltage ECO and the final stage.

Trial: the last round on this layout
------------------------------------

The router over the whole routed design with every net an ordinary one (the last round of
5cc4eb9), on this run's filled database, at eight threads in a session of its own. With the
access points of the held round cleared first, it stopped 20 minutes in on a pin without access
(DRT-1231, ``u_sequencer.rate_carry_high[3]`` SE, a flip-flop that no round touched); with them
kept, it stopped on the same pin, took up that net and its 35 neighbours' nets, and ran again::

    eco: router stopped on _03508_ _03522_ _17858_ ... _07261_, routed again
    [INFO DRT-0199]   Number of violations = 105.
    ...
    eco: the router stopped on pins without access and ran again: eco_nets_stuck_round1 36
    eco: the last round changed the wires of 97 nets: _02131_ _03508_ ... east_clk ... clk_trunk_net4260 ... eco_net_68
    eco: router violations 0, checker markers at changed nets 0
    trial: violations 0 checked 0 changed 97 minutes 60

It ended every violation that the router saw: the 8 open nets got wires, and the shorts and
spacings were taken up. It took 60 minutes at up to 26 GB, each full pass 12 to 15 minutes. The
97 nets include the two forwarded clock outputs and trunk nets of both clock trees, so the tree's
wires move a little. The trial's result keeps the port path 0.5 ps short, since the buffer for it
is a change of the stage, and it had no sign-off run.

What the fixes are
------------------

The stage of 1f6a67e:

* after the incremental global route, every signal net with two pins or more and no wire joins the
  first round, and any net without a wire after a round is counted as a violation and taken up;
* every held net with a wire on a new cell, on a layer of the cell's pins or obstructions (within
  0.05 um above M1), joins the first round: 18 nets on this placement, all on M2 over the three
  flip-flops;
* a new gate that reads a net on a path from an input port to an output port reads it through a
  buffer of its own at the net's driver;
* after one held round, a last round runs the router on the whole design with every net an
  ordinary one, so that it sees corner spacing against every wire, at eight threads; its
  violations, the checker around the new cells and any open net must all be zero (1f6a67e).

Not checked
-----------

* The own checks did not run on this layout, since its route fails sign-off.
* The sign-off run above was not recorded, and its figures are not in ``runs/signoff.csv``.
* The step that took the eight nets' wires was not isolated; the fix covers both.
