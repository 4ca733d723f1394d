Trial placement
===============

The first runs of the flow on the full RTL went from synthesis through scan insertion, global
placement, chain stitching and placement repair (``make place``). Timing is at SS in ``func`` with
scan flip-flops, clock gates, 5% derates (10% on the SRAMs) and 30 ps of uncertainty, with ideal
clocks and placement parasitics. The RTL changed between runs, and this record gives the last one.

.. figure:: placement.png

   SRAMs in orange, scan flip-flops in dark blue, other cells in light blue, pins in red.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 54,561 (7,352 um2, SRAMs aside)
   * - Scan flip-flops
     - 9,709 (707.8 um2 added by the swap)
   * - Die
     - 226.8 by 113.4 um
   * - Utilization, floorplan and placed
     - 57.3%, 61.1%
   * - Placed cells
     - 55,523, no SLVT
   * - Setup WNS and TNS at SS
     - -64.4 ps, -242.4 ps
   * - Worst register-to-register slack
     - +138.5 ps
   * - Hold WNS at FF, before any hold repair
     - -83.4 ps
   * - Slew violations after legalization
     - 18
   * - Chains
     - eight on ``clk`` of 1,196 or 1,197, one on ``cfg_clk`` of 136

Every failing endpoint starts at an east ready input. These inputs get 650 ps of input delay
(550 ps plus the 100 ps bound on the forward delay), and the paths run from the east edge to the
ready and descriptor-order registers of ``u_east_copy``, which sit near the west edge because
they also drive the west readies::

    -64.4  east_dsc_ready  -> u_east_copy.u_dsc_buffer.out_valid
    -40.8  east_dsc_ready  -> u_east_copy.u_dsc_buffer.first_original[0]
    -35.6  east_dsc_ready  -> u_east_copy.u_dsc_buffer.first_window[0]
    -32.4  east_dsc_ready  -> u_east_copy.u_dsc_buffer.first_window[1]
    -18.6  east_win_ready  -> u_east_copy.win_ready

The paths inside the core meet timing with 138 ps to spare, so the miss of the -50 ps target lies
in the ready logic between the two edges. The measured forward delay, once the tree is built, will
replace the 100 ps bound and give some of it back.

An earlier run showed that ``scan_en`` reached all 9,215 scan enables through one
port buffer with 9,216 slew violations, because the case analysis of ``func`` made the resizer
pass over it. The flow now leaves ``scan_en`` free and gives its paths four cycles, while the
committed SDC files still hold it in each mode.

Floorplan check
---------------

``make check-floorplan`` passes on this placement. ``make check-floorplan-fault`` moves
``east_win_data[5]`` one M4 track up in a copy of the placement and runs the same check, which
fails as it must::

    FAIL east_win_data[5] is at 108.108 um on M4, off the track of win_data[5] at 108.06 um on M4
    Error: check_floorplan.tcl, 343 1 floorplan or scan targets missed

A copy of the functional SDC with a mistyped port name stops the stage that reads it::

    Error: typo.tcl, 2 build/flow/typo.sdc: port 'res_redy' not found.

Not checked
-----------

No clock tree, hold repair or routing was run, so the clock bounds, the forward delay, the
east output hold of the pair and the drop are not measured. The SRAM timing rests on their
typical-only views, so every figure on an SRAM path is an estimate.
