#!/usr/bin/env bash
# Hand-off views check

set -u
views=${1:-build/barcoo_rsd/views}
design=barcoo_rsd
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "views: FAIL: $*"
  failures=$((failures + 1))
}

# Check that every view is there and not empty
for file in $design.gds $design.lef $design.v $design.spef ${design}_SS.lib ${design}_FF.lib \
    $design.func.sdc $design.shift.sdc; do
  if [ -s "$views/$file" ]; then
    echo "views: $file has $(stat -L -c %s "$views/$file") bytes"
  else
    fail "$file is missing or empty"
  fi
done

# List the top ports of the netlist, one bit a line with its direction
netlist_ports() {
  awk -v top=$design '
    $1 == "module" && $2 == top { inside = 1 }
    inside && $1 == "endmodule" { exit }
    inside && ($1 == "input" || $1 == "output" || $1 == "inout") {
      gsub(";", "")
      direction = toupper($1)
      if ($2 ~ /^\[/) {
        split(substr($2, 2, length($2) - 2), range, ":")
        step = range[1] > range[2] ? -1 : 1
        for (bit = range[1]; bit != range[2] + step; bit += step) {
          print $3 "[" bit "] " direction
        }
      } else {
        print $2 " " direction
      }
    }' "$1" | sort
}

# List the pins of the abstract with direction, use and layers
lef_pins() {
  awk '
    $1 == "PIN" { pin = $2; direction = ""; use = ""; layers = "" }
    pin != "" && $1 == "DIRECTION" { direction = $2 }
    pin != "" && $1 == "USE" { use = $2 }
    pin != "" && $1 == "LAYER" { layers = layers " " $2 }
    pin != "" && $1 == "END" && $2 == pin { print pin, direction, use, layers; pin = "" }
  ' "$1"
}

# Compare the abstract's pins with the netlist's ports and check their layers
if [ -s "$views/$design.lef" ] && [ -s "$views/$design.v" ]; then
  lef_pins "$views/$design.lef" > "$work/lef_pins"
  awk '$3 == "SIGNAL" || $3 == "CLOCK" { print $1, $2 }' "$work/lef_pins" | sort > "$work/lef_signals"
  netlist_ports "$views/$design.v" > "$work/netlist_ports"
  echo "views: abstract has $(wc -l < "$work/lef_signals") signal pins, netlist $(wc -l < "$work/netlist_ports") ports"
  if [ ! -s "$work/netlist_ports" ]; then
    fail "no top ports found in $design.v"
  elif ! diff "$work/netlist_ports" "$work/lef_signals" > "$work/pin_diff"; then
    fail "abstract pins differ from the netlist ports (< netlist, > abstract):"
    head -20 "$work/pin_diff"
  fi

  # Signal pins lie on M4 (west and east) or M5 (north and south), supplies on M9
  stray=$(awk '($3 == "SIGNAL" || $3 == "CLOCK") { for (i = 4; i <= NF; i++) if ($i != "M4" && $i != "M5") print $1, $i }' "$work/lef_pins")
  if [ -n "$stray" ]; then
    fail "signal pins off M4 and M5: $(echo $stray | head -c 200)"
  fi
  for supply in "VDD POWER" "VSS GROUND"; do
    set -- $supply
    layers=$(awk -v pin=$1 -v use=$2 '$1 == pin && $3 == use { for (i = 4; i <= NF; i++) print $i }' "$work/lef_pins" | sort -u | tr '\n' ' ')
    if [ "$layers" != "M9 " ]; then
      fail "supply pin $1 with use $2 is not on M9 alone (layers: ${layers:-none})"
    else
      echo "views: supply pin $1 on M9"
    fi
  done
fi

# List the tables of a Liberty model: pin, related pin, type, table, index, values
liberty_tables() {
  awk '
    function inside(text) { sub(/^[^(]*\(/, "", text); sub(/\).*/, "", text); gsub(/"/, "", text); return text }
    function quoted(text) { sub(/^[^"]*"/, "", text); sub(/".*/, "", text); gsub(/ /, "", text); return text }
    /^ *library *\(/ { print "library", inside($0) }
    /^ *cell *\(/ { print "cell", inside($0) }
    /^ *pin *\(/ { pin = inside($0) }
    /^ *timing *\(\)/ { related = "-"; type = "-" }
    /related_pin/ { related = quoted($0) }
    /timing_type/ { type = $3; sub(";", "", type) }
    /^ *(cell_rise|cell_fall|rise_constraint|fall_constraint) *\(/ { table = $1; sub(/\(.*/, "", table); axis = "-" }
    /index_1/ { axis = quoted($0) }
    /values *\(/ { print "table", pin, related, type, table, axis, quoted($0) }
  ' "$1"
}

# Worst value of a pin's tables of one type, taken at 8 fF where indexed
worst_value() {
  awk -v pin=$2 -v type=$3 -v load=8 '
    $1 == "table" && $2 == pin && $3 == "clk" && $4 == type {
      count = split($7, values, ",")
      value = values[1]
      if ($6 != "-") {
        split($6, loads, ",")
        for (i = 1; i < count && loads[i + 1] < load; i++);
        if (i < count) {
          value = values[i] + (values[i + 1] - values[i]) * (load - loads[i]) / (loads[i + 1] - loads[i])
        }
      }
      if (found == "" || value > worst) worst = value
      found = 1
    }
    END { if (found) printf "%.1f\n", worst }
  ' "$1"
}

# Check each Liberty model and report its main figures
declare -A clock_to_output
for corner in SS FF; do
  lib=$views/${design}_$corner.lib
  [ -s "$lib" ] || continue
  library=${design}_${corner,,}
  liberty_tables "$lib" > "$work/tables"
  if ! grep -qx "library $library" "$work/tables"; then
    fail "$lib does not name its library $library"
  fi
  if ! grep -qx "cell $design" "$work/tables"; then
    fail "$lib has no cell $design"
  fi
  setup=$(worst_value "$work/tables" in_valid setup_rising)
  hold=$(worst_value "$work/tables" in_valid hold_rising)
  output=$(worst_value "$work/tables" out_valid rising_edge)
  if [ -z "$setup" ]; then
    fail "$lib has no setup arc from clk for in_valid"
  fi
  if [ -z "$output" ]; then
    fail "$lib has no timing arc from clk to out_valid"
  fi
  clock_to_output[$corner]=$output
  echo "views: $corner in_valid setup ${setup:--} ps, hold ${hold:--} ps, out_valid clock-to-output ${output:--} ps at 8 fF"
done

# Check that the fast model is faster, which it is not when the slow
# corner leaks into its session
if [ -n "${clock_to_output[SS]:-}" ] && [ -n "${clock_to_output[FF]:-}" ]; then
  if awk -v slow=${clock_to_output[SS]} -v fast=${clock_to_output[FF]} 'BEGIN { exit !(fast < slow) }'; then
    echo "views: FF clock-to-output is below SS"
  else
    fail "FF clock-to-output ${clock_to_output[FF]} ps is not below SS ${clock_to_output[SS]} ps"
  fi
fi

if [ $failures -gt 0 ]; then
  echo "views: FAIL ($failures)"
  exit 1
fi
echo "views: PASS"
