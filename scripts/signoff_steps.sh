#!/usr/bin/env bash
# Sign-off steps on the final layout

set -u
cd "$(dirname "$0")/.."

# The level: barcoo_rsd (default) or barcoo_rsd_x2
level=${1:-barcoo_rsd}
case $level in
  barcoo_rsd) design_file=design.json ;;
  barcoo_rsd_x2) design_file=designs/$level.json ;;
  *) echo "signoff: unknown level $level"; exit 2 ;;
esac
export DESIGN=$level DESIGN_FILE=$design_file
export NUM_ENGINES=$(python3 -c "import json;print(json.load(open('$design_file'))['defines']['BARCOO_NUM_ENGINES'])")
prefix="signoff $level"
log_dir=build/signoff_steps/$level
mkdir -p $log_dir
source scripts/steps.sh
B=build/$level

require_tools signoff openroad verilator iverilog yosys klayout tclsh

# The sign-off command prints its verdict last; only SIGNOFF PASS passes
signoff_run() {
  signoff run signoff/$level.toml "$@" | tee $log_dir/signoff_run.out
  tail -1 $log_dir/signoff_run.out | grep -q "^SIGNOFF PASS "
}

# Build the hand-off views first, because the sign-off command compares
# them with the committed copies
step views make views DESIGN=$level
step signoff_run signoff_run

# Own checks: the latency reads the bench runs of the sign-off command and
# scan_en's timing its extraction, the rest read the final layout
step latency scripts/check_latency.tcl build/signoff/$level/bench/run.*.log
step scan_en env CHECK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/scan_en_timing.tcl
step scan_shift scripts/scan_shift/scan_shift.sh $B/6_final.v $B/scan_chains.txt
step fourstate_rtl scripts/fourstate/fourstate.sh
step fourstate_final scripts/fourstate/fourstate.sh $B/6_final.v
step slvt scripts/check_slvt.tcl $B/6_final.odb
step cells scripts/check_cells.tcl $B/6_final.odb $level
step floorplan env CHECK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
step ports env CHECK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/check_port_registers.tcl
step clock_report env CLOCK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/clock_report.tcl

summary
