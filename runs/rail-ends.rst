Rail ends
=========

Run fifth-pass passed sign-off's drop limit (0.96% on VDD, 0.89% on VSS), but the drop check by
layer group found the VDD rails alone at 0.446% of 0.70 V against their 0.25% share of the 2%
design budget. The grid had not changed since run third-pass, where the rails read 0.300% and
0.350%. So the rails' figure moved with the placement, and the worst VDD node of fifth-pass (a
clock leaf buffer at 219.1, 52.9 um) lay 0.56 um east of the row end at x = 218.538 um, beside the
east window bank's halo.

Cause
-----

The rails meet an M5 stripe of their net every 2.7 um, VDD and VSS 1.35 um apart, so a cell between
two stripes is at most 1.35 um from each. The rows stop at the SRAM halos and the core edge, and
the stripe pattern is not aligned to those ends. The row ends and the distance from each to the
nearest stripe of each net that crosses all its rows, read from the grid of 2f6e689
(``pdn.odb`` of this placement):

.. list-table::
   :header-rows: 1

   * - Row end (x, um)
     - Rows (y, um)
     - VDD (um)
     - VSS (um)
   * - 0.810, west end
     - 0.94 to 115.16
     - 1.650
     - 0.300
   * - 22.464, east end
     - 14.18 to 102.47
     - 1.104
     - 2.454
   * - 43.524, west end
     - 14.18 to 102.47
     - 2.136
     - 0.786
   * - 71.712, east end
     - 14.18 to 102.47
     - 1.752
     - 0.402
   * - 88.452, east end
     - 0.94 to 13.90
     - 2.292
     - 0.942
   * - 92.772, west end
     - 50.09 to 102.47
     - 1.488
     - 2.838
   * - 126.036, west end
     - 0.94 to 49.81
     - 0.624
     - 1.974
   * - 148.230, east end
     - 14.18 to 102.47
     - 2.670
     - 1.320
   * - 169.290, west end
     - 14.18 to 102.47
     - 0.570
     - 1.920
   * - 197.478, east end
     - 14.18 to 102.47
     - 0.618
     - 1.968
   * - 218.538, west end
     - 14.18 to 102.47
     - 2.622
     - 1.272
   * - 231.390, east end
     - 0.94 to 115.16
     - 2.130
     - 0.780

A cell at a rail end 2.6 um from the stripe draws through 2.6 um of rail from one side, against
half of 1.35 um for a cell halfway between two stripes: about four times the resistance. The VDD
ends at 218.538 and 148.230 um are the longest.

A second fault showed on the same grid. The core grid's M5 stripes stopped at the SRAM halo, and the
top rail of the last row below each window bank (VDD at y = 14.04 um) lies on the halo's south edge
(14.064 um). The stripe ended 24 nm above the rail's centre, which leaves no room for the via
stack, and pdngen placed none. The via stacks on that rail, read from the database::

    VDD via4_5_216_32_1_1_250_58 x 67.152-67.368 y 14.028-14.052
    VDD via4_5_216_32_1_1_250_58 x 69.852-70.068 y 14.028-14.052

and none from there to the row end at 88.452 um: 18.4 um of rail fed from one side.

Fix
---

``flow/pdn.tcl`` (94a4134):

- After the grid is built, each row end is measured against the M5 stripes of each net that cross
  its rows, at the row where the nearest stripe is furthest. Where that is more than
  ``RAIL_END_REACH`` (0.7 um, about the 0.675 um that a cell halfway between two stripes sees), one
  M5 strap of that net, 0.216 um wide like the stripes, goes at the first place from the end, in
  steps of the 0.048 um track pitch, that keeps 0.2 um to every other stripe. The grid is then
  built again with those straps, and the stage fails if a strap is missing. On this floorplan there
  are 16 straps, each the core's height and cut at the SRAM halos, from 0.25 to 1.07 um from their
  rail end.
- The SRAM grid's halo, where the core grid's stripes stop, is one row (0.27 um) less than the
  macro halo to the south and north, so that the stripes reach the last rail below each bank.

The straps take about 16 x 0.6 um of M5 over the core's height, under 1% of M5's tracks. One new
warning appears, at a stripe of the SRAM grid over the original SRAM which now ends 0.68 um further
north beside the window bank's halo and meets an M4 bar without room for a via::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (91.8280, 14.2560) - (91.9460, 14.2620) on VDD

The SRAM's other VDD stripes join that bar, so the SRAM's supply is not changed by it.

Measure
-------

Every figure below is the drop check by layer group (``make check-ir-layers``) on the same
placement (RTL 4e8bc98, flow up to placement of 2f6e689 and 94a4134, which put every cell at the
same spot; one cell is mirrored). No sign-off power run exists for a placement, so each standard cell draws a share of 30 mW in
proportion to its area (``tests/grid/area_power.tcl``), and the check adds the SRAMs' 28 mW. The
figures compare grids under one even load; the routed run's drop is in its own record.

.. list-table:: Worst drop, % of 0.70 V (VDD / VSS)
   :header-rows: 1

   * - Group
     - Budget
     - Grid of 2f6e689
     - Straps only
     - Straps and halo, one strap short
     - 94a4134
   * - M9 to M7
     - 1.00
     - 0.113 / 0.116
     - 0.113 / 0.116
     - 0.113 / 0.116
     - 0.113 / 0.116
   * - M6 to M4
     - 0.75
     - 0.030 / 0.022
     - 0.024 / 0.020
     - 0.024 / 0.020
     - 0.024 / 0.020
   * - Rails
     - 0.25
     - 0.240 / 0.043
     - 0.155 / 0.015
     - 0.014 / 0.043
     - 0.014 / 0.015
   * - SRAM pins
     - 1.75
     - 0.565 / 0.563
     - 0.562 / 0.560
     - 0.562 / 0.560
     - 0.562 / 0.560
   * - Total
     - 2.00
     - 0.588 / 0.575
     - 0.568 / 0.564
     - 0.568 / 0.571
     - 0.568 / 0.564

On the grid of 2f6e689 the worst VDD rail node was the end cap at the row end below the west bank::

    0.240286 PHY_EDGE_ROW_48_1_Right_47 88.3980 14.0400

With straps alone it stayed there (0.155%), since that rail had no via stack for 18 um. The third
column is a trial in which the strap at the west end at 92.772 um was dropped: the check for a
stripe nearby then took a stripe that crossed only some of the rows for one that crossed them all,
and the VSS rails went back to 0.043% at that end. The committed flow measures each row. With both
fixes the worst rail nodes are ordinary flip-flops between two stripes, 0.014% on VDD and 0.015% on
VSS, and no rail end is the worst.

Found on the way
----------------

Without a sign-off power file the check falls back to the timer's vectorless power with a Liberty
read. On this placement that path gives figures that do not separate by group: in the order all,
M9 to M7, M6 to M4, rails it read 5.285%, 5.285%, 3.350%, 3.350% on VDD, and in the order rails,
all, M6 to M4, M9 to M7 it read 1.801% (rails), 5.010% (all), 1.801%, 5.010%, on the placement with
the new grid. The all-layer figure equals the M9 to M7 one and the M6 to M4 figure equals the
rails' in both orders, so the solver with a Liberty read does not take the layer resistances as the
sign-off-power path does. The cause is not found. ``make signoff`` always has the sign-off power
file, so the path is not used there, and every figure it gave failed the budget; it is listed as a
weakness of the check.
