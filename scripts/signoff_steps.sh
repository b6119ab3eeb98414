#!/usr/bin/env bash
# Sign-off steps on the final layout: the sign-off command in full, then the
# project's own checks of scan, four-state behaviour, SLVT share, outline and
# utilization, and clock skew and insertion delay

set -u
cd "$(dirname "$0")/.."
prefix=signoff
log_dir=build/signoff_steps
mkdir -p $log_dir
source scripts/steps.sh
B=build/barcoo_rsd

require_tools signoff openroad verilator iverilog yosys klayout

# The sign-off command prints its verdict last; only SIGNOFF PASS passes
signoff_run() {
  signoff run signoff/barcoo_rsd.toml "$@" | tee $log_dir/signoff_run.out
  tail -1 $log_dir/signoff_run.out | grep -q "^SIGNOFF PASS "
}

step signoff_run signoff_run
step scan_shift scripts/scan_shift/scan_shift.sh $B/6_final.v $B/scan_chains.txt
step fourstate_rtl scripts/fourstate/fourstate.sh
step fourstate_final scripts/fourstate/fourstate.sh $B/6_final.v
step slvt scripts/check_slvt.tcl $B/6_final.odb
step floorplan env CHECK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
step clock_report env CLOCK_DB=$B/6_final.odb openroad -no_splash -no_init -exit scripts/clock_report.tcl

summary
