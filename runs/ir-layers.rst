Drop check by layer group
=========================

The own drop check (``make check-ir-layers``, ``checks/ir_layers.tcl``) solves the macro's grid
once with every layer at the kit's resistance and then once per layer group (M9 to M7, M6 to M4,
rails) with the other groups ideal. On the third-pass layout it read 2.83% on VDD and 2.69% on VSS,
while sign-off's static drop on the same layout and power is 0.97% and 0.96%. Compared instance by
instance, the check read 1.95 to 8.1 times sign-off's drop, 2.73 times at the median, and even in
the rows within 6 um of the north feed points it read 2.27 mV on average against 0.60 mV.

Cause
-----

The per-square and per-cut resistances in the database are the kit's (M1 1.268 ohm per square,
V1 17.2 ohm per cut), equal to the ones that sign-off uses except on M8 and M9. The supply was
0.7 V. The current was wrong. The check read the TT Liberty, the constraints and the extracted
parasitics to have a vectorless fallback, and once a Liberty is read the solver adds the timer's
own power of every instance to the power that ``set_pdnsim_inst_power`` sets. The report's
``Total power`` line shows only the power that was set (72.4 mW), so the sum did not show. With the
timer's default activity the routed run draws 124.3 mW at TT::

    Combinational          4.13e-02   4.08e-02   2.25e-05   8.21e-02  66.0%
    Macro                  1.36e-02   0.00e+00   6.44e-04   1.42e-02  11.4%
    Total                  7.62e-02   4.73e-02   7.52e-04   1.24e-01 100.0%

The solver therefore drew (72.4 + 124.3) / 72.4 = 2.72 times sign-off's current, spread by the
timer's activity rather than the workload's, which matches the median ratio. The M9 to M7 figure,
which is flat over the die while the groups below are ideal, scales with the total current alone,
and 0.385% x 72.4 / 196.7 = 0.142% is what the fixed check reads (0.141%).

Hand case
---------

We built a database with one BUFx2_ASAP7_75t_R under an M1 rail of 0.018 um by 11 um, gave the
buffer 70 uW and fed the rail with a 0.1 um source at x = 10.9 um, as the check feeds its straps.
By hand, I = 70 uW / 0.7 V = 100 uA and R = 1.268 x 9.85 um / 0.018 um = 694 ohm from the pin to
the source, so the drop is 69.4 mV.

.. list-table::
   :header-rows: 1

   * - Case
     - Current
     - Drop
   * - By hand
     - 100 uA
     - 69.4 mV
   * - Supply set, no Liberty read
     - 100 uA
     - 69.3 mV
   * - TT Liberty read, 70 uW set
     - 171 uA
     - 118.8 mV
   * - TT Liberty read, 10 uW set
     - 85.7 uA
     - 59.4 mV
   * - TT Liberty read, 0 set
     - 71.4 uA
     - 49.5 mV

The timer gives the buffer 50.0 uW, and (70 + 50) / 0.7 = 171 uA, so the two powers add. In the
same session, doubling the M1 resistance doubled the drop (138.7 mV), 1e-6 ohm per square made it
0.05 uV, and restoring it gave 69.3 mV again, so ``setResistance`` takes effect at every solve. A
second case put a V1 array between a short M1 rail and an M2 strap 0.9 um wide. One cut gave
4.46 mV (by hand 18.7 + 17.2 + 8.8 ohm at 100 uA, 4.47 mV) and four cuts 3.17 mV. The difference,
1.29 mV, is 100 uA through 17.2 x 3/4 ohm, so via resistance is per cut with the cuts in parallel.
On these cases the check's resistances, vias, feed point and supply agree with the hand figures,
and only its current was wrong.

Fix
---

With a sign-off power file, the check now sets that power on every instance (the SRAMs with the
specification's 6 mW and 4 mW added) on a database with no Liberty read, and gives the solver the
supply of both nets. It fails when an instance of the layout has no line in the file. The
vectorless estimate still reads the Liberty, and sets only the SRAMs' added power, which the solver
adds to the timer's. ``make fault-ir-layers`` keeps the budget fault and adds a power file with
every instance at three times its sign-off power (``checks/faults/tripled_power.tcl``), on which the
total must fail.

Results
-------

``make check-ir-layers`` on the third-pass database (``pass3/final.odb``) with sign-off's workload
power::

    ir_layers: 72.36 mW on 340778 instances from /var/cache/smvd-build/signoff/smvd/power/instances.tsv, SRAM additions included
    CHECK ir_upper_VDD 0.141 1.000 PASS
    CHECK ir_middle_VDD 0.037 0.750 PASS
    CHECK ir_rails_VDD 0.300 0.250 FAIL
    CHECK ir_sram_VDD 0.757 1.750 PASS
    CHECK ir_total_VDD 0.942 2.000 PASS

.. list-table:: Worst drop, % of 0.7 V (VDD / VSS)
   :header-rows: 1

   * - Group
     - Budget
     - Before
     - After
   * - M9 to M7
     - 1.00
     - 0.385 / 0.393
     - 0.141 / 0.145
   * - M6 to M4
     - 0.75
     - 0.260 / 0.228
     - 0.037 / 0.040
   * - Rails
     - 0.25
     - 1.286 / 0.724
     - 0.300 / 0.350
   * - SRAM pins
     - 1.75
     - 1.695 / 1.711
     - 0.757 / 0.745
   * - Total
     - 2.00
     - 2.826 / 2.694
     - 0.942 / 0.943
   * - Sign-off total
     -
     - 0.97 / 0.96
     - 0.97 / 0.96

Instance by instance the check now reads 0.95 to 1.46 times sign-off's drop, 0.98 at the median.
The worst VDD node is the same filler (FILLER_214_1305 at 71.33, 58.86 um), 6.59 mV against
6.77 mV, and the worst VSS node the same clock buffer, 6.60 mV against 6.75 mV. The rest of the
difference is the database's M8 and M9 resistance (0.336 and 0.356 ohm per square from
``flow/load.tcl``, against 0.401 at sign-off) and the smaller feed points, which the check keeps.

The vectorless branch, run on the same database without a power file, draws the timer's
124.3 mW and the SRAMs' added 28 mW, and reads 2.41% on VDD and 2.30% on VSS (M9 to M7 0.298%,
which is 0.385% x 152.3 / 196.7). Its report line gives 138 mW, the timer's power with the SRAMs'
set power in place of their own, so that line cannot be used to check the current either.
With the tripled power file the check fails as it must::

    ir_layers: 161.09 mW on 340778 instances from /var/cache/smvd-build/h_ir/faults/tripled_power.tsv, SRAM additions included
    CHECK ir_total_VDD 2.262 2.000 FAIL
    CHECK ir_total_VSS 2.421 2.000 FAIL

and with the M9 to M7 budget one unit under its figure it fails with ``CHECK ir_upper_VDD 0.141
0.140 FAIL``.

The rails alone still miss their 0.25% on both nets. Their worst nodes are clock buffers
(``clkbuf_leaf_122_clk_trunk_net4869``, 2.10 mV on VDD, and ``clkbuf_4_3_0_clk_trunk_net4869_regs``,
2.45 mV on VSS), so the check fails on this layout for the rails and for no other group.

Not checked
-----------

The group figures do not add up to the total (on VDD 0.48% against 0.94%, and 1.13 mV against
2.99 mV on average). We expect that the ideal groups let the current spread beneath or above the group
being solved, so that each group reads less than its share of the total, but this was not tested,
and the split was left as the plan defines it. The check was run only at TT and only on the
third-pass layout. The tripled power file fails by 0.26 points here and would likely pass on a
layout whose total drop is under about 0.83%.
