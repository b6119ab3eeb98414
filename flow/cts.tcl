# Barcoo-RSD clock tree

source flow/lib.tcl
source flow/$design/clock.tcl

# Let a development run read and write a copy in its own folder
if {[info exists ::env(BACKEND_BUILD_DIR)]} {
  set build_dir $::env(BACKEND_BUILD_DIR)
}
if {[info exists ::env(CTS_INPUT)]} {
  set clock_input $::env(CTS_INPUT)
}

read_views
read_stage $clock_input
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
read_constraints
estimate_parasitics -placement
report_stage_timing 6_0_before_cts
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net, so that the tree builder
# does not give the SRAMs a macro tree of their own, clocked well ahead
# of the registers that talk to them
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  dict set srams [$inst getName] [$iterm getNet]
  $iterm disconnect
}
puts "Took [dict size $srams] SRAM clock pins off the tree"

# Build both trees. The builder starts each H-tree at the centre of its
# sinks and buffers the trunk from the clock pin to it; the clock gates
# are sinks of the upper tree and get a tree of their own below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none -repair_clock_nets
estimate_parasitics -placement

# Clock buffers of the ungated tree below a port, by net, leaves first
proc tree_leaves {port} {
  global block
  set leaves {}
  set nets [list [$block findNet $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          incr registers
        } elseif {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Hang each SRAM clock pin on the nearest leaf net of the ungated core tree
lassign $tree_clocks core_clock core_port
set leaves [tree_leaves $core_port]
if {![llength $leaves]} {
  flow_fail "no leaf nets below $core_port"
}
foreach net $leaves { if {[driver_of $net] eq "NULL"} { puts "DEBUG [$net getName] [lmap i [$net getITerms] {[[$i getInst] getMaster] getName}]" } }
dict for {name old_net} $srams {
  set iterm [[$block findInst $name] findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    lassign [[driver_of $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM %-26s on %-24s %6.1f um from its leaf buffer" $name [$best getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# Delay the AXI tree at its root until its registers in the register block
# are clocked with the core registers that they exchange data with. The
# chain sits at the AXI clock pin.
lassign $tree_clocks - - axi_clock axi_port
lassign [crossing_registers $axi_clock $core_clock] axi_pins core_pins
if {![llength $axi_pins]} {
  flow_fail "no $axi_clock register of $crossing_unit exchanges data with $core_clock"
}
set core_mean [mean_latency [register_latencies $core_clock $core_pins] $slow_corner]
set axi_bterm [$block findBTerm $axi_port]
lassign [$axi_bterm getFirstPinLocation] found pin_x pin_y
set added 0
while 1 {
  set axi_mean [mean_latency [register_latencies $axi_clock $axi_pins] $slow_corner]
  puts [format "At %s, %d %s registers %.1f ps, %d %s registers %.1f ps" $slow_corner \
    [llength $axi_pins] $axi_clock $axi_mean [llength $core_pins] $core_clock $core_mean]
  if {$core_mean - $axi_mean <= $balance_tolerance} break
  if {$added == $balance_limit} {
    flow_fail "the $axi_clock tree is still [expr {$core_mean - $axi_mean}] ps early after $added buffers"
  }
  insert_buffer -buffer_cell $balance_buffer -net $axi_port \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 + 2.0}]] \
    -buffer_name clkbal_$added -net_name clkbal_net_$added
  estimate_parasitics -placement
  incr added
}
puts "Added $added buffers at the $axi_clock root"

# Legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets
# count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
report_stage_timing 6_1_tree

# Repair setup at both corners and hold at the fast one
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 6_1_cts
report_failing_paths 6_1_cts 2000
report_vt_share
report_design_area
write_stage 6_1_cts
