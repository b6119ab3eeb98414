# Barcoo-RSD

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709
RS(255,239) code: a low-complexity Chase decoder with eight test vectors,
RiBM key-equation engines and eight Chien root counters. It is built as a
flat ASAP7 hard macro with five SRAM macros, for 1.125 GHz at the SS corner,
in two levels from one RTL:

| Level | Engines | Codeword every | Throughput | Latency | Instances for one OTU4 line |
|---|---|---|---|---|---|
| `barcoo_rsd` | 1 | 128 cycles | 17.9 Gb/s | 280 cycles | 8 |
| `barcoo_rsd_x2` | 2 | 64 cycles | 35.9 Gb/s | 224 cycles | 4 |

Both take four symbols a cycle from the symbol demapper and have the same
ports, register map and pin edges. Their top cell is `barcoo_rsd`, so a
chip places one level or the other.

![Routed barcoo_rsd_x2](doc/images/barcoo_rsd_x2_routed.png)

The picture shows the routed `barcoo_rsd_x2` of release 1.2 (drawn from run
034, whose databases run 035 rebuilt): a 160.6 x 102.1 um die with the two
engines north and south in the second band, the three 32x46 store SRAMs at
42% of the width, the 256x32 delay buffer in the Chien band and the 256x64
delay buffer in the north-east corner, and signal wires on M2 to M7. Fill
and the supply mesh are hidden. `doc/images/barcoo_rsd_routed.png` shows
`barcoo_rsd`, and `doc/images/*_units.png` the placed units of each level
in colours.

**Release 1.2 is commit ef369a0.** Run 035 is `make signoff` and `make
signoff DESIGN=barcoo_rsd_x2` side by side in one clean clone of ef369a0
with an empty build folder and the locked limits and bench beside it,
followed by `signoff run signoff/LEVEL.toml --release` for each level on
that build (`runs/035_release_1_2.rst`). Both levels rebuilt the
databases of their earlier runs byte for byte (`barcoo_rsd` those of
release 1.1, run 033). `barcoo_rsd` is signed off: `SIGNOFF PASS
barcoo_rsd: 30 passed`, every own check passed (11 of 11), and the release
run passed with nothing open. `barcoo_rsd_x2` passed the sign-off command
(`SIGNOFF PASS barcoo_rsd_x2: 30 passed`) and its release run with nothing
open, and ten of its eleven own checks: the four-state run on its netlist
fails (see Open), so `make signoff DESIGN=barcoo_rsd_x2` ends with
`10 passed, 1 failed`.

**Release 1.3 is in progress and not released.** The RTL is frozen at
4812142 (a synchronous reset on the Chien counters' working coefficients).
Run 036 (`runs/036_release_1_3_build.rst`) built both levels from it at
5f338e9 in the release 1.2 floorplans: `barcoo_rsd` signed off (`SIGNOFF
PASS barcoo_rsd: 30 passed`, 11 of 11 own checks, setup +37.0 ps, hold
+11.3 ps), and its committed abstract and timing models in `views/` and its
rows of `runs/signoff.csv` come from that build. `barcoo_rsd_x2` passed its
four-state run on the final netlist and ten of eleven own checks, but the
sign-off check `rtl` fails from the scan stitch on (see Open), so
`barcoo_rsd_x2`'s committed views are still release 1.2's. The tables
below are release 1.2's.

## Targets and results

`barcoo_rsd` figures come from run 033 at 5cff829, whose databases run 035
rebuilt byte for byte. `barcoo_rsd_x2` figures come from run 034, whose
layout run 035 rebuilt, and `runs/signoff.csv` holds both levels' recorded
figures.

| Target | Specification | `barcoo_rsd` | `barcoo_rsd_x2` | Source |
|---|---|---|---|---|
| Engines | 1 or 2 from one RTL, the released block the count nearest the size estimate | 1 (`FIGURE engines 1`, read from STATUS over AXI) | 2 | bench, runs 021 and 031 for the choice |
| Throughput | one codeword per 128 cycles with one engine, per 64 with two | 128 cycles | 64 cycles | `bench_cycles_per_codeword` in the sustained run |
| Latency | constant, at most 304 cycles with one engine and 240 with two | 280 cycles, spread 0 | 224 cycles, spread 0 | `bench_latency_cycles`, `scripts/check_latency.tcl` on every codeword of every run |
| Core clock, 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack >= 0 | +23.6 ps (func), `rst_n` to the tracker queue; +2339.9 ps (shift at 200 MHz) | +32.2 ps (func); +2349.0 ps (shift) | extracted, both modes |
| Hold at FF, 8 ps uncertainty | slack >= 0, handed off with at least +6 ps | +9.2 ps (func and shift) | +9.6 ps (func and shift) | extracted |
| Placed cells, taps apart | the released block at most the requirements' estimate of about 47,000; each level within 10% of its planned size | 43,613 (45,596 with 1,983 taps, planned 45,500), 40,233 after synthesis | 53,095 (55,352 with 2,257 taps, planned 55,500), 49,540 after synthesis | `scripts/check_cells.tcl`, check `placement` |
| Outline | 1.6:1, frozen at the 54% outline of the level's scan netlist | 149.1 x 95.0 um (14,170 um2, at most 14,180), 57.8% after routing | 160.6 x 102.1 um (16,390 um2, at most 16,400), 57.6% after routing | check `placement`, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | 1.98% (13.8 mV) on VDD, 1.94% on VSS | 1.82% (12.8 mV) on the worse rail | check `ir`, fed at the M9 pins, the SRAMs at the kit's Liberty power |
| Power at the workload | reported | 36.0 mW, 15.9 mW of it in the SRAMs (estimates) | 42.7 mW, 15.9 mW in the SRAMs (estimates) | check `power`, 300 codewords at the level's rate |
| Leakage at TT | reported | 0.79 mW | 0.82 mW | check `power` |
| Wire | reported | 233,750 um | 299,566 um | check `routing` |
| Clock tree | built, skew and port registers near the mean | 24.8 ps skew at SS, 222.9 ps mean insertion over 4,824 registers | 36.4 ps skew at SS, 230.9 ps mean insertion over 5,406 registers | check `clocks`, `make clock_report` |
| Slew and capacitance | within the Liberty limits | no pin over either limit at any corner | no pin over either limit at any corner | check `electrical` |
| Routing and DRC | clean | no overflow, 0 router markers, 0 judged DRC markers | no overflow, 0 router markers, 0 judged DRC markers | check `drc` |
| Scan | 12 chains, lockup latch between the clock trees | 12 chains; the shift through every chain of the final netlist passes | 12 chains; the shift passes | `make scan_shift` |
| SLVT share | at most 25% of cells | 20.2% | 19.8% | `scripts/check_slvt.tcl` |
| Floorplan | bands from west to east in data-flow order, regions under 75%, engines in regions of their own | every unit at least 91% inside its band, regions 35 to 71% placed | engine 0 north and engine 1 south, each 1.2:1, every unit inside its band | `scripts/check_floorplan.tcl` |
| Port registers | `in_*` end in the west band, `out_*` start in the east band, `axi_*` in the register block | passes | passes | `scripts/check_port_registers.tcl` |
| Register duplication | report with each group's worst slack before and after | one group kept, `u_input/port_valid` from 66.9 to 82.2 ps | four groups kept, engine 1's `delta` from 62.0 to 145.0 ps the largest gain | `build/LEVEL/5_duplicate.rpt`, runs 033 and 034 |
| Flat timing across a hierarchy | applies to a block with hardened children | not applicable: one flat level | not applicable | |
| Four-state simulation | no unknown control output after reset | passes on the RTL and the final netlist | passes on the RTL; **fails on the final netlist** (pessimism of the cell models, run 034) | `scripts/fourstate/fourstate.sh` |
| Equivalence, RTL check, gate simulation, LVS | pass | pass | pass | sign-off checks |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 85% | 96.7%, 90% | check `mutants`, each level's own draw |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | check `coverage` |

SRAM timing and power rest on the kit's typical-only Liberty with a 10%
derate, so every figure that involves an SRAM is an estimate. Release 1.0
(ce6b975, run 028) had one engine on a die of 159.5 x 101.3 um with 51,304
placed cells; release 1.1 recovered the area by forming the test vectors'
syndrome deltas in the updater (runs 029 and 031), and run 033 compares the
two.

## Status

The RTL is frozen at 45069ac for both levels (see the specification,
section RTL freeze).

Closed:

- specification, interface, integration notes and the review table
  (`doc/`), with the derivative's outline, bands and planned size, and the
  per-line comparison of the two levels;
- the bit-exact reference model and its vectors, at both engine settings;
- the RTL at `NUM_ENGINES` = 1 and 2 from the same source, five SRAMs behind
  wrappers with corrected simulation models, clock gates behind a wrapper;
- the self-checking top-level testbench, whose nine runs pass unchanged at
  both settings, with coverage at 100% and mutants above both bars in each
  level's draw, and unit benches for every unit; the Chien unit bench
  checks that no published result moves between pass ends and catches the
  two Chien control mutants that the top-level bench cannot see;
- constraints for `func` and `shift`, and the flow from synthesis to GDS in
  make rules for both levels, each with its core frozen, its own build
  folder and a pinned thread count;
- `barcoo_rsd`: releases 1.0, 1.1 and 1.2, signed off with the release
  bars and every own check, its databases rebuilt byte for byte since
  release 1.1;
- `barcoo_rsd_x2`: the sign-off command with the release bars (`SIGNOFF
  PASS`), its views committed and held equal, and ten of its eleven own
  checks;
- register duplication that undoes a copy that does not help its group
  (runs 022 and 028), and a flow that rebuilds the same databases at a
  fixed thread count (runs 023, 028, 033 and 035).

Open:

- release 1.3: `barcoo_rsd_x2` fails the sign-off check `rtl` on every
  database from the scan stitch on (306 of 5,405 registers, the engines'
  `delta`, `theta` and `result_omega`), while it passes on the placed and
  duplication databases and `equiv` proves the final netlist equal to the
  synthesized one (run 036). The release run of both levels has not been
  made;

- `barcoo_rsd_x2`: the four-state run on its synthesized and final
  netlists fails. In `u_chien6` a load multiplexer that synthesis built
  from AND-OR cells reduces to `t & ~t` for an unreset step value, which
  the cell models give as unknown, and the first two codewords' winner,
  corrections and data are unknown in that simulation. The gate simulation
  from random starts and the equivalence check pass, and the RTL run
  passes. A change that resets or recodes the Chien working registers
  would alter `barcoo_rsd`'s netlist too, so it is not made while that
  level must rebuild byte for byte;
- the inverted `last_beat` mutant of the Chien degree copy survives every
  bench; it is equivalent at the unit's ports (`doc/verification.rst`);
- the ECO stage's retry after a pin without access point (DRT-1231) has
  not been needed since run 025: the test ECOs on both levels' release
  layouts routed clean in one call and signed off (runs 033 and 035), and
  no release flow ran an ECO, since their extracted timing needed no
  repair;
- neither level has been timed flat inside a chip, where hold inside a
  block can read a few ps worse;
- the fences cost 22% more wire and 8 ps of setup against guided placement
  (run 027, not measured again since);
- the hand-off Liberty carries no OCV derate and no clock uncertainty, so
  the chip's own apply to them (`doc/integration.rst`);
- SRAM timing and power rest on typical-only Liberty (estimates).

## Releases

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.2 | ef369a0 | 035 | `barcoo_rsd` as in 1.1, and the derivative `barcoo_rsd_x2` |
| 1.1 | 5cff829 | 033 | `barcoo_rsd` with the area recovered |
| 1.0 | ce6b975 | 028 | `barcoo_rsd`, one engine |

Every release has the same ports, register map and schedule at a given
engine count, and gives the same output for every input. The hand-off views
come from each level's final database by `make views` (with
`DESIGN=barcoo_rsd_x2` for the derivative), and both levels name the cell
`barcoo_rsd`:

| View | Where |
|---|---|
| abstract `barcoo_rsd.lef`, `barcoo_rsd_x2.lef` | committed in `views/`, held equal by the sign-off check `rebuilt` |
| timing models `LEVEL_SS.lib`, `LEVEL_FF.lib` | committed in `views/`, each written in a session of its own corner, held equal by `rebuilt` |
| layout, netlist and parasitics `barcoo_rsd.gds`, `.v`, `.spef` | built in `build/LEVEL/views/`, never committed |
| constraints `barcoo_rsd.func.sdc`, `barcoo_rsd.shift.sdc` | copied from `constraints/` into `build/LEVEL/views/` |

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

Every flow and check rule builds `barcoo_rsd` by default and the
derivative with `DESIGN=barcoo_rsd_x2` (for example `make signoff
DESIGN=barcoo_rsd_x2`), each level in `build/LEVEL` with its own sign-off
configuration `signoff/LEVEL.toml`. Build results go to `build/`, which is
never committed. Each flow stage reruns when the content of its inputs
changes, not their dates, and at the level's fixed thread count (8 for
`barcoo_rsd`, 7 for `barcoo_rsd_x2`, so that both fill 15 cores side by
side) a rebuild writes the same databases byte for byte. The flow takes
about 55 minutes for `barcoo_rsd` and 70 for `barcoo_rsd_x2` from a clean
checkout to GDS, and the sign-off command about 12 more. CI runs its steps in four lanes side by side in about 13 minutes (766 s on a clean clone of a104cda with an empty `HOME`).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, framing, pipeline and timeline |
| `doc/interface.rst` | ports, registers, resets and collisions |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and what covers each finding |
| `doc/verification.rst` | the testbench and its runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
