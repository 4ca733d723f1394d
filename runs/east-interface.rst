East interface trial
====================

After the clock tree, the two worst families of paths were on the east edge, and both come from
the abutted copy being clocked later by the forward delay:

- Setup at SS, about -75 ps, from ``east_win_ready`` and ``east_org_ready`` (710 ps of input delay:
  550 ps plus the 160 ps forward bound) into the east buffers' read pointers and into the
  descriptor order counts. The synthesized path was nine cells deep, and the placer pulled its
  shared gates to x = 120 um, half way across the die, because each ready also fed the descriptor
  buffer's counts.
- Hold at FF on the east data outputs, which must hold 155 ps past the mean clock. Each output bit
  is a three-way select by the read pointer, whose setup path at SS left about 25 ps of the 550 ps
  output budget, so hold repair could not add delay behind the select.

An RTL change was tried on a copy of 81cfd22 and taken through placement, the clock tree and
repair. It is not part of the repository: the descriptor ready and the east output hold stayed
open, and the design is to be reworked as a whole.

The change:

- The descriptor buffer's order counts shift on a registered copy of each east transfer, so every
  east ready reaches only its own buffer's pointers, level and valid. A descriptor then leaves at
  most one cycle later; with window beats accepted every cycle the descriptor bus falls from three
  beats in four cycles to three in five.
- Each east buffer keeps one copy of the read pointer for every 16 output bits (9, 11 and 5 copies
  on the window, original and descriptor buses), so that the select path after the flip-flops is
  short.

The bench, coverage (100% of lines, 99.3% of branches) and mutants (29 of 30, 17 of 20) passed on
the changed RTL with a stricter descriptor-order check, and so did the pair bench and the four-state
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 81cfd22
     - With the change
   * - Placed cells
     - 56,663
     - 56,749
   * - Placed setup WNS, TNS at SS
     - -76.2, -1467.7 ps
     - -49.5, -362.3 ps
   * - Worst slack from ``east_win_ready``, ``east_org_ready``, ``east_dsc_ready`` (placed)
     - -76.2, -74.8, -26.5 ps
     - +1.8, +3.3, -49.5 ps
   * - Setup WNS, TNS at SS after tree repair
     - -75.1, -3357 ps
     - -110.6, -11103 ps
   * - Hold WNS, TNS at FF after tree repair
     - -49.8, -13947 ps
     - -91.7, -27668 ps

The window and original readies closed at placement. The descriptor ready got worse: its buffer's
control sits at x = 138 um, pulled west by the pushes and levels, and the pop is four gates deep.
After the tree the figures were dominated by a poorer tree in that run (104 ps of skew, one clock
pin with 317 ps of slew), and the east outputs still missed hold (373 of 375 outputs, worst
-94.3 ps): hold repair left some data branches without delay and put a delay cell in front of one
long wire.

The same run showed that the flow picked the reference register of the port budgets when the
SDC was read, before the clock wires had parasitics. That register then lay 77 ps after the mean
clock at SS, which took 77 ps from every east ready path in the flow's own figures. Sign-off reads
the SDC after extraction and is not affected.

Open from this trial: a region for the east buffers' control beside the east edge, a hold repair
that delays the east outputs behind the select, and the SDC read again once a stage's parasitics
are in place.
