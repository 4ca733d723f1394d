# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status.** `make signoff` builds two designs:

| Design | Layout | Sign-off | Own checks |
|---|---|---|---|
| version 1, release 1.1 (`signoff/smvd.toml`) | release 1.1 rebuilt by `make signoff` from an empty build folder, the base of runs eco-reuse and eco-rounds; every figure that sign-off records equals run seventh-pass's | SIGNOFF PASS, 28 passed with the lock compared (again in eco-rounds) | pass; all 14 seen-to-fail inputs fail (again in eco-rounds) |
| version 2, release 1.2 (`signoff/smvd_eco.toml`) | run eco-last-round: the ECO stage of 1f6a67e on that base | **SIGNOFF FAIL**: one open net (`net3513`) and the port path from `chain_pos` to `east_chain_pos` 0.8 ps short in `shift` at SS; frozen, equiv, rtl, drc, electrical, ir and power pass, cells added 109, removed 12, moved 0 within their goals, nets rerouted 325 against the goal of 300; open items in `signoff/pending` | pass, run by hand beside sign-off; the forwarded clock's figures rest on the open net's partial parasitics |

Release 1.2 is not signed off. Its last ECO run, eco-last-round (`runs/eco-last-round.rst`), ends
what sign-off of run eco-rounds (`runs/eco-rounds.rst`) found in the route: the shorts at the new
flip-flops, seven of its eight open nets and the corner spacings against held wires. Two items
remain. `net3513`, the last net of the forwarded clock `east_clk` ahead of its output buffer, is open
in the GDS after the last round of the route, which counted no violation on it; and the port path
from `chain_pos` to `east_chain_pos` is 0.8 ps short in `shift` at SS (the base has 3.9 ps), which
the threshold voltage ECO, timing only `func`, does not see. Every own check passes on the ECO's
layout and views, but the forward delay and the pair check's forwarded clock rest on that open
net's partial parasitics. The RTL of version 1 is
frozen at 4e8bc98 and the die at 232.2 by 116.1 um. Version 2 adds the sticky `STATUS.conflict`
bit and reads version 2 in `ID` (interface, Slot reuse and Versions). Its change lives as patches
in `eco/`, which make applies to a copy, so `rtl/`, `tb/` and the flow of release 1.1 stay as they
were and make still rebuilds release 1.1.

## Targets and results

The signed-off design is release 1.1. Every figure is from the base of run eco-version2 (release
1.1 rebuilt by `make signoff` in a clean checkout of a37b813: RTL 4e8bc98, flow a5de6b6), from the
sign-off command or from the own checks on its extracted layout, unless the row says otherwise.
Run seventh-pass's figures for the same release are in `runs/seventh-pass.rst`; the rebuild of run
eco-reuse (`runs/eco-reuse.rst`) gives seventh-pass's sign-off figures exactly (setup +3.9 ps in
`shift`, hold +0.9 ps at FF, 9,616 um2, 71.93 mW).

| Target | Required | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | +6.8 ps in `func`, +10.9 ps in `shift`; TT and FF +99.4 ps or more |
| Hold at SS, TT and FF | >= 0 | +15.4 ps, +11.7 ps, +3.3 ps |
| Port register skew | at most 50 ps | 20.7 ps at SS |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 295.7 ps and 51.3 ps at SS, 200.7 ps and 43.4 ps at FF; `cfg_clk` 211.4 ps and 29.5 ps at SS |
| Forward delay `clk` to `east_clk` | within the constraints' 120 ps at SS and 85 ps at FF | 106.6 ps and 75.6 ps (`cfg_clk` 105.7 ps and 74.9 ps) |
| Cells | about 50,000 (limit 100,000) | 55,906 at synthesis, 66,010 routed without taps and fillers (L = 4) |
| Cell area | | 9,602 um2 of a 26,397 um2 core (sign-off) |
| Outline | rectangle 2:1, 56% starting utilization, frozen die of 26,950 to 26,970 um2 | 232.2 x 116.1 um (26,958 um2), 56.0% starting, 64.0% routed |
| Routing | no overflow, no DRC | no overflow; 0 router violations; sign-off drc and lvs pass |
| SLVT share | at most 25% | 4.95% |
| Static IR drop | within 3% per rail (2% designed, 0.25% of it for the rails) | 0.79% VDD (sign-off, workload power); by layer group 0.768% and 0.759% in all, rails 0.089% and 0.121% |
| Power | reported | 71.93 mW at TT on the workload, 42.2 mW of it in the SRAM views (estimate) |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run |
| Bit-exact results | against the C model | all ten bench runs pass on the RTL, the synthesized and the final netlist |
| Coverage and mutants | 90% of lines and branches | 100% of lines, 99.35% of branches; mutants 30 of 30 and 20 of 20 killed on this run's draw (version 2: the same, with twelve runs) |
| Pins | east pins on their west twins' tracks and layers | every port on its edge, every east pin on its west twin's track (own check) |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | shift simulation passes through all nine |
| Abutted pair | setup and hold >= 0 between two copies | met on the hand-off views at SS and FF on every group that crosses the abutment; worst setup +162.0 ps at SS, worst hold +67.9 ps at FF (forward data); forwarded clocks 95.1 ps and 71.5 ps on the views' arcs |
| Timing views | each arc within 5 ps of flat timing, every port with an arc | 0.00 ps in every arc class at SS, TT and FF, no port without an arc (at the constraints' loads, with no input slew) |

The SRAMs have typical views only, so every timing, power and drop figure that rests on them is an
estimate. Earlier runs and what each decided are in `runs/index.rst`.

## Release 1.2

Release 1.2 is version 2 of the macro, made as a functional ECO on the final routed database of
release 1.1 (plan, Functional ECO). It is not signed off, and no commit builds it to a signed-off
layout yet. Its base is release 1.1 (flow a5de6b6, RTL 4e8bc98). What changes, in the stage of
1f6a67e: the patched RTL is synthesized with the flow's settings; the cones of the six changed
registers are copied into the database, less the 42 nets that the base already computes; each new
gate reads the nearest copy of its signal, and a net on a port-to-port path through a buffer of
its own (three such buffers); 12 cells that fed only the old cones are swept; the new cells go
into free sites with every other cell locked; `repair_design` puts 23 repeaters on the changed
nets alone. The changed nets, the nets that the incremental global route left without wires and
the held nets whose wires lie on a new cell (217 in all) are routed in one round with every other
net's wires held as special wiring; a last round then runs the router over the whole design with
every net an ordinary one, which takes up only what its checks name. The threshold voltage ECO
and the final stage follow. The routed and signed-off attempts so far are runs eco-version2 (flow
d063c94), eco-rounds (flow 699ca8f) and eco-last-round (flow 1f6a67e), and all three failed
sign-off.

Every view of both releases is rebuilt from a clean checkout with

    make signoff

which runs the flow of release 1.1 from synthesis to GDS with its timing ECO, and then, side by
side, release 1.1's hand-off views, sign-off run and own checks, and the ECO's stages, hand-off
views, sign-off run and own checks. The views are written to `build/smvd/views/` (release 1.1) and
`build/smvd_eco/views/` (release 1.2): GDS, abstract LEF, Liberty at SS, TT and FF with early
files, netlist, SPEF and the SDC of both modes. `make eco-final eco-views` builds release 1.2 alone
on an existing base. The release bars are `signoff run signoff/smvd.toml --release` and
`signoff run signoff/smvd_eco.toml --release`, each with its own `--out`.

Run times on this machine (15 cores, 47 GB, eight threads for the flow) have been:

| Step | Time | Run |
|---|---|---|
| Synthesis to the final database and GDS of release 1.1 | 69 minutes to 2 hours; 2 hours 12 minutes in one clean run of a37b813 not recorded here | sixth-pass; eco-reuse's base (with an ECO trial beside it) |
| of which detailed routing | 36 to 66.5 minutes at 24.9 to 26.3 GB; 86 minutes at 26.2 GB in that run | seventh-pass; eco-version2's base; sixth-pass for the memory |
| Hand-off views of release 1.1 | 5.5 to 7 minutes; 11 minutes in that run | eco-version2's base; eco-reuse's base |
| Sign-off run of release 1.1 | 34.5 to 46 minutes at four jobs, beside the ECO; about 30 minutes in that run | eco-version2's base; eco-reuse's and eco-rounds' base |
| Own checks and seen-to-fail inputs | 48 minutes at two threads, one at a time; 25 to 52 minutes at three jobs of two threads | seventh-pass; eco-version2's base; eco-reuse's base, eco-rounds' base |
| ECO stage (netlists, cones, sweep, placement, repair, two route rounds, fill) at four threads | 46.5 minutes at 15.5 GB | eco-version2 |
| ECO stage up to the first round (netlists, cones, sweep, placement, repair) at four threads | 21 to 26 minutes | eco-reuse; eco-last-round |
| One round of the ECO's route with held wires, at four threads | 27 to 61 minutes for 188 to 217 nets (pin access 8, route 15, checker 5 in the shortest) | eco-rounds; eco-reuse (with the base's sign-off beside it) |
| Last round of the ECO's route, the whole design with every net an ordinary one, at eight threads | 60 to 71 minutes at up to 27.6 GB, each with one stop on a pin without access | eco-rounds (trial); eco-last-round |
| ECO's threshold voltage ECO, final database and GDS | 4.5 to 13 minutes | eco-version2; eco-rounds |
| ECO's hand-off views | 9 to 11 minutes | eco-last-round; eco-rounds |
| Sign-off run of release 1.2 | 53 minutes at four jobs; 28 minutes at eight | eco-rounds; eco-last-round |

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
(`runs/eco-reuse.rst`).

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
| `make eco-patch` | the functional ECO on release 1.1's final database: cones less the nets that the base computes, nearest copies, sweep, placement, repeaters, route of the changed nets with every other net's wires held (`ECO_ROUTE=held`, four threads) in rounds of their own, each checked by the router's checker around the new cells, fill |
| `make eco-checker-fault` | a short drawn on a copy of release 1.1's final database, which that check must count (part of `make checks-faults`) |
| `make eco-final eco-views` | release 1.2's timing ECO, final database and GDS, and its hand-off set under `build/smvd_eco/views/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`), among them the boundary arcs of the views against flat timing and two abutted copies on the views |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` (release 1.2 under `build/smvd_eco/`) and is
redone only when the content of its inputs changes. `build/` is not part of the repository.
