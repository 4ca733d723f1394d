# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/layout.png" width="640" alt="routed smvd: SRAMs orange, flip-flops dark blue, other cells and fillers light blue, pins red">

**Status: not signed off.** The macro has been taken to GDS once (run first-pass) and the complete
sign-off run gives SIGNOFF FAIL. Setup and hold on the east interface, the final netlist's scan
outputs in functional operation, the RTL match, clock slew on 22 `cfg_clk` pins and slew on 65 pins
are open, each with its figure and cause in `signoff/pending`. The RTL is not frozen: the east
interface needs a change (runs/east-interface.rst).

## Targets and results

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup slack >= 0 at sign-off | -77.1 ps at SS (43 east outputs, 38 endpoints from `east_org_ready`); FF met | first-pass |
| Hold at SS, TT and FF | >= 0 | east outputs -85.2, -120.1, -102.9 ps; internal -23.9 ps at FF | first-pass |
| Cells | about 50,000 (limit 100,000) | 55,630 at synthesis, 61,925 routed without taps and fillers (L = 4) | first-pass |
| Cell area | | 9,285 um2 of a 26,211 um2 core | first-pass |
| Outline | rectangle 2:1, 56% starting utilization | 232.2 x 116.1 um, 56.14% starting, 63.3% routed with taps | first-pass |
| Routing | no overflow, no DRC | no overflow; 0 router violations; sign-off drc and lvs pass | first-pass |
| SLVT share | at most 25% | 5.95% | first-pass |
| Clock insertion and skew | at most 350 ps and 80 ps | `clk` 263.9 to 359.8 ps, 95.9 ps at SS; 177.7 to 264.7 ps, 86.9 ps at FF (extracted) | first-pass |
| Forward delay `clk` to `east_clk` | within the constraints' 160 ps at SS, 125 ps at FF | 149.2 ps, 104.5 ps | first-pass |
| Static IR drop | within 3% per rail (2% designed) | sign-off has no workload power yet; own estimate with vectorless TT power 2.43% on VDD, 2.28% on VSS | first-pass |
| Power | reported | not measured: the workload fails on the final netlist (scan outputs) | first-pass |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) | first-pass |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run | first-pass |
| Bit-exact results | against the C model | all ten bench runs pass on the RTL and the synthesized netlist | first-pass |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | first-pass |
| Pins | east pins on their west twins' tracks and layers | 1,002 ports on their edges, 458 pairs matched | first-pass |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | 8 x 1,246 or 1,247 and 136; shift simulation passes through all nine | first-pass |

Run first-pass used the RTL of fa5db25 and the flow of 8230b4c; figures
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
| `make eco` | timing repair on the routed database (`make final FINAL_SOURCE=eco` writes its views); not yet run |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`) |
| `make checks-faults` | each own check on a bad input, which it must fail |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` and is redone only when the content of its
inputs changes. `build/` is not part of the repository.
