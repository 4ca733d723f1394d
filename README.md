# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status: SIGNOFF PASS on run seventh-pass, with every own check passing.** The RTL is frozen at
4e8bc98 and the die at 232.2 by 116.1 um. Run seventh-pass (flow of a5de6b6) was built by
`make signoff` from a clean checkout, routes clean and passes every check of the sign-off command
at SS, TT and FF in both modes, with the timing ECO in the chain. Every own check passes. On the
bad inputs eleven cases failed as they must in that run; the drop check's tripled power case
failed on the rails rather than the total it expected, and was restated with a fivefold case
that fails the total (`runs/seventh-pass.rst`).

## Targets and results

Every figure is from run seventh-pass (RTL 4e8bc98, flow a5de6b6), from the sign-off command or from
the own checks on its extracted layout, unless the row says otherwise.

| Target | Required | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | +7.5 ps in `func`, +3.9 ps in `shift` (the `chain_pos` feedthrough against its 300 ps bound); TT and FF +92.2 ps or more |
| Hold at SS, TT and FF | >= 0 | +13.1 ps, +9.9 ps, +0.9 ps |
| Output window | setup and hold >= 0 at every output | met at every corner and mode; worst output setup +7.5 ps at SS (`east_org_data[99]`), worst output hold +0.9 ps at FF (`east_cfg_addr[0]`) |
| Port register skew | at most 50 ps | 17.1 ps at SS, 12.8 ps at FF |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 291.5 ps and 46.5 ps at SS, 193.3 ps and 35.6 ps at FF; `cfg_clk` 198.5 ps and 29.2 ps at SS |
| Forward delay `clk` to `east_clk` | within the constraints' 120 ps at SS and 85 ps at FF | 107.3 ps and 76.4 ps (`cfg_clk` 109.2 ps and 78.4 ps) |
| Cells | about 50,000 (limit 100,000) | 55,906 at synthesis, 66,161 routed without taps and fillers (L = 4) |
| Cell area | | 9,616 um2 of a 26,397 um2 core (sign-off) |
| Outline | rectangle 2:1, 56% starting utilization, frozen die of 26,950 to 26,970 um2 | 232.2 x 116.1 um (26,958 um2), 56.0% starting, 64.1% routed |
| Routing | no overflow, no DRC | no overflow; 0 router violations; sign-off drc and lvs pass |
| SLVT share | at most 25% | 4.96% |
| Static IR drop | within 3% per rail (2% designed, 0.25% of it for the rails) | 0.79% VDD, 0.78% VSS (sign-off, workload power); by layer group 0.768% and 0.752% in all, rails 0.089% and 0.118% |
| Power | reported | 71.93 mW at TT on the workload, 42.2 mW of it in the SRAM views (estimate) |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run |
| Bit-exact results | against the C model | all ten bench runs pass on the RTL, the synthesized and the final netlist |
| Coverage and mutants | 90% of lines and branches | 100% of lines, 99.35% of branches; mutants 30 of 30 and 20 of 20 killed on this run's draw |
| Pins | east pins on their west twins' tracks and layers | 1,002 ports on their edges, 458 east pins on their west twins' tracks |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | shift simulation passes through all nine |
| Abutted pair | setup and hold >= 0 between two copies | met on the hand-off views at SS and FF on every group that crosses the abutment; worst setup +192.1 ps at SS, worst hold +63.7 ps at FF (forward data); forwarded clocks 95.9 ps and 72.4 ps on the views' arcs |
| Timing views | each arc within 5 ps of flat timing, every port with an arc | 0.00 ps in every arc class at SS, TT and FF, no port without an arc (at the constraints' loads, with no input slew) |

The SRAMs have typical views only, so every timing, power and drop figure that rests on them is an
estimate. Earlier runs and what each decided are in `runs/index.rst`.

## Release 1.1

Release 1.1 is tagged `v1.1`. Its layout is run seventh-pass: RTL 4e8bc98, flow a5de6b6, eight
threads. `signoff run signoff/smvd.toml --release` on that layout gives SIGNOFF PASS with 29
checks passed, the recorded figures among them.

It closes what release 1.0 left open: the drop on the rails against their 0.25% design share. The
grid now has an M5 strap near every rail end that was more than 0.7 um from a stripe of its net,
and its stripes reach the last rail under each window bank (`runs/rail-ends.rst`). The hold repair
at global route runs once more on the last route (`runs/sixth-pass.rst`). Release 1.0 (tag
`v1.0`, run fifth-pass, flow 29c18df) passed sign-off with the rails at 0.446%.

Every view is rebuilt from a clean checkout with

    make signoff

which runs the flow from synthesis to GDS with the timing ECO, writes the hand-off set to
`build/smvd/views/` (GDS, abstract LEF, Liberty at SS, TT and FF with early files, netlist, SPEF
and the SDC of both modes), runs the complete sign-off and then the own checks. On this machine
(15 cores, eight threads) run sixth-pass took 69 minutes from an empty build folder to the final
database and GDS, 49 of them in detailed routing at up to 26.3 GB (36 minutes on seventh-pass),
and about 27 minutes more for the views and the sign-off run; the own checks and their fault
inputs took 48 minutes at two threads on seventh-pass.
The release bars are `signoff run signoff/smvd.toml --release --out build/signoff-release`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, a C compiler and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, read in place.

## Use

The test command is

    make ci

which runs `signoff run signoff/smvd.toml --only lock,design,bench,mutants,coverage`, the flow from
synthesis to placement, `signoff run --early` on the placed database and the floorplan check with
its seen-to-fail input. `.ci/run` calls it on a fresh checkout; it takes about 20 minutes on
15 cores.

    make signoff

builds the macro to GDS from a clean checkout, with the timing ECO, and writes the hand-off views
(about 70 minutes on eight threads, 26 GB of memory). It then runs the complete
`signoff run` with `--record`, the own checks and their seen-to-fail inputs, and prints the
sign-off verdict. Only SIGNOFF PASS is signed off; the own checks never change it.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, placement repair |
| `make cts cts_repair global_route detail_route fill eco final` | clock tree, repair, routing, fill, the timing ECO, final database, DEF, netlist, SPEF and GDS |
| `make eco` | timing ECO on the routed database by threshold voltage alone, which moves no wire; the swaps are applied, and the fillers placed again, by `flow/fill.tcl` in a session of its own (`FINAL_SOURCE=filled` leaves the ECO out) |
| `make eco_route` | timing ECO with new cells and a detailed route of the changed nets; not in the chain, since its detailed route passed 18 GB at four threads on the third routed database and was stopped (runs/eco-trial.rst). Its fillers now go in by `flow/fill.tcl` in a session of their own, as for `make eco`; that change has not run |
| `make views` | the hand-off set under `build/smvd/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (each with an early file for min paths), netlist, SPEF and the SDC of both modes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`), among them the boundary arcs of the views against flat timing and two abutted copies on the views |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` and is redone only when the content of its
inputs changes. `build/` is not part of the repository.
