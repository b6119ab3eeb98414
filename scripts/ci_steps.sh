#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
prefix=ci
log_dir=build/ci
mkdir -p $log_dir
source scripts/steps.sh
B=build/barcoo_rsd
config=signoff/barcoo_rsd.toml

require_tools python3 tclsh verilator iverilog yosys openroad signoff make

# Take the kit from its usual place when the environment names none, since
# CI starts from an empty environment
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "$prefix: no ASAP7 platform under $FLOW_HOME"
  exit 1
fi

# Pin the cores of each lane, so that the lanes share the machine the same
# way in every run
export FLOW_THREADS=${CI_FLOW_THREADS:-8}
export BENCH_JOBS=${CI_BENCH_JOBS:-3}
export SIGNOFF_JOBS=${CI_SIGNOFF_JOBS:-4}
engines=$(python3 -c 'import json;print(json.load(open("design.json"))["defines"]["BARCOO_NUM_ENGINES"])')
x2_engines=$(python3 -c 'import json;print(json.load(open("designs/barcoo_rsd_x2.json"))["defines"]["BARCOO_NUM_ENGINES"])')
echo "$prefix: barcoo_rsd at NUM_ENGINES $engines, bench of barcoo_rsd_x2 at $x2_engines; flow threads $FLOW_THREADS," \
  "sign-off cores $SIGNOFF_JOBS, bench compile jobs $BENCH_JOBS"

# Check the placed design. Only the placement runs under make: the checks
# call their scripts, because two makes at once would race on the stage
# stamps.
early_lane() {
  step early signoff run $config --early $B/4_place.odb -j $SIGNOFF_JOBS
}

placed_checks_lane() {
  step floorplan env CHECK_DB=$B/4_place.odb openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
  step ports env CHECK_DB=$B/4_place.odb openroad -no_splash -no_init -exit scripts/check_port_registers.tcl
  step slvt scripts/check_slvt.tcl $B/4_place.odb
  step cells scripts/check_cells.tcl $B/4_place.odb
}

placement_lane() {
  step place make place
  side_by_side early_lane placed_checks_lane
}

netlist_lane() {
  step fourstate_netlist scripts/fourstate/fourstate.sh $B/1_synth.v
}

flow_lane() {
  step synth make synth
  side_by_side placement_lane netlist_lane
}

# Take the latency at the chosen engine count from the sign-off bench runs
# of the function step, so that the bench runs once at that count
function_lane() {
  step model make model
  step cases make cases
  step fourstate make fourstate
  step function make function
  step latency scripts/check_latency.tcl build/signoff/function_barcoo_rsd/bench/run.*.log
}

other_bench_lane() {
  step bench_x2 make bench DESIGN=barcoo_rsd_x2
  step latency_x2 make check_latency DESIGN=barcoo_rsd_x2
}

unit_lane() {
  step unit make unit
}

side_by_side flow_lane function_lane other_bench_lane unit_lane

summary
