Integration notes
=================

The macro is placed sixteen times on the chip, as eight abutted pairs. The encoder core drives the
west edge of the first copy of each pair. The second copy is placed directly east of it and takes
every west input from the first copy's east pins by abutment, with no routing between the two.
Each copy returns its results on its north edge and has separate scan ports on its south edge.
The interface specification gives the ports and their behaviour, and the plan derives the
floorplan, clocks and budgets. Every measured figure below is from run seventh-pass (RTL 4e8bc98,
flow a5de6b6), the layout of release 1.1, extracted or from its sign-off.

Placement
---------

The die is 232.2 by 116.1 um and is frozen with the RTL. Every copy is placed in the orientation
of its abstract (R0). Mirrored copies are not supported, because the east pins repeat the west
pins only in that orientation. The second copy of a pair is placed 232.2 um east of the first, at
the same y.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Layer
     - Pins
   * - west
     - M4 and M6, alternating
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n`` and ``chain_pos`` at mid-height, 0.256 um
       apart. The window bus and the register port above them, the original and descriptor buses
       below.
   * - east
     - that of the west twin
     - the ``east_`` twin of each west pin, on the same track and layer
   * - north
     - M5
     - ``res_valid``, ``res_ready`` and ``res_data``, above the centre of the die
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, east of the original buffer

Each pin is 0.2 um deep from the die edge and 0.024 um wide (0.032 um on M6). Measured from the
macro origin, the M4 and M5 pins sit on a 0.048 um track pitch with a 0.012 um offset, and the M6
pins on a 0.064 um pitch with a 0.016 um offset. The chip's tracks must have the same phase at the
origin of each copy. The abstract gives the exact position of each pin.

The ends of each pair are tied as follows:

* The first copy's ``chain_pos`` is tied low. The second copy receives its inverse on
  ``east_chain_pos``.
* At the second copy's east edge, ``east_win_ready``, ``east_org_ready`` and ``east_dsc_ready``
  are tied high, and ``east_cfg_ack`` and ``east_cfg_rdata`` low. The second copy does not forward
  register requests, so the tied acknowledge is not waited for.

The abstract obstructs M1 to M7 over the whole die, so no chip signal crosses a macro, and the
north and south pins are reached from outside the die edge. M8 and M9 carry no obstruction. Over
the macro they hold only its supply straps, which are pins of the abstract.

Operating a pair
----------------

* Drive ``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n`` of the first copy only. The second copy
  receives them from the first.
* Reach the north (result) and south (scan) pins of both copies directly. They are not forwarded.
* Keep at most two jobs outstanding per copy, counted from the first descriptor beat to the
  transfer of its result (the interface specification, Credits).
* Do not interleave the beats of descriptors for the two copies.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` enter the first copy at its west pins. Inside, each drives the copy's
clock tree and, apart from the tree, a chain of three buffers to ``east_clk`` and ``east_cfg_clk``
(one beside the west pin, one at the middle of the die and the port buffer beside the east pin),
on M6 wires five tracks wide. The second copy is therefore clocked later than the first by this
forward delay. The constraints bound it by 120 ps at SS and 85 ps at FF, and the east port budgets
assume these bounds. From the west pin, the clock insertion delay to every register and SRAM clock pin is at
most 350 ps and the skew at most 80 ps, at SS and at FF. The chip's clock tree balances the first
copy's ``clk`` pin only.

.. list-table:: Clock figures, extracted (own checks on run seventh-pass)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Bound
   * - Forward delay, ``clk`` to ``east_clk``
     - 107.3 ps
     - 76.4 ps
     - 120 ps at SS, 85 ps at FF
   * - Forward delay, ``cfg_clk`` to ``east_cfg_clk``
     - 109.2 ps
     - 78.4 ps
     - 120 ps at SS, 85 ps at FF
   * - ``clk`` insertion, latest
     - 291.5 ps
     - 193.3 ps
     - 350 ps
   * - ``clk`` skew
     - 46.5 ps
     - 35.6 ps
     - 80 ps
   * - ``cfg_clk`` insertion, latest
     - 198.5 ps
     - 132.8 ps
     - 350 ps
   * - ``cfg_clk`` skew
     - 29.2 ps
     - 18.7 ps
     - 80 ps

The forward delays are for the rising edge. The falling edge takes 115.8 ps at SS and 82.0 ps at
FF on ``clk``.

The reset pins may assert at any time, and each copy synchronizes them for assertion and release.
The raw resets are buffered to ``east_rst_n`` and ``east_cfg_rst_n``, and the inverted strap to
``east_chain_pos``. Each feedthrough is bounded by 300 ps in both modes, so the second copy's
synchronizers see a reset within a cycle of the first copy's and both copies reset together. A
reset pulse must last at least four cycles of its clock (the interface specification, Resets).

Power
-----

The M8 straps run east to west and the M9 straps north to south, on the chip grid pitch of
5.4 um, with one VDD and one VSS strap of 1.6 um in each pitch. In the abstract they are the
supply pins, 21 M8 straps for each rail and 42 VDD and 43 VSS straps on M9. Seen from the macro
origin, the VSS straps are centred at 2.71 um plus whole pitches and the VDD straps half a pitch
further, in x on M9 and in y on M8. The chip's straps run over the macro on the same tracks and
join them. The die is 43 pitches wide, and the second copy of a pair stays in phase. It is
21.5 pitches high, however, and a copy placed directly north of another would put its VSS straps
on the chip grid's VDD tracks. Copies in different rows therefore have origins a whole number of
pitches apart in y, which leaves a gap of at least 2.7 um between rows.

The static drop limit of 3% per rail is shared between the levels. The macro is designed to 2%
(1% for M9 to M7, 0.75% for M6 to M4 and the SRAM pins, 0.25% for the rails), which leaves 1% for
the chip grid up to the macro. The drop analysis feeds each rail at both ends of each M9 strap on
the north and south edges and assumes no bump over the macro, so the chip must deliver each rail
to those strap ends within 1% at the macro's current. Bumps or feeds through M8 over the macro
can only lower the macro's drop. The analysis takes 6 mW for each 256x128 SRAM and 4 mW for the
64x256.

Sign-off gives a static drop of 0.79% on VDD and 0.78% on VSS (estimate), and a power of 71.93 mW
at TT on the bench workload (estimate). The drop check by layer group reads 0.768% on VDD and
0.752% on VSS in all, within the macro's 2%, and every group within its share: M9 to M7 0.141%
and 0.144%, M6 to M4 0.033% and 0.031%, the rails 0.089% and 0.118%, the SRAM pins 0.751% and
0.739%. Both rest on the SRAMs' typical-only views. The Liberty views carry no power data, so the chip takes the macro's power
from this figure.

Timing budgets
--------------

The port budgets are derived in the plan, Timing budgets, and count from the mean clock arrival at
the copy's registers. The encoder core has 450 ps of input delay on the west buses and
``res_ready``, and the result has 450 ps of output delay. The west readies are valid 400 ps after
the clock, and the register port has 40% of its 4 ns period at the west edge. The budgets between
the copies assume that the east neighbour is another copy of the macro, clocked later by at most
the forward bound. The east data outputs then hold until the forward delay plus 30 ps (115 ps at
FF), and the east readies have 550 ps of input delay.

Hand-off views
--------------

``make views`` writes the hand-off set to ``build/smvd/views`` from the final database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``smvd.gds``
     - layout
   * - ``smvd.lef``
     - abstract
   * - ``smvd_ss.lib``, ``smvd_tt.lib``, ``smvd_ff.lib``
     - Liberty for late paths, one per corner
   * - ``smvd_ss_early.lib``, ``smvd_tt_early.lib``, ``smvd_ff_early.lib``
     - Liberty for early paths, one per corner
   * - ``smvd.v``
     - netlist, with the fill and tap cells
   * - ``smvd.spef``
     - parasitics for SS, TT and FF alike, since the kit's extraction rules hold one corner
   * - ``smvd_func.sdc``, ``smvd_shift.sdc``
     - block constraints of each mode, written out by ``write_sdc``

Each Liberty view is written by ``write_timing_model`` in a session with its one corner loaded,
from the functional constraints without the input driving cell, the input delays and the case
analysis. That command gives no early
arrival, so each clock-to-output table is set to the block's late arrival at the constraints'
load, and the early file holds a copy set to the early arrival. The top must read the early file
for min paths. Output pins carry zero pin capacitance, because the model otherwise counts the
output net's capacitance inside the block twice. ``east_clk`` and ``east_cfg_clk`` are positive
unate arcs from their clocks, so the top's clock passes the first copy as through a buffer. The 26
``res_data`` bits that are always 0 have the function "0". The tables depend on the output load
only, and the setup and hold values are single numbers.

The top must take care of the following:

* ``scan_en`` and ``test_mode`` of both copies are held by case analysis, at 0 in functional
  operation and at 1 in scan shift, because the views leave them free.
* No clock is defined at the second copy. Its clocks arrive through the first copy's forward arcs.
* Hold from ``rst_n``, ``cfg_rst_n`` and ``chain_pos`` is cut at both copies, as the block does.
  The views model these pins as ordinary setup and hold inputs of their clocks, because the
  block's bound of one cycle that ignores clock latency cannot be written as a Liberty arc.
* The ``rst_n`` setup arc includes the bypass that ``test_mode`` selects, so it is pessimistic in
  functional operation.

The abstract holds the M8 and M9 straps as supply pins and obstructs M1 to M7 in full. It has no
obstruction on M8, M9 or the implant layers, and no antenna values.

The two SDC files name their reference registers, so they can be read with the netlist and SPEF
without any helper script. Each holds both corners' budgets, the SS forward bound for setup and
the FF bound for hold.

Checks of the views
-------------------

The boundary arc check (``checks/boundary_arcs.tcl``, ``make check-boundary-arcs``) times the
netlist with the SPEF at SS, TT and FF and one instance of each corner's views, with the same
procedures that write the views. It fails when any arc differs by more than 5 ps or a port has no
arc. On the views of run seventh-pass the worst difference is 0.00 ps in every arc class at SS, TT
and FF, with no port left without an arc. The check runs only at the constraints' output loads and
with no input slew, so it shows that the views reproduce the netlist timing under those conditions
and at no other load or slew.

The pair check (``checks/pair_timing.tcl``, ``make check-pair-timing``) builds two abutted copies
on the hand-off Liberty views and abstract and times them at SS and FF. Each east pin must meet
its west twin on the same layer and track in the abstract, so the copies connect pin to pin with
no wire. It judges setup and hold on every group that crosses the abutment (forward data, readies,
register requests and acknowledges), checks the forwarded clocks against the forward bounds and
times the fed-through resets and strap. On the views of run seventh-pass the worst setup slack over
the judged groups is +192.1 ps at SS and +508.1 ps at FF, and the worst hold slack +175.7 ps at SS
and +63.7 ps at FF, all on the forward data. The forwarded clocks reach the second copy 95.9 ps
(SS) and 72.4 ps (FF) after the first copy's clock pin on the views' arcs, which are taken at the
abutted pin's load and with no input slew, against 107.3 ps and 76.4 ps in the flat forward delay
check.

The flat pair check (the same script with ``PAIR_MODEL=netlist``, ``make check-pair-flat``) times
the same two copies flat in OpenSTA at SS and FF, one corner a session: two instances of the
hand-off netlist, each with the hand-off SPEF, on the kit's cells of the corner and the SRAM
views, with the block's derates, its bounds between ``clk`` and ``cfg_clk``, and its driving cell
at the two clock ports. Copy B is then clocked through copy A's forward buffers and wires, not
through the views' arcs, and every path inside either copy is timed with that clock. It judges
setup and hold on the groups that cross the abutment and on every endpoint of each copy, and the
forwarded clocks' arrival at copy B's first clock cells against the forward bounds. The resets and
the strap get no launch there: their paths inside a copy are the block's, and the views check
times their launch across the pair. With 300 ps of hold uncertainty as its bad input, it fails.
On release 1.1's views as rebuilt in run rebuild (the 66,010-cell base), every item passes at SS
and FF: the worst slack inside each copy is the same in both copies (setup +103.3 ps at SS, hold
+7.4 ps at FF), so clocking the second copy through the first costs nothing inside it; every group
that crosses the abutment reads 0.5 to 8.4 ps less than on the views (forward data hold +64.2 ps
at FF, setup +156.4 ps at SS); and the forwarded ``clk`` reaches copy B's first clock cells
110.5 ps (SS) and 78.5 ps (FF) after the first copy's clock pin. It has not run on release 1.2's
views.

Scan and test
-------------

Each copy has eight scan chains on ``clk``, balanced within one flip-flop, and one on ``cfg_clk``
(``scan_in[8]`` to ``scan_out[8]``). Every ``scan_out`` passes an AND gate with ``scan_en``, so it
is low in functional operation. The kit's scan flip-flop has only an inverted output, so each
stage inverts, and the chain list in ``build/smvd/scan_chains.txt`` gives each chain's length and
polarity. In scan shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and
``test_mode`` bypasses the reset synchronizers. The shift constraints give each port 40% of the
shift period on its clock with 10 fF on all outputs, and keep the 300 ps bounds on the
feedthroughs. The forwarded clocks run in shift as well, so the second copy shifts on the first
copy's ``east_clk`` and ``east_cfg_clk``.

Version 2
---------

Release 1.2 is version 2 of the macro (interface, Versions): ``STATUS[4]`` reports a reload of a
slot that a job still uses, and ``ID[15:8]`` reads 2. It was made as an ECO on the final database
of release 1.1 (plan, Functional ECO), so the outline, pins, pin order, placement of every earlier
cell, the clock tree and the power grid are those of release 1.1. Every port keeps its name,
direction, edge, layer and track, and the constraints are the same files.

The chip team takes again:

* the GDS, since cells are added in free sites and some removed, and nets routed again: in run
  eco-held-rules 109 cells added (23 repeaters and 3 buffers on port-to-port nets among them), 12
  removed, 36 resized, and 295 nets with other wires than release 1.1's, three leaf nets of the
  ``clk`` tree among them; the forwarded clocks' nets and the tree's trunks keep their wires;
* the Liberty views at SS, TT and FF with their early files, which are written anew from the
  ECO's layout (``build/smvd_eco/views``), although no port's arc is meant to change;
* the netlist and the SPEF;
* the abstract, written anew, whose pins and obstructions are those of release 1.1;
* the software that reads ``ID``, which now gives version 2, and which can read ``STATUS.conflict``
  and clear it with ``CONTROL`` bit 0.

The host rule of Slot reuse is unchanged. The bit only shows where it is broken.

Release 1.2 is signed off in run eco-held-rules (SIGNOFF PASS, README, Release 1.2). The views
of the earlier runs eco-version2, eco-rounds and eco-last-round failed sign-off and are not to be
used. On eco-held-rules' views, the forward delay of ``clk`` to ``east_clk`` is release 1.1's
(107.3 ps at SS, 76.5 ps at FF), the pair check passes at SS and FF, and hold at FF inside the
block is +0.7 ps (release 1.1: +0.9 ps); a top that took release 1.1's hold margins from its
views should time the pair again with release 1.2's.

These views and that GDS are the only ones of release 1.2. A build of release 1.2 from an empty
folder on another machine (run rebuild) gave release 1.1's second base, of 66,010 cells, which
passes sign-off, and on it the ECO's route did not end clean, so that build has no layout of
release 1.2.

Not checked
-----------

* The views at loads and input slews other than the constraints'. The pair check and the top time
  the views at the loads of the pins they drive, on the slopes of ``write_timing_model``.
* Antenna values of the macro's pins, which the abstract does not carry.
* The kit's drc deck on the windows that sign-off does not sample. It ran on 58 of the die's 288
  windows of 10 um.
* The SRAMs at SS and FF. Their views are typical only, and every figure that rests on them is an
  estimate.
* Mirrored placement.
* Flat timing of sixteen copies at the chip level. Only two copies were timed, on the views and
  flat.
* The pair in scan shift, and the pair at TT. The pair check runs the functional constraints at SS
  and FF.
* Hold between the copies at the resets and the strap, which the pair check reports but does not
  judge, since the constraints cut it.
* Transitions of ``scan_en`` and ``test_mode``, which both modes hold by case analysis.
* The drop by layer group at corners other than TT, and the split of its total between the
  groups, whose figures do not add up to the total (the run record Drop check by layer group, Not
  checked).
