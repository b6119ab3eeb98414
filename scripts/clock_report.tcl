# Barcoo-RSD clock tree report

source flow/lib.tcl
source flow/$design/clock.tcl
set clock_db $build_dir/6_final.odb
if {[info exists ::env(CLOCK_DB)]} {
  set clock_db $::env(CLOCK_DB)
}
if {![file exists $clock_db]} {
  flow_fail "$clock_db does not exist"
}

# Read the database with wire parasitics from its routing, or from the
# placement where it has none
read_views
puts "Reading $clock_db"
read_db $clock_db
set_flow_dont_use
kit_rc
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Extracting parasitics of the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

  # Read the extraction back at each corner, because one extraction
  # session annotates a single corner
  set spef [file rootname $clock_db]_clock.spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  puts "Estimating parasitics from the placement"
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints

# Stop on a missing clock, and on registers that hang on the port net
# itself, because then no tree was built
set report_file [file rootname $clock_db]_clock.rpt
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
foreach {clock port} $tree_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    flow_fail "no clock $clock in the constraints"
  }
  set port_net [$block findNet $port]
  if {$port_net eq "NULL"} {
    flow_fail "no net on port $port"
  }
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    flow_fail "clock $clock reaches no register"
  }
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    flow_fail "clock $clock has no tree: $direct pins hang on port $port"
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

proc at_corner {latencies corner} {
  set values {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} {
      flow_fail "no clock arrival at $pin at corner $corner"
    }
    lappend values [dict get $corners $corner]
  }
  return $values
}

# Report insertion delay and skew of each clock at each corner
say "Clock latency at the registers, ps, midway between early and late arrival"
say [format "%-9s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks min mean max skew limit]
set skew_misses {}
foreach {clock port} $tree_clocks {
  set latencies [register_latencies $clock [clock_sinks $clock]]

  # Hold the skew to 5% of the period, so that every register, the port
  # registers included, lies within 5% of the mean arrival that the port
  # budgets count from
  set limit [expr {0.05 * 1e12 * [[lindex [get_clocks $clock] 0] period]}]
  foreach corner [sta::scenes] {
    lassign [spread [at_corner $latencies $corner]] low mean high
    dict set clock_mean $clock $corner $mean
    set skew [expr {$high - $low}]
    say [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [dict size $latencies] $low $mean $high $skew $limit]
    if {$skew > $limit} {
      lappend skew_misses [format "%s skew %.1f ps at %s is over %.1f ps" $clock $skew $corner $limit]
    }
  }
}

# Follow each trunk from its pin through single buffers to the first branch
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  format "(%.1f, %.1f)" [expr {$x / 1e3}] [expr {$y / 1e3}]
}

foreach {clock port} $tree_clocks {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  say [format "Trunks of %s from its pin at (%.1f, %.1f)" $clock [expr {$x / 1e3}] [expr {$y / 1e3}]]
  foreach inst [loads_of [$block findNet $port]] {
    set trunk {}
    while {[string match BUF* [[$inst getMaster] getName]]} {
      lappend trunk [location_of $inst]
      set loads [loads_of [[$inst findITerm Y] getNet]]
      if {[llength $loads] != 1} break
      set inst [lindex $loads 0]
    }
    say "  [join $trunk " > "], then [llength $loads] branches"
  }
}

# Report each SRAM clock pin against the mean of its clock
say "SRAM clock pins, ps"
say [format "%-28s %-6s %8s %8s %8s" pin corner arrival mean offset]
lassign $tree_clocks core_clock
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $sram_clock_pin"]
  set latencies [register_latencies $core_clock $pin]
  foreach corner [sta::scenes] {
    set arrival [at_corner $latencies $corner]
    set mean [dict get $clock_mean $core_clock $corner]
    say [format "%-28s %-6s %8.1f %8.1f %8.1f" [$inst getName] $corner $arrival $mean [expr {$arrival - $mean}]]
  }
}

# Report both trees at the registers where they meet
lassign $tree_clocks core_clock - axi_clock
lassign [crossing_registers $axi_clock $core_clock] axi_pins core_pins
if {![llength $axi_pins]} {
  flow_fail "no $axi_clock register in $crossing_unit exchanges data with $core_clock"
}
set axi_latencies [register_latencies $axi_clock $axi_pins]
set core_latencies [register_latencies $core_clock $core_pins]
say "Crossing registers: [llength $axi_pins] $axi_clock registers in $crossing_unit and [llength $core_pins] $core_clock registers, ps"
say [format "%-6s %8s %8s %8s %8s %8s %8s %10s %10s" corner axi_min axi_mean axi_max core_min core_mean core_max mean_skew worst_skew]
foreach corner [sta::scenes] {
  lassign [spread [at_corner $axi_latencies $corner]] axi_low axi_mean axi_high
  lassign [spread [at_corner $core_latencies $corner]] core_low core_mean core_high
  set worst [expr {max($axi_high - $core_low, $core_high - $axi_low)}]
  say [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $corner $axi_low $axi_mean $axi_high \
    $core_low $core_mean $core_high [expr {$axi_mean - $core_mean}] $worst]
}
close $report
puts "Wrote $report_file"

# Judge the skew once the report is whole
if {[llength $skew_misses]} {
  flow_fail [join $skew_misses "; "]
}
puts "Clock skew of every tree within its limit"
