# Barcoo-RSD

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709
RS(255,239) code: a low-complexity Chase decoder with eight test vectors, two
RiBM key-equation engines and eight Chien root counters. It is built as one
flat ASAP7 hard macro, `barcoo_rsd`, with five SRAM macros, for 1.125 GHz at
the SS corner. Each instance takes four symbols a cycle from the symbol
demapper, accepts one codeword every 64 cycles (35.9 Gb/s) and returns it
224 cycles after its first symbol.

![Placed barcoo_rsd](doc/images/barcoo_rsd_placed.png)

The picture shows the placed block of run 011 at f1434b2 (163 x 102 um): the three
32x46 store SRAMs at mid width, the two delay-buffer SRAMs in the north-east
corner, and the unit regions of the floorplan.

**The block is not signed off.** It has been placed but not yet routed, so
the sign-off command has judged only the function group, the gate
simulation of the synthesized netlist and the early checks. The table gives
what has been measured and where.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one codeword per 64 cycles | 64 cycles in the sustained run | `signoff run --only lock,design,bench,coverage,mutants` in CI at ddcfa2b, figure `bench_cycles_per_codeword` |
| Latency | constant, at most 240 cycles | 224 cycles in every run of every codeword | same run, `bench_min_latency_cycles` = `bench_max_latency_cycles` = 224 |
| Core clock setup at SS, 889 ps, 5% OCV, 27 ps | slack >= 0 at sign-off | +0.8 ps after placement, ideal clocks (estimate: no tree, no parasitics) | run 012, CI at ddcfa2b |
| Hold at FF, 8 ps | slack >= 0 at sign-off | +5.0 ps after placement, ideal clocks | run 012 |
| Placed cells | about 47,000 (estimate) | 57,551 standard cells (57,081 after synthesis), `NUM_ENGINES` = 2 | run 012 |
| Outline and utilization | 1.6:1, 54% at the start | 162.9 x 101.8 um, 54.0% at the floorplan, 55% after placement | run 012 |
| SLVT share | at most 25% of cells | 16.6% | run 012, `make check_slvt` |
| Scan | 12 chains | 12 chains of 517 to 518 flops, shifted in simulation on a development database | `runs/scan_chains.rst` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | CI at ddcfa2b |
| Gate simulation | every run on both netlists | every run passes on the synthesized netlist from four starts; no final netlist yet | `signoff run --only gatesim` at f1434b2 (run 010) |
| Four-state simulation | no unknown control output after reset | passes on the RTL and on the synthesized netlist | CI at ddcfa2b |
| Early sign-off (constraints, taps) | pass | SIGNOFF PARTIAL, all judged items pass | CI at ddcfa2b |
| Routing, antennas, DRC, LVS | clean | not run | |
| Sign-off timing with parasitics, both modes | slack >= 0 | not run | |
| Static IR drop | 3% per rail | not run | |
| Coverage | 90% of lines and branches | 100% of 772 lines and 346 branches | `signoff run --only coverage` on the RTL of f1434b2 |

The plan estimated 47,000 placed cells. The tracker came out at about three
times its estimate and the Chien counters at 1.4 times, so the block has
about 22% more cells than planned, which the floorplan takes up at the same
54% utilization. SRAM timing rests on the kit's typical-only Liberty with a
10% derate, so every figure that involves an SRAM path is an estimate.

## Status

Closed:

- specification, interface, integration notes and the review table
  (`doc/`);
- the bit-exact reference model and its vectors, with the single-error
  sweep, errors at both ends, Chase-only cases, metric ties and cases where
  the metric decides;
- the full RTL at `NUM_ENGINES` = 2, all five SRAMs behind wrappers with
  corrected simulation models, clock gates behind a wrapper;
- the self-checking testbench, whose eight runs pass on the RTL and on the
  synthesized netlist, with mutants above both bars;
- constraints for `func` and `shift`, the flow from synthesis through
  floorplan, power grid, placement, timing repair and register duplication,
  and the floorplan, SLVT and four-state checks, all in CI.

Open:

- the unit regions guide placement only loosely: the placer moves most
  units out of their regions (run 011);
- the core reset into the output stage has only 0.8 ps at placement
  (run 012);
- scan stitching is written and simulated on a development database, but it
  is not yet in the flow's make rules;
- the clock tree, routing, fill and GDS stages (`flow/cts.tcl`,
  `flow/route.tcl`, `flow/finish.tcl`) took a development copy of an earlier
  placement to a GDS with no routing violation (runs 013 to 015), but that
  placement held the wrong netlist of run 010, and the stages are not yet in
  the make rules;
- the whole sign-off run, power and IR drop, DRC and LVS;
- the one-engine variant of `NUM_ENGINES` is not built;
- RTL freeze has not been declared.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Nothing else is installed.

The test command, which CI runs, is:

    make test

| Command | What it does |
|---|---|
| `make test` | every CI step, with a `N passed, N failed` summary |
| `make model` | the reference model's self-tests |
| `make cases` | regenerates the decoder vectors and compares them |
| `make unit` | the unit benches |
| `make fourstate` | the four-state simulation on the RTL |
| `make fourstate_netlist` | the four-state simulation on the synthesized netlist |
| `make bench` | the top-level bench with the project's own Verilator build |
| `make function` | sign-off checks lock, design, bench, coverage and mutants |
| `make place` | the flow from synthesis to placement |
| `make duplicate` | the register-duplication stage and its report |
| `make early` | the early sign-off run on the placed database |
| `make check_floorplan` | the floorplan and scan check on the placed database |
| `make check_slvt` | the SLVT share of the placed database |
| `make signoff` | the whole sign-off command; it needs the routed database, which the make rules do not build yet |

Build results go to `build/`, which is never committed.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, framing, pipeline and timeline |
| `doc/interface.rst` | ports, registers, resets and collisions |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and what covers each finding |
| `doc/verification.rst` | the testbench and its runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
