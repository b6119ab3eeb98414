#!/bin/sh
# Build and run the top-level smoke test with Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)

# Take the engine count from the environment, else from design.json
engines=${NUM_ENGINES:-$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["defines"]["BARCOO_NUM_ENGINES"])')}
case $engines in
  1|2) ;;
  *) echo "run.sh: engine count '$engines' is not 1 or 2"; exit 2 ;;
esac
build="$root/build/unit_top_e$engines"
mkdir -p "$build"

# RTL_DIR points the test at another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}

# KIT_MODELS=1 takes the kit's own SRAM models, which OR a write into the
# old word, to show that the test catches it
models="$root/tb/models/*.sv"
if [ "${KIT_MODELS:-0}" = 1 ]; then
  echo "run.sh: kit SRAM models"
  models="$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  for macro in fakeram_256x64 fakeram7_256x32 fakeram_32x46; do
    models="$models $FLOW_HOME/platforms/asap7/verilog/$macro.v"
  done
fi

echo "run.sh: $engines engine(s), building in $build"
verilator --binary --timing -j 2 --assert -DBARCOO_NUM_ENGINES=$engines \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique \
  --top-module top_tb -Mdir "$build/obj" \
  "$rtl/barcoo_pkg.sv" \
  $(ls "$rtl"/*.sv | grep -v barcoo_pkg.sv) \
  $models \
  "$root/tests/unit/top/top_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
grep -E "%Warning" "$build/build.log" | head -40 || true

echo "run.sh: running"
"$build/obj/Vtop_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
