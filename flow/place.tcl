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

# Put each cell of no unit into a region, since the regions leave no room
# outside: a port buffer into the region nearest its pin, so that it stays
# at the pin, and any other cell into the region of the unit that it
# connects to most
set block [ord::get_db_block]
proc group_nearest {x y} {
  set nearest NULL
  foreach group [[ord::get_db_block] getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$dx + $dy}]
    if {$nearest eq "NULL" || $distance < $shortest} {
      set nearest $group
      set shortest $distance
    }
  }
  return $nearest
}

proc group_of_neighbours {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {$votes eq ""} {
    return NULL
  }
  [ord::get_db_block] findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

set loose {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    lappend loose $inst
  }
}
while {$loose ne ""} {
  set left {}
  foreach inst $loose {
    set group [group_of_neighbours $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        set group [group_nearest $x $y]
      }
    }
    if {$group eq "NULL"} {
      lappend left $inst
    } else {
      $group addInst $inst
    }
  }
  if {[llength $left] == [llength $loose]} {
    flow_fail "[llength $left] cells reach no unit, such as [[lindex $left 0] getName]"
  }
  set loose $left
}

# Start every cell spread over its region
expr {srand(1)}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    $inst setLocation [expr {[$box xMin] + int(rand() * [$box getDX])}] [expr {[$box yMin] + int(rand() * [$box getDY])}]
    $inst setPlacementStatus PLACED
  }
}

# Place globally with every cell fenced in its region. The timing-driven
# repair stays virtual here, because a buffer that it kept would belong to
# no region and find no room.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -skip_initial_place
estimate_parasitics -placement
report_stage_timing 4_1_global
write_stage 4_1_global

# Free the units for repair and legalization, which move cells only a few
# microns, so that buffers can go next to the cells that they drive. The
# region boxes stay for the floorplan check.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_stage_timing 4_2_repair

# Repair setup and hold at both corners with ideal clocks. Setup is repaired
# to 50 ps past the flow's margin, because the fences keep every unit's first
# reset gates in its own region, and the reset tree that design repair then
# builds across the block arrives about 40 ps later than one that the global
# placer has placed.
set reset_margin 50
repair_timing -setup -setup_margin [expr {$setup_margin + $reset_margin}] -repair_tns 100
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
