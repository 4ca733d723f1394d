Clock tree trial
================

The clock-tree stage (``flow/cts.tcl``) was tried on the trial placement of 41eeca7 (73,419 cells
with taps, an older netlist than the current one) to learn the tree before the final placement. The
script builds a trunk from the west ``clk`` pin to the die centre, the tree below it with SLVT
buffers and M5 wire, hangs the SRAM clock pins on the register tree, balances gated and free
branches with delay buffers, and drives ``east_clk`` and ``east_cfg_clk`` through their own buffer
chains along the channels. Figures from placement parasitics at SS and FF, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - ``clk`` insertion (min, mean, max)
     - 376, 441, 509 ps
     - 262, 310, 379 ps
     - at most 350 ps
   * - ``clk`` skew
     - 133.5 ps
     - 117.2 ps
     - at most 80 ps
   * - ``cfg_clk`` insertion (min, max) and skew
     - 248, 298 ps; 50.1 ps
     - 170, 229 ps; 58.7 ps
     - 350 ps; 80 ps
   * - Forward delay ``clk`` to ``east_clk``
     - 214.5 ps
     - 163.4 ps
     - 60 to 100 ps in the plan
   * - Clock slew at registers
     - 77.2 ps
     -
     - 60 ps at TT

The ``clk`` tree misses both bounds, and the forward delay is twice the plan's figure, so the east
ready budgets of the SDC (550 ps plus 100 ps) are optimistic by about 115 ps at SS. The trunk and
forward chains cross 232 um of die. Starting the tree at the
sink centre of each half could shorten the trunk, and the forward path needs fewer, larger buffers on M7. Global routing of
this tree was started and had not finished when the record was written. Detailed routing, the GDS
and a complete sign-off run were not reached.
