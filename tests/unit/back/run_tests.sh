#!/usr/bin/env bash
# Back-end unit tests

set -euo pipefail

cd "$(dirname "$0")/../../.."
here=tests/unit/back

# Take the engine count from the environment, else from design.json
engines=${NUM_ENGINES:-$(python3 -c 'import json; print(json.load(open("design.json"))["defines"]["BARCOO_NUM_ENGINES"])')}
if [ "$engines" != 1 ] && [ "$engines" != 2 ]; then
  echo "engine count '$engines' is not 1 or 2"
  exit 2
fi
build=build/unit_back_e$engines
echo "back: $engines engine(s), building in $build"

# With --corrupt, every bench is given one wrong expected value and must fail
mode=normal
if [ "${1:-}" = --corrupt ]; then
  mode=corrupt
  shift
fi
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(chien winner forney regs sequencer)
fi

declare -A count=([chien]=400 [winner]=600 [forney]=120 [regs]=0 [sequencer]=0)
declare -A sources=(
  [chien]="rtl/barcoo_chien.sv"
  [winner]="rtl/barcoo_winner.sv"
  [forney]="rtl/barcoo_forney.sv rtl/barcoo_gf_inverse.sv"
  [regs]="rtl/barcoo_regs.sv"
  [sequencer]="rtl/barcoo_sequencer.sv"
)

status=0
failed_units=()
for unit in "${units[@]}"; do
  folder=$build/$unit
  mkdir -p "$folder"
  echo "== $unit"

  # Write the vectors
  corrupt_option=
  plusargs=
  if [ "$mode" = corrupt ]; then
    corrupt_option=--corrupt
    plusargs=+corrupt
  fi
  if [ "${count[$unit]}" -gt 0 ]; then
    PYTHONDONTWRITEBYTECODE=1 python3 $here/gen_cases.py "$unit" "$folder" --count "${count[$unit]}" $corrupt_option
  fi

  # Build and run, with Verilator unless SIMULATOR=icarus
  files="rtl/barcoo_pkg.sv $here/barcoo_clock_gate.sv ${sources[$unit]} $here/tb_$unit.sv"
  if [ "${SIMULATOR:-verilator}" = icarus ]; then
    build_command="iverilog -g2012 -DBARCOO_NUM_ENGINES=$engines -o $folder/tb_$unit.vvp $files"
    run_command="vvp -n $folder/tb_$unit.vvp"
  else
    build_command="verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -DBARCOO_NUM_ENGINES=$engines --top-module tb_$unit
      --Mdir $folder/obj -o tb_$unit $files"
    run_command="$folder/obj/tb_$unit"
  fi
  if ! $build_command > "$folder/build.log" 2>&1; then
    echo "build of $unit failed, see $folder/build.log"
    status=1
    failed_units+=("$unit")
    continue
  fi

  # Keep going when a bench stops on an assertion, and name it
  run_status=0
  $run_command +folder="$folder" +cases="${count[$unit]}" $plusargs | tee "$folder/run.$mode.log" || run_status=$?
  if [ $run_status -ne 0 ]; then
    echo "$unit stopped with exit code $run_status, see $folder/run.$mode.log"
  fi

  # Require a clean summary line and a clean exit, or either missing with a wrong value
  if [ $run_status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$folder/run.$mode.log"; then
    clean=1
  else
    clean=0
  fi
  if [ "$mode" = corrupt ] && [ $clean -eq 0 ]; then
    echo "$unit caught the corrupted value"
  elif [ "$mode" = corrupt ]; then
    echo "$unit FAILED to catch the corrupted value"
    status=1
    failed_units+=("$unit")
  elif [ $clean -eq 0 ]; then
    echo "$unit FAILED"
    status=1
    failed_units+=("$unit")
  fi
done

if [ $status -ne 0 ]; then
  echo "back: failed: ${failed_units[*]}"
fi
exit $status
