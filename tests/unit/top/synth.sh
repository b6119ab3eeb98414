#!/bin/sh
# Synthesize barcoo_rsd with Yosys for cell counts
# MODE=flat gives the flattened total, MODE=hier the count of each module.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${MODE:-flat}
build="$root/build/unit_top/synth"
mkdir -p "$build/lib"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Unpack the LVT SS libraries
libs=""
for group in AO INVBUF OA SIMPLE SEQ; do
  source=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*)
  target="$build/lib/$(basename "$source" .gz)"
  case "$source" in
    *.gz) [ -f "$target" ] || gunzip -c "$source" > "$target" ;;
    *) target="$source" ;;
  esac
  libs="$libs $target"
done
seq_lib=$(ls "$lib_dir"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)

liberty_args=""
for lib in $libs; do
  liberty_args="$liberty_args -liberty $lib"
done

flatten="-flatten"
hierarchy=""
if [ "$mode" = hier ]; then
  flatten=""
  hierarchy="--keep-hierarchy"
fi

cat > "$build/$mode.ys" <<YS
read_liberty -lib $seq_lib
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/fakeram_32x46.lib
read_slang $hierarchy --top barcoo_rsd $root/rtl/barcoo_pkg.sv $(ls "$root"/rtl/*.sv | grep -v barcoo_pkg.sv | tr '\n' ' ')
chformal -remove
synth -top barcoo_rsd $flatten
dfflibmap -liberty $seq_lib -dont_use *x1p*_ASAP7* -dont_use SDF* -dont_use ICG*
abc -D 889 $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean
stat $liberty_args
YS

echo "synth.sh: $mode synthesis, log in $build/$mode.log"
yosys -m slang -q -l "$build/$mode.log" "$build/$mode.ys"
sed -n '/^6\.[0-9]*\. Printing statistics/,$p' "$build/$mode.log" | grep -E "^=== |cells$|Chip area" | tail -60
