First routed run
================

The netlist of fa5db25 (RTL unchanged since) was taken through every stage of the flow, with the
forward-delay bounds of 789f33b and the stages of 81cfd22 plus two fixes made during the run: the
second global route after repair is a whole route, because the incremental mode stopped with

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (240, 5) usage=65535 limit=3300

and the filler list names fillers of all three Vt, because the filler placer stopped with
``[ERROR DPL-0050] No fillers found for RVTN``. Both are in 8230b4c. Eight threads
throughout; the clock tree is the chosen one of ``clock-tree.rst``.

.. image:: layout.png
   :width: 600

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func`` with the
flow's constraints (``flow/tree_constraints.tcl`` included).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Other
   * - Placement
     - 56,663
     - -76.2, -1,467.7
     - -98.4 (not repaired)
     - ideal clocks
   * - Tree and repair
     - 61,077
     - -75.1, -3,357.2
     - -49.8, -13,947.3
     - 1,214 hold cells; SLVT 3.1%
   * - Global route and repair
     - 61,925
     - -75.3, -3,041.4
     - -100.2, -22,840.8
     - no overflow (26.4% of resources); 37 slew misses
   * - Detailed route
     - 61,925
     -
     -
     - violations 14,536, 2,025, 1,346, 60, 4, 4, 0 by pass; 598,381 vias, 77 minutes (15 more for pin access), 24.3 GB
   * - Final, extracted
     - 61,925
     - -80.7, -4,090.6
     - -135.6, -35,255.0
     - 68 slew misses; SLVT 5.9%; 63.3% utilization with taps

Sign-off
--------

``make signoff`` ran ``signoff run signoff/smvd.toml --record`` on the final database and GDS in
25 minutes. Verdict: SIGNOFF FAIL. lock, design, bench, coverage, mutants, size and goals passed.
antenna, placement, grid, equiv, macros, parasitics, corners, lvs, routing, constrained,
exceptions, sdc, drc and record failed only because their pending rows from the placement stage
no longer matched a failure; those rows are removed. structure (26 reserved result bits) and
crossings (an entry for the shift mode, which the command does not search) were corrected in the
configuration and pass on the same database in a run of those two checks alone.

Open after this run, each with its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -77.1 ps at SS (43 east outputs) and -43.1 ps (38 endpoints from ``east_org_ready``);
       east output hold -85.2, -120.1 and -102.9 ps at SS, TT and FF (367 of 501); internal hold
       -23.9 ps at FF on 82 endpoints, the worst a scan input
     - the east interface (``east-interface.rst``)
   * - gatesim, power, ir
     - the ten runs pass on the synthesized netlist, fail on the final one
     - ``scan_out`` follows the chain ends while ``scan_en`` is low
   * - rtl
     - 3,247 of 10,280 registers and 20 SRAM inputs not matched; 95 RTL registers without a partner
     - synthesis merges or renames registers; not yet found
   * - clocks
     - clock slew 113.9 ps at TT against 60 ps, 22 ``cfg_clk`` pins
     - the leaf split covers ``clk`` only
   * - electrical
     - 65 pins over 320 ps at SS
     - test-enable nets of the gate copies, ``win_data[89]``; no repair after the last route

Own checks
----------

``make checks checks-faults`` on the same database, parasitics extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Bound
   * - ``clk`` insertion, skew
     - 263.9 to 359.8 ps, 95.9 ps
     - 177.7 to 264.7 ps, 86.9 ps
     - 350 ps, 80 ps
   * - ``cfg_clk`` insertion, skew
     - 208.4 to 258.4 ps, 50.0 ps
     - 140.5 to 184.3 ps, 43.9 ps
     - 350 ps, 80 ps
   * - Forward delay ``clk`` to ``east_clk``
     - 149.2 ps
     - 104.5 ps
     - 160 ps, 125 ps
   * - Drop, vectorless TT power
     - VDD 2.43%, VSS 2.28%
     -
     - 3% (2% designed)

Each of the eight checks with a bad input (a broken chain, a limit one unit under the measured
figure, a swapped Vt, a taller die, a smaller floorplan, a moved east pin) failed on it as it
must. Scan shift passed through all nine chains (8 x 1,246 or 1,247 and 136), the four-state reset run
passed, the SLVT share is 5.95%, the outline is exact (232.2 x 116.1 um, 56.14% at the
floorplan), and all 1,002 ports are on their edges with the 458 east pins on their west twins'
tracks.

The own clock and forward-delay checks had two faults, found on this run and fixed before the
figures above: on a routed layout the extracted parasitics never reached the timer (they need a
SPEF), so the first reading gave 233.1 ps of insertion, and the forward-delay check then crashed
the timer with a first update started from a port (``sta::worst_slack_cmd`` now times the design
first).

Not done in this run: an ECO on the routed database (``flow/eco.tcl`` has not run), the Liberty and
LEF views for integration, and the abutted-pair timing.
