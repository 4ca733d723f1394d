Functional ECO of version 2
===========================

This run builds release 1.2: version 2 of the macro (interface, Slot reuse and Versions) as a
functional ECO on the final routed database of release 1.1. It ran as ``make signoff`` at eight
threads in a clean clone of a37b813, whose build folder began empty, pulled to the ECO's commits
once release 1.1 was routed. Release 1.1, rebuilt as the base, passes sign-off and every own check.
The ECO's route of the changed nets did not end clean in four flows. It ends clean once every
other net's wires are held as special wiring and each round runs in a session of its own, which
is release 1.2.

.. image:: layout.png
   :width: 600

The picture is the base, release 1.1 rebuilt.

Base
----

The base is release 1.1 rebuilt from the clean clone with the RTL of 4e8bc98 and the flow of
a5de6b6. The only change of the flow since then is in the threshold voltage ECO's report
(e9eb3a4), which leaves the layout alone. The rebuild is not identical to run seventh-pass. The
first global route took five extra iterations where seventh-pass took seven, and every later stage
follows from it:

.. code-block:: text

   seventh-pass  [INFO GRT-0111] Final number of vias: 543018
   this run      [INFO GRT-0111] Final number of vias: 541558

The layout ends with 66,010 cells in place of 66,161. Its detailed route took 66.5 minutes at a
peak of 24.9 GB, with no violation left, on a machine that was busy with the ECO's trial for part
of that time. The cells that the ECO replaces and the leaves that it uses are the same in both.

Release 1.1's sign-off on this base, from the clean clone with a copy of the specification's
lock beside it and ``--record``::

    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.1 rebuilt, against run seventh-pass
   :header-rows: 1

   * - Figure
     - seventh-pass
     - This base
   * - Setup, ``func`` SS / TT / FF (ps)
     - +7.5 / +101.2 / +148.0
     - +6.8 / +108.5 / +149.8
   * - Setup, ``shift`` SS (ps)
     - +3.9
     - +10.9
   * - Hold, ``func`` SS / TT / FF (ps)
     - +13.1 / +9.9 / +0.9
     - +15.4 / +11.7 / +3.3
   * - Port register skew, SS (ps)
     - 17.1
     - 20.7
   * - ``clk`` insertion and skew at SS, own check (ps)
     - 291.5 and 46.5
     - 295.7 and 51.3
   * - Forward delay ``clk`` at SS and FF, own check (ps)
     - 107.3 and 76.4
     - 106.6 and 75.6
   * - Drop, sign-off VDD (%)
     - 0.79
     - 0.79
   * - Power at TT on the workload (mW)
     - 71.93
     - 71.93
   * - Cells routed, cell area (um2)
     - 66,161, 9,616
     - 66,010, 9,602

Every own check passed on this base, and all 13 seen-to-fail inputs failed as they must. The threshold
voltage ECO's report, now true, reads::

    setup_worst_ss_ps 6.3
    hold_worst_ss_ps 14.9
    setup_worst_ff_ps 149.8
    hold_worst_ff_ps 3.9

Method and trials
-----------------

The method is in the plan (Functional ECO). Three trials on the final database of run
seventh-pass decided it.

Mapped netlists
  The first comparison took the two mapped netlists. The logic mapper restructured the whole
  design for the change, and 3,411 of 21,175 endpoints read as changed, with a cone of 38,436 cells.
  Between the generic netlists, written before mapping, exactly the six endpoints that the change
  touches differ::

     eco: endpoints 21966, changed 6, new flip-flops 3
     eco: changed endpoint u_regs.cfg_rdata[4]$_SDFF_PN0_ D
     eco: changed endpoint u_regs.cfg_rdata[8]$_SDFF_PN0_ D
     eco: changed endpoint u_regs.cfg_rdata[9]$_SDFF_PN0_ D
     eco: changed endpoint u_regs.hold[19]$_DFFE_PP_ D
     eco: changed endpoint u_regs.shadow[19]$_SDFFE_PN0P_ D
     eco: changed endpoint u_sequencer.status_conflict$_SDFF_PN0_ D
     eco: cone of 119 cells

The placed database
  The patched database, placed and before routing, was held against the resynthesized netlist by
  the sign-off command (``equiv``, ``structure`` and ``crossings`` on a scratch configuration
  that named it). All three passed (6 of 6 equivalence items), and the frozen check gave 122 cells
  added, 18 removed, none moved or resized. It named the 18 removed cells and the three new
  flip-flops that are now the configuration's exceptions.

The detailed route
  The first routes of the changed nets stopped on a scan enable pin with no access point::

     [ERROR DRT-1231] Pin u_sequencer.status_jobs\[0\]$_SDFFE_PN0P_/SE does not have access point

  Each new flip-flop had joined its sibling's scan enable net, which reaches about 26 flip-flops,
  so that whole net lost its wires and was routed again among fixed wires. The retry in
  ``flow/eco_common.tcl`` could not find the pin at first, since it split the message as a Tcl
  list and lost the escapes of the name. Once fixed, with the wires of the 66 nets of the cells
  around the pin taken up too, the router passed that pin and stopped on another scan enable pin
  (``u_window_write.queue[3].u_queue.u_entry0.q[113]``), and that run was stopped. Each new
  flip-flop now takes its scan enable through a buffer of its own, fed from ``net812``, the first
  net up the tree that reaches no flip-flop or clock gate, so that no flip-flop's scan enable net
  is routed again. That adds three cells, and the goal on cells added went from 122 to 125 before
  this run. A trial memory limit also stopped one route at 5 GB left on the machine, while the
  base's own detailed route ran beside it.

The ECO run
-----------

All ECO runs started from the base above, in the clean clone, with the stage's figures before
routing the same in each (the last had three scan enable buffers more)::

    eco: 18 cells of the old cones swept
    eco: u_regs.hold\[19\]$_DFFE_PP_ joins chain 7 after u_window_write.queue\[3\].u_queue.u_entry0.q\[31\]$_DFF_P_, 179.7 um longer
    eco: u_regs.shadow\[19\]$_SDFFE_PN0P_ joins chain 8 after u_regs.scratch\[8\]$_SDFFE_PN0P_, 9.5 um longer
    eco: u_sequencer.status_conflict$_SDFF_PN0_ joins chain 3 after u_sequencer.delay_group\[9\]$_DFF_P_, 0.0 um longer
    eco: eco_cells_added 125 eco_cells_removed 18 eco_cells_moved 0 eco_flip_flops_added 3 eco_nets_rerouted 209

Legalization moved the new cells by 109.4 um in all and 2.6 um at most, and left the half-perimeter
wire length within 0.1%.

.. list-table:: Detailed routes of the changed nets
   :header-rows: 1

   * - Flow
     - Rounds
     - Ended
   * - c8fccf0
     - 1
     - stopped on DRT-1231 at ``u_sequencer.status_jobs[0]/SE``; the retry could not read the pin
       from the message
   * - 5dfea6c (retry fixed, padding)
     - 3
     - stopped by us in the third round, after ``status_jobs[0]/SE`` and
       ``u_window_write.queue[3].u_queue.u_entry0.q[113]/SE``, to stop touching scan enable nets
   * - 76827a9 (own scan enable buffers)
     - 4
     - the fourth round, after the two pins above and ``u_satd.row_partial[26]/SI``, passed the
       first iteration, but the violations went 3,612, 1,486, 1,411, 1,296, 1,284 and then stayed at
       1,283 from the fifth to the ninth iteration; stopped by us
   * - f8249f9 (every net keeps its guides)
     - 3
     - the first two rounds stopped on ``status_jobs[0]/SE`` and ``q[113]/SE`` as before; the
       third passed the first iteration, and the violations went 2,320, 951, 909, 803, 799 and
       stayed near 790 up to the 64th iteration; the stage ended with 790 router violations after
       50 minutes

Each round took 4 to 6 minutes of pin access at eight threads and up to 25.5 GB. The pins that
stop the router are the scan inputs and scan enables of SDFHx1 flip-flops, M2 shapes along the
cell's lower edge, on nets that the ECO did not touch. Two of the three have no new cell within
3 um. The router takes such a net up to clear a violation near the changed wires and then finds
no access to the pin among the fixed wires around it. Taking up the nets of the cells around a
stuck pin let the next round pass that pin, each time.

The 790 violations left by the last flow are 522 shorts, 151 end-of-line keep-outs, 66 metal
spacings and 51 cut and end-of-line spacings. The shorts lie between new nets and untouched ones
(``eco_net_81`` against ``net2536`` 20 times, for example), and the spacings between the supply
rails and the clock forward and trunk nets near the west edge. So the router, left to route the
changed nets among fixed wires, neither reaches every pin nor clears the shorts that it makes.

Routes that ended clean
-----------------------

Three changes to the stage came from the runs above and from the first clean route.

Full route (``ECO_ROUTE=full``)
  Every signal wire was taken away and the block routed again from its guides. On the placement
  of the runs above it routed clean in 32.9 minutes at a peak of 27.3 GB (15,970, 2,409, 1,508, 65,
  11, 11, 0 violations). The sign-off command on that layout, with no pending row, gave::

      SIGNOFF FAIL smvd_eco (not signed off): 26 passed; failed: slack, electrical, goals, record

  The layout held the frozen check (7 of 7) and every other layout and netlist check, but
  ``chain_pos`` to ``east_chain_pos`` missed setup by 4.9 ps in ``shift`` at SS (the base meets
  +10.9 ps), since its wires moved too. The goals read 196 cells added and 34,905 nets routed again.

Repeaters
  The first full route left 38 pins over the slew limit, up to 905 ps against 320 ps. The cone is
  copied from the netlist before repair, and its nets that cross the die had no repeater. The
  stage now runs ``repair_design`` with the flow's settings on the changed nets alone (every other
  net dont_touch), which took the misses to 2 with 71 repeaters. The median placement then got
  twelve passes over all the new cells, which took their nets' half-perimeter from 6,261 um to
  4,635 um and the repeaters to 46, with no slew or load miss left after the route::

      eco: half-perimeter of the new cells' nets 6260.9 um before refinement
      eco: half-perimeter of the new cells' nets 4634.5 um after refinement
      [INFO RSZ-0038] Inserted 46 buffers in 23 nets.
      eco: 2 earlier cells resized by the repair got their masters back

Held wires (``ECO_ROUTE=held``)
  Every untouched net is made special for the route, with its shapes as special wires that the
  router routes around but never takes up, and its own wire is detached and put back afterwards.
  The router's access points stored by the base route had to go first, or it crashed writing its
  own (signal 11 in ``dbITerm::setAccessPoint``). The first round left 11 shorts on M2 between new
  nets and held wires next to new pins. A second round in the same session stopped on the nets it
  took up (DRT-0218), so each round now runs in a session of its own (``flow/eco_round.tcl``),
  and the nets named in the violations are routed with the changed ones.

The ECO run
-----------

Release 1.2 is the held-wire route at d063c94, in a clean clone whose ``build/smvd`` is the base
above, at four threads for the ECO stage::

    eco: eco_cells_added 171 eco_cells_removed 18 eco_cells_moved 0 eco_flip_flops_added 3 eco_nets_rerouted 256
    eco_route_round1_violations 11
    eco_route_round2_nets_added 10
    eco_route_round2_violations 0
    eco_nets_routed 266

The stage took 46.5 minutes (24 for netlists, cones, placement, repair and the first round, 16
for the second, then fill), at a peak of 15.5 GB. The threshold voltage ECO and the final stage
took 4.5 minutes more. Its report::

    slew_violations 0
    capacitance_violations 0
    setup_worst_ss_ps 6.9
    hold_worst_ss_ps 13.8
    setup_worst_ff_ps 149.4
    hold_worst_ff_ps 3.0

.. image:: layout-eco.png
   :width: 600

The sign-off command on this layout, from the clone with the lock beside it and ``--record``::

    SIGNOFF FAIL smvd_eco (not signed off): 23 passed; failed: routing, drc, lvs, parasitics,
    electrical; open: goals

Slack passes (36 of 36), as do frozen, equiv, rtl, gatesim, ir and power. What fails:

* routing and lvs: 5 shorts at the new scan enable nets and 45 corner spacings on M2 to M4 next
  to the new cells. The router, with every other net held as special wiring, did not report them.
  Opens on ``east_cfg_rdata[8]`` and ``[9]``: the input buffer's pin does not reach the port, so
  the route of those port nets, which the ECO changed, lost its piece to the pin.
* drc: 10 corner-to-corner spacings on M2 and M3, the same places.
* parasitics: the two open nets.
* electrical: ``win_addr[6]`` and ``[7]`` meet logic with no buffer between them and the port.
* goals: 171 cells added against 125.

The held-wire route therefore needs a check of its own against the held wires (corner spacing is
not seen when they are special), the port nets kept out of the set routed again or their pin
pieces kept, and the repair kept off port nets. None of that was done in this session.

Not checked
-----------

* The base and the ECO ran in clean clones, but not as one ``make signoff`` from an empty folder
  at the final commit. The ECO's own checks (scan shift, clock tree, forward delay, SLVT share,
  pins, drop by layer group, boundary arcs and pair timing on its views) did not run.
* The full route with the repeaters and the refined placement routed clean (38 minutes, 29.7 GB,
  setup +7.9 ps and hold +2.8 ps in its stage report), but had no sign-off run.
* A rebuild of release 1.1 is not identical to run seventh-pass, so a rebuild of release 1.2 may
  remove other repair buffers than the 18 that the frozen table names.
* The held-wire route was run once. The rounds depend on where the router leaves violations, and
  a rebuild at another thread count may take up other nets.
