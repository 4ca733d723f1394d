Functional ECO of version 2
===========================

This run builds release 1.2: version 2 of the macro (interface, Slot reuse and Versions) as a
functional ECO on the final routed database of release 1.1. It ran as ``make signoff`` at eight
threads in a clean clone of a37b813, whose build folder began empty, pulled to the ECO's commits
once release 1.1 was routed. Release 1.1, rebuilt as the base, passes sign-off and every own check.
The ECO is placed and matches the resynthesized netlist, but its detailed route of the changed
nets has not finished in four flows, so release 1.2 has no routed layout and is not signed off.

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

Next, the patched database is to be routed in full from its guides, as the base flow's detailed
route does (36 to 66 minutes, no violation left on every run so far). That keeps the placement,
tree and cells of release 1.1, but routes every net again, so the goal on nets routed again
(300) would be missed and stand in the pending list with its figure. It could not start in this
session's time.

Not checked
-----------

* The base and the ECO ran in one clone, but in two makes: ``make signoff`` built release 1.1 and
  signed it off with its own checks, and after the route stops above, ``make signoff-eco`` ran the
  ECO's chain on the same base. ``make signoff`` has not run from an empty folder with the final
  commit.
* A rebuild of release 1.1 is not identical to run seventh-pass, so a rebuild of release 1.2 may
  remove other repair buffers than the 18 that the frozen table names.
* Two rows of the Slot reuse table have no bench test (plan, Verification).
