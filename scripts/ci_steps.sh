#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step with its own log and count the outcome
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -30 "$log"
  fi
}

# Check the tools before anything else
for tool in python3 verilator iverilog yosys openroad signoff make; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: missing tool $tool"
    exit 1
  fi
done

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

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
