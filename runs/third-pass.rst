Third routed run
================

This run takes the east interface back onto the balanced clock tree. The RTL is that of 4e8bc98
and the flow that of 9ba67af, at eight threads throughout.

.. image:: layout.png
   :width: 600

Changes
-------

The second run clocked the east buffers' ready-side and head registers 110 ps late, which the port
register skew limit of 50 ps forbids. Three changes replace it.

The east ready budget now follows from the registers that drive it. The abutted copy's west
readies come straight from registers, so the constraints hold them to 400 ps after the mean clock,
tighter than their 450 ps port budget. The east ready inputs then arrive by 400 ps plus the
forward delay, 560 ps at SS, against the 710 ps that 550 ps plus the forward delay gave. That
leaves the head clock gates 150 ps more for their enables.

The read pointer and the top level bit of each east buffer are kept in one copy for every 16 head
bits (``smvd_east_head``). One register of each drove up to 167 head selects through a buffer
chain, the worst setup path of the second run.

The east outputs must hold until 155 ps after the mean clock at FF but arrive by 420 ps at SS. On
a balanced tree that is about 100 ps of delay at FF, and the whole path may then be only 2.3 times
slower at SS than at FF. Hold repair did not manage it. It put HB3xp67 and HB4xp67 cells, which are
2.3 to 2.5 times slower at SS, anywhere on the path, some after the port buffer, and it put the
delay that a head register's next scan input needed on the register's output, ahead of the east
output as well. The tree repair stage now puts a chain of SLVT HB2xp67 (1.84 times slower at SS) in
front of each east output's SLVT port buffer, as long as that output's slacks allow, keeps the
chains from slew and setup repair, and gives each scan input behind a head register a buffer of its
own.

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
     - 56,908
     - -67.0, -214.1
     - -108.1 (not repaired)
     - ideal clocks; the worst path is a descriptor input into the sequencer's format check
   * - Tree and repair
     - 65,695
     - -48.2, -238.0
     - -21.8, -918.0 (-15.6 at SS)
     - SLVT 6.3%; 1,590 chain cells at 375 east outputs, 162 of them without room for both margins
   * - Global route and repair
     - 66,315
     - -36.3, -71.7
     - -17.9, -731.5
     - no overflow (27.2% of resources); 120 east outputs miss hold by up to 18 ps, 4 miss setup
   * - Detailed route
     - 66,315
     -
     -
     - 0 violations; 74 minutes, 24.7 GB
   * - Final, extracted
     - 66,315
     - -35.6, -243.8
     - -23.5, -1,223.4
     - 0 slew misses with the flow's constraints

The east outputs' hold was worked out at the tree repair stage on this run's placement. Each row
below is one complete run of that stage.

.. list-table:: Tree and repair, same placement
   :header-rows: 1

   * - East output hold delay
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS at FF (ps)
   * - Hold repair with HB1xp67 to HB4xp67, margin 15 ps
     - 66,834
     - -12.0, -41.7
     - -50.6, -7,339.2
   * - Hold repair with HB1xp67 and HB2xp67, margin 8 ps
     - 64,546
     - -29.5, -290.7
     - -30.5, -3,548.6
   * - Six LVT HB1xp67 in front of each port buffer
     - 66,091
     - -77.4, -3,790.5
     - -21.8, -632.6
   * - Seven LVT HB1xp67
     - 66,372
     - -101.3, -6,085.9
     - -21.8, -860.6
   * - Six SLVT HB2xp67, SLVT port buffers
     - 65,914
     - -85.6, -5,084.3
     - -21.8, -330.5
   * - Up to eight, as each output's slacks allow
     - 65,261
     - -75.7, -1,152.2
     - -21.8, -818.2
   * - The same, scan inputs split from the head registers (this run)
     - 65,695
     - -48.2, -238.0
     - -21.8, -918.0

From the third row on, the worst hold at FF is a descriptor input into the sequencer's offset
store, which hold repair leaves at -21.8 ps. The setup misses are east outputs whose head register
stands far from its pin: in the worst, the register drives 11 fF and a placement buffer 18 fF
before the chain, 230 ps at SS.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with 25 checks passed. clocks and electrical failed only because
their pending rows from the second run no longer matched a failure, and those rows are removed.
slack stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - second-pass
     - third-pass
   * - Setup WNS at SS (``func``)
     - -37.0 ps (33 endpoints), outputs -36.3 ps (26)
     - outputs -35.8 ps (18 of 495), inputs -17.1 ps (descriptor data into the descriptor head and
       the format check)
   * - Worst from the east readies at SS
     - +12.3 ps, with the late clock
     - met
   * - Hold WNS at SS, TT, FF
     - -52.2, -47.7, -48.3 ps (east readies)
     - -0.01 ps at SS (one write queue entry), -1.4 ps at FF (``dsc_valid`` into ``dsc_ready``)
   * - East outputs missing hold
     - 0 at SS, 12 at TT, 110 at FF of 492 (worst -20.6 ps)
     - 0 at SS, 49 at TT, 140 at FF of 492 (worst -14.3 and -23.8 ps)
   * - Port register skew
     - 126.1 ps at SS
     - 45.9 ps, within 50 ps
   * - ``clk`` skew and insertion (sign-off)
     - not within its limit
     - 65.1 ps, 303.4 ps mean at SS; clock pin slew 34.9 ps
   * - Slew misses
     - 46 at SS
     - 0
   * - ``chain_pos`` to ``east_chain_pos``, 300 ps bound
     - met
     - 7.4 ps over in ``func``, 19.6 ps in ``shift`` (10 fF load)
   * - Power at TT (workload)
     - 73.05 mW
     - 72.36 mW, 42.2 mW of it in the SRAM views
   * - Static drop (sign-off)
     - 0.98% VDD, 0.87% VSS
     - 0.97% VDD, 0.96% VSS
   * - Cells, cell area, utilization routed
     - 63,529, 9,517 um2, 63.7%
     - 66,315, 9,534 um2, 63.8%
   * - Synthesized cells, coverage, mutants
     - 55,588; 100% and 99.4%; pass
     - 55,906; 100% and 99.4%; pass (96.7% killed, 90% of the control ones)

The east readies, the port skew and the slew misses are closed. What remains at the east edge is
the output window. The 18 setup misses are outputs whose head register stands far from its pin,
and the hold misses at FF are outputs whose chain is as long as their setup allows. Sign-off's
worst hold at FF (-23.8 ps) is within 1 ps of the flow's last figure (-23.5 ps).

Own checks
----------

``make checks`` on the same database, parasitics extracted.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Bound
   * - ``clk`` insertion, skew
     - 278.4 to 356.7 ps, 78.3 ps
     - 183.7 to 254.0 ps, 70.2 ps
     - 350 ps, 80 ps
   * - ``cfg_clk`` insertion, skew
     - 153.7 to 176.5 ps, 22.8 ps
     - 103.0 to 117.1 ps, 14.1 ps
     - 350 ps, 80 ps
   * - Forward delay ``clk`` to ``east_clk``
     - 158.6 ps
     - 112.1 ps
     - 160 ps, 125 ps
   * - Abutted pair: ready setup, forward hold
     - +142.4 ps, +125.1 ps
     - +455.5 ps, +37.6 ps
     - 0
   * - Drop by layer group, VDD and VSS
     - 2.83% and 2.69%; rails alone 1.29% and 0.72%
     -
     - 2%; rails 0.25%

Without the late clock, the insertion is 356.7 ps at its latest (the window read registers of list
0), 6.7 ps over the limit at SS, and the skew of 78.3 ps is within it. The forward delay grew from
143.0 to 158.6 ps at SS and sits 1.4 ps inside the constraints' bound. The pair check times the
copy's west readies into the abutted copy's east readies with 142.4 ps to spare at SS, so the new
ready budget holds on the views. Its forward hold at FF is +37.6 ps: the abutted copy's own input
paths add to the east outputs' delay, so the pair holds although the block's output budget misses
by 23.8 ps.

The drop check now solves each layer group with the others made ideal, instead of taking
differences. Its total on this layout is 2.4 to 3 times sign-off's own drop at every instance (the
worst, at the west edge, 19.8 mV against 4.6 mV). The cause is not found. On the second run's
layout, feed points of 0.1, 1.6 and 10 um gave 2.33%, 2.29% and 2.01% on VDD, and on this one a
zero source resistance left it at 2.83%.

Scan shift passed through all nine chains, the four-state reset run passed, the SLVT share is
6.25%, the outline is exact with 56.02% at the floorplan and 63.79% routed, and every port is on its
edge with the east pins on their west twins' tracks.

Each own check with a bad input (``make checks-faults``: a broken chain, a limit one unit under the
measured figure, a swapped Vt, a taller die, a smaller floorplan, a moved east pin, east outputs
300 ps early in the pair's view, and a missing view) failed on it as it must, the drop check by
layer group with its new method included.

Trials after this run
---------------------

Three more changes were tried on a copy of this run's global placement, through the tree and its
repair. They are not in the repository.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS at FF (ps)
   * - Head registers and the cells after them moved beside their pins before legalization
     - 67,002
     - -78.2, -1,695.0
     - -18.6, -530.8
   * - The same, hold repair leaving the east outputs to their chains
     - 66,847
     - -78.9, -712.7
     - 0.0, 0.0
   * - The same, chain cells that hold can spare taken out where setup misses
     - 66,813
     - -11.0, -141.5
     - -29.4 (before the repair after global routing)

Moved to the pins, the head registers no longer drive long wires, but the chains spread in
legalization, and their wire then cost the setup that the last trial takes back. The last row was
made by a separate session on the second row's database, since the same step inside the stage
stopped OpenROAD without a message. Global routing of that trial did not converge: 1,247 cells and
their chains along the east edge left overflow after 48 of 100 extra iterations, and it was
stopped.
