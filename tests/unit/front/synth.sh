#!/bin/sh
# Trial synthesis of the front-half units at ASAP7 SS, LVT
set -eu

cd "$(dirname "$0")/../../.."
build=build/unit_front/synth
libdir=build/unit_front/lib
nldm="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
mkdir -p "$build" "$libdir"

# Unpack the combinational libraries once, outside the checkout
for group in SIMPLE INVBUF AO OA; do
  for packed in "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz; do
    unpacked="$libdir/$(basename "$packed" .gz)"
    if [ ! -s "$unpacked" ]; then
      echo "synth: unpacking $(basename "$packed")"
      gunzip -c "$packed" > "$unpacked"
    fi
  done
done
sequential=$(ls "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
combinational=$(ls "$libdir"/*.lib)

abc_libs=""
sta_libs=""
for lib in $combinational $sequential; do
  abc_libs="$abc_libs -liberty $lib"
  sta_libs="$sta_libs
read_liberty $lib"
done

# Let ABC buffer high-fanout nets, as repair would after placement
constraints="$build/abc.constr"
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 2.0\n' > "$constraints"

dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Use the project clock gate once it exists, else the behavioural one
clock_gate=rtl/barcoo_clock_gate.sv
if [ ! -f "$clock_gate" ]; then
  clock_gate=tests/unit/front/barcoo_clock_gate.sv
fi

modules=${*:-barcoo_syndrome barcoo_tracker barcoo_updater barcoo_engine}
for module in $modules; do
  sources="rtl/barcoo_pkg.sv rtl/$module.sv"
  if [ "$module" = barcoo_engine ]; then
    sources="$sources $clock_gate"
  fi
  echo "synth: $module"
  yosys -q -m slang -l "$build/$module.yosys.log" -p "
    read_liberty -lib $sequential
    read_slang $sources --top $module
    synth -top $module -flatten
    dfflibmap -liberty $sequential $dont_use
    abc -D 889 -constr $constraints $abc_libs $dont_use
    opt_clean -purge
    tee -o $build/$module.stat.txt stat $abc_libs
    write_verilog -noattr $build/$module.v
  "
  grep -E "cells$|Chip area" "$build/$module.stat.txt" | head -2

  # Time register-to-register paths with the sign-off derates, no wires
  cat > "$build/$module.sta.tcl" <<EOF
$sta_libs
read_verilog $build/$module.v
link_design $module
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
report_worst_slack -max -digits 1
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {fanout}
EOF
  sta -no_init -no_splash -threads 2 -exit "$build/$module.sta.tcl" > "$build/$module.sta.txt" 2>&1
  grep -E "^worst slack|data arrival time" "$build/$module.sta.txt" | head -2
done
