# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status.** `make signoff` builds two designs, and both are signed off. On the machine that
replaced the one of those runs it does not yet rebuild release 1.2 (run rebuild, below the table):

| Design | Layout | Sign-off | Own checks |
|---|---|---|---|
| version 1, release 1.1 (`signoff/smvd.toml`) | release 1.1 rebuilt by `make signoff` from an empty build folder, the base of runs eco-reuse to eco-held-rules; every figure that sign-off records equals run seventh-pass's | SIGNOFF PASS, 28 passed with the lock compared (again in eco-held-rules) | pass; every seen-to-fail input fails (again in eco-held-rules) |
| version 2, release 1.2 (`signoff/smvd_eco.toml`) | run eco-held-rules: the ECO stage of 55486f5 on that base, built by `make signoff` | SIGNOFF PASS, 29 passed with the lock compared, in `make signoff` from a clean checkout of bb18c83 | pass (77 checks) |

In run rebuild (`runs/rebuild.rst`), `make signoff` from an empty build folder on the replaced
machine built release 1.1 as its other layout, that of eco-version2 (66,010 cells): SIGNOFF PASS,
28 passed, and every own check passes, the new flat pair check too. Release 1.2's ECO stage then
failed: the last round of its route stopped twice on a pin without access and ended with 61 router
violations. Why is not known. Until the ECO routes clean on that base too, release 1.2's only
layout and views are run eco-held-rules'.

Release 1.2 is the released design. Run eco-held-rules (`runs/eco-held-rules.rst`) ended the two
items that run eco-last-round left: the forwarded clock's net `net3513`, open after the last round
of the route, and the port path from `chain_pos` to `east_chain_pos`, 0.8 ps short in `shift` at
SS. The last round now keeps the nets with a non-default rule out of the router's reach, and a
threshold voltage ECO in `shift` mode follows the functional one. One mutant of the control draw,
the lost reset of the sequencer's `org_take`, is caught by no bench run on either design. In
release 1.2's last sign-off run the sign-off command set it aside, as a change to reads that no
output uses; in release 1.2's first run and in release 1.1's run of the same `make signoff` it
stayed a survivor (19 of 20 caught, against the bar of 14), as that analysis may not finish. No
better test for it was written, and it is listed as a weakness of the bench
(`runs/eco-held-rules.rst`, Not checked). The RTL of version 1 is frozen at 4e8bc98 and the die
at 232.2 by 116.1 um. Version 2
adds the sticky `STATUS.conflict` bit and reads version 2 in `ID` (interface, Slot reuse and
Versions). Its change lives as patches in `eco/`, which make applies to a copy, so `rtl/`, `tb/`
and the flow of release 1.1 stay as they were and make still rebuilds release 1.1.

## Targets and results

The released design is release 1.2. Every figure is from run eco-held-rules (the ECO stage of
55486f5 on release 1.1 rebuilt from RTL 4e8bc98 and flow a5de6b6, built and signed off by `make
signoff` at eight threads), from the sign-off command or from the own checks on its extracted
layout and views, unless the row says otherwise. Release 1.1's figures are in
`runs/seventh-pass.rst` and `runs/eco-reuse.rst`, and the two side by side in
`runs/eco-held-rules.rst`.

| Target | Required | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | +6.8 ps in `func`, +14.3 ps in `shift`; TT and FF +98.2 ps or more |
| Hold at SS, TT and FF | >= 0 | +10.6 ps, +9.0 ps, +0.7 ps |
| Port register skew | at most 50 ps | 18.5 ps at SS |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 292.3 ps and 45.5 ps at SS, 193.5 ps and 34.8 ps at FF; `cfg_clk` 203.7 ps and 29.1 ps at SS |
| Forward delay `clk` to `east_clk` | within the constraints' 120 ps at SS and 85 ps at FF | 107.3 ps and 76.5 ps (`cfg_clk` 109.2 ps and 78.3 ps) |
| Cells | about 50,000 (limit 100,000) | 55,796 at synthesis of the patched RTL, 66,258 placed without taps and fillers (L = 4) |
| Cell area | | 9,627 um2 of a 26,397 um2 core (sign-off) |
| Outline | rectangle 2:1, 56% starting utilization, frozen die of 26,950 to 26,970 um2 | 232.2 x 116.1 um (26,958 um2), 56.0% starting, 64.1% routed |
| Routing | no overflow, no DRC | 0 router violations; sign-off routing, drc and lvs pass |
| ECO (version 2 on release 1.1) | goals of the plan: cells added at most 125, removed at most 51, moved 0, nets rerouted at most 300 | 109, 12, 0 and 295 (36 resized); frozen ports, pins, pin order, outline, placement and clock tree pass |
| SLVT share | at most 25% | 4.95% |
| Static IR drop | within 3% per rail (2% designed, 0.25% of it for the rails) | 0.79% VDD (sign-off, workload power); by layer group 0.768% and 0.752% in all, rails 0.089% and 0.118% |
| Power | reported | 71.94 mW at TT on the workload, 42.2 mW of it in the SRAM views (estimate) |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run |
| Bit-exact results | against the C model | all twelve bench runs pass on the patched RTL, the synthesized and the final netlist |
| Coverage and mutants | 90% of lines and branches | 100% of lines, 99.35% of branches; mutants 30 of 30 and 20 of 20 caught on this run's draw, with one set aside in each draw (19 of 20 and a survivor in the other runs of this `make signoff`, above) |
| Pins | east pins on their west twins' tracks and layers | every port on its edge, every east pin on its west twin's track (own check) |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | shift simulation passes through all nine |
| Abutted pair | setup and hold >= 0 between two copies | met on the hand-off views at SS and FF on every group that crosses the abutment; worst setup +192.2 ps at SS, worst hold +64.4 ps at FF (forward data); forwarded clocks 95.9 ps and 72.5 ps on the views' arcs. Flat (two netlists with their SPEF, `make check-pair-flat`) on release 1.1's views of run rebuild only: met at SS and FF, inside each copy and across, forward data hold +64.2 ps at FF, inside each copy hold +7.4 ps at FF in both copies |
| Timing views | each arc within 5 ps of flat timing, every port with an arc | 0.00 ps in every arc class at SS, TT and FF, no port without an arc (at the constraints' loads, with no input slew) |

The SRAMs have typical views only, so every timing, power and drop figure that rests on them is an
estimate. Earlier runs and what each decided are in `runs/index.rst`.

## Release 1.2

Release 1.2 is version 2 of the macro, made as a functional ECO on the final routed database of
release 1.1 (plan, Functional ECO). It is commit 4e0b4e0, which records run eco-held-rules: the
ECO stage of 55486f5, signed off with SIGNOFF PASS by `make signoff` from a clean checkout of
bb18c83 (the same flow and sources). The release bar, `signoff run signoff/smvd_eco.toml
--release`, has not been run on it. Its base is release 1.1 (flow a5de6b6, RTL 4e8bc98), as the
66,161-cell layout of runs seventh-pass and eco-reuse. A build from an empty folder on a replaced
machine (run rebuild, `runs/rebuild.rst`) gave release 1.1's other layout, of 66,010 cells, which
passes sign-off and every own check; on it the ECO's last route round ended with 61 router
violations, so release 1.2 could not be rebuilt there, and its only layout and views are run
eco-held-rules'.
What changes: the patched RTL is synthesized with the flow's settings; the cones of the six changed
registers are copied into the database, less the 42 nets that the base already computes; each new
gate reads the nearest copy of its signal, and a net on a port-to-port path through a buffer of
its own (three such buffers); 12 cells that fed only the old cones are swept; the new cells go
into free sites with every other cell locked (the base has no spare cells); `repair_design` puts
23 repeaters on the changed nets alone. The changed nets, the nets that the incremental global
route left without wires and the held nets whose wires lie on a new cell (217 in all) are routed
in one round with every other net's wires held as special wiring; a last round, a stage of its
own, then runs the router over the whole design with every net an ordinary one but the 16 nets
with a non-default rule (the forwarded clocks and the tree's trunks), which stay held, and takes
up only what its checks name. The threshold voltage ECO of the flow follows, then one of the
ECO's own in `shift` mode on the paths from `rst_n`, `cfg_rst_n` and `chain_pos`, and the final
stage. The earlier routed attempts, runs eco-version2 (flow d063c94), eco-rounds (flow 699ca8f)
and eco-last-round (flow 1f6a67e), failed sign-off; their records say why.

Every view of both releases is built from a clean checkout with

    make signoff

which runs the flow of release 1.1 from synthesis to GDS with its timing ECO, and then, side by
side, release 1.1's hand-off views, sign-off run and own checks, and the ECO's stages, hand-off
views, sign-off run and own checks. The views are written to `build/smvd/views/` (release 1.1) and
`build/smvd_eco/views/` (release 1.2): GDS, abstract LEF, Liberty at SS, TT and FF with early
files, netlist, SPEF and the SDC of both modes. `make eco-final eco-views` builds release 1.2 alone
on an existing base. On the base of run rebuild, the ECO's route stage fails (above). The release
bars are `signoff run signoff/smvd.toml --release` and
`signoff run signoff/smvd_eco.toml --release`, each with its own `--out`.

Run times on machines of this kind (15 cores, 47 GB, eight threads for the flow) have been:

| Step | Time | Run |
|---|---|---|
| Synthesis to the final database and GDS of release 1.1 | 69 minutes to 2 hours; 2 hours 12 minutes in one clean run of a37b813 not recorded here; 74 minutes on the replaced machine | sixth-pass; eco-reuse's base (with an ECO trial beside it); rebuild |
| of which detailed routing | 36 to 66.5 minutes at 24.5 to 26.3 GB; 86 minutes at 26.2 GB in that run | seventh-pass; eco-version2's base, rebuild; sixth-pass for the memory |
| Hand-off views of release 1.1 | 5 to 7 minutes; 11 minutes in that run | rebuild, eco-version2's base; eco-reuse's base |
| Sign-off run of release 1.1 | 34.5 to 46 minutes at four jobs, beside the ECO; about 30 minutes in that run; 14 minutes at eight jobs | eco-version2's base; eco-reuse's and eco-rounds' base; rebuild |
| Own checks and seen-to-fail inputs | 48 minutes at two threads, one at a time; 25 to 52 minutes at three jobs of two threads | seventh-pass; eco-version2's base, rebuild; eco-reuse's base, eco-rounds' base |
| Flat pair check | about 70 seconds a corner at two threads | rebuild |
| ECO stage (netlists, cones, sweep, placement, repair, two route rounds, fill) at four threads | 46.5 minutes at 15.5 GB | eco-version2 |
| ECO stage up to the first round (netlists, cones, sweep, placement, repair) at four threads | 21 to 26 minutes; 7 minutes on the replaced machine | eco-reuse; eco-last-round; rebuild |
| One round of the ECO's route with held wires, at four threads | 27 to 61 minutes for 188 to 217 nets (pin access 8, route 15, checker 5 in the shortest); 56 minutes at 13.6 GB for 217 nets; 36 minutes for 218 | eco-rounds; eco-reuse (with the base's sign-off beside it); eco-held-rules; rebuild |
| Last round of the ECO's route, the whole design with every net an ordinary one (the rule nets held since 55486f5), at eight threads | 53 to 71 minutes at up to 27.6 GB, each with one stop on a pin without access; 46 minutes with two stops, ending with 61 violations | eco-held-rules; eco-last-round; rebuild |
| ECO's threshold voltage ECO, final database and GDS | 4.5 to 13 minutes; 18 minutes with the `shift` one (7, 6 and 5) | eco-version2; eco-rounds; eco-held-rules |
| ECO's hand-off views | 9 to 15 minutes | eco-last-round; eco-held-rules (beside the base's own checks) |
| Sign-off run of release 1.2 | 53 minutes at four jobs; 28 to 32 minutes at eight | eco-rounds; eco-last-round, eco-held-rules |
| `make signoff` from a clean checkout with release 1.1 built, at eight threads | 3 hours 45 minutes, ECO stages to both designs' own checks | eco-held-rules |

## Release 1.1

Release 1.1 is commit a37b813: run seventh-pass, RTL 4e8bc98, flow a5de6b6, eight threads.
`signoff run signoff/smvd.toml --release` on that layout gave SIGNOFF PASS with 29 checks passed,
the recorded figures among them. It closed what release 1.0 left open, the drop on the rails
against their 0.25% design share, with an M5 strap near every rail end that was more than 0.7 um
from a stripe of its net (`runs/rail-ends.rst`), and a last hold repair on the last global route
(`runs/sixth-pass.rst`). Release 1.0 (commit 2f6e689, run fifth-pass, flow 29c18df) passed sign-off
with the rails at 0.446%. A rebuild of release 1.1 from a clean checkout was not identical to run
seventh-pass in eco-version2 (66,010 cells in place of 66,161, `runs/eco-version2.rst`); the rebuild
of run eco-reuse gives every figure that sign-off records as seventh-pass did
(`runs/eco-reuse.rst`), and that of run rebuild eco-version2's 66,010-cell layout again
(`runs/rebuild.rst`), on which the release bar gives SIGNOFF PASS with 29 passed, the recorded
figures among them. On the machine of run rebuild, global placement and global route each repeat
byte for byte from the same input; why clean rebuilds give two layouts is not known.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, a C compiler and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, read in place.

## Use

The test command is

    make ci

which runs `signoff run --only lock,design,bench,mutants,coverage` on both configurations (the
ECO's on the patched copy), the internal conflict runs with their bad input (`make eco-internal
eco-internal-fault`), the flow from synthesis to placement, `signoff run --early` on the
placed database and the floorplan check with its seen-to-fail input, side by side. `.ci/run`
calls it on a fresh checkout; it took 15 minutes on 15 cores at c8fccf0.

    make signoff

builds release 1.1 to GDS from a clean checkout, then runs release 1.1's views, sign-off run
(with `--record`) and own checks with their seen-to-fail inputs beside the ECO's stages, views,
sign-off run and own checks, and prints both verdicts. Only SIGNOFF PASS is signed off; the own
checks never change it. The two sign-off runs record into `runs/signoff.csv` in turn.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, placement repair |
| `make cts cts_repair global_route detail_route fill eco final` | clock tree, repair, routing, fill, the timing ECO, final database, DEF, netlist, SPEF and GDS |
| `make eco` | timing ECO on the routed database by threshold voltage alone, which moves no wire; the swaps are applied, and the fillers placed again, by `flow/fill.tcl` in a session of its own (`FINAL_SOURCE=filled` leaves the ECO out) |
| `make eco_route` | timing ECO with new cells and a detailed route of the changed nets; not in the chain, since its detailed route passed 18 GB at four threads on the third routed database and was stopped (runs/eco-trial.rst). Its routing procedures are shared with the functional ECO; it has not run since |
| `make views` | the hand-off set under `build/smvd/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (each with an early file for min paths), netlist, SPEF and the SDC of both modes |
| `make eco-source eco-synth` | the patched copy of the sources under `build/smvd_eco/src`, and its synthesis |
| `make eco-patch` | the functional ECO on release 1.1's final database: cones less the nets that the base computes, nearest copies, sweep, placement, repeaters, route of the changed nets with every other net's wires held (`ECO_ROUTE=held`, four threads) in rounds of their own, each checked by the router's checker around the new cells (result `held.odb`), then the last round over the whole design at eight threads with the rule nets held (`flow/eco_last.tcl`), fill |
| `make eco-checker-fault` | a short drawn on a copy of release 1.1's final database, which that check must count (part of `make checks-faults`) |
| `make eco-final eco-views` | release 1.2's timing ECO, its timing ECO in `shift` mode (`flow/eco_shift.tcl`), final database and GDS, and its hand-off set under `build/smvd_eco/views/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`), among them the boundary arcs of the views against flat timing, and two abutted copies on the views and flat on the hand-off netlist and SPEF |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` (release 1.2 under `build/smvd_eco/`) and is
redone only when the content of its inputs changes. `build/` is not part of the repository.
