# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status: not signed off.** The macro has been taken to GDS twice. The second routed run
(second-pass), with reworked east buffers, passes 21 of the sign-off command's checks, including
the gate-level runs, the RTL match, power and static drop. It gives SIGNOFF FAIL on setup and hold
at the east interface, on port register skew and on 46 slew misses, and on the pending rows of the
first run that it no longer needs. Each open item is in `signoff/pending` with its figure and cause.
The RTL is not frozen: the east interface needs a change that keeps its port registers within the
port skew limit (runs/second-pass.rst).

## Targets and results

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | -37.0 ps at SS (33 endpoints), east outputs -36.3 ps (26); TT and FF met | second-pass |
| Hold at SS, TT and FF | >= 0 | -52.2, -47.7, -48.3 ps (east readies into the east buffers); east outputs -27.0 ps at TT, -20.6 ps at FF | second-pass |
| Port register skew | at most 50 ps | 126.1 ps at SS on 395 port registers (east buffers clocked late) | second-pass |
| Cells | about 50,000 (limit 100,000) | 55,588 at synthesis, 63,529 routed without taps and fillers (L = 4) | second-pass |
| Cell area | | 9,517 um2 of a 26,397 um2 core | second-pass |
| Outline | rectangle 2:1, 56% starting utilization | 232.2 x 116.1 um, 56.1% starting, 64% routed with taps | second-pass |
| Routing | no overflow, no DRC | no overflow; 0 router violations; sign-off drc and lvs pass | second-pass |
| SLVT share | at most 25% | 5.3% | second-pass |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 266.7 to 434.5 ps, 167.8 ps at SS; 174.3 to 285.7 ps, 111.4 ps at FF (extracted); the latest pins are the east buffers' registers clocked 110 ps late | second-pass |
| Forward delay `clk` to `east_clk` | within the constraints' 160 ps at SS, 125 ps at FF | 143.0 ps, 99.8 ps | second-pass |
| Static IR drop | within 3% per rail (2% designed) | 0.98% VDD, 0.87% VSS (sign-off, workload power); the own split by layer group gives 2.33% and 2.15% with M6 to M4 and the rails over their budgets | second-pass |
| Power | reported | 73.05 mW at TT on the workload, 42.3 mW of it in the SRAM views | second-pass |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) | second-pass |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run | second-pass |
| Bit-exact results | against the C model | all ten bench runs pass on the RTL, the synthesized and the final netlist | second-pass |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | second-pass |
| Pins | east pins on their west twins' tracks and layers | 1,002 ports on their edges, 458 pairs matched | second-pass |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | shift simulation passes through all nine | second-pass |
| Abutted pair | setup and hold >= 0 between two copies | met at SS and FF on every inter-copy group; forward hold +114.4 ps at SS, +57.2 ps at FF (own check on the block's timing views) | second-pass |

Run second-pass used the RTL of efb1cb0 and the flow of f092d8a (runs/second-pass.rst); figures
at SS and FF are from the sign-off command or from the own checks on the extracted layout.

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

builds the macro to GDS from a clean checkout (about three and a half hours on eight threads, 25 GB of memory), runs the
complete `signoff run` with `--record`, then the own checks and their seen-to-fail inputs, and
prints the sign-off verdict. Only SIGNOFF PASS is signed off; the own checks never change it.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, placement repair |
| `make cts cts_repair global_route detail_route fill final` | clock tree, repair, routing, fill, final database, DEF, netlist, SPEF and GDS |
| `make eco` | timing repair on the routed database (`make final FINAL_SOURCE=eco` writes its views); not in the chain, since a trial on the first routed database passed 21 GB in its detailed route at four threads and was stopped |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`) |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` and is redone only when the content of its
inputs changes. `build/` is not part of the repository.
