# Barcoo-RSD

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709
RS(255,239) code: a low-complexity Chase decoder with eight test vectors, one
RiBM key-equation engine and eight Chien root counters. It is built as one
flat ASAP7 hard macro, `barcoo_rsd`, with five SRAM macros, for 1.125 GHz at
the SS corner. Each instance takes four symbols a cycle from the symbol
demapper, accepts one codeword every 128 cycles (17.9 Gb/s, so eight
instances serve one OTU4 line) and returns it 280 cycles after its first
symbol.

![Routed barcoo_rsd](doc/images/barcoo_rsd_routed.png)

The picture shows the routed block of release 1.1 (drawn from run 032,
whose databases run 033 rebuilt byte for byte): a 149.1 x 95.0
um die with the three 32x46 store SRAMs at 37% of the width, the 256x32 delay
buffer in the Chien band and the 256x64 delay buffer in the north-east
corner, and signal wires on M2 to M7. Fill and the supply mesh are hidden.
`doc/images/barcoo_rsd_units.png` shows the placed units in colours.

**Release 1.1 is commit 5cff829, and the block is signed off.** Run 033 is
`make signoff` in a clean clone of 5cff829 with an empty build folder and
the locked limits and bench beside it: the flow rebuilt the block from RTL
to GDS, built the hand-off views, and the sign-off command passed with the
lock, the recorded figures and the committed views compared
(`SIGNOFF PASS barcoo_rsd: 30 passed`), followed by the project's own checks
(`11 passed, 0 failed`). `signoff run signoff/barcoo_rsd.toml --release` on
the same build then passed with nothing open (`runs/033_release_1_1.rst`).
Release 1.0 is commit ce6b975 (run 028).

## Targets and results

Release 1.1 figures come from run 033 at 5cff829, whose layout is byte for
byte that of run 032, from which `runs/signoff.csv` was recorded. Release
1.0 figures come from run 028 at ce6b975.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Engines | 1 or 2, the count nearest the size estimate | 1 | 1 (`FIGURE engines 1`, read from STATUS over AXI) | bench, runs 021 and 031 for the choice |
| Throughput | one codeword per 128 cycles with one engine | 128 cycles | 128 cycles in the sustained run | `bench_cycles_per_codeword` |
| Latency | constant, at most 304 cycles with one engine | 280 cycles, spread 0 | 280 cycles for every codeword of every run, spread 0 | `bench_latency_cycles`, `scripts/check_latency.tcl` |
| Core clock, 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack >= 0 | +21.5 ps (func), `in_valid` to DROPPED | +23.6 ps (func), `rst_n` to the tracker queue; +2339.9 ps (shift at 200 MHz) | extracted, both modes |
| Hold at FF, 8 ps uncertainty | slack >= 0, handed off with at least +6 ps | +4.3 ps | +9.2 ps (func and shift) | extracted |
| Placed cells, taps apart | at most the requirements' estimate of about 47,000 | 51,304 | 43,613 (45,596 with the 1,983 taps), 40,233 after synthesis | `scripts/check_cells.tcl`, check `placement` |
| Outline and utilization | 1.6:1, 54% at the floorplan | 159.5 x 101.3 um (16,151 um2) | 149.1 x 95.0 um (14,170 um2), core 144.8 x 90.7 um, 54% at the floorplan, 57.8% after routing | check `placement`, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | 1.92% (VSS) | 1.98% (13.8 mV) on VDD, 1.94% (13.6 mV) on VSS, with the kit's SRAM Liberty power of about 3.2 mW per SRAM | check `ir`, fed at the M9 pins |
| Power at the workload | reported | 38.5 mW | 36.0 mW, 15.9 mW of it in the SRAMs (estimates) | check `power` |
| Leakage at TT | reported | 0.80 mW | 0.79 mW | check `power` |
| Wire | reported | 290,217 um | 233,750 um | check `routing` |
| Clock tree | built, skew and port registers near the mean | 35.0 ps skew | 24.8 ps skew at SS, 222.9 ps mean insertion over 4,824 registers | check `clocks`, `make clock_report` |
| Slew and capacitance | within the Liberty limits | none over | no pin over either limit at any corner | check `electrical` |
| Routing and DRC | clean | 0 markers | no overflow, 0 router markers, 0 judged DRC markers | check `drc` |
| Scan | 12 chains, lockup latch between the clock trees | passes | 12 chains, one lockup latch; the shift through every chain of the final netlist passes | `make scan_shift` |
| SLVT share | at most 25% of cells | 18.2% | 20.2% of 43,613 cells | `scripts/check_slvt.tcl` |
| Floorplan | bands from west to east in data-flow order, regions under 75% | passes | every unit at least 91% inside its band, centres in band order, regions 35 to 71% placed | `scripts/check_floorplan.tcl` |
| Port registers | `in_*` end in the west band, `out_*` start in the east band, `axi_*` in the register block | `in_valid`, `in_start` reach the register block | every `in_*` pin ends in `u_input`, every `out_*` pin starts in `u_output`, every `axi_*` pin in `u_regs` | `scripts/check_port_registers.tcl` |
| Flat timing across a hierarchy | applies to a block with hardened children | not applicable | not applicable: `barcoo_rsd` is one flat level | |
| Four-state simulation | no unknown control output after reset | passes | passes on the RTL and on the final netlist | `scripts/fourstate/fourstate.sh` |
| Equivalence, RTL check, gate simulation, LVS | pass | pass | pass | sign-off checks |
| Mutants | 85% of 30, 70% of 20 | 90%, 85% | 96.7%, 85% | check `mutants` |
| Coverage | 90% of lines and branches | 100%, 100% | 100% of lines, 100% of branches | check `coverage` |

SRAM timing and power rest on the kit's typical-only Liberty with a 10%
derate, so every figure that involves an SRAM is an estimate. Release 1.1
recovered the area by forming the test vectors' syndrome deltas in the
updater, term by term during the previous engine step, instead of in the
tracker beat by beat (runs 029 and 031). The hold margin of release 1.1
cost 602 hold buffers and 44 um2 (run 031).

## Status

The RTL is frozen at 45069ac for release 1.1 (see the specification,
section RTL freeze).

Closed:

- specification, interface, integration notes and the review table
  (`doc/`), with the one-engine setting and the area recovery, each with
  its review;
- the bit-exact reference model and its vectors, at both engine settings;
- the RTL at `NUM_ENGINES` = 1 and 2 from the same source, five SRAMs behind
  wrappers with corrected simulation models, clock gates behind a wrapper;
- the self-checking top-level testbench, whose nine runs pass unchanged at
  both settings, with coverage at 100% and mutants above both bars at one
  engine, and unit benches for every changed unit and the sequencer;
- constraints for `func` and `shift`, and the flow from synthesis to GDS in
  make rules, with the units fenced in their bands through global placement
  (run 024);
- release 1.0 (run 028) and release 1.1 (run 033): the whole sign-off of
  the one-engine block in both modes at every corner with the release bars,
  the project's own checks, and the hand-off views held equal to the
  committed ones;
- the placed size at or below the requirements' estimate (43,613 cells
  without taps, run 033), and hold at FF handed off with +9.2 ps;
- the review findings on release 1.0: no input port reaches the register
  block through logic, the floorplan check takes a unit from the hierarchy
  (run 030), and the test ECO routed clean on the release 1.1 layout
  (run 033);
- register duplication that undoes a copy that does not help its group
  (runs 022 and 028), and a flow that rebuilds the same databases at a
  fixed thread count (runs 023, 028 and 033).

Open:

- the ECO stage's retry in a new session after a pin without access point
  (DRT-1231) has not been needed since run 025: the test ECO on the release
  1.1 layout routed in one call, and the release flows ran no ECO, since
  their extracted timing needed no repair;
- four mutants survive in the top-level bench's draw at one engine, each
  invisible at the ports: one in the sequencer, which its unit bench
  catches, and three in the Chien counters' control logic
  (`doc/verification.rst`);
- the block has not been timed flat inside a chip, where hold inside a
  block can read a few ps worse;
- the fences cost 22% more wire and 8 ps of setup against guided placement
  (run 027);
- the hand-off Liberty carries no OCV derate and no clock uncertainty, so
  the chip's own apply to them (`doc/integration.rst`);
- SRAM timing and power rest on typical-only Liberty (estimates).

## Releases

Release 1.1 is commit 5cff829 (run 033), and release 1.0 is commit ce6b975
(run 028). Both have the same ports, registers map, schedule and latency,
and give the same output for every input. The hand-off views of release 1.1
come from the final database of run 033 by `make views`:

| View | Where |
|---|---|
| abstract `barcoo_rsd.lef` | committed in `views/`, held equal by the sign-off check `rebuilt` |
| timing models `barcoo_rsd_SS.lib`, `barcoo_rsd_FF.lib` | committed in `views/`, each written in a session of its own corner, held equal by `rebuilt` |
| layout `barcoo_rsd.gds`, netlist `barcoo_rsd.v`, parasitics `barcoo_rsd.spef` | built in `build/barcoo_rsd/views/`, never committed |
| constraints `barcoo_rsd.func.sdc`, `barcoo_rsd.shift.sdc` | copied from `constraints/` into `build/barcoo_rsd/views/` |

`doc/integration.rst` says how to use them and what they do not model, and
`runs/026_views.rst` reads the timing models against the port budgets.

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
| `make check_port_registers` | the first register of every input port and the last of every output port, with unit and place, on the final database |
| `make check_slvt` | the SLVT share of the placed database |
| `make check_cells` | the placed cell count against the specification's planned size and the requirements' estimate, by unit |
| `make check_latency` | the latency of every bench run against the specification's table |
| `make final` | the flow from synthesis to the final database, DEF, netlist and GDS |
| `make signoff` | builds the block to GDS, then runs the whole sign-off command and the project's own checks on the final layout, with a `N passed, N failed` summary |
| `make views` | the hand-off views: GDS, LEF, netlist, Liberty at SS and FF, SPEF and SDC, checked by `scripts/check_views.sh` |
| `make check_views` | the views' check again: models against the port budgets, abstract against the layout |
| `make views_commit` | copies the abstract and both timing models into `views/` |
| `make eco_test` | a test ECO on the routed database (a buffer and three resized registers), routed and finished in its own folder |
| `make scan_shift` | shifts through every scan chain of the final netlist |
| `make clock_report` | clock skew and insertion delay of the final layout |
| `make image` | the unit, placed and routed layout pictures in `doc/images/` |

Build results go to `build/`, which is never committed. Each flow stage
reruns when the content of its inputs changes, not their dates, and at a
fixed thread count (`THREADS`, 8 by default) a rebuild writes the same
databases byte for byte. The flow takes about 55 minutes on 8 threads from
a clean checkout to GDS, and the sign-off command about 12 more. CI runs its
steps in four lanes side by side in about 11 minutes (674 s on a clean clone of 503f1f7 with an empty `HOME`).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, framing, pipeline and timeline |
| `doc/interface.rst` | ports, registers, resets and collisions |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and what covers each finding |
| `doc/verification.rst` | the testbench and its runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
