# Barcoo-RSD timing ECO on the routed block

source flow/lib.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl

# Let a development run read and write a copy in its own folder
if {[info exists ::env(BACKEND_BUILD_DIR)]} {
  set build_dir $::env(BACKEND_BUILD_DIR)
}

read_views
read_stage 6_2_route
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# Extract the routed wires in a session of its own and read them back at
# each corner
exec env EXTRACT_STAGE=6_2_route BACKEND_BUILD_DIR=$build_dir \
  openroad -no_splash -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/6_2_route.spef
}

# Read the constraints after the parasitics, so that port budgets count from
# the mean clock arrival on the extracted tree
set ::clock_tree_built 1
read_constraints
report_stage_timing 6_3_before

# Keep the routed database when extracted timing has no violation of slack,
# slew or capacitance, and every input port meets a buffer
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "Extracted: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_wns $hold_wns $slew_violations $cap_violations]
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_violations == 0 && $cap_violations == 0
    && [llength [bare_inputs]] == 0} {
  puts "No ECO needed"
  file copy -force $build_dir/6_2_route.odb $build_dir/6_3_eco.odb
  # The copy keeps the routed database's date, which is older than this
  # stage's stamp: date it now, or make runs the stage again each time
  file mtime $build_dir/6_3_eco.odb [clock seconds]
  exit
}

# Note each net's pins and their places, to find what repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
  }
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair against the extracted wires, moving only new and resized cells
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
buffer_bare_inputs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them
# again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build_dir/6_3_congestion.rpt
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231). Drop that net's wires too and route again.
# When that does not end it within four attempts, or the route ends with
# violations, drop every signal wire and route the whole block again on the
# guides of the incremental global route.
proc drop_all_wires {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "Routing again without the wires of all $dropped routed nets"
}
set whole_route 0
for {set attempt 1} {1} {incr attempt} {
  set command "detailed_route -output_drc $build_dir/6_3_eco_drc.rpt -droute_end_iter 40 -verbose 1"
  if {![catch {tee -variable route_log $command} message]} {
    set violations [detailed_route_num_drvs]
    puts "Detailed route violations: $violations"
    if {$violations == 0 || $whole_route} break
    drop_all_wires $block
    set whole_route 1
    continue
  }
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    flow_fail "detailed route: $message"
  }
  if {$attempt >= 4} {
    if {$whole_route} {
      flow_fail "detailed route: $message"
    }
    drop_all_wires $block
    set whole_route 1
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "detailed route: $message"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "Routing again without the wires of [$net getName], after: $message"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$violations > 0} {
  write_db $build_dir/6_3_eco_failed.odb
  flow_fail "$violations routing violations after the ECO, see $build_dir/6_3_eco_drc.rpt"
}
global_connect

report_design_area
write_stage 6_3_eco
