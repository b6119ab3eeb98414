# Barcoo-RSD routing

source flow/lib.tcl
source flow/$design/clock.tcl

# Let a development run read and write a copy in its own folder
if {[info exists ::env(BACKEND_BUILD_DIR)]} {
  set build_dir $::env(BACKEND_BUILD_DIR)
}

read_views
read_stage 6_1_cts
kit_rc
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks from M4 up, and leave M8 and M9 to
# the supply mesh
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# Give the clock nets above the leaves the clock rule
create_ndr -name clock_double {*}$clock_ndr
set ndr [$block findNonDefaultRule clock_double]
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $ndr
    incr ndr_nets
  }
}
puts "Clock nets with the double rule: $ndr_nets"

# Route globally
route_global $build_dir/6_2_congestion.rpt
write_guides $build_dir/6_2_route.guide

# Repair with wire parasitics from the global route, rerouting only the
# nets that repair touched. The constraints are read again on those
# parasitics, so that port budgets count from the mean clock arrival of the
# routed tree. The incremental route prints no congestion figures, and
# whatever it leaves shows up in detailed routing, which must end clean.
estimate_parasitics -global_routing
read_constraints
report_stage_timing 6_2_global
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
buffer_bare_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_2_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 6_2_repair

# Route in detail, and stop after a bounded number of passes
set route_passes 40
detailed_route -output_drc $build_dir/6_2_route_drc.rpt -output_maze $build_dir/6_2_maze.log \
  -droute_end_iter $route_passes -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# Check antennas. The kit's technology LEF has no antenna rules, so this
# finds nothing unless the rules change.
if {[check_antennas -report_file $build_dir/6_2_antennas.rpt]} {
  flow_fail "antenna violations, see $build_dir/6_2_antennas.rpt"
}
if {$violations > 0} {
  write_db $build_dir/6_2_route_failed.odb
  flow_fail "$violations routing violations, see $build_dir/6_2_route_drc.rpt and 6_2_route_failed.odb"
}
report_design_area
write_stage 6_2_route
