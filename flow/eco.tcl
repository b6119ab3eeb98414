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
if {$setup_wns >= 0 && $hold_wns >= $eco_hold_floor && $slew_violations == 0 && $cap_violations == 0
    && [llength [bare_inputs]] == 0} {
  puts "No ECO needed"
  file copy -force $build_dir/6_2_route.odb $build_dir/6_3_eco.odb
  # The copy keeps the routed database's date, which is older than this
  # stage's stamp: date it now, or make runs the stage again each time
  file mtime $build_dir/6_3_eco.odb [clock seconds]
  exit
}

# Route the block globally as the routing stage does. Taken up in a new
# session without it, the incremental route of an ECO stopped on congestion.
route_global $build_dir/6_3_eco_global_congestion.rpt

# Repair against the extracted wires, moving only new and resized cells.
# On the routed block the resizer's buffer moves fail: removal crashed it
# (signal 11 in its slew estimate) and rebuffering stopped on a net whose
# global route it could not rebuild (RSZ-0074). Setup repair therefore
# only sizes, swaps threshold voltages and pins, and clones here.
set snapshot [start_eco]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin
buffer_bare_inputs
place_eco_cells $snapshot

# Route the repair
if {[catch {route_eco $snapshot $build_dir/6_3_eco} violations]} {
  flow_fail "detailed route: $violations"
}
if {$violations > 0} {
  write_db $build_dir/6_3_eco_failed.odb
  flow_fail "$violations routing violations after the ECO, see $build_dir/6_3_eco_drc.rpt and 6_3_eco_failed.odb"
}
global_connect

report_design_area
write_stage 6_3_eco
