ECO trial on the third routed run
=================================

The timing ECO (``flow/eco_route.tcl``, ``make eco_route``) was tried on the third routed run's filled
database, linked into its own build folder, at four threads. No attempt finished. The repair
worked, but in both attempts that reached the detailed router, its memory passed our limit of
17.9 GB a few minutes after pin access, and we stopped it.

Commands
--------

.. code-block:: sh

   ln -s /var/cache/smvd-build/pass3/filled.odb build/eco-trial/filled.odb
   /usr/bin/time -v make eco_route OUT=build/eco-trial THREADS=4

The eco stamp no longer depends on ``filled.odb`` when that file has no fill stamp beside it, so
that make does not rebuild a linked database from synthesis on. A watchdog polled the process's
resident memory every 10 s and stopped it above 17,920,000 kB. Memory figures here are in GB of
10^6 kB.

The script extracts the database with the kit's rules and reads the SPEF for SS and FF, removes
the fillers, and starts incremental global routing. Nets that the repair changes are estimated
from placement while all others keep their extracted parasitics. Setup is repaired with the east
hold chains kept, then hold, both with the flow's margins. Only new and resized cells are
legalized. Nets whose pins changed or moved lose their wires, global routing ends, and the router
then runs on those nets.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Ended
     - Cause and fix
   * - 1, 2
     - in the setup repair, after 6 to 7 minutes
     - The log stops mid-line. A copy with markers on stderr showed ``Signal 11 received`` in
       ``rsz::Resizer::estimateSlewsAfterBufferRemoval`` under ``UnbufferMove``. Buffer removal
       is now skipped, which also keeps routed nets from merging. Estimates from the global routes
       had failed before that with ``RSZ-0074 ... found route to 1 pins, expected 2``, because the
       routes rebuilt from the stored guides miss some pins, so the changed nets are estimated from
       placement.
   * - 3
     - stopped in detailed routing at 18.0 GB, 29 minutes after the start
     - Pin access took 16:07 (``cpu time = 01:04:24``, 4.3 GB). The router read 481,468 guides,
       every net's, and memory rose from 4.4 to 17.8 GB in 6.5 minutes.
   * - 4
     - stopped in detailed routing at 18.1 GB, 27:25 after the start
     - Only the changed nets kept their guides (4,220 guides), with the others' kept in Tcl for a
       rerun after ``DRT-1231``. Pin access took 15:13 (5.0 GB), and memory again rose at about
       2 GB a minute, from 5.1 to 18.1 GB in 5.5 minutes.

The log is buffered, so it does not show where the router was when it was stopped. A fifth run
therefore routed the checkpoint that attempt 4 wrote after global routing (``eco_global_route.odb``)
with ``detailed_route`` alone, 517 nets with guides (4,306 guides), with ``MALLOC_ARENA_MAX=2`` and
its output on the console. Pin access took 38:47, on a busier machine. Track assignment ended at
2.1 GB, and then the first iteration went through the whole die:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:49, memory = 11070.02 (MB).

We stopped it at 12.6 GB with the machine down to 10 GB free. So the router's first iteration
visits every part of the die whatever the number of nets to route, and its memory grows as in the
third run's full route (9.1 GB at 10% there, at eight threads), so a limit on the arenas does not
hold it back either.

Figures
-------

Attempts 3 and 4 ran after the constraints changed (forward-delay bounds of 120 and
85 ps in place of 160 and 125 ps). With the lower fast bound the east outputs no longer miss hold at
FF, so the figures before the ECO differ. After the repair, only the repair's own view is
available, with placement estimates on the changed nets. No attempt reached the routed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 160 and 125 ps bounds (attempt 2)
     - After repair (attempt 2)
     - Before, 120 and 85 ps bounds (attempt 4)
     - After repair (attempt 4)
   * - Setup WNS, TNS at SS
     - -35.6, -243.8 ps
     - +5.2, 0.0 ps
     - -35.6, -243.8 ps
     - +5.2, 0.0 ps
   * - Setup at FF
     - met
     - met
     - met
     - met
   * - Hold WNS, TNS at SS
     - -0.1, -0.1 ps
     - not reported
     - -0.1, -0.1 ps
     - met with 8 ps margin
   * - Hold WNS, TNS at FF
     - -23.5, -1223.4 ps
     - -23.5, -1220.6 ps
     - -1.7, -3.4 ps (``dsc_ready``, write queue entry ``q[6]``)
     - met with 8 ps margin
   * - Slew, capacitance, fanout misses
     - 0
     - not reported
     - 0
     - not reported

Setup repair resized 35 cells (2 up and 33 to a faster Vt) and inserted nothing. In attempt 2, hold
repair inserted 204 delay cells but left the east outputs at -23.5 ps at FF (``RSZ-0064``). We take
it that the 25 ps of setup that hold repair must leave stopped it there. In attempt 4 it inserted
203 and ended at +8.0 ps. The script counted 221 cells added, 33 resized and 516 nets to route
again. It also counted the removed fillers as removed cells, which is fixed since. Legalization
moved cells by 128.4 um in total and 5.1 um at most.

Threshold voltage ECO
---------------------

Since the router could not be held to a few nets, the ECO in the chain (``flow/eco.tcl``,
``make eco``) now changes cells only within their footprint. The kit's LVT, RVT and SLVT versions
of a cell share outline and pins, so a swap moves no wire. Setup takes faster versions on the
failing paths (``repair_timing -sequence vt_swap``), hold takes slower versions on the data path
where 25 ps of setup remain, and the fillers are placed again to match their neighbours. The
global router's incremental mode must be open around the swaps: without it, the first swap stopped
OpenROAD in the router's database callback::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

On the third-pass database with the 120 and 85 ps bounds, at four threads, it ran in about eight
minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -35.574 |    -1025.3 |     -243.8 |     32 | east_org_data[118]
    final |       0 |      33 |        0 |      0 |     0 |    +0.0% |    5.188 |     -775.3 |        0.0 |      0 | east_org_data[30]
    eco: 0 cells made slower for hold, 2 hold endpoints left negative
    eco: 33 cells changed threshold voltage

Setup at SS went from -35.6 ps (TNS -243.8 ps) to met, with no cell added and no wire moved. The
two hold misses at FF stay (-1.7 ps at ``dsc_ready`` and -1.6 ps at a write queue entry): every
slower version on those paths would take setup below the 25 ps margin. The result was not taken
through sign-off.

Open
----

- The router's memory on this block. No detailed route in the ECO has stayed below 17.9 GB at four
  threads, so the ECO has given no routed database, router violation count or overflow figure.
  Routing the changed nets in a session that holds only them, with the other nets' wires as
  fixed shapes, is the next thing to try.
- The overflow check rests on global routing's refusal of congestion, which was not seen to act in
  incremental mode. The incremental global route printed nothing in attempts 3 and 4.
- The rerun after ``DRT-1231``, with guides put back, has not run.
- The flow has no TT corner, so TT hold is not shown here.

Found later
-----------

The threshold voltage ECO of this record had three faults, found on run fifth-pass
(fifth-pass.rst). Its hold loop took RVT cells to LVT, which is faster, and its slack bound was in
seconds, so it walked one endpoint; the "every slower version" above was therefore never tried.
Its database also had no fillers, and the nets of its swapped cells lost their wires when the
router's incremental mode was closed. The figures above are the flow's, from the session before
it wrote the database.
