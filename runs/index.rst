Runs
====

Each row is one run of the flow that decided something. Timing is at SS in ``func`` (setup) and
FF (hold), with scan flip-flops, clock gates, 5% derates (10% on the SRAMs, whose views are typical
only) and 30 ps of setup uncertainty. Before the clock tree, clocks are ideal and the figures use
placement parasitics, so they are estimates. Overflow and DRC figures need routing. Sign-off
figures are the ``signoff`` command's, worst over its corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial-placement
     - 41eeca7
     - placement
     - -64.4
     - -242.4
     - -83.4 (not repaired)
     - not run
     - not run
     - 55,523
     - 7,352 (synthesis)
     - ``trial-placement.rst``
   * - east-buffers
     - 723bd10
     - placement
     - -103.8
     - -1144.9
     - -82.2 (not repaired)
     - not run
     - not run
     - 56,876
     - 7,549 (synthesis)
     - ``east-buffers.rst``
   * - east-read-pointer
     - fa5db25
     - placement
     - -31.1
     - -212.4
     - -71.2 (not repaired)
     - not run
     - not run
     - 56,665
     - 7,540 (synthesis)
     - ``east-read-pointer.rst``
   * - power-grid
     - 6d93d37
     - power grid on the placement of fa5db25
     - not rerun
     - not rerun
     - not rerun
     - none at global route
     - not run
     - 56,665
     - 7,540 (synthesis)
     - ``power-grid.rst``
   * - cts-trial
     - 41eeca7 (placement), flow at the time of the record
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 73,419 with taps
     - not recorded
     - ``cts-trial.rst``
   * - clock-tree
     - 789f33b (placement), tree stage of 81cfd22
     - clock tree and repair
     - -75.1
     - -3,357.2
     - -49.8
     - not run
     - not run
     - 61,077
     - not recorded
     - ``clock-tree.rst``
   * - east-interface
     - efb1cb0 (RTL), f092d8a (flow)
     - placement, clock tree and repair
     - -10.8
     - -68.4
     - -58.1
     - not run
     - not run
     - 63,186
     - not recorded
     - ``east-interface.rst``
   * - first-pass
     - fa5db25 (RTL), 8230b4c (flow)
     - routed, filled, GDS, sign-off
     - -77.1 (sign-off)
     - -4,090.6 (flow)
     - -120.1 at TT, -102.9 at FF (sign-off)
     - none
     - 0 (router); sign-off drc passes
     - 61,925
     - 9,285 cells (sign-off)
     - ``first-pass.rst``
   * - second-pass
     - efb1cb0 (RTL), f092d8a (flow)
     - routed, filled, GDS, sign-off
     - -37.0 (sign-off)
     - -1,019.5 (flow)
     - -52.2 at SS, -48.3 at FF (sign-off)
     - none
     - 0 (router); sign-off drc passes
     - 63,529
     - 9,517 cells (sign-off)
     - ``second-pass.rst``
   * - third-pass
     - 4e8bc98 (RTL), 9ba67af (flow)
     - routed, filled, GDS, sign-off
     - -35.8 (sign-off)
     - -243.8 (flow)
     - -14.3 at TT, -23.8 at FF (sign-off, east outputs)
     - none
     - 0 (router); sign-off drc passes
     - 66,315
     - 9,534 cells (sign-off)
     - ``third-pass.rst``
   * - ir-layers
     - 8d78357
     - own drop check on the database of third-pass
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 66,315
     - not rerun
     - ``ir-layers.rst``
   * - eco-trial
     - c33955b (``flow/eco_route.tcl``, ``flow/eco.tcl``)
     - ECOs on the database of third-pass; with new cells, the detailed route stopped at 18 GB; by threshold voltage, routed as it was
     - +5.2 (both ECOs, flow figures)
     - 0.0 (repair's own view)
     - met with 8 ps margin (repair's own view)
     - not reported
     - not reached
     - 66,536 (221 added)
     - not run
     - ``eco-trial.rst``
   * - fourth-pass
     - 4e8bc98 (RTL), 364b9fb (flow)
     - global route; detailed route stopped at 42 violations
     - -26.0 (flow, global route)
     - -528.4 (flow)
     - -0.3 at FF (flow)
     - none
     - 42 after ten router iterations, not converged
     - 65,271
     - not run
     - ``fourth-pass.rst``
   * - spacing-trial
     - 4b847f5 (flow)
     - global route on the placement of fourth-pass, forward and trunk wires at default width
     - -26.1 (flow)
     - -371.0 (flow)
     - -2.6 at FF (flow)
     - none
     - not run
     - 65,445
     - not run
     - ``fourth-pass.rst``
   * - fifth-pass
     - 4e8bc98 (RTL), 29c18df (flow), placement of fourth-pass
     - routed, filled, threshold voltage ECO, GDS, sign-off, hand-off views
     - +0.5 (sign-off, ``shift``); +4.5 in ``func``
     - 0.0 (sign-off)
     - +1.4 at FF (sign-off)
     - none
     - 0 (router); sign-off drc and lvs pass
     - 65,914
     - 9,597 cells (sign-off)
     - ``fifth-pass.rst``
   * - rail-ends
     - 4e8bc98 (RTL), 94a4134 (flow), placement of the same flow
     - power grid on the placement, drop check by layer group with power spread by cell area
     - -1.6 (flow, placement)
     - -16.1 (flow)
     - -63.5 at FF (not repaired)
     - not run
     - not run
     - 57,123
     - not run
     - ``rail-ends.rst``
   * - sixth-pass
     - 4e8bc98 (RTL), 94a4134 (flow), clean checkout
     - routed, filled, threshold voltage ECO, GDS, sign-off, hand-off views
     - +5.7 (sign-off, ``shift``); +9.2 in ``func``
     - 0.0 (sign-off)
     - -11.9 at FF (sign-off, ``east_cfg_addr[2]``)
     - none
     - 0 (router); sign-off drc and lvs pass
     - 66,048
     - 9,608 cells (sign-off)
     - ``sixth-pass.rst``
   * - seventh-pass
     - 4e8bc98 (RTL), a5de6b6 (flow), clean checkout
     - routed, filled, threshold voltage ECO, GDS, sign-off, hand-off views, own checks
     - +3.9 (sign-off, ``shift``); +7.5 in ``func``
     - 0.0 (sign-off)
     - +0.9 at FF (sign-off)
     - none
     - 0 (router); sign-off drc and lvs pass
     - 66,161
     - 9,616 cells (sign-off)
     - ``seventh-pass.rst``
   * - eco-version2, base
     - 4e8bc98 (RTL), a5de6b6 (flow), clean checkout of a37b813
     - release 1.1 rebuilt: routed, filled, threshold voltage ECO, GDS, sign-off, hand-off views, own checks
     - +6.8 (sign-off, ``func``)
     - 0.0 (sign-off)
     - +3.3 at FF (sign-off)
     - none
     - 0 (router); sign-off drc and lvs pass
     - 66,010
     - 9,602 cells (sign-off)
     - ``eco-version2.rst``
   * - eco-version2
     - version 2 (``eco/``), flow d063c94, on the base above
     - functional ECO: 171 cells added (46 of them repeaters), 18 removed, none moved; 266 nets routed with every other net's wires held, in two rounds; fill, threshold voltage ECO, GDS, hand-off views
     - +6.9 (stage's report, SS)
     - 0.0 (stage's report)
     - +3.0 at FF (stage's report)
     - none (incremental global route)
     - 0 (router)
     - 66,163
     - SIGNOFF FAIL: routing, drc, lvs, parasitics, electrical; goals open
     - ``eco-version2.rst``
   * - eco-reuse
     - base: release 1.1 (flow a5de6b6) rebuilt from an empty build folder; ECO: version 2 (``eco/``), flow 699ca8f
     - base: routed, filled, threshold voltage ECO, GDS, sign-off (SIGNOFF PASS, 28 passed, every figure equal to seventh-pass's), views, own checks; ECO: 106 cells added (23 of them repeaters), 12 removed, none moved, 188 nets to route with every other net's wires held; route not ended when recorded
     - base +3.9 (sign-off, ``shift``)
     - base 0.0 (sign-off)
     - base +0.9 at FF (sign-off)
     - none
     - base: 0 (router), sign-off drc and lvs pass; ECO: first round left 8 router violations
     - base 66,161; ECO placement 66,255
     - base 9,616 (sign-off)
     - ``eco-reuse.rst``
   * - eco-rounds
     - ECO: version 2 (``eco/``), flow 699ca8f, on eco-reuse's base
     - eco-reuse's route ended (second round, 196 nets, 0 router violations), fill, threshold voltage ECO, GDS, views, sign-off
     - -0.5 (sign-off, ``shift``, ``chain_pos`` to ``east_chain_pos``)
     - -0.5 (sign-off)
     - +1.3 at FF (sign-off)
     - none (incremental global route)
     - 0 (router); sign-off: 8 open nets, shorts at the new flip-flops, 37 corner spacings
     - 66,255
     - SIGNOFF FAIL: routing, lvs, parasitics, slack; drc, electrical and goals only on stale pending rows
     - ``eco-rounds.rst``
   * - eco-last-round
     - ECO: version 2 (``eco/``), flow 1f6a67e, on eco-reuse's base
     - 109 cells added (23 repeaters, 3 buffers on port-to-port nets), 12 removed, none moved; 217 nets in one held round, then the last round on the whole design (111 nets changed); fill, threshold voltage ECO, GDS, views, sign-off, own checks
     - -0.8 (sign-off, ``shift``, ``chain_pos`` to ``east_chain_pos``)
     - -0.8 (sign-off)
     - +1.0 at FF (sign-off)
     - none (incremental global route)
     - 0 (router); sign-off: 1 open net
     - 66,258
     - SIGNOFF FAIL: slack; routing, lvs, parasitics and goals (nets rerouted 325 against 300) open; drc and electrical only on stale pending rows
     - ``eco-last-round.rst``
   * - eco-held-rules
     - ECO: version 2 (``eco/``), flow 55486f5, on eco-reuse's base; ``make signoff`` in a clean clone
     - 109 cells added, 12 removed, none moved; 217 nets in one held round, then the last round with the 16 rule nets held (79 nets changed); fill, threshold voltage ECO, the ``shift`` one (one cell RVT to LVT), GDS, views, sign-off, own checks
     - +6.8 (sign-off, ``func``); ``shift`` +14.3
     - 0.0 (sign-off)
     - +0.7 at FF (sign-off)
     - none (incremental global route)
     - 0 (router); sign-off routing, drc and lvs pass
     - 66,258
     - 9,627 (sign-off); SIGNOFF PASS, 29 passed (``make signoff`` at bb18c83), every own check passes
     - ``eco-held-rules.rst``
   * - rebuild
     - 101fb52 (release 1.2's stages; two comments differ); ``make signoff`` in a clean clone on a replaced machine, empty build folder
     - base: release 1.1 rebuilt (66,010-cell layout, as eco-version2's), GDS, sign-off, views, own checks, flat pair check by hand; ECO: placement, held round, last round
     - base +6.8 (sign-off, ``func``)
     - base 0.0 (sign-off)
     - base +3.3 at FF (sign-off)
     - none
     - base: 0 (router), sign-off drc and lvs pass; ECO: last round ended with 61 router violations, stage failed
     - base 66,010
     - base 9,602 (sign-off); SIGNOFF PASS, 28 passed, and 29 at the release bar; ECO not built
     - ``rebuild.rst``
