East interface
==============

The first routed run (first-pass) missed setup at SS by 77 ps and hold on 367 of 501 east outputs
by up to 120 ps. Both came from the east buffers. Each east output bit was a three-way select by
the read pointer after the flip-flops, whose setup path left no room for the 155 ps that the
outputs must hold past the mean clock, and each east ready fed logic that the placer had pulled
to the middle of the die.

An earlier trial copied the read pointer for every 16 output bits and registered the window and
original east transfers. It closed the window and original readies at placement, but not the
descriptor ready or the hold, so the buffers were reworked as a whole. Each step below was judged
on the same floorplan at placement (ideal clocks) or after the tree and its repair.

Head register
-------------

The head beat of each buffer now sits in a register that drives the pins directly, with two
entries behind it. The first version selected the head's next value with the east ready in front
of every data bit. Synthesis built that as a 139 to 167 bit buffer tree behind the ready and two
gates in front of each flip-flop, and 351 head registers missed setup from the readies.

The ready now reaches the head data only through the enable of the head's clock gate, which the
clock tree copies once for every 16 flip-flops. The control registers still missed, because
synthesis put the ready six gates deep, so the next state with and without an east transfer is
kept as nets and the ready stays the last select. The remaining loss was wire: the level, pointers
and valid sat at x = 104 to 130 um, pulled west by the pushes, the west readies and the
descriptor counts. The stitch stage now moves every cell between an east ready and its first
register beside the ready pin before legalization.

.. list-table:: Placed, SS, ideal clocks
   :header-rows: 1

   * - Step
     - Setup WNS, TNS
     - Worst from ``east_win_ready``, ``east_org_ready``, ``east_dsc_ready``
   * - Three-way select (81cfd22)
     - -76.2, -1467.7 ps
     - -76.2, -74.8, -26.5 ps
   * - Head register, ready selecting the data
     - -36.9, -9178.0 ps
     - readies to 351 head registers
   * - Ready on the head clock gate only
     - -37.0, -249.8 ps
     - the descriptor ready six gates deep
   * - Next state kept as nets
     - -21.8, -181.3 ps
     - +4.8, -17.2, -21.8 ps
   * - Ready logic beside its pins
     - -3.2, -4.2 ps
     - met

Late clock for the east buffers
-------------------------------

After the tree and its repair, the ready paths into the head clock gates missed setup by 61 ps,
since the gate's enable needs about 60 ps of setup at SS and the gate is clocked ahead of its
flip-flops. Hold repair put 86 buffers in, mostly in front of the east outputs, and 333 outputs
still missed hold at FF, by up to 54 ps. The delay cells that hold needed there at FF took about
twice that at SS, and some drove long wires, which broke setup on seven outputs.

The clock tree stage now puts five delay buffers (about 110 ps) in front of the clock pins of the
registers that the readies reach and of the head clock gates. Both problems move to paths that
start early in the cycle and have the room.

.. list-table:: After the tree and its repair, same placement
   :header-rows: 1

   * - Figure
     - Balanced tree
     - East buffers 110 ps late
   * - Setup WNS, TNS at SS
     - -64.3, -1780.8 ps
     - -10.8, -68.4 ps
   * - Hold WNS, TNS at FF
     - -53.5, -6331.4 ps
     - -58.1, -845.5 ps
   * - East outputs missing setup, hold
     - 7, 333
     - 8, 25
   * - Worst from the three east readies
     - +9.7, -61.0, -60.9 ps
     - +15.2, +7.5, +3.7 ps
   * - Cells
     - 61,869
     - 63,186

The worst hold after this repair is now from ``east_win_ready`` into ``out_valid``, whose clock is
late, and is left to the repair after global routing. The tree and its repair of the second column
ran at four threads in a trial folder and were taken over as the clock tree and repair stages of
run second-pass.

The bench, the pair bench, the four-state run, coverage (100% of lines, 99.4% of branches) and
mutants passed on the reworked RTL.
