# Barcoo-RSD

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709
RS(255,239) code: a low-complexity Chase decoder with eight test vectors, two
RiBM key-equation engines and eight Chien root counters. It is built as one
flat ASAP7 hard macro, `barcoo_rsd`, with five SRAM macros, for 1.125 GHz at
the SS corner. Each instance takes four symbols a cycle from the symbol
demapper, accepts one codeword every 64 cycles (35.9 Gb/s) and returns it
224 cycles after its first symbol.

![Routed barcoo_rsd](doc/images/barcoo_rsd_routed.png)

The picture shows the routed block of run 019 (170.0 x 107.7 um die): the
three 32x46 store SRAMs at mid width, the two delay-buffer SRAMs in the
north-east corner, and signal wires on M2 to M7. Fill, the supply mesh and
the unit regions' outlines are hidden.

**The block is signed off.** Run 020 rebuilt it with `make signoff` from a
clean checkout (b5aa313, whose flow files are those of HEAD) with an empty
build folder, and the sign-off command passed on it with the locked limits
and the recorded figures compared: `SIGNOFF PASS barcoo_rsd: 29 passed`, in
both modes at every corner. `make signoff` at a895ee3 on the same build then
ended `7 passed, 0 failed`, the project's own checks included. The figures
of `runs/signoff.csv` come from run 019, an earlier clean rebuild of the
same flow. The table gives the figures of run 020
(`runs/020_clean_signoff.rst`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one codeword per 64 cycles | 64 cycles in the sustained run | run 020, figure `bench_cycles_per_codeword` |
| Latency | constant, at most 240 cycles | 224 cycles in every run of every codeword | run 020, `bench_latency_cycles`, spread 0 |
| Core clock, 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack >= 0 | +44.3 ps (func), +2346.5 ps (shift at 200 MHz) | run 020, extracted, both modes |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.4 ps (func), +4.4 ps (shift) | run 020 |
| Clock tree | built, skew and port registers near the mean | 247.4 ps latest mean insertion, 30.5 ps skew, 31.5 ps worst clock slew | run 020, check `clocks` |
| Slew and capacitance | within the Liberty limits | no pin over either limit at any corner | run 020, check `electrical` |
| Placed cells | about 47,000 (estimate) | 59,768 standard cells, 57,076 after synthesis, `NUM_ENGINES` = 2 | run 020 |
| Outline and utilization | 1.6:1, 54% at the floorplan | die 170.0 x 107.7 um, core 165.7 x 103.4 um, 56.1% after routing | run 020 |
| Static IR drop | at most 3% per rail | 2.15% (15.0 mV) on VDD, 2.14% on VSS | run 020, fed at the M9 pins |
| Power | reported | 45.9 mW at the workload, 15.9 mW of it in the SRAMs, 0.81 mW leakage (typical corner) | run 020 |
| Routing and DRC | clean | 0 router markers, 0 judged DRC markers | run 020 |
| Scan | 12 chains, lockup latch between the clock trees | 12 chains of 518 flops, one lockup latch; the shift through every chain of the final netlist passes | run 020, `make scan_shift` |
| SLVT share | at most 25% of cells | 16.1% of 59,768 cells | run 020, `scripts/check_slvt.tcl` on the final database |
| Floorplan and outline | 1.6:1, 54%, regions under 75% | all items pass on the final database | run 020, `scripts/check_floorplan.tcl` |
| Clock skew per tree | reported | `core_clk` 24.5 ps at SS over 6,155 registers, `axi_clk` 9.8 ps; 19.2 ps between the trees' mean arrivals at their crossing registers at SS | run 020, `make clock_report` |
| Four-state simulation | no unknown control output after reset | passes on the RTL and on the final netlist | run 020 |
| Equivalence, RTL check, gate simulation, LVS | pass | pass | run 020 |
| Mutants | 85% of 30, 70% of 20 | 93% and 90% | run 020 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | run 020 |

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
- the whole sign-off in both modes at every corner: `SIGNOFF PASS` on the
  layouts that `make signoff` rebuilt from clean checkouts (runs 019 and
  020), with the figures of run 019 recorded in `runs/signoff.csv`;
- the project's own checks on those layouts: scan shift, four-state
  simulation, SLVT share, floorplan and the clock report;
- the hand-off views (`make views`) of those layouts: GDS, LEF, netlist,
  SPEF, Liberty at SS and FF in sessions of one corner each, and the SDC of
  both modes, which pass `scripts/check_views.sh`.

Open:

- hold at FF passes by 4.4 ps on the crossings from `core_clk` to
  `axi_clk` registers, after the 20 ps allowed between the two clock pins,
  and by 6.6 ps inside `core_clk` (run 020); the block has not been timed
  flat inside a chip, where hold inside a block can read a few ps worse;
- the unit regions guide placement only loosely: most units' cells lie
  outside their regions (run 011);
- four mutants survive, each invisible at the ports in a zero-delay
  simulation (`doc/verification.rst`);
- the duplication stage keeps a copy that does not help its group
  (`u_input/port_valid`, 147.4 to 147.0 ps in run 020);
- the hand-off views' Liberty carries no OCV derate and no clock
  uncertainty, so the chip's own apply to them (`doc/integration.rst`);
- detailed routing does not repeat exactly at 8 threads: runs 019 and 020
  gave the same stages to the cell up to it, then 12,304 and 12,151 markers
  after the first pass, and 39.3 and 44.3 ps of setup on the extracted
  wires (both well within the 2% that `record` allows);
- the ECO stage cannot yet route a repair on this block: in a development
  run on the routed database of run 017, its incremental route and then its
  whole-block reroute both ended at the same 352 spacing markers between
  clock-rule nets and the M1 and M2 rails, which the routing stage has
  left in no run (`runs/020_clean_signoff.rst`); no run since 017 has
  needed the ECO;
- SRAM timing and power rest on typical-only Liberty (estimates);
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
