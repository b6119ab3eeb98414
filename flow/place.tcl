# Barcoo-RSD placement

source flow/lib.tcl
read_views
read_stage 3_pdn
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
read_constraints
check_constrained
check_macros

# Buffer every input port
buffer_ports -inputs -buffer_cell $port_buffer

# Gather each unit near the centre of its region and let the placer spread
# it from there. The regions act as guides only, because the global placer
# diverged with every unit fenced in its group (run 002). The region boxes
# stay for the floorplan check.
expr {srand(1)}
foreach group [[ord::get_db_block] getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set width [expr {([$box xMax] - [$box xMin]) / 10}]
  set height [expr {([$box yMax] - [$box yMin]) / 10}]
  foreach inst [$group getInsts] {
    set x [expr {([$box xMin] + [$box xMax]) / 2 + int((rand() - 0.5) * $width)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + int((rand() - 0.5) * $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  odb::dbGroup_destroy $group
}

# Start the cells of no unit at the core centre
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set x [expr {([$core xMin] + [$core xMax]) / 2 + int((rand() - 0.5) * [$core dx] / 10)}]
    set y [expr {([$core yMin] + [$core yMax]) / 2 + int((rand() - 0.5) * [$core dy] / 10)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
report_stage_timing 4_1_global
write_stage 4_1_global

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_stage_timing 4_2_repair

# Repair setup and hold at both corners with ideal clocks
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_place
report_worst_paths 4_place 5000 50
report_vt_share
report_design_area
write_stage 4_place
