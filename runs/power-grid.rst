Power grid stripes
==================

The own drop check (``make check-ir-layers``, ``checks/ir_layers.tcl``) ran on the placement of
fa5db25. No sign-off power run exists yet, so the cell power is OpenROAD's vectorless estimate at
TT with the timer's default activity, plus 6 mW per 256x128 SRAM and 4 mW per 64x256 SRAM as the
requirements assume. The figures are estimates. The check splits the drop by layer group by solving
again with the lower layers made ideal.

The first grid dropped 5.3% per rail, over the 3% limit::

    CHECK ir_middle_VDD 3.026 0.750 FAIL
    CHECK ir_rails_VDD 1.463 0.250 FAIL
    CHECK ir_sram_VDD 2.264 1.750 FAIL
    CHECK ir_total_VDD 5.283 2.000 FAIL

The rails met an M5 stripe of their own net only every 5.4 um through a three-cut via, the SRAMs
were reached by M5 stripes every 2.7 um per net and one or two M7 straps, and the M6 spans between
M7 straps were 10.8 um. Commit 6d93d37 puts M5 (0.216 um wide) and M6 stripes every 2.7 um, M5
over the SRAMs every 1.35 um and M7 straps every 5.4 um. M8, M9, the cut pitches and the feed points
at the M9 strap ends are unchanged. The grid then takes about 24% of the M5 tracks, 20% of M6 and
24% of M7, and global routing of the same placement showed no overflow on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Group (VDD / VSS, %)
     - Budget
     - Before
     - After
   * - M9 to M7
     - 1.00
     - 0.79 / 0.56
     - 0.31 / 0.35
   * - M6 to M4
     - 0.75
     - 3.03 / 3.15
     - 2.13 / 2.01
   * - Rails
     - 0.25
     - 1.46 / 1.50
     - 0.49 / 0.40
   * - SRAM pins
     - 1.75
     - 2.26 / 2.13
     - 1.69 / 1.69
   * - Total
     - 2.00 (3.00 limit)
     - 5.28 / 5.21
     - 2.93 / 2.76

The total is now inside the 3% limit but not the 2% design budget. The check makes M1 to M6 ideal to
measure the upper group, so the current that runs north and south from the strap ends on M5 is
booked under M6 to M4, and that group's figure is high partly for this reason. The DRC of the wider
via arrays and the drop at sign-off are not run yet.
