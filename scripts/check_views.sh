#!/usr/bin/env bash
# Hand-off views check

set -u
views=${1:-build/barcoo_rsd/views}
database=${2:-$(dirname "$views")/6_final.odb}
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

# List the abstract's size, pin shapes and obstructions in the form of
# scripts/layout_facts.tcl
lef_shapes() {
  awk '
    function micron(value) { return sprintf("%.3f", value) }
    $1 == "SIZE" { print "size", micron($2), micron($4) }
    $1 == "PIN" { pin = $2; section = "pin" }
    $1 == "OBS" { section = "obs" }
    section != "" && $1 == "LAYER" { layer = $2 }
    section == "pin" && $1 == "RECT" { print "pin", pin, layer, micron($2), micron($3), micron($4), micron($5) }
    section == "obs" && $1 == "RECT" { print "obs", layer, micron($2), micron($3), micron($4), micron($5) }
    section == "pin" && $1 == "END" && $2 == pin { section = "" }
    section == "obs" && $1 == "END" && NF == 1 { section = "" }
  ' "$1"
}

# Name the edge of each pin shape: pin, layer, edge
pin_edges() {
  awk '
    $1 == "size" { width = $2; height = $3 }
    $1 == "pin" {
      edge = "inside"
      if ($4 + 0 == 0) edge = "west"
      else if ($6 + 0 == width + 0) edge = "east"
      else if ($5 + 0 == 0) edge = "south"
      else if ($7 + 0 == height + 0) edge = "north"
      print $2, $3, edge
    }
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

# Compare the abstract with the layout: size, pin shapes by edge and layer,
# and an obstruction over the whole block on every layer that holds shapes
if [ -s "$views/$design.lef" ]; then
  echo "views: reading the layout of $database"
  if ! FACTS_DB=$database FACTS_FILE=$work/layout_facts openroad -no_splash -no_init -exit scripts/layout_facts.tcl \
      > "$work/layout_facts.log" 2>&1 || [ ! -s "$work/layout_facts" ]; then
    tail -5 "$work/layout_facts.log"
    fail "cannot read the layout facts of $database"
  else
    lef_shapes "$views/$design.lef" > "$work/lef_shapes"
    awk '$1 == "pin" { print $1, $2, $5, $6, $7, $8, $9 } $1 == "size" { print }' "$work/layout_facts" > "$work/layout_shapes"
    lef_size=$(grep "^size" "$work/lef_shapes")
    layout_size=$(grep "^size" "$work/layout_shapes")
    if [ -z "$lef_size" ] || [ "$lef_size" != "$layout_size" ]; then
      fail "abstract ${lef_size:-has no size}, layout $layout_size"
    else
      echo "views: abstract and layout are both ${lef_size#size } um"
    fi

    # Compare every pin shape, then count them by edge and layer
    grep "^pin" "$work/lef_shapes" | sort > "$work/lef_pin_shapes"
    grep "^pin" "$work/layout_shapes" | sort > "$work/layout_pin_shapes"
    if ! diff "$work/layout_pin_shapes" "$work/lef_pin_shapes" > "$work/shape_diff"; then
      fail "abstract pin shapes differ from the layout (< layout, > abstract):"
      head -20 "$work/shape_diff"
    fi
    { echo "$lef_size"; cat "$work/lef_pin_shapes"; } | pin_edges /dev/stdin | awk '{ print $3, $2 }' | sort | uniq -c > "$work/lef_edges"
    { echo "$layout_size"; cat "$work/layout_pin_shapes"; } | pin_edges /dev/stdin | awk '{ print $3, $2 }' | sort | uniq -c > "$work/layout_edges"
    if ! diff -q "$work/layout_edges" "$work/lef_edges" > /dev/null; then
      fail "pin shapes by edge and layer differ (< layout, > abstract):"
      diff "$work/layout_edges" "$work/lef_edges"
    fi
    awk '{ printf "views: %-6s %-3s %4d pin shapes\n", $2, $3, $1 }' "$work/lef_edges"

    # Check that each occupied layer is obstructed over the whole block, and
    # no other layer
    awk '$1 == "layer" { print $2 }' "$work/layout_facts" | sort > "$work/layout_layers"
    awk '$1 == "obs" { print $2 }' "$work/lef_shapes" | sort -u > "$work/obs_layers"
    if ! diff "$work/layout_layers" "$work/obs_layers" > "$work/layer_diff"; then
      fail "obstructed layers differ from the layers with shapes (< layout, > abstract):"
      cat "$work/layer_diff"
    fi
    read -r width height <<< "${lef_size#size }"
    partial=$(awk -v width=${width:-0} -v height=${height:-0} '$1 == "obs" && !($3 + 0 == 0 && $4 + 0 == 0 && $5 + 0 == width + 0 && $6 + 0 == height + 0) { print $2 }' "$work/lef_shapes" | sort -u)
    if [ -n "$partial" ]; then
      fail "obstructions that do not cover the block on: $(echo $partial)"
    fi
    echo "views: obstructions on $(wc -l < "$work/obs_layers") layers: $(echo $(cat "$work/obs_layers"))"
  fi
fi

# Check that each file to be committed names the rule that generates it
for file in $design.lef ${design}_SS.lib ${design}_FF.lib; do
  [ -s "$views/$file" ] || continue
  if ! head -3 "$views/$file" | grep -q "Generated by make views"; then
    fail "$file has no header that names its make rule"
  fi
  if grep -n -e "$(cd "$views" && pwd)" -e "build/" "$views/$file" | head -3 | grep -q .; then
    fail "$file names a build folder, so it differs from build to build"
  fi
done

# Read each model against the netlist, the abstract and the port budgets
declare -A clock_to_output
for corner in SS FF; do
  lib=$views/${design}_$corner.lib
  [ -s "$lib" ] || continue
  echo "views: reading the $corner model"
  if scripts/read_liberty.py "$lib" --lef "$views/$design.lef" --netlist "$views/$design.v" > "$work/liberty_$corner" 2>&1; then
    sed "s/^liberty:/views: $corner/" "$work/liberty_$corner"
  else
    cat "$work/liberty_$corner"
    fail "$corner model does not pass scripts/read_liberty.py"
  fi
  clock_to_output[$corner]=$(awk '$2 == "figure" && $3 == "out_valid_clock_to_output_ps" { print $4 }' "$work/liberty_$corner")
done

# Check that the fast model is faster, which it is not when the slow
# corner leaks into its session
if [ -n "${clock_to_output[SS]:-}" ] && [ -n "${clock_to_output[FF]:-}" ]; then
  if awk -v slow=${clock_to_output[SS]} -v fast=${clock_to_output[FF]} 'BEGIN { exit !(fast < slow) }'; then
    echo "views: FF clock-to-output of out_valid ${clock_to_output[FF]} ps is below SS ${clock_to_output[SS]} ps"
  else
    fail "FF clock-to-output ${clock_to_output[FF]} ps is not below SS ${clock_to_output[SS]} ps"
  fi
elif [ -s "$views/${design}_SS.lib" ] && [ -s "$views/${design}_FF.lib" ]; then
  fail "no clock-to-output of out_valid read from both models"
fi

if [ $failures -gt 0 ]; then
  echo "views: FAIL ($failures)"
  exit 1
fi
echo "views: PASS"
