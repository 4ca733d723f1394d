Second routed run
=================

The reworked east buffers (``east-interface.rst``) were taken to GDS and through the complete
sign-off run. The RTL is that of efb1cb0 and the flow that of f092d8a, with eight threads except
the clock tree and its repair. Those two stages ran at four threads in a trial folder on this run's
placement and were taken over unchanged, so a rebuild at eight threads can differ slightly there.

.. image:: layout.png
   :width: 600

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func`` with the
flow's constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Other
   * - Placement
     - 56,620
     - -3.2, -4.2
     - -103.6 (not repaired)
     - ideal clocks
   * - Tree and repair
     - 63,186
     - -10.8, -68.4
     - -58.1, -845.5
     - SLVT 5.0%; 250 delay buffers put the east buffers 110 ps late
   * - Global route and repair
     - 63,529
     - -54.0, -1,552.1
     - -46.8, -1,757.3 (-45.5 at SS)
     - no overflow (26.7% of resources, 27.4% after repair); 24 slew misses
   * - Detailed route
     - 63,529
     -
     -
     - violations 15,260, 1,882, 1,409, 42, 9, 8, 8, 0 by pass; 622,506 vias; 89 minutes, 24.7 GB
   * - Final, extracted
     - 63,529
     - -37.1, -1,019.5
     - -48.4, -2,279.2 (-51.8 at SS)
     - 46 slew misses; SLVT 5.3%; 64% utilization with taps

Global routing took 30 to 50 ps from the tree stage's setup. The two worst families there were the
window buffer's read pointer, whose one register drove 139 head selects through a chain of four
buffers (about 800 ps at SS, with 170 to 270 ps slews), and delay cells that hold repair put in
front of long wires (an HB4xp67 driving 20 fF took 296 ps at SS).

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL. gatesim, rtl, power and ir failed only because their pending
rows from the first run no longer matched a failure: the gated scan outputs and the kept registers
fixed them, and those rows are removed. The other 21 checks passed, mutants and coverage included.

.. list-table::
   :header-rows: 1

   * - Figure
     - first-pass
     - second-pass
   * - Setup WNS at SS (``func``)
     - -77.1 ps
     - -37.0 ps (33 endpoints), outputs -36.3 ps (26)
   * - Hold WNS at SS, TT, FF
     - -85.2, -120.1, -102.9 ps (east outputs)
     - -52.2, -47.7, -48.3 ps (east readies, 30, 82, 156 endpoints)
   * - East outputs missing hold
     - 367 of 501
     - 0 at SS, 12 at TT, 110 at FF of 492 (worst -20.6 ps at FF)
   * - Port register skew
     - within 50 ps
     - 126.1 ps at SS on 395 of 3,676 port registers
   * - Clock pin slew
     - 113.9 ps at TT (22 ``cfg_clk`` pins)
     - within 60 ps
   * - Slew misses at SS
     - 65
     - 46 (test-enable pins of the east head registers)
   * - RTL match, gate-level runs
     - fail
     - pass
   * - Power at TT (workload)
     - not measured
     - 73.05 mW, 42.3 mW of it in the SRAM views
   * - Static drop (sign-off)
     - not measured
     - 0.98% VDD, 0.87% VSS (1.03% on VSS with the first run's feed points)
   * - Cell area, synthesized cells
     - 9,285 um2, 55,630
     - 9,517 um2, 55,588

The late clock of the east buffers is what broke the port register skew limit of 50 ps, and the
hold misses that remain are its cost on the ready paths: an east ready may change at the mean
clock, and the registers it feeds now capture 110 ps later. The approach is therefore dropped for
the port registers. The east interface still needs a fix that keeps its registers within 50 ps of
the mean clock.

Trials after this run
---------------------

Two changes were tried on a copy through global routing, both still with the late east clock:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at global route
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS at FF (ps)
   * - This run
     - 63,529
     - -54.0, -1,552.1
     - -46.8, -1,757.3
   * - Read pointer and level bit copied for every 16 head bits (RTL)
     - 64,515
     - -56.7, -905.7
     - -48.6, -1,610.5
   * - The same without the kit's delay cells in hold repair
     - 69,984
     - -48.8, -735.2
     - -41.6, -629.1

The copies removed the buffer chain, and the worst paths moved to delay cells on long wires from
the west data inputs into the head registers. Without the delay cells, hold repair used 5,500 more
buffers. Neither change is in the repository.

A denser grid was also tried for the drop check by layer group, on the first run's placement and
routing with the grid rebuilt under them: M7 straps every 1.8 um and M5 stripes every 1.35 um per
net took the check's total from 2.43% to 1.57% on VDD and the rails from 0.38% to 0.20%, but left
M6 to M4 at 1.20% against 0.75%, and cost 16% of the routing resources (26.7% to 31.3% used at
global route). With the supply fed only at the ends of the M9 straps, most of that group's figure
is north-south current in the M9 and M7 straps, which the check's method books to M6 to M4. The
grid change is not in the repository.

Own checks
----------

``make checks`` on the same database, parasitics extracted. The sign-off target stopped its own
checks at the first failing one, so the others were run by hand with ``make -k``; the target now
runs them all.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Bound
   * - ``clk`` insertion, skew
     - 266.7 to 434.5 ps, 167.8 ps
     - 174.3 to 285.7 ps, 111.4 ps
     - 350 ps, 80 ps
   * - ``cfg_clk`` insertion, skew
     - 185.4 to 215.7 ps, 30.3 ps
     - 128.4 to 146.9 ps, 18.5 ps
     - 350 ps, 80 ps
   * - Forward delay ``clk`` to ``east_clk``
     - 143.0 ps
     - 99.8 ps
     - 160 ps, 125 ps
   * - Abutted pair, worst group (forward hold)
     - +114.4 ps
     - +57.2 ps
     - 0
   * - Drop by layer group
     - 2.33% VDD, 2.15% VSS; M6 to M4 1.40%, rails 0.56%
     -
     - 2% designed

The latest ``clk`` pins are the east head registers, which the tree clocks 110 ps late. Scan shift
passed through all nine chains (8 x 1,253 or 1,254 and 136), the four-state reset run passed, the
SLVT share is 5.33%, the outline is exact with 55.88% at the floorplan and 63.73% routed, and
every port is on its edge with the east pins on their west twins' tracks.

Each own check with a bad input (``make checks-faults``: a broken chain, a limit one unit under the
measured figure, a swapped Vt, a taller die, a smaller floorplan, a moved east pin, east outputs
300 ps early in the pair's view, and a missing view) failed on it as it must.

The floorplan check of CI failed on this netlist in two ways, both fixed: it did not follow a chain
through the new ``scan_en`` gate in front of each scan output, and the sign-off configuration's feed
points were those of the first run's grid, 0.27 um off the M9 strap ends of this floorplan, whose core
differs from the first one (26,397 against 26,211 um2). The feed points are now generated again from this run, and sign-off's
drop was run again with them. The drop check by layer group could not read sign-off's power file
(escaped register names) and failed on it as an unparsed line; it now finds those instances.
