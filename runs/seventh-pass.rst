Seventh routed run
==================

This run is ``make signoff`` at eight threads in the clean clone of run sixth-pass, pulled to
a5de6b6 (RTL 4e8bc98). The build folder began empty for sixth-pass, and make redid only the
stages whose inputs had changed: global route and everything after it. It routes clean, and the
complete sign-off passes, with every own check.

.. image:: layout.png
   :width: 600

Changes
-------

Against run sixth-pass only the global route stage differs (a5de6b6): after the second whole
route, hold is repaired once more at the 8 ps margin, between ``global_route -start_incremental``
and ``-end_incremental``, so that only the repair's nets are routed again. The power grid is the one
of ``runs/rail-ends.rst``.

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func``.
Placement and the tree are sixth-pass's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Other
   * - Tree and repair
     - 65,432
     - 0.0, 0.0
     - 0.0, 0.0
     - as sixth-pass
   * - Global route and repair
     - 66,161
     - -13.5, -170.4
     - 0.0, 0.0 (worst +7.6 over the corners)
     - 113 hold cells in the last repair; no overflow (27.9% of resources); clk 309.2 ps and
       34.7 ps of skew at SS; forward delay 101.5 ps at SS, 65.4 ps at FF
   * - Detailed route
     - 66,161
     -
     -
     - 0 violations after seven iterations; 36 minutes, 25.4 GB at the peak
   * - Extracted, before the ECO
     - 66,161
     - -17.4, -226.9
     - -2.2, -2.9
     -
   * - Threshold voltage ECO
     - 66,161
     - +8.4 at SS, +148.0 at FF; TNS 0.0
     - +12.1 at SS, +1.4 at FF; TNS 0.0
     - 7 cells faster for setup, 209 slower for hold; "0 hold endpoints left negative"

The stage's own report (``eco.rpt``) read a setup WNS of -1176.4 ps and a TNS of -206,001 ps at
SS and -909.8 ps at FF, while the path groups that it printed just below met. The swaps, and the
ones the hold walk put back, left the timer's running worst slack stale: its worst endpoint was
the scan enable of an east buffer register, timed as if the flow's multicycle of four on
``scan_en`` were gone, and a full timing update on the same swaps read +8.4 ps. The row above
gives the figures of a fresh session that applied the stage's swaps to ``filled.odb`` with the
stage's parasitics. The stage now updates timing in full before its figures and writes the worst
slacks as they are (e9eb3a4).

The router went from 15,819 violations to 2,269, 1,527, 43, 6, 6 and 0::

    [INFO DRT-0267] cpu time = 03:58:16, elapsed time = 00:32:12, memory = 22931.43 (MB), peak = 25394.66 (MB)

The two paths that failed sign-off on sixth-pass took a hold cell each in the last repair:
``east_cfg_addr[2]`` and ``win_data[0]`` are no longer among the worst hold paths.

Sign-off
--------

In the clean clone (no copy of the specification's lock beside it, so ``lock`` and ``record``
were not applicable)::

    PASS  slack        36 of 36 items passed, 224 s
    SIGNOFF PASS smvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack, worst over each corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +7.5
     - +101.2
     - +148.0
     - +13.1
     - +9.9
     - +0.9
   * - ``shift``
     - +3.9
     - +92.2
     - +141.7
     - +13.1
     - +9.9
     - +3.3

The worst setup in ``func`` is an east original output (``east_org_data[99]``), and in ``shift``
the ``chain_pos`` feedthrough against its 300 ps bound. The worst hold is a register-port output at
FF (``east_cfg_addr[0]``, +0.9 ps). Port register skew is 17.1 ps at SS (limit 50 ps), clock slew
34.4 ps at TT (limit 60 ps), the drop 0.79% on VDD and 0.78% on VSS at 71.93 mW (limit 3%). drc
ran 258 rules on 58 of the die's 288 windows with no marker outside the stock rules, lvs traced
every net, and the mutant checks caught 100% and 100%.

The same files, with the build folder linked into the main checkout so that the specification's
lock is beside it, gave with ``--record``::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: cell area 9,616.46 um2, power 71.93 mW, wire length
456,063 um.

Own checks
----------

``make checks`` in the clean clone, on this layout and sign-off's power file of this run: scan
shift through all nine chains; ``clk`` insertion 291.5 ps and skew 46.5 ps at SS, 193.3 and
35.6 ps at FF, ``cfg_clk`` 198.5 and 29.2 ps at SS; SLVT share 4.96%; outline and starting
utilization 56.02% (64.10% routed); pin edges and east tracks; forward delay 107.3 ps at SS and
76.4 ps at FF (``cfg_clk`` 109.2 and 78.4 ps); the reset check; the boundary arcs (0.00 ps in every
class at SS, TT and FF); and the pair timing on the views (worst setup +192.1 ps at SS and worst
hold +63.7 ps at FF, both on the forward data; forwarded clocks 95.9 and 72.4 ps). The drop by
layer group::

    CHECK ir_upper_VDD 0.141 1.000 PASS
    CHECK ir_middle_VDD 0.033 0.750 PASS
    CHECK ir_rails_VDD 0.089 0.250 PASS
    CHECK ir_sram_VDD 0.751 1.750 PASS
    CHECK ir_total_VDD 0.768 2.000 PASS
    CHECK ir_upper_VSS 0.144 1.000 PASS
    CHECK ir_middle_VSS 0.031 0.750 PASS
    CHECK ir_rails_VSS 0.118 0.250 PASS
    CHECK ir_sram_VSS 0.739 1.750 PASS
    CHECK ir_total_VSS 0.752 2.000 PASS

``make checks-faults`` then ran every check on its bad input. Eleven cases failed as they must.
The drop check's tripled power file did not: the check failed, but on the rails' share, not on the
total that the case expected::

    CHECK ir_rails_VDD 0.268 0.250 FAIL
    CHECK ir_total_VDD 1.785 2.000 PASS
    ir_layers_power: failed without '^CHECK ir_total_VDD [0-9.]+ 2\.000 FAIL$', see build/checks/faults/ir_layers_power.log

so ``make signoff`` ended with ``own checks: FAIL`` beside SIGNOFF PASS. Three times the power no
longer takes the total over 2% on this grid (``runs/ir-layers.rst`` had foreseen it from the
0.26-point margin on third-pass). The case now expects the check to fail on any VDD group with the
tripled file, and a second case with five times the power must fail the total. ``make
fault-ir-layers`` at the commit that records this run, on the same layout and power file::

    ir_layers: failed as expected
    CHECK ir_upper_VDD 0.141 0.140 FAIL
    ir_layers_power: failed as expected
    CHECK ir_rails_VDD 0.268 0.250 FAIL
    ir_layers_total: failed as expected
    CHECK ir_total_VDD 2.802 2.000 FAIL

The other faults of that ``make signoff`` were not run again.

Classes
-------

Third-pass figures are its sign-off or own checks on its extracted layout; fifth-pass and
seventh-pass figures are theirs after the ECO.

.. list-table::
   :header-rows: 1

   * - Class
     - third-pass
     - fifth-pass
     - seventh-pass
   * - Setup WNS at SS, TT, FF in ``func``; TNS
     - -35.8 ps at SS
     - +4.5, +99.6, +147.6 ps; TNS 0
     - +7.5, +101.2, +148.0 ps; TNS 0
   * - Setup WNS at SS, TT, FF in ``shift``; TNS
     - -19.6 ps at SS (``chain_pos``)
     - +0.5, +90.6, +141.2 ps; TNS 0
     - +3.9, +92.2, +141.7 ps; TNS 0
   * - Hold at SS, TT, FF (``func``; ``shift`` at FF)
     - -0.01 ps at SS, -14.3 ps at TT, -23.8 ps at FF
     - +9.7, +6.8, +1.4 ps; +2.8 ps
     - +13.1, +9.9, +0.9 ps; +3.3 ps
   * - East outputs in violation
     - 18 of 495 (setup), 140 of 492 (hold at FF)
     - none
     - none
   * - ``clk`` insertion and skew at SS (own check)
     - 356.7 ps, 78.3 ps
     - 309.5 ps, 67.5 ps
     - 291.5 ps, 46.5 ps
   * - Forward delay ``clk`` to ``east_clk``, SS and FF
     - 158.6 ps, 112.1 ps
     - 106.6 ps, 75.7 ps
     - 107.3 ps, 76.4 ps (bounds 120 and 85 ps)
   * - Drop at sign-off, VDD and VSS
     - 0.97%, 0.96%
     - 0.96%, 0.89%
     - 0.79%, 0.78%
   * - Drop by layer group, in all; rails (share 0.25%)
     - 0.942%, 0.943%; 0.300%, 0.350%
     - 0.931%, 0.859%; 0.446%, 0.215%
     - 0.768%, 0.752%; 0.089%, 0.118%

Not run
-------

* The deck of drc ran on 58 of the die's 288 windows, as sign-off samples them. The router's own
  checker and sign-off's routing check cover the whole die.
* The ECO with new cells (``make eco_route``), whose fillers now go in by ``flow/fill.tcl``.
* The own drop check's fallback without a sign-off power file, whose groups do not separate
  (``runs/rail-ends.rst``).
