Runs
====

Each row is one run of the flow that decided something. Timing is at SS in ``func`` (setup) and
FF (hold), with scan flip-flops, clock gates, 5% derates (10% on the SRAMs, whose views are typical
only) and 30 ps of setup uncertainty. Before the clock tree, clocks are ideal and the figures use
placement parasitics, so they are estimates. Overflow and DRC figures need routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial-placement
     - 41eeca7
     - placement
     - -64.4
     - -242.4
     - -83.4 (not repaired)
     - not run
     - not run
     - 55,523
     - 7,352 (synthesis)
     - ``trial-placement.rst``
   * - east-buffers
     - 723bd10
     - placement
     - -103.8
     - -1144.9
     - -82.2 (not repaired)
     - not run
     - not run
     - 56,876
     - 7,549 (synthesis)
     - ``east-buffers.rst``
   * - east-read-pointer
     - fa5db25
     - placement
     - -31.1
     - -212.4
     - -71.2 (not repaired)
     - not run
     - not run
     - 56,665
     - 7,540 (synthesis)
     - ``east-read-pointer.rst``
   * - power-grid
     - 6d93d37
     - power grid on the placement of fa5db25
     - not rerun
     - not rerun
     - not rerun
     - none at global route
     - not run
     - 56,665
     - 7,540 (synthesis)
     - ``power-grid.rst``
   * - cts-trial
     - 41eeca7 (placement), flow at the time of the record
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 73,419 with taps
     - not recorded
     - ``cts-trial.rst``
