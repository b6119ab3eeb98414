#!/bin/sh
# Front-half unit testbenches
set -eu

cd "$(dirname "$0")/../../.."
here=tests/unit/front

# Take the engine count from the environment, else from design.json
engines=${NUM_ENGINES:-$(python3 -c 'import json; print(json.load(open("design.json"))["defines"]["BARCOO_NUM_ENGINES"])')}
case $engines in
  1|2) ;;
  *) echo "run: engine count '$engines' is not 1 or 2"; exit 2 ;;
esac
build=build/unit_front_e$engines
echo "run: $engines engine(s), building in $build"

# Flip one expected bit per file with --corrupt; every bench must then fail
mode=normal
simulator=verilator
while [ $# -gt 0 ]; do
  case $1 in
    --corrupt) mode=corrupt ;;
    --icarus)  simulator=icarus ;;
    *) break ;;
  esac
  shift
done
benches=${*:-syndrome tracker updater engine front}

# Write the golden vectors
vectors=$build/vectors_$mode
if [ "$mode" = corrupt ]; then
  python3 $here/golden.py "$vectors" --corrupt
else
  python3 $here/golden.py "$vectors"
fi

# Simulate the behavioural clock gate, not the ASAP7 cell
clock_gate=$here/barcoo_clock_gate.sv

passed=0
failed=0
for bench in $benches; do
  case $bench in
    syndrome) sources="rtl/barcoo_syndrome.sv" ;;
    tracker)  sources="rtl/barcoo_tracker.sv" ;;
    updater)  sources="rtl/barcoo_updater.sv" ;;
    engine)   sources="rtl/barcoo_engine.sv $clock_gate" ;;
    front)    sources="rtl/barcoo_syndrome.sv rtl/barcoo_tracker.sv rtl/barcoo_updater.sv rtl/barcoo_engine.sv $clock_gate" ;;
    *) echo "run: unknown bench $bench"; exit 2 ;;
  esac

  # Rebuild only when a source is newer than the binary
  all_sources="rtl/barcoo_pkg.sv $sources $here/${bench}_tb.sv"
  if [ "$simulator" = icarus ]; then
    binary=$build/icarus/${bench}_tb.vvp
  else
    binary=$build/$bench/${bench}_tb
  fi
  if [ ! -f "$binary" ] || [ -n "$(find $all_sources -newer "$binary")" ]; then
    echo "run: building ${bench}_tb with $simulator"
    mkdir -p "$build/icarus"
    if [ "$simulator" = icarus ]; then
      iverilog -g2012 -DBARCOO_NUM_ENGINES=$engines -s "${bench}_tb" -o "$binary" $all_sources > "$build/$bench.build.log" 2>&1
    else
      verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM \
        -DBARCOO_NUM_ENGINES=$engines \
        --top-module "${bench}_tb" -Mdir "$build/$bench" -o "${bench}_tb" \
        $all_sources > "$build/$bench.build.log" 2>&1
    fi || {
      echo "run: build of ${bench}_tb failed, see $build/$bench.build.log"
      exit 1
    }
  fi

  echo "run: running ${bench}_tb"
  if [ "$simulator" = icarus ]; then
    command="vvp -n $binary"
  else
    command=$binary
  fi
  log=$build/$bench.$simulator.$mode.log
  if $command "+vectors=$vectors" > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E "FAIL|passed, .* failed|ok$|ok," "$log" | tail -n 6

  if [ "$mode" = corrupt ] && [ "$result" = fail ]; then
    echo "run: ${bench}_tb caught the corrupted value"
    passed=$((passed + 1))
  elif [ "$mode" = normal ] && [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    echo "run: ${bench}_tb gave the wrong outcome ($result) in $mode mode"
    failed=$((failed + 1))
  fi
done

echo "run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
