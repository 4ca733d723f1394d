# smvd: symmetric motion-vector refinement macro

`smvd` is the bi-predictive symmetric motion-vector refinement engine of a VVC encoder, hardened as
an ASAP7 hard macro at 1.0 GHz with five SRAMs. For a unit of 8x8 to 16x16 luma samples it scores
up to 32 quarter-sample offsets on both reference lists (8-tap interpolation, average, residual,
8x8 Hadamard SATD and a rate term) and returns the cheapest. The chip places it sixteen times, as
eight abutted pairs. The specification is in `doc/` (plan, interface, integration notes, design
review), and the runs that decided something are in `runs/`.

<img src="runs/placement.png" width="640" alt="placed smvd: SRAMs orange, scan flip-flops dark blue, other cells light blue, pins red">

**Status: not signed off.** The flow reaches placement. The clock tree, routing and a complete
sign-off run are still open, and every open item stands in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz, setup WNS >= 0 at sign-off | placed WNS -31.1 ps, TNS -212.4 ps (ideal clocks, placement parasitics; trial target -50 ps) | east-read-pointer (fa5db25) |
| Hold at FF | >= 0 | -71.2 ps before hold repair | east-read-pointer (fa5db25) |
| Cells | about 50,000 (limit 100,000) | 55,635 at synthesis, 56,665 placed (L = 4); 44,054 at L = 2 | east-read-pointer (fa5db25) |
| Outline | rectangle 2:1, 56% starting utilization | 232.2 x 116.1 um, 56.12% starting, 60.4% placed | east-read-pointer (fa5db25) |
| SLVT share | at most 25% | 0% | east-read-pointer (fa5db25) |
| Throughput | one candidate every 128/L cycles | 32 cycles at L = 4 (`FIGURE candidate_cycles`, bench run workload) | bench (fa5db25) |
| Latency | (128/L)(S N + 1) + 16 cycles | asserted on every job of every bench run, at least 19 cycles to spare | bench (fa5db25) |
| Bit-exact results | against the C model | all ten bench runs pass | bench (fa5db25) |
| Clock insertion and skew | at most 350 ps and 80 ps | not measured on a final tree | open |
| Static IR drop | within 3% per rail (2% designed) | not measured at sign-off; an estimate on the placed grid (vectorless TT power) reads 2.93% on VDD and 2.76% on VSS | estimate, placement of fa5db25 with the grid of 6d93d37 |
| Pins | east pins on their west twins' tracks and layers | 458 pairs matched (`make check-floorplan`) | east-read-pointer (fa5db25) |
| Scan | eight `clk` chains within one flip-flop, one `cfg_clk` chain | 8 x 1,246 or 1,247 and 136 | east-read-pointer (fa5db25) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, a C compiler and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, read in place.

## Use

The test command is

    make ci

which runs `signoff run signoff/smvd.toml --only lock,design,bench,mutants`, the flow from
synthesis to placement, `signoff run --early` on the placed database and the floorplan check with
its seen-to-fail input. `.ci/run` calls it on a fresh checkout; on a clean clone of 6d93d37 it
passed in about 20 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, placement repair |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks of targets that `signoff` does not measure (`checks/`) |
| `make -C model check` | the C model's known answers |
| `make -C model cases` | regenerates the job vectors in `tests/cases/` |
| `tb/run_icarus.sh` | the abutted-pair bench and the four-state reset check |

Each flow stage saves a checkpoint under `build/smvd/` and is redone only when the content of its
inputs changes. `build/` is not part of the repository.
