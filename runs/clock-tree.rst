Clock tree
==========

Seven trees were built on the placement of 789f33b (56,663 cells, setup WNS -76.2 ps at SS once the
east ready inputs carried the forward-delay bound of 160 ps) to choose the tree of ``flow/cts.tcl``.
Figures are from ``report_clock_tree`` in ``flow/report.tcl`` (placement parasitics, clock wires at
the M5 estimate, timing derates applied), over the 9,978 flip-flop and SRAM clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS (min, mean, max)
     - Skew at SS
     - Skew at FF
     - Largest clock slew
   * - Stock tree below a three-buffer trunk, own delay buffers up to the latest group (851 + 82)
     - 397, 507, 569 ps
     - 172.1 ps
     - 150.6 ps
     - 277.9 ps
   * - The same, balanced by the tree builder (``-balance_levels``) instead
     - 359, 423, 564 ps
     - 205.6 ps
     - 188.2 ps
     - 282.4 ps
   * - Gates copied to groups of 16, all copies moved up onto their leaf buffers' inputs, 90th percentile
     - 315, 407, 551 ps
     - 235.8 ps
     - 249.1 ps
     - 77.8 ps
   * - The same, 75th percentile
     - 315, 393, 553 ps
     - 238.1 ps
     - 251.0 ps
     - 77.8 ps
   * - Gates copied, copies moved up while a net drives at most 12 pins (77 moved), 75th percentile
     - 316, 362, 451 ps
     - 135.4 ps
     - 132.7 ps
     - 77.7 ps
   * - Gates copied, none moved, 75th percentile (chosen)
     - 315, 352, 451 ps
     - 135.9 ps
     - 133.1 ps
     - 77.9 ps
   * - The chosen tree after repair (``flow/cts_repair.tcl``)
     - 276, 302, 350 ps
     - 73.7 ps
     - 62.0 ps
     - 76.8 ps

What the runs showed:

- The RTL has 59 clock gates, most of them in front of 128- to 160-bit registers spread over tens
  of microns. The tree builder gave each gate a subtree of two levels and delayed every free branch
  to match, with three delay buffers on the path to a typical flip-flop. Copying each gate into
  groups of at most 16 flip-flops (497 copies) put gated flip-flops one stage behind the free ones
  instead of three.
- Moving every copy onto its leaf buffer's input put 40 pins and 94 fF on one fourth-level buffer
  (143 ps of slew); the tree builder's own balancing left a leaf with 270 ps of clock slew. Both
  were dropped.
- Delaying every group to the latest one raised the whole tree to the slowest outlier. The own
  balancing now delays groups to the 75th percentile of the group means (298 ps) and leaves the
  later ones.
- The trunk was cut from three buffers to two (a repeater beside the pin and the root at the die
  centre), which saved about 25 ps.

The own checks read clock wires at the platform's estimate (51 ohm per micron), which is slower
than the M5 estimate of the tree stage (19 ohm per micron). On the repaired tree they give 284 to
422 ps of insertion and 137.5 ps of skew at SS, and 139 ps of forward delay at FF, all over their
bounds. Which estimate is nearer is for the routed run to show. The same checks had read clock
paths without any wire delay until 62b136f, because the placement estimate leaves out the nets of
ideal clocks; the clock-tree trial's figures in ``cts-trial.rst`` came from the flow's reports and
are not affected.
