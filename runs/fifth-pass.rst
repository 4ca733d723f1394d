Fifth routed run
================

This run takes the fourth run's placement (RTL 4e8bc98, flow 364b9fb up to placement) through the
tree, routing and the ECO with the flow of 29c18df, at eight threads throughout.

.. image:: layout.png
   :width: 600

Changes
-------

The fourth run's detailed route stalled at 42 Rect Only violations on M4 and M5. Those were the
forward and trunk nets at twice the width. The default via VIA56 reaches 27 nm along M5 from its
centre, while a 48 nm wide wire ends 24 nm past that centre, so where the two met the shape was a
T. Twice the width is also an even multiple of the least width, which the deck bars on M4 to M7
(rules M6.W.3 and M7.W.3), and 0.064 um is not in the M6 width table. The long runs lie on M6
anyway (101 to 119 um of each net at global route). The rule now widens M6 and M7 only, to 0.16 um,
five tracks, which is in the width table and an odd multiple, and keeps the default width at twice
the spacing on M1 to M5. The wide wire ends 80 nm past a via, beyond every enclosure.

On the fourth run about 40 endpoints missed setup by up to 26 ps at global route, nearly all from
``win_valid``. Its pin is at the north-west corner, and its input buffer drove 141 um of wire to
the first gate near the die centre unbuffered (137 ps at SS), because the resizer's own length limit
on this kit is 178 um. After the tree, ``repair_design`` now puts repeaters on every wire over
90 um. It runs before the east outputs' delay chains are inserted, since the resizer cannot buffer
in front of the chains' fixed cells (RSZ-3006 on the first try).

The ECO's hold loop took RVT cells to LVT, which is faster on this kit, so the timer rejected every
such step. It now goes from SLVT to LVT to RVT, a step at a time. Its slack bound was given in
seconds to a command that takes ps, so it walked one endpoint; it now walks every endpoint within
the hold margin, and finds each path afresh after a swap. A swap keeps 5 ps of setup, the margin
of the setup repair, since the parasitics are extracted at this stage.

Flow figures
------------

From ``flow/report.tcl`` at the end of each stage, setup at SS and hold at FF in ``func`` with the
flow's constraints. Placement is the fourth run's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Other
   * - Placement (fourth-pass)
     - 57,123
     - -1.6, -16.1
     - -63.5 (not repaired)
     - ideal clocks
   * - Tree and repair
     - 65,432
     - 0.0, 0.0
     - 0.0, 0.0
     - 1,401 buffers in 857 nets (785 wires over 90 um, 484 slew misses); 833 chain cells at 375
       east port buffers, none short of either margin
   * - Global route and repair
     - 65,914
     - -22.3, -316.1
     - -4.8, -7.9
     - no overflow (27.9% of resources); forward delay 100.1 ps at SS, 64.1 ps at FF
   * - Detailed route
     - 65,914
     -
     -
     - 0 violations after eight iterations; 89 minutes, 25.4 GB at the peak
   * - Extracted, before the ECO
     - 65,914
     - -25.3, -271.4
     - -2.3, -3.3
     - 42 setup endpoints: east original outputs whose head register stands far from its pin, and
       ``org_valid`` into the east original buffer's level registers
   * - Threshold voltage ECO
     - 65,914
     - +5.0 at the worst endpoint
     - no endpoint below 0
     - 20 cells faster for setup, 145 slower for hold; no cell added or moved

The ECO session's own summary after the swaps reads a setup slack of -1231.3 ps at SS, while its
path report in the same session gives +5.0 ps at the worst endpoint of every group, and the
database with the swaps read again with the same parasitics gives +5.0 ps. The summary figure is
not used here.

Detailed route
--------------

The router went from 15,206 violations after its first iteration to 2,020, 1,438, 46, 11, 10, 10
and 0, in 89 minutes at eight threads (the fourth run stalled at 42 from its seventh iteration)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:02:57, elapsed time = 01:28:50, memory = 22341.00 (MB), peak = 25447.75 (MB)

The forward and trunk nets ran 100.9 to 118.6 um on M6 at global route, and the routed database
draws them at 0.16 um there with no marker of the router. Sign-off's routing check holds nets with
a non-default rule to the LEF's spacing rather than to the rule's own.

Threshold voltage ECO
---------------------

Extracted, the worst setup paths before the ECO were two kinds. East original outputs whose head
register stands far from its pin drive a long wire from a weak register output::

    u_east_copy.u_org_buffer.u_head.source[4].head[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  127.1  434.7
    place2364/Y (BUFx2_ASAP7_75t_R)                                                    122.9  557.6
    east_org_data[64] (output)                                   709.59  734.85  -25.25 (VIOLATED)

and ``org_valid`` crosses the die into the east original buffer's level registers, as
``win_valid`` did on the fourth run (-12.7 ps). Both sit on cells that have a faster flavor, and 20
swaps took every endpoint to +5.0 ps. The hold misses at FF were scan inputs behind short
register-to-register hops (-2.3 ps into ``u_interp1.horizontal_phase[0]``), and 145 cells one or
two steps slower took every endpoint to 0 or above.

The first database that the ECO wrote failed sign-off's ``lvs`` and ``parasitics`` checks::

    FAIL  lvs          5 of 7 items passed, 576 s
            fail opens: 694 of 67154 nets open: dsc_data[3] (input3146/A on M1 at 0.955 15.588 um does not reach port dsc_data[3]), ...
    FAIL  parasitics   0 of 3 items passed, 586 s
            fail SS: 694 of 67009 loaded nets have no or partial parasitics (unrouted or open?): ...

In that database ``dsc_data[3]``, whose input buffer the ECO had swapped, had no wire left, while
the filled database before the ECO had one. The ECO keeps the global router's incremental mode open
around its swaps, since a swap outside it stopped OpenROAD in an earlier trial, and closed it with
``global_route -end_incremental`` before writing. That is the only step of the session that
reroutes, so we take it as the cause; it was not run alone. The same swap in a plain session
(``read_db``, ``swapMaster``, ``remove_fillers``, ``filler_placement``) kept the wire. The ECO
session now only writes its swaps to a list, and ``flow/fill.tcl`` applies them to the filled
database in a session of its own, fails if any net loses its wire, and places the fillers again. The
same session had also placed no filler at all after ``remove_fillers``. The threshold voltage ECO of
c33955b, in the chain since then, had both faults, and its database had not been through sign-off
before.

Sign-off
--------

``make signoff`` on this layout gave SIGNOFF FAIL with 27 checks passed, and the only failed item
was the project's own pending row for slack, under which nothing failed any more::

    fail pending/*: nothing fails under the pending row smvd:slack: remove the row
    SIGNOFF FAIL smvd (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row removed, the complete run on the same files gave::

    SIGNOFF PASS smvd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

.. list-table:: Sign-off slack, worst over each corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +4.5
     - +99.6
     - +147.6
     - +9.7
     - +6.8
     - +1.4
   * - ``shift``
     - +0.5
     - +90.6
     - +141.2
     - +9.7
     - +6.8
     - +2.8

The worst setup in ``func`` is ``dsc_valid`` into a clock-gate enable of the sequencer's descriptor
store, and in ``shift`` the ``chain_pos`` feedthrough against its 300 ps bound. The worst hold is
an east register-port output at FF (``east_cfg_wdata[14]``). Port register skew is 26.3 ps at SS
(limit 50 ps), clock slew 34.2 ps at TT (limit 60 ps), and the drop 0.96% on VDD and 0.89% on VSS
at 71.96 mW (limit 3%). drc ran 258 rules on 58 of the die's 288 windows with no marker outside the
stock rules, lvs traced every net, and the mutant checks caught 30 of 30 and 19 of 20.

Classes
-------

Third-pass figures are its sign-off or own checks on its extracted layout, fourth-pass figures its
global-route estimates, and fifth-pass figures its sign-off or own checks on the extracted layout
after the ECO.

.. list-table::
   :header-rows: 1

   * - Class
     - third-pass
     - fourth-pass (global route)
     - fifth-pass
   * - Output window at SS, TT and FF
     - setup -35.8 ps at SS (18 of 495); hold -14.3 ps at TT (49 of 492) and -23.8 ps at FF (140)
     - met
     - met; worst output setup +6.6 ps at SS, worst output hold +1.4 ps at FF, no output in
       violation
   * - Forward delay ``clk`` to ``east_clk``
     - 158.6 ps at SS, 112.1 ps at FF
     - 106.7 ps, 70.9 ps
     - 106.6 ps, 75.7 ps (bounds 120 and 85 ps)
   * - West inputs, setup at SS
     - -17.1 ps (TNS -30.5 ps, 5 endpoints)
     - -26.0 ps (TNS -528.4 ps)
     - +4.5 ps in ``func``, the worst path of the mode
   * - ``chain_pos`` to ``east_chain_pos``
     - 307.4 ps in ``func``, 319.6 ps in ``shift`` (bound 300 ps)
     - 273.1 ps in ``func``
     - met in both modes; 299.5 ps in ``shift`` at SS
   * - ``clk`` insertion and skew at SS
     - 356.7 ps, 78.3 ps
     - 316.0 ps, 36.5 ps
     - 309.5 ps, 67.5 ps (206.8 ps and 48.8 ps at FF)
   * - Remaining hold
     - -0.01 ps at SS, -1.4 ps at FF
     - -0.3 ps at FF
     - +9.7 ps at SS, +6.8 ps at TT, +1.4 ps at FF
   * - Drop by layer group (own check)
     - 0.942% and 0.943%; rails 0.300% and 0.350% (share 0.25%)
     - not run
     - 0.931% and 0.859%; rails 0.446% on VDD, over its share, and 0.215% on VSS
   * - Surviving mutants
     - 30 of 30 and 19 of 20 (fb5bbf4)
     - not run
     - 30 of 30 and 19 of 20

Own checks
----------

``make checks`` on this layout: scan shift through all nine chains, clock insertion and skew at SS
and FF, SLVT share 4.97%, outline and starting utilization 56.02%, pin edges and east tracks,
forward delay, the reset check, the pair timing (worst setup +149.5 ps at SS, worst hold +70.3 ps
at FF, both on the forward data) and the boundary arcs (0.00 ps in every class at SS, TT and FF)
pass. The drop by layer group fails on the VDD rails (0.446% against 0.25%), which stays open in
``signoff/pending``, so ``make signoff`` ends with ``own checks: FAIL``. The rails are the grid of
run third-pass and were not changed in this run. Sign-off's worst VDD drop is at a clock leaf
buffer near the east edge (219.1, 52.9 um).

``make checks-faults`` ran every check on its bad input on this layout, and all 13 failed as they
must (scan shift, clock tree, SLVT share, outline, utilization, pin edges, forward delay, the drop
check and its tripled power, the pair timing with and without views, and the boundary arcs).

Not run
-------

* A build from a clean checkout. This run started from the fourth run's placement, whose stages
  read the same files at 364b9fb as at 29c18df, and ran the tree, routing, ECO, final stage,
  views, sign-off and own checks with the flow of 29c18df. That a clean ``make signoff`` gives the
  same layout rests on the flow repeating exactly at a fixed thread count.
* The deck of drc ran on 58 of the die's 288 windows, as sign-off samples them. The other windows,
  some of which the wide forward wires cross, were not checked by the deck. The router's own
  checker and sign-off's routing check cover the whole die.
* The ECO with new cells (``make eco_route``).
