#!/bin/bash
# Scan shift simulation

set -euo pipefail

netlist=${1:-build/barcoo_rsd/5_stitch.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=$(dirname "$netlist")/shift_$(basename "$netlist" .v)
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file does not exist"
    exit 1
  fi
done

# Build cell models from the kit's typical Liberty. read_liberty leaves the
# clock gate out, so its model comes from tb/models.
echo "Building cell models"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t
commands=""
for vt in L SL; do
  for file in INVBUF_${vt}VT_TT_nldm_220122.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
      AO_${vt}VT_TT_nldm_211120.lib.gz OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib; do
    commands+="read_liberty -ignore_miss_func ${lib}_$file; "
  done
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v"

# Compile the netlist with the cell and macro models
echo "Compiling $netlist"
verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  "$work/cells.v" tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_256x32.sv tb/models/fakeram_32x46.sv \
  "$netlist" scripts/scan_shift/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "FAIL: compile"; exit 1; }

# Shift with the lengths from the chain report
echo "Expected lengths from $chains"
lengths=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $2 }' "$chains")
"$work/obj/scan_shift" +verilator+quiet +verilator+rand+reset+2 $lengths | tee "$work/shift.log"
if ! grep -qx "12 passed, 0 failed" "$work/shift.log"; then
  echo "FAIL: scan shift"
  exit 1
fi
echo "PASS: scan shift"
