#!/usr/bin/env bash
# Stand-alone synthesis of the back-end units

set -euo pipefail

cd "$(dirname "$0")/../../.."
build=build/unit_back/synth
libs=build/unit_back/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(barcoo_chien barcoo_winner barcoo_forney barcoo_regs)
fi
mkdir -p "$build" "$libs"

# Unpack the LVT SS libraries
for group in AO OA SIMPLE INVBUF; do
  source_lib=$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  zcat "$source_lib" > "$libs/asap7_${group}_LVT_SS.lib"
done
cp -f "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$libs/asap7_SEQ_LVT_SS.lib"

liberty_options=""
for group in SIMPLE AO OA INVBUF; do
  liberty_options="$liberty_options -liberty $libs/asap7_${group}_LVT_SS.lib"
done

for unit in "${units[@]}"; do
  echo "== $unit"
  sources="rtl/barcoo_pkg.sv rtl/barcoo_clock_gate.sv rtl/$unit.sv"
  if [ "$unit" = barcoo_forney ]; then
    sources="$sources rtl/barcoo_gf_inverse.sv"
  fi

  cat > "$build/$unit.ys" <<EOF
read_liberty -lib $libs/asap7_SEQ_LVT_SS.lib
read_slang $sources --top $unit
hierarchy -top $unit
synth -flatten -top $unit
dfflibmap -liberty $libs/asap7_SEQ_LVT_SS.lib -dont_use DFFHQx4_ASAP7_75t_L
abc -D 889 $liberty_options
opt_clean -purge
tee -o $build/$unit.stat stat $liberty_options -liberty $libs/asap7_SEQ_LVT_SS.lib
write_verilog -noattr -noexpr $build/$unit.v
EOF
  yosys -m slang -q -l "$build/$unit.log" -s "$build/$unit.ys" > /dev/null
  awk '/ cells$/ {print "cells", $1, "area", $2, "um2"}' "$build/$unit.stat"
done

# Estimate timing before placement
for unit in "${units[@]}"; do
  UNIT=$unit sta -no_init -exit tests/unit/back/sta_unit.tcl > "$build/$unit.timing" 2>&1
  slack=$(grep -E "^[^ ].*\((MET|VIOLATED)\)$" "$build/$unit.timing" | awk '{print $(NF-1)}')
  if [ -z "$slack" ]; then
    echo "no timing result for $unit, see $build/$unit.timing"
    exit 1
  fi
  echo "$unit worst slack per clock (ps):" $slack
done
