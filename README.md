# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status: not signed off.** The RTL is frozen at 4e8bc98 and the die at 232.2 by 116.1 um. The
best routed database is that of the third routed run (third-pass), which passes 25 of the sign-off
command's checks and gives SIGNOFF FAIL on setup and hold at the east data outputs, a few input
paths and the `chain_pos` feedthrough. The fourth run (fourth-pass) rebuilt the forward clocks for
the least delay and shortened the clock tree: at global route the east outputs meet setup and hold,
the forward delay reads 106.7 ps at SS and the latest register 316.0 ps, but west valid and ready
inputs miss setup by 26.0 ps, and its detailed route stalled at 42 Rect Only violations on M4 and
M5, which the forward and trunk wires at twice the width caused, and was stopped. At default
width those wires miss the forward delay bound, so a wide wire that routes clean is still open.
Each open item is in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | east outputs -35.8 ps (18 of 495), inputs -17.1 ps; TT and FF met. At global route on fourth-pass: east outputs met, west inputs -26.0 ps | third-pass (4e8bc98, 9ba67af); fourth-pass (364b9fb) |
| Hold at SS, TT and FF | >= 0 | -0.01 ps at SS, -1.4 ps at FF inside; east outputs -14.3 ps at TT (49 of 492), -23.8 ps at FF (140) | third-pass |
| Port register skew | at most 50 ps | 45.9 ps | third-pass |
| Cells | about 50,000 (limit 100,000) | 55,906 at synthesis, 66,315 routed without taps and fillers (L = 4) | third-pass |
| Cell area | | 9,534 um2 of a 26,397 um2 core | third-pass |
| Outline | rectangle 2:1, 56% starting utilization, frozen die of 26,950 to 26,970 um2 | 232.2 x 116.1 um (26,958 um2), 56.0% starting, 63.8% routed | third-pass; fourth-pass starts at 56.00% on the frozen die |
| Routing | no overflow, no DRC | no overflow; 0 router violations; sign-off drc and lvs pass | third-pass |
| SLVT share | at most 25% | 6.25% | third-pass |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 278.4 to 356.7 ps, 78.3 ps at SS; 183.7 to 254.0 ps, 70.2 ps at FF (extracted, 6.7 ps over at SS). At global route on fourth-pass: at most 316.0 ps, 36.5 ps at SS; 207.9 ps, 32.2 ps at FF | third-pass; fourth-pass |
| Forward delay `clk` to `east_clk` | within the constraints' 120 ps at SS and 85 ps at FF (160 and 125 ps until third-pass) | 158.6 ps, 112.1 ps with five repeaters (third-pass, extracted); 106.7 ps, 70.9 ps with three stages on wide wires (fourth-pass, global route) | third-pass; fourth-pass |
| Static IR drop | within 3% per rail (2% designed) | 0.97% VDD, 0.96% VSS (sign-off, workload power); the own check by layer group reads 0.942% and 0.943%, with the rails alone over their 0.25% share (0.300% and 0.350%) | third-pass (own check at 8d78357) |
| Power | reported | 72.36 mW at TT on the workload, 42.2 mW of it in the SRAM views | third-pass |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) | third-pass |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run | third-pass |
| Bit-exact results | against the C model | all ten bench runs pass on the RTL, the synthesized and the final netlist | third-pass |
| Coverage and mutants | 90% of lines and branches | 100% of lines, 99.35% of branches; mutants 30 of 30 and 19 of 20 killed, the last argued equivalent | fb5bbf4 |
| Pins | east pins on their west twins' tracks and layers | every port on its edge, east pins on their west twins' tracks | third-pass |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | shift simulation passes through all nine | third-pass |
| Abutted pair | setup and hold >= 0 between two copies | on the hand-off views of third-pass with its bounds: ready setup +143.3 ps at SS, forward data hold +37.2 ps at FF; its forwarded clock is over the present bounds | third-pass (c1a43e3) |
| Timing views | each arc within 5 ps of flat timing, every port with an arc | 0.00 ps in every class at SS, TT and FF | third-pass (c1a43e3) |

Run third-pass used the RTL of 4e8bc98 and the flow of 9ba67af (runs/third-pass.rst); its figures
at SS and FF are from the sign-off command or from the own checks on the extracted layout. Run
fourth-pass used the same RTL and the flow of 364b9fb (runs/fourth-pass.rst); its figures are the
flow's estimates at global route.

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
(about three and a half hours on eight threads, 25 GB of memory). It then runs the complete
`signoff run` with `--record`, the own checks and their seen-to-fail inputs, and prints the
sign-off verdict. Only SIGNOFF PASS is signed off; the own checks never change it.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, placement repair |
| `make cts cts_repair global_route detail_route fill eco final` | clock tree, repair, routing, fill, the timing ECO, final database, DEF, netlist, SPEF and GDS |
| `make eco` | timing ECO on the routed database by threshold voltage alone, which moves no wire (`FINAL_SOURCE=filled` leaves it out) |
| `make eco_route` | timing ECO with new cells and a detailed route of the changed nets; not in the chain, since its detailed route passed 18 GB at four threads on the third routed database and was stopped (runs/eco-trial.rst) |
| `make views` | the hand-off set under `build/smvd/views/`: GDS, abstract LEF, Liberty at SS, TT and FF (each with an early file for min paths), netlist, SPEF and the SDC of both modes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`), among them the boundary arcs of the views against flat timing and two abutted copies on the views |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` and is redone only when the content of its
inputs changes. `build/` is not part of the repository.
