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

The picture shows the routed `barcoo_rsd_x2` of release 1.4 (drawn from
run 038): a 160.6 x 102.1 um die with the two engines north and south in
the second band, the three 32x46 store SRAMs at 42% of the width, the
256x32 delay buffer in the Chien band and the 256x64 delay buffer in the
north-east corner, and signal wires on M2 to M7. Fill and the supply mesh
are hidden. `doc/images/barcoo_rsd_routed.png` shows `barcoo_rsd`, and
`doc/images/*_units.png` the placed units of each level in colours.

**Release 1.4 is commit 87f3334.** Run 038 (`runs/038_release_1_4.rst`) is
`make signoff` and `make signoff DESIGN=barcoo_rsd_x2` side by side in one
clean clone of 87f3334 with an empty build folder and the locked limits
and bench beside it, followed by `signoff run signoff/LEVEL.toml
--release` for each level on that build. Both levels are signed off:
`SIGNOFF PASS` with 30 checks passed each, every own check passed (12 of
12 each), and each release run passed with nothing open. The release
build wrote the same databases and views as the build that the committed
views and `runs/signoff.csv` rows come from.

Release 1.4 lets a CLEAR act at one core edge when a core reset of one
edge falls on that edge, so that a stray beat at the next edge is counted
(RTL freeze 769e41b), and times `scan_en` in the shift mode at sign-off.
Both levels keep release 1.3's die, floorplan and abstract; their timing
models changed (`doc/integration.rst`, Moving from release 1.3).

## Targets and results

Both levels' figures come from run 038: the build at 23f00b1 and the
release build at 87f3334, which wrote the same databases and views.
`runs/signoff.csv` holds their recorded figures.

| Target | Specification | `barcoo_rsd` | `barcoo_rsd_x2` | Source |
|---|---|---|---|---|
| Engines | 1 or 2 from one RTL, the released block the count nearest the size estimate | 1 (`FIGURE engines 1`, read from STATUS over AXI) | 2 | bench, runs 021 and 031 for the choice |
| Throughput | one codeword per 128 cycles with one engine, per 64 with two | 128 cycles | 64 cycles | `bench_cycles_per_codeword` in the sustained run |
| Latency | constant, at most 304 cycles with one engine and 240 with two | 280 cycles, spread 0 | 224 cycles, spread 0 | `bench_latency_cycles`, `scripts/check_latency.tcl` on every codeword of every run |
| Core clock, 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack >= 0 | +8.6 ps (func), `rst_n` to a Chien counter's working coefficient; +1513.7 ps (shift at 200 MHz, `scan_en` to a clock gate) | +21.1 ps (func), `rst_n` to a Chien term; +1604.0 ps (shift) | extracted, both modes |
| Hold at FF, 8 ps uncertainty | slack >= 0, handed off with at least +6 ps | +11.7 ps (func and shift) | +7.3 ps (func and shift) | extracted |
| `scan_en` in shift, setup and hold | met at SS and FF | setup +1515.3 ps SS, +1896.4 ps FF; hold +64.9 ps SS, +30.8 ps FF, over 4,902 endpoints | setup +1605.7 ps SS, +1950.7 ps FF; hold +46.3 ps SS, +18.3 ps FF, over 5,486 endpoints | `scripts/scan_en_timing.tcl` on the sign-off extraction |
| Placed cells, taps apart | the released block at most the requirements' estimate of about 47,000; each level within 10% of its planned size | 43,803 (45,786 with 1,983 taps, planned 45,500), 40,320 after synthesis | 53,360 (55,617 with 2,257 taps, planned 55,500), 49,843 after synthesis | `scripts/check_cells.tcl`, check `placement` |
| Outline | 1.6:1, frozen at the 54% outline of the level's scan netlist | 149.1 x 95.0 um (14,170 um2, at most 14,180), 57.7% after routing | 160.6 x 102.1 um (16,390 um2, at most 16,400), 57.7% after routing | check `placement`, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | 1.94% (13.6 mV) on VSS, 1.90% on VDD | 1.82% (12.8 mV) on VDD, 1.70% on VSS | check `ir`, fed at the M9 pins, the SRAMs at the kit's Liberty power |
| Power at the workload | reported | 35.9 mW, 15.9 mW of it in the SRAMs (estimates) | 42.8 mW, 15.9 mW in the SRAMs (estimates) | check `power`, 300 codewords at the level's rate |
| Leakage at TT | reported | 0.78 mW | 0.81 mW | check `power` |
| Wire | reported | 235,770 um | 305,755 um | check `routing` |
| Clock tree | built, skew and port registers near the mean | 24.2 ps skew at SS, 222.3 ps mean insertion over 4,827 registers | 39.3 ps skew at SS, 233.6 ps mean insertion over 5,410 registers | check `clocks`, `make clock_report` |
| Slew and capacitance | within the Liberty limits | no pin over either limit at any corner | no pin over either limit at any corner | check `electrical` |
| Routing and DRC | clean | no overflow, 0 router markers, 0 judged DRC markers | no overflow, 0 router markers, 0 judged DRC markers | check `drc` |
| Scan | 12 chains, lockup latch between the clock trees | 12 chains; the shift through every chain of the final netlist passes | 12 chains; the shift passes | `make scan_shift` |
| SLVT share | at most 25% of cells | 18.1% | 19.2% | `scripts/check_slvt.tcl` |
| Floorplan | bands from west to east in data-flow order, regions under 75%, engines in regions of their own | every unit at least 91% inside its band, regions 35 to 70% placed | engine 0 north and engine 1 south, each at most 1.2:1, every unit at least 86% inside its band | `scripts/check_floorplan.tcl` |
| Port registers | `in_*` end in the west band, `out_*` start in the east band, `axi_*` in the register block | passes | passes | `scripts/check_port_registers.tcl` |
| Register duplication | report with each group's worst slack before and after | two groups kept, the engine's `gamma` from 130.6 to 230.5 ps the larger gain; `u_input/port_valid` undone | three groups kept, engine 0's `delta[0]` from 56.7 to 132.7 ps the largest gain; `u_input/port_valid` undone | `build/LEVEL/5_duplicate.rpt`, run 038 |
| Flat timing across a hierarchy | applies to a block with hardened children | not applicable: one flat level | not applicable | |
| Four-state simulation | no unknown control output after reset | passes on the RTL and the final netlist (19 of 19) | passes on the RTL and the final netlist (19 of 19) | `scripts/fourstate/fourstate.sh` |
| Equivalence, RTL check, gate simulation, LVS | pass | pass | pass | sign-off checks |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 85% | 100%, 90% | check `mutants`, each level's own draw |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | check `coverage` |

SRAM timing and power rest on the kit's typical-only Liberty with a 10%
derate, so every figure that involves an SRAM is an estimate. Release 1.0
(ce6b975, run 028) had one engine on a die of 159.5 x 101.3 um with 51,304
placed cells; release 1.1 recovered the area by forming the test vectors'
syndrome deltas in the updater (runs 029 and 031), and run 033 compares the
two. Release 1.2 (ef369a0, run 035) had setup +23.6 ps and hold +9.2 ps on
`barcoo_rsd`, and +32.2 ps and +9.6 ps on `barcoo_rsd_x2`, and release 1.3
(7144431, run 037) +1.3 ps and +10.7 ps, and +11.5 ps and +9.8 ps.

## Status

The RTL is frozen at 769e41b for both levels (see the specification,
section RTL freeze).

Closed:

- specification, interface, integration notes and the review table
  (`doc/`), with the derivative's outline, bands and planned size, the
  per-line comparison of the two levels, and what a chip that placed
  release 1.3 must redo;
- the bit-exact reference model and its vectors, at both engine settings;
- the RTL at `NUM_ENGINES` = 1 and 2 from the same source, five SRAMs behind
  wrappers with corrected simulation models, clock gates behind a wrapper;
- the self-checking top-level testbench, whose nine runs pass unchanged at
  both settings, with coverage at 100% and mutants above both bars in each
  level's draw, and unit benches for every unit; the Chien unit bench
  checks that no published result moves between pass ends, and core resets
  at five points of a pass, and catches the two Chien control mutants that
  the top-level bench cannot see; the register block's unit bench drives a
  CLEAR met by a core reset of one and two edges;
- constraints for `func` and `shift`, the shift mode timing `scan_en` to
  every scan flop and clock gate within its port budget, and the flow from
  synthesis to GDS in make rules for both levels, each with its core, bands, regions, macros
  and pins frozen, its own build folder and a pinned thread count;
- both levels: release 1.4, signed off with the release bars and every own
  check, the four-state run on the final netlists and `scan_en`'s timing
  included, with the abstracts and timing models compared with release
  1.3's (run 038); releases 1.2 and 1.3 before it;
- `barcoo_rsd`: releases 1.0 and 1.1 before them;
- register duplication that undoes a copy that does not help its group
  (runs 022 and 028), and a flow that rebuilds the same databases at a
  fixed thread count (runs 023, 028, 033, 035, 037 and 038);
- the ECO stage on a routed block, which repaired `barcoo_rsd`'s release
  layout by resizing and cloning and routed it clean (run 038).

Open:

- `barcoo_rsd` left routing 14.4 ps short of setup and needed the ECO
  stage, which closed it at +8.6 ps (release 1.3: +1.3 ps). The ECO's
  setup repair only sizes and clones, because the resizer's buffer moves
  failed on the routed block (a crash in buffer removal, RSZ-0074 in
  rebuffering);
- the duplication stage counts a register's loads only through buffers,
  so it never copies a register that drives a buffer chain through an
  inverter, such as the sequencer's `pass_start` of release 1.3's worst
  path;
- the four-state run after reset rests on each netlist: the Chien
  counters' shadow registers stay unreset until their first load, so a
  multiplexer that another synthesis builds could still form an unknown
  there (review row R5-1);
- the inverted `last_beat` mutant of the Chien degree copy survives every
  bench; it is equivalent at the unit's ports (`doc/verification.rst`);
- the ECO stage's retry after a pin without access point (DRT-1231) has
  not been needed since run 025: the test ECOs on release 1.1 and 1.2
  layouts and the repair of release 1.4 routed clean in one call;
- neither level has been timed flat inside a chip, where hold inside a
  block can read a few ps worse; `barcoo_rsd_x2` is handed off with 7.3 ps
  of hold at FF, 1.3 ps above the floor of 6 ps;
- `scripts/scan_en_timing.tcl` reads the kit's Liberty, and its setup
  figures differ from the sign-off command's on the same path by under
  2 ps; the command reports no `scan_en` hold path of its own, so the
  script's hold figures have no such comparison;
- the fences cost 22% more wire and 8 ps of setup against guided placement
  (run 027, not measured again since);
- the hand-off Liberty carries no OCV derate and no clock uncertainty, so
  the chip's own apply to them (`doc/integration.rst`);
- SRAM timing and power rest on typical-only Liberty (estimates).

## Releases

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.4 | 87f3334 | 038 | both levels with a CLEAR that acts at one core edge through a one-edge core reset, and `scan_en` timed in the shift mode; same dies and abstracts as 1.3 |
| 1.3 | 7144431 | 037 | both levels with the Chien working coefficients reset and the RTL's register names kept through synthesis; same dies and abstracts as 1.2 |
| 1.2 | ef369a0 | 035 | `barcoo_rsd` as in 1.1, and the derivative `barcoo_rsd_x2` |
| 1.1 | 5cff829 | 033 | `barcoo_rsd` with the area recovered |
| 1.0 | ce6b975 | 028 | `barcoo_rsd`, one engine |

Each release is rebuilt by `make signoff` (and `make signoff
DESIGN=barcoo_rsd_x2` from 1.2 on) in a clean checkout of its commit.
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
| `make compare_views` | the level's abstract and timing models against a release's (`RELEASE_VIEWS`, default release 1.3): size, pins and arcs, and every port whose arcs moved by more than 5 ps |
| `make freeze_areas` | writes the unit areas that size the level's floorplan from a release 1.2 scan netlist into `flow/barcoo_rsd/frozen_areas` |
| `make eco_test` | a test ECO on the routed database (a buffer and three resized registers), routed and finished in its own folder; last run on the release 1.2 layouts at ef369a0 (run 035) |
| `make scan_en_timing` | the worst setup and hold path from `scan_en` in the shift mode at SS and FF, on the final layout with the sign-off extraction |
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
side) a rebuild writes the same databases byte for byte. Side by side from a clean
checkout to GDS, the flow took 28 minutes for `barcoo_rsd`, its ECO stage
included, and 31 for `barcoo_rsd_x2`, and the sign-off steps 14 and 18 more
(run 038). CI runs its steps in four lanes side by side in about 6 to 13 minutes (386 s on a clean clone of 093c08a with an empty `HOME`, 16 steps passed).

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, framing, pipeline and timeline |
| `doc/interface.rst` | ports, registers, resets and collisions |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and what covers each finding |
| `doc/verification.rst` | the testbench and its runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
