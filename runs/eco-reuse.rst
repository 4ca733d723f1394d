Functional ECO of version 2, second run
=======================================

This run builds release 1.1 again from an empty build folder, then the functional ECO of version 2
on it with the stage of 699ca8f. It fixes what sign-off found on run eco-version2: the cone read
two port nets ahead of their buffers, the route of the held wires left shorts and corner spacings
that the router did not report, and the goal on cells added was missed. Its route had not ended
when this record was written, so release 1.2 is still not signed off.

.. image:: layout.png
   :width: 600

The picture is the base, release 1.1 rebuilt in this run.

Base
----

``make signoff`` at eight threads (the ECO stage at four), in the project's checkout with
``build/`` on an empty folder. Synthesis to the final database and GDS took 2 hours (14:41 to
16:41), of which detailed routing took 60 minutes at a peak of 25.4 GB, with an ECO trial at four
threads beside it for part of the time. The hand-off views took 7 minutes.

Every figure that sign-off records for release 1.1 equals run seventh-pass's, which the
previous rebuild (eco-version2's base, 66,010 cells) did not::

    smvd,cell_area_um2,9616.46
    smvd,hold_slack_ns,0.000924
    smvd,power_mw,71.9306
    smvd,setup_slack_ns,0.003869
    smvd,wire_length_um,456063

The sign-off run, with the lock beside it and ``--record``, took 46 minutes at four jobs beside
the ECO stage::

    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and their seen-to-fail inputs took 47 minutes at three jobs of two threads. Every
own check passed, and all 13 earlier seen-to-fail inputs failed as they must. The new one
(``eco-checker-fault``, below) was stopped by the kernel in that run, together with the ECO stage,
when the two ran the router's checker over the whole die at once; run again alone in its boxed
form, it failed as it must::

    checker fault: the check counted 1 markers and named ..., as it must

ECO stage
---------

What changed since eco-version2, each for a fault that its sign-off or its record names:

Port inputs
  The cone reads an input port only behind its buffer. The walk goes down the port's chain of
  single buffers to the flow's ``input*`` buffer, or to the first net with more than one load. On
  this base ``win_addr[6]`` has a hold buffer and then the repair's ``wire372`` in place of its
  port buffer, and eco-version2 had joined new gates to the port net itself. The stage stops if
  any port net's pins change::

      eco: input win_addr[6] read through its port buffer wire5837 on net5832
      eco: input east_cfg_rdata[8] read through its port buffer input3206 on net3204

Nets that the base computes
  The cone's nets get the structural signature of the mapped netlists too. 42 of them are
  outputs of gates that the base still has, so the cone reads those nets and stops there; the
  address decode of the register read and the reset's test bypass are no longer copied, and
  ``test_mode`` is no longer read at its port::

      eco: cone of 119 cells
      eco: 42 nets of the cone found in the base, cone of 77 cells left to copy

Nearest copies
  Each input of a new gate moves to the net of its signal's buffer tree with a pin nearest the
  gate, and the sweep runs after that, so six repair buffers of the base that fed the old cones
  now feed the new gates and stay::

      eco: half-perimeter of the new cells' nets 4412.6 um before refinement
      eco: half-perimeter of the new cells' nets 3431.2 um after refinement
      eco: 9 cone inputs moved to a nearer copy of their signal, half-perimeter 3147.5 um
      eco: 1 cone inputs moved to a nearer copy of their signal, half-perimeter 3110.0 um
      eco: 12 cells of the old cones swept
      eco: half-perimeter of the new cells' nets 3091.1 um after the sweep
      [INFO RSZ-0038] Inserted 23 buffers in 11 nets.
      eco: eco_cells_added 106 eco_cells_removed 12 eco_cells_moved 0 eco_flip_flops_added 3 eco_nets_rerouted 188

The check after each round
  After each round the held wires are released and the router's checker (``drt::check_drc``)
  runs around the new cells. A marker that names a routed net counts, and the untouched nets that
  it names are routed in the next round. A marker within 0.1 um of the edge of one of the
  checker's tiles (seven global-route cells) counts only if it comes back in a box of its own: on
  the flow's small gcd design, routed by the stock flow, the checker over the whole die reported a
  corner spacing and a metal spacing on such edges, and neither came back in a box centred on it.
  A short drawn on a copy of the base (``make eco-checker-fault``) must be counted.

  The first attempt ran the checker over the whole die in the session of the first round. That
  round had ended with 8 router violations after 20 iterations (30 minutes); the checker then
  passed 47 GB and the kernel stopped the session. The checker now runs in boxes around the new
  cells, those within 20 um of each other sharing one, 3 um wider all round: five boxes on this
  placement, the largest 44 by 40 um. Violations along the changed nets away from the new cells
  are left to the router and to sign-off's routing check.

Rounds in sessions of their own
  The first round now runs in a session of its own like the later ones (``flow/eco_round.tcl``),
  from the database that the stage writes after the incremental global route. A round can then be
  run again without the stage's 21 minutes of netlist work.

Placement figures, against eco-version2:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-version2
     - This run
   * - Cone cells copied
     - 119
     - 77 (42 nets read from the base)
   * - Half-perimeter of the new cells' nets after placement (um)
     - 4,635
     - 3,091
   * - Repeaters
     - 46
     - 23
   * - Cells added, goal at most 125
     - 171
     - 106
   * - Cells removed, goal at most 51
     - 18
     - 12
   * - Cells moved, goal 0
     - 0
     - 0
   * - Nets to route, goal at most 300
     - 256, then 266
     - 188
   * - Netlists, cones, placement and repair (minutes)
     - 24, with the first round
     - 21

The route
---------

The first round routed the 188 changed nets at four threads with every other net held. The router
stopped at 20 iterations with 8 violations, which it had reached at the seventh. The checker then
ran in the five boxes and found 22 markers, of which 15 lay on tile edges and were checked again
in boxes of their own, and 8 counted: shorts on M2 between a changed net and a held one. They are
the same 8 shorts that the router's own report of the round holds; this record first said that the
router had not reported them, which ``eco-rounds.rst`` corrects::

    eco: checker: Short on M2 at 99607 65520 99671 65538 (_00919_ net812)
    eco: checker: Short on M2 at 95863 83502 95927 83520 (_04511_ clknet_leaf_98_clk_trunk_net4260_regs)
    eco: checker: Short on M2 at 100683 63126 100715 63144 (_24241_ eco_net_8)
    eco: checker: 5 boxes, 22 markers, 8 counted at routed nets, 0 between untouched nets alone, 15 checked again at a tile edge
    eco: router violations 8, checker markers at routed nets 8
    eco: round 1 leaves 16 violations, and round 2 takes up _24300_ _24241_ _00927_ _24465_ clknet_leaf_98_clk_trunk_net4260_regs {u_interp0.vertical\[2\].u_lane.inverted\[62\]} net2531 _00919_

So in this round the check added nothing to the router's own report. The round took 61 minutes: about 30 for the route and about
as long for the checker, most of it in the 15 checks again, each of which reads the whole design
anew. One net taken up is a leaf net of the clock tree (``clknet_leaf_98``), whose wires would
then move.

The second round, with 196 nets, was running when this record was written and its result is not
known. The rounds need less time before the stage can go into ``make signoff``: the router's
iterations after it stops improving, and a check again of each tile-edge marker alone, cost about
half of each round.

Not checked
-----------

* The ECO's route did not end in this session, so release 1.2 has no final database, views,
  sign-off run or own checks from this run. The figures above for cells added, removed and moved
  and for nets are the stage's own; sign-off's frozen check and goals have not judged them.
* The structural match has not been judged by sign-off's equivalence check on this run.
* The checker runs only around the new cells. A violation of a changed net elsewhere along its
  route is seen only by the router, with every other net held, and by sign-off.
* The tile edge of seven global-route cells was read off the markers of one small design; it is
  not taken from the checker's source.
