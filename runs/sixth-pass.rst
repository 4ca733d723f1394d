Sixth routed run
================

This run builds the macro from an empty build folder on a clean clone of 94a4134 (RTL 4e8bc98) with
``make signoff`` at eight threads. It is the first routed run with the power grid of
``runs/rail-ends.rst``. It routes clean and passes every sign-off check but ``slack``, which fails
on two hold paths at FF. The layout picture of this run is not committed; the next run's replaces
it (``runs/seventh-pass.rst``).

Changes
-------

Against run fifth-pass the flow differs only in the power grid (94a4134): 16 M5 straps at the rail
ends and the SRAM grid's halo one row shorter to the south and north. Placement comes out the same
as the fourth run's (57,123 cells, -1.6 and -16.1 ps at SS), and the tree and its repair the same as
fifth-pass's (65,432 cells, 833 chain cells at 375 east port buffers).

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func``.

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
     - 65,432
     - 0.0, 0.0
     - 0.0, 0.0
     - as fifth-pass
   * - Global route and repair
     - 66,048
     - -13.5, -170.4
     - -8.1, -8.1
     - no overflow (27.9% of resources); fifth-pass -22.3, -316.1 and -4.8
   * - Detailed route
     - 66,048
     -
     -
     - 0 violations after eight iterations; 49 minutes, 26.3 GB at the peak
   * - Extracted, before the ECO
     - 66,048
     - -18.7, -180.4
     - -11.2, -18.5
     -
   * - Threshold voltage ECO
     - 66,048
     - 0.0, 0.0
     - -11.2, -16.4
     - 9 cells faster for setup, 240 slower for hold; "5 hold endpoints left negative"

The router went from 15,527 violations to 2,107, 1,414, 64, 13, 12, 12 and 0.

Sign-off
--------

``make signoff`` ran in the clean clone, which has no copy of the specification's lock beside it,
so ``lock`` and ``record`` were not applicable there::

    FAIL  slack        32 of 36 items passed, 216 s
            fail output_hold/func/TT: -0.007698 ns (at least 0), u_regs.east_cfg_addr[2]$_SDFFE_PN0P_/QN to east_cfg_addr[2]; 1 of 492 endpoints miss, by 0.007698 ns in all
            fail output_hold/func/FF: -0.011912 ns (at least 0), u_regs.east_cfg_addr[2]$_SDFFE_PN0P_/QN to east_cfg_addr[2]; 1 of 492 endpoints miss, by 0.01191 ns in all
            fail hold/func/FF: -0.002204 ns (at least 0), win_data[0] to u_window_write.queue[1].u_queue.u_entry1.q[0]$_DFF_P_/D; 4 of 21766 endpoints miss, by 0.006763 ns in all
            fail hold/shift/FF: -0.002204 ns (at least 0), win_data[0] to u_window_write.queue[1].u_queue.u_entry1.q[0]$_DFF_P_/D; 4 of 21766 endpoints miss, by 0.006763 ns in all
    SIGNOFF FAIL smvd (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +9.2 ps at SS in ``func`` and +5.7 ps in ``shift`` (``chain_pos``
to ``east_chain_pos``), port register skew 17.8 ps at SS, clock slew 34.7 ps at TT, power
71.93 mW at TT, drc 0 markers outside the stock rules, lvs, routing, gatesim and mutants (100% and
100%).

The drop at sign-off is 0.79% on VDD (5.56 mV) and 0.78% on VSS, against 0.96% and 0.89% on
fifth-pass.

Own checks
----------

Every own check that ran passed (69 CHECK lines); the fault inputs did not run, since the run was
stopped for the next one. The drop by layer group on sign-off's workload power::

    CHECK ir_rails_VDD 0.089 0.250 PASS
    CHECK ir_total_VDD 0.768 2.000 PASS
    CHECK ir_rails_VSS 0.118 0.250 PASS
    CHECK ir_total_VSS 0.752 2.000 PASS

.. list-table:: Drop by layer group, % of 0.70 V (VDD / VSS), sign-off's power
   :header-rows: 1

   * - Group
     - Budget
     - fifth-pass
     - sixth-pass
   * - M9 to M7
     - 1.00
     - 0.141 / 0.145 (third-pass)
     - 0.141 / 0.144
   * - M6 to M4
     - 0.75
     - 0.037 / 0.040 (third-pass)
     - 0.033 / 0.031
   * - Rails
     - 0.25
     - 0.446 / 0.215
     - 0.089 / 0.118
   * - SRAM pins
     - 1.75
     - 0.757 / 0.745 (third-pass)
     - 0.750 / 0.739
   * - Total
     - 2.00
     - 0.931 / 0.859
     - 0.768 / 0.752

Clock ``clk`` 290.9 ps and 45.9 ps of skew at SS, 193.3 and 35.6 ps at FF; ``cfg_clk`` 198.6 and
29.2 ps at SS. Forward delay 107.4 ps at SS and 76.5 ps at FF (bounds 120 and 85 ps). SLVT 4.97%.
Boundary arcs 0.00 ps in every class at SS, TT and FF. Pair timing on the views: forward hold
+175.3 ps at SS, forwarded clocks 96.0 ps.

The two hold misses
-------------------

``east_cfg_addr[2]`` is a register-port output, which must hold 115 ps past the mean ``cfg_clk``
arrival at FF. Its path is the register, one hold cell, an inverter, a BUFx4 in LVT and the port
buffer::

     2    2.6   22.2   34.6  143.3 ^ u_regs.east_cfg_addr[2]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.5    9.8   23.5  166.7 ^ hold9257/Y (HB2xp67_ASAP7_75t_R)
     2    1.4    9.7    7.4  174.2 v _48695_/Y (INVx1_ASAP7_75t_R)
     1   13.1   22.1   19.5  193.6 v _94026_/Y (BUFx4_ASAP7_75t_L)
     1    5.1   17.3   33.9  227.6 v output3474/Y (BUFx2_ASAP7_75t_R)
                             -11.2   slack (VIOLATED)

The hold repair at global route finished with every endpoint at +3.6 ps or more (its worst
``east_org_data[85]``), but the second global route, after the repair's cells were placed, read
this output at -8.1 ps, and no repair follows that route. The ECO can only make the BUFx4 slower,
about 3 ps. ``win_data[0]`` reaches four write queue registers through one BUFx16f in RVT, the
slowest flavor, so the ECO has nothing to swap; the second route read those paths at +6.0 ps, 8.2
ps above sign-off.

On the second route's database, a hold repair at the 8 ps margin added 113 hold cells and took
``east_cfg_addr[2]`` to +11.2 ps and ``win_data[0]`` to +45.1 ps (flow figures, a trial session
that wrote nothing).

Trials of the stage
-------------------

Each trial ran the whole global route stage on this run's tree repair (``cts_repaired.odb``).

.. list-table::
   :header-rows: 1

   * - Last hold repair
     - Hold cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - clk insertion, skew at SS (ps)
   * - none (this run)
     - 2
     - -13.5, TNS -170.4
     - -8.1
     - 309.2, 34.7
   * - 12 ps margin, third whole route
     - 1,744
     - -69.1
     - -14.9
     - 347.7, 72.9
   * - 8 ps margin, third whole route (b5fcb28)
     - 113
     - -62.4, TNS -2,361.1
     - -17.1, TNS -80.7
     - 339.7, 65.1
   * - 8 ps margin, incremental route of the changed nets (a5de6b6)
     - 113
     - -13.5, TNS -170.4
     - +7.6 (worst over corners)
     - 309.2, 34.7

A whole route after the repair routes the clock nets afresh, and the tree's skew moved by about
30 ps each time, which undid the repair and cost setup. The worst hold after b5fcb28's third route
was a scan input whose capture clock had moved 65 ps after its launch clock::

                      153.9  153.9   clock network delay (propagated)
         ...
                      218.8  218.8   clock network delay (propagated)
                             -17.1   slack (VIOLATED)

The b5fcb28 run was stopped in its detailed route. With the repair between ``global_route
-start_incremental`` and ``-end_incremental`` only the repair's nets are routed again, the clock
routes stay, and setup and skew are those of the second route. Run seventh-pass takes this
run's tree repair through that stage (a5de6b6).
