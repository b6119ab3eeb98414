# Barcoo-RSD

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709
RS(255,239) code: a low-complexity Chase decoder with eight test vectors, two
RiBM key-equation engines and eight Chien root counters. It is built as one
flat ASAP7 hard macro, `barcoo_rsd`, with five SRAM macros, for 1.125 GHz at
the SS corner. Each instance takes four symbols a cycle from the symbol
demapper, accepts one codeword every 64 cycles (35.9 Gb/s) and returns it
224 cycles after its first symbol.

![Routed barcoo_rsd](doc/images/barcoo_rsd_routed.png)

The picture shows the routed block of run 017 (170.0 x 107.7 um die): the
three 32x46 store SRAMs at mid width, the two delay-buffer SRAMs in the
north-east corner, and signal wires on M2 to M7. Fill, the supply mesh and
the unit regions' outlines are hidden.

**The block is not signed off.** Its latest whole sign-off run (run 017, the layout of `make final` at 4e49698 with the routing stage of 7bfe143) ended SIGNOFF FAIL: 27 checks passed, and two failed, the slew limit on one net and the record of figures, both listed in `signoff/pending`. Timing passes in both modes at every corner on extracted wires, and DRC, LVS, equivalence, gate simulation and IR drop pass. The table gives the figures of that run.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one codeword per 64 cycles | 64 cycles in the sustained run | run 017, figure `bench_cycles_per_codeword` |
| Latency | constant, at most 240 cycles | 224 cycles in every run of every codeword | run 017, `bench_min_latency_cycles` = `bench_max_latency_cycles` |
| Core clock, 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack >= 0 | +46.4 ps (func), +2347.7 ps (shift at 200 MHz) | run 017, extracted, both modes |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.5 ps (func), +4.5 ps (shift) | run 017 |
| Clock tree | built, skew and port registers near the mean | 247 ps latest mean insertion, 28.4 ps skew, 29.6 ps worst clock slew | run 017, check `clocks` |
| Placed cells | about 47,000 (estimate) | 59,763 standard cells, 57,076 after synthesis, `NUM_ENGINES` = 2 | run 017 |
| Outline and utilization | 1.6:1, 54% at the floorplan | die 170.0 x 107.7 um, core 165.7 x 103.4 um, 56.0% after routing | run 017 |
| Static IR drop | at most 3% per rail | 2.98% (20.9 mV) | run 017, fed at the M9 pins |
| Power | reported | 45.9 mW at the workload, 0.81 mW leakage (typical corner) | run 017 |
| Routing and DRC | clean | 0 router markers, 0 judged DRC markers | run 017 |
| Scan | 12 chains, lockup latch between the clock trees | 12 chains of 518 flops, one lockup latch; the shift through every chain of the final netlist passes | run 017, `make scan_shift` |
| SLVT share | at most 25% of cells | 16.1% of 59,763 cells | run 017, `scripts/check_slvt.tcl` on the final database |
| Floorplan and outline | 1.6:1, 54%, regions under 75% | all items pass on the final database | run 017, `scripts/check_floorplan.tcl` |
| Clock skew per tree | reported | `core_clk` 24.0 ps at SS over 6,155 registers, `axi_clk` 10.0 ps; 18.8 ps between the trees' mean arrivals at their crossing registers at SS | run 017, `make clock_report` |
| Four-state simulation | no unknown control output after reset | passes on the RTL and on the final netlist | run 017 |
| Equivalence, RTL check, gate simulation, LVS | pass | pass | run 017 |
| Mutants | 85% of 30, 70% of 20 | 93% and 90% | run 017 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | run 017 |

The plan estimated 47,000 placed cells. The tracker came out at about three
times its estimate and the Chien counters at 1.4 times, so the block has
about 27% more cells than planned, which the floorplan takes up at the same
54% utilization. SRAM timing and power rest on the kit's typical-only
Liberty with a 10% derate, so every figure that involves an SRAM is an
estimate.

## Status

The RTL is frozen at 7794f23 (see the specification, section RTL freeze).

Closed:

- specification, interface, integration notes and the review table
  (`doc/`);
- the bit-exact reference model and its vectors, with the single-error
  sweep, errors at both ends, Chase-only cases, metric ties and cases where
  the metric decides;
- the full RTL at `NUM_ENGINES` = 2, all five SRAMs behind wrappers with
  corrected simulation models, clock gates behind a wrapper;
- the self-checking testbench, whose nine runs pass on the RTL and on both
  netlists, with coverage at 100% and mutants above both bars;
- constraints for `func` and `shift`, and the flow from synthesis to GDS in
  make rules: floorplan, power grid, placement, register duplication, scan
  stitching in 12 chains, clock trees, routing, a timing ECO on the
  extracted wires, fill and streaming;
- the project's own checks on the final layout, which all pass on run 017:
  scan shift, four-state simulation, SLVT share, floorplan and the clock
  report (`make signoff` runs them after the sign-off command).

Open:

- slew: 48 pins at FF exceed the 320 ps limit by up to 35 ps in run 017,
  all on one long syndrome net (`signoff/pending`). The ECO stage now
  repairs slew on the extracted wires; the clean rebuild through it stopped
  once on a pin without an access point (DRT-1231) and was started again
  with the ECO's retry, which had not finished when these figures were
  written;
- `make signoff` has rebuilt the block from a clean checkout up to the ECO
  stage only, so no clean rebuild has yet reached a sign-off verdict;
- `runs/signoff.csv` is not recorded, so the sign-off check `record` fails
  until a whole run passes;
- static IR drop is 2.98% against the 3% limit, since the supply stacks from
  M5 to M8 are held to four rows of cuts to keep M6 under its width limit
  (run 017); stacks of up to seven rows are not tried yet;
- the unit regions guide placement only loosely: most units' cells lie
  outside their regions (run 011);
- four mutants survive, each invisible at the ports in a zero-delay
  simulation (`doc/verification.rst`);
- the duplication stage keeps a copy that does not help its group
  (`u_input/port_valid`, 147.4 to 147.0 ps in run 017);
- the hand-off views (`make views`) were built only on a development
  layout of an earlier netlist, and their Liberty carries no OCV derate and
  no uncertainty;
- the one-engine variant of `NUM_ENGINES` is not built.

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
| `make final` | the flow from synthesis to the final database, DEF, netlist and GDS |
| `make signoff` | builds the block to GDS, then runs the whole sign-off command and the project's own checks on the final layout, with a `N passed, N failed` summary |
| `make views` | the hand-off views: GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC |
| `make scan_shift` | shifts through every scan chain of the final netlist |
| `make clock_report` | clock skew and insertion delay of the final layout |
| `make image` | the placed and routed layout pictures in `doc/images/` |

Build results go to `build/`, which is never committed. Each flow stage
reruns when the content of its inputs changes, not their dates. The flow
takes about 70 minutes on 8 threads from a clean checkout to GDS, and the
sign-off command about 20 more.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, framing, pipeline and timeline |
| `doc/interface.rst` | ports, registers, resets and collisions |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and what covers each finding |
| `doc/verification.rst` | the testbench and its runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
