East buffers read in place
==========================

The three-deep east buffers (run east-buffers) left twelve gates of pop, shift and count logic
behind ``east_dsc_ready``, worst -103.8 ps. The buffers now write each beat in place and move a
read pointer, and the descriptor buffer keeps its ahead counts as thermometer codes, so an east
transfer is only a late select a few gates before its registers (commit fa5db25). Synthesized
alone, the east copy had +160 ps from the east readies.

Placed at SS the worst slack is -31.1 ps, inside the -50 ps target of the trial. The worst paths
still start at the east readies, and most of what is left is the wire from the east edge to the
descriptor buffer, which sits between the window and original buffers that it counts::

    u_east_copy.u_dsc_buffer.out_valid/D            -31.10 (VIOLATED)
    u_east_copy.u_org_buffer.read_select[1]/D       -27.01 (VIOLATED)
    u_east_copy.u_org_buffer.read_select[2]/D       -26.90 (VIOLATED)
    u_east_copy.u_win_buffer.read_select[2]/D       -24.54 (VIOLATED)
    u_east_copy.u_win_buffer.read_select[1]/D       -24.52 (VIOLATED)

    650.0  650.0 v input external delay
      5.2  655.2 v east_win_ready (in)
     23.0  678.2 v input3635/Y (BUFx12f_ASAP7_75t_L)
     ...
     85.8  821.3 v place2778/Y (BUFx6f_ASAP7_75t_L)
     ...
     45.5  976.8 v _93071_/Y (OA211x2_ASAP7_75t_L)

The input delay of these ports is 550 ps plus a 100 ps bound on the forward delay. The forward
delay is measured only once the clock tree exists, and an estimate on a trial tree read 199 ps at
SS, so the bound itself is open (see the pending list).

Lanes
-----

Both lane counts were synthesized from this RTL. L = 4 gives 55,635 cells, 5,635 above the planned
50,000, and L = 2 gives 44,054, 5,946 below, so L stays at 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - east-buffers
     - east-read-pointer
   * - Cells at synthesis (L = 4)
     - 55,895
     - 55,635
   * - Cells at synthesis (L = 2)
     - not run
     - 44,054
   * - Scan flip-flops
     - not recorded
     - 10,109 (736.9 um2 added by the swap)
   * - Die (um)
     - 232.2 by 116.1
     - 232.2 by 116.1
   * - Starting utilization
     - 56.17%
     - 56.12%
   * - Placed cells
     - 56,876
     - 56,665, no SLVT
   * - Setup WNS and TNS at SS
     - -103.8, -1144.9 ps
     - -31.1, -212.4 ps
   * - Hold WNS at FF, before hold repair
     - -82.2 ps
     - -71.2 ps
   * - Slew violations
     - 3
     - 0
   * - Chains
     - 8 x 1,244 and 136
     - 8 x 1,246 or 1,247 and 136

The floorplan check (``make check-floorplan``) passes on this placement. Hold, the clock tree and
routing were not run on it.
