#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
prefix=ci
log_dir=build/ci
mkdir -p $log_dir
source scripts/steps.sh

require_tools python3 verilator iverilog yosys openroad signoff make

step model make model
step cases make cases
step unit make unit
step fourstate make fourstate
step function make function
step place make place
step fourstate_netlist make fourstate_netlist
step early make early
step floorplan make check_floorplan
step slvt make check_slvt

summary
