#!/bin/bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/../.."

source=${1:-rtl}
bench=scripts/fourstate/fourstate_tb.sv
memories=(tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_32x46.sv)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Refuse missing inputs
for file in "$source" "$bench" "${memories[@]}"; do
  if [ ! -e "$file" ]; then
    echo "FAIL: $file does not exist"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Take the engine count of the level's design file (design.json unless
# DESIGN_FILE names another), or of NUM_ENGINES where it is set
design_file=${DESIGN_FILE:-design.json}
engines=${NUM_ENGINES:-$(python3 -c "import json;print(json.load(open('$design_file'))['defines']['BARCOO_NUM_ENGINES'])")}
if [ "$engines" != 1 ] && [ "$engines" != 2 ]; then
  echo "FAIL: engine count '$engines' is neither 1 nor 2"
  echo "0 passed, 1 failed"
  exit 1
fi

# A folder of its own for each source and engine count, so that the levels
# can run side by side
label=$(basename "$(dirname "$source")")_$(basename "$source" .v)_e$engines
work=build/checks/fourstate/$label
rm -rf "$work"
mkdir -p "$work"

# Collect the RTL, or map the netlist's cells to the kit's models
if [ -d "$source" ]; then
  echo "fourstate: RTL from $source"
  if [ ! -f "$source/barcoo_pkg.sv" ]; then
    echo "FAIL: $source/barcoo_pkg.sv does not exist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design=("$source/barcoo_pkg.sv")
  for file in "$source"/*.sv; do
    [ "$file" = "$source/barcoo_pkg.sv" ] || design+=("$file")
  done
  design+=(tb/models/ICGx1_ASAP7_75t_L.sv)
else
  echo "fourstate: netlist $source"

  # The kit has Verilog models of the RVT cells only. Rename the LVT and
  # SLVT cells of a copy of the netlist, which leaves the function as it is.
  sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$source" > "$work/netlist.v"
  echo "fourstate: $(grep -cE '_ASAP7_75t_R\b' "$work/netlist.v") cell instances mapped to RVT models"
  design=("$work/netlist.v")
  for file in "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    if [ ! -f "$file" ]; then
      echo "FAIL: $file does not exist"
      echo "0 passed, 1 failed"
      exit 1
    fi
    design+=("$file")
  done
fi

echo "fourstate: $engines engines"

# Compile with Icarus
echo "fourstate: compiling ${#design[@]} design files"
if ! iverilog -g2012 -DBARCOO_NUM_ENGINES="$engines" -o "$work/fourstate.vvp" -s fourstate_tb \
    "$bench" "${design[@]}" "${memories[@]}" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "FAIL: compile"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "fourstate: $(wc -l < "$work/compile.log") compiler messages in $work/compile.log"

# Simulate
echo "fourstate: simulating"
vvp -n "$work/fourstate.vvp" 2>&1 | tee "$work/simulate.log" | grep -v '^fourstate: bench done' || true

passed=$(grep -c '^pass ' "$work/simulate.log" || true)
failed=$(grep -c '^FAIL ' "$work/simulate.log" || true)

# Count the bench's own end
if grep -q '^fourstate: bench done' "$work/simulate.log"; then
  echo "pass bench: ran to the end"
  passed=$((passed + 1))
else
  echo "FAIL bench: stopped before the end"
  failed=$((failed + 1))
fi

# Count SRAM accesses with unknown controls, which the models report
sram_warnings=$(grep -c 'warning: ce_in=1' "$work/simulate.log" || true)
if [ "$sram_warnings" -eq 0 ]; then
  echo "pass SRAM controls: known at every enabled edge"
  passed=$((passed + 1))
else
  echo "FAIL SRAM controls: $sram_warnings enabled edges with an unknown write enable or address"
  failed=$((failed + 1))
fi

# Count assertion messages from the RTL
assertions=$(grep -cE '^(ERROR|FATAL):' "$work/simulate.log" || true)
if [ "$assertions" -eq 0 ]; then
  echo "pass assertions: none failed"
  passed=$((passed + 1))
else
  echo "FAIL assertions: $assertions messages"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
