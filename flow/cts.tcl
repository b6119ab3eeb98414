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
  [$inst findITerm $sram_clock_pin] disconnect
  lappend srams $inst
}
puts "Took [llength $srams] SRAM clock pins off the tree"

# Build both trees. The builder roots each H-tree at the centre of its
# sinks, so the trunk runs from the clock pin to the middle of the core.
# It gives the clock gates a tree of their own, balanced against the
# register tree, and builds a tree below each gate.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none -repair_clock_nets
estimate_parasitics -placement

# Leaf nets of the tree below a port, down to the clock gates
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

# Find the nearest leaf net of the ungated core tree to each SRAM clock pin
lassign $tree_clocks core_clock core_port
set leaves [tree_leaves $core_port]
if {![llength $leaves]} {
  flow_fail "no leaf nets below $core_port"
}
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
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
  dict set nearest $inst $best
  puts [format "SRAM %-26s next to %-24s %6.1f um from its leaf buffer" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

proc sram_offset {inst} {
  global core_clock sram_clock_pin slow_corner register_mean
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $sram_clock_pin"]
  expr {[mean_latency [register_latencies $core_clock $pin] $slow_corner] - $register_mean}
}

# Give each SRAM a clock buffer of its own, fed from the net that drives
# its leaf buffer, and move the feed up the tree while that brings the SRAM
# nearer its lead on the registers. The macros need about 50 ps of hold on
# their inputs, so a clock at or after the register mean costs hold buffers
# on every data pin. The SRAM pin's own load on a branch net would delay
# every leaf below it.
set register_mean [mean_latency [register_latencies $core_clock [clock_sinks $core_clock]] $slow_corner]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  set feed [[[driver_of [dict get $nearest $inst]] findITerm A] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [string map {/ _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $feed
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set offset [sram_offset $inst]
  while 1 {
    set driver [driver_of $feed]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
    set upper_offset [sram_offset $inst]
    if {abs($upper_offset + $sram_clock_lead) >= abs($offset + $sram_clock_lead)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $upper
    set offset $upper_offset
  }
  puts [format "SRAM %-26s fed from %-24s %+6.1f ps from the register mean at %s" [$inst getName] \
    [$feed getName] $offset $slow_corner]
}
global_connect
estimate_parasitics -placement

# Delay the AXI tree at its root until its registers in the register block
# are clocked with the core registers that they exchange data with. The
# chain sits in the core next to the AXI clock pin.
lassign $tree_clocks - - axi_clock axi_port
lassign [crossing_registers $axi_clock $core_clock] axi_pins core_pins
if {![llength $axi_pins]} {
  flow_fail "no $axi_clock register of $crossing_unit exchanges data with $core_clock"
}
set core_mean [mean_latency [register_latencies $core_clock $core_pins] $slow_corner]
lassign [[$block findBTerm $axi_port] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set chain_x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / 1000.0}]
set chain_y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / 1000.0}]
set added 0
while 1 {
  set axi_mean [mean_latency [register_latencies $axi_clock $axi_pins] $slow_corner]
  puts [format "At %s, %d %s registers %.1f ps, %d %s registers %.1f ps" $slow_corner \
    [llength $axi_pins] $axi_clock $axi_mean [llength $core_pins] $core_clock $core_mean]
  if {$core_mean - $axi_mean <= $balance_tolerance} break
  if {$added == $balance_limit} {
    flow_fail "the $axi_clock tree is still [expr {$core_mean - $axi_mean}] ps early after $added buffers"
  }
  insert_buffer -buffer_cell $balance_buffer -net $axi_port -location [list $chain_x $chain_y] \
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

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 6_1_cts
report_worst_paths 6_1_cts 2000 0
report_vt_share
report_design_area
write_stage 6_1_cts
