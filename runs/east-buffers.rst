East buffers three deep
=======================

The trial placement missed the -50 ps target by 14 ps, and every failing path started at an east
ready input. Those inputs get 650 ps of input delay, and the west ready registers counted the east
transfer of the same edge, so the path crossed the whole die. The east buffers were made three
entries deep, and each west ready now counts only the held beats and the west push (commit
723bd10). The outline was also changed to round its width up to the chip pitch and to take up the
rounding in the core margin, which moved the starting utilization from 57.29% to 56.17%.

The west readies left the critical list, as intended, but the descriptor buffer's own logic behind
``east_dsc_ready`` is now twelve gates deep, and the worst slack fell to -103.8 ps::

    u_east_copy.u_dsc_buffer.out_valid/D                  -103.80 (VIOLATED)
    u_east_copy.u_dsc_buffer.u_second_gate.u_icg/ENA       -85.98 (VIOLATED)
    u_east_copy.u_dsc_buffer.first_original[0]/D           -81.36 (VIOLATED)
    u_east_copy.u_dsc_buffer.first_original[1]/D           -81.25 (VIOLATED)
    u_east_copy.u_dsc_buffer.second_window[0]/D            -75.43 (VIOLATED)

The path spends 80 ps in the input buffer and the wire to the buffer's registers, and about 230 ps
in the pop, shift and count logic of the three entries. Only 290 ps are left after the input delay
and setup, so the pop has to arrive as a late select on values that are ready at the clock edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-placement
     - east-buffers
   * - Cells at synthesis
     - 54,561
     - 55,895
   * - Die (um)
     - 226.8 by 113.4
     - 232.2 by 116.1
   * - Starting and placed utilization
     - 57.29%, 61.1%
     - 56.17%, 60.4%
   * - Setup WNS and TNS at SS
     - -64.4, -242.4 ps
     - -103.8, -1144.9 ps
   * - Chains
     - 8 x 1,196 or 1,197 and 136
     - 8 x 1,244 and 136

The floorplan check passes on this placement. Hold, the clock tree and routing were not run.
