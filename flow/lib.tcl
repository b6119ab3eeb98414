# Flow library for OpenROAD stages

source flow/asap7.tcl
source flow/barcoo_rsd/config.tcl
set_thread_count $threads

# Stop the run with a message
proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Read the technology, cells and macros, with Liberty at both corners
proc read_views {} {
  global tech_lef flavours macros slow_corner fast_corner
  suppress_message STA 1212
  suppress_message PPL 70
  read_lef $tech_lef
  foreach lef [concat [kit_cell_lefs $flavours] [kit_macro_lefs $macros]] {
    read_lef $lef
  }
  define_corners $slow_corner $fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Keep repair off the cells that synthesis avoids, scan flops aside
proc set_flow_dont_use {} {
  global dont_use
  set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use SDF*]]
}

proc read_stage {name} {
  global build_dir
  puts "Reading $build_dir/$name.odb"
  read_db $build_dir/$name.odb
  set_flow_dont_use
}

proc write_stage {name} {
  global build_dir
  puts "Writing $build_dir/$name.odb"
  write_db $build_dir/$name.odb
}

# Read the flow constraints and stop on any warning, such as a name that
# matches nothing
proc read_constraints {} {
  global design
  set sdc flow/$design/$design.sdc
  tee -quiet -variable sdc_log "read_sdc $sdc"
  puts -nonewline $sdc_log
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log line]} {
    flow_fail "$sdc: $line"
  }
}

# Cells of one unit, by instance-name prefix
# Sum cell area by unit, cells outside every unit as the top level. The
# global placer spreads a cell with many pins as if it were larger, so a
# cell counts with the larger of its area and its signal pins' share.
# Returns the areas by unit, and the cell and macro areas, in um2.
proc scan_unit_areas {block} {
  global placer_pin_area
  set unit_area {}
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + max($area, $pins * $placer_pin_area)}]
  }
  list $unit_area $cell_area $macro_area
}

proc unit_insts {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / 1e6}]
}

# Report WNS, TNS and hold at both corners, in ps
proc report_stage_timing {name} {
  global build_dir
  puts "Timing of $name"
  foreach corner [sta::scenes] {
    puts [format "  %-3s setup wns %8.1f tns %10.1f  hold wns %8.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
  }
  set report $build_dir/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 50 -format end > $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constrained {} {
  tee -quiet -variable setup_log "check_setup -verbose"
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    flow_fail "check_setup is not clean"
  }
  puts "check_setup is clean"
}

# Stop on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      flow_fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        flow_fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "[expr {[llength $boxes] / 5}] macros are legal"
}

proc unit_of {name} {
  expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}
}

# List the worst setup paths with their units and logic depth (cells after
# the launching register), and sum the endpoints below a slack margin by
# pair of units
proc report_worst_paths {name count margin} {
  global build_dir
  set report [open $build_dir/${name}_paths.rpt w]
  puts $report [format "%8s %5s  %-52s %-52s" slack depth startpoint endpoint]
  set pairs {}
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {1e12 * [$path_end slack]}]
    if {$slack >= $margin} break
    set pins [[$path_end path] pins]
    set first [expr {[llength $pins] - 1}]
    if {[get_full_name [lindex $pins $first]] in $clock_ports} {
      incr first -1
    }
    set start [get_full_name [lindex $pins $first]]
    set end [get_full_name [$path_end pin]]
    set depth [expr {$first < [llength $pins] - 1 ? -1 : 0}]
    foreach pin [lrange $pins 1 $first-1] {
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $report [format "%8.1f %5d  %-52s %-52s" $slack $depth $start $end]
    set pair "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $pairs $pair]} {
      dict set pairs $pair [list 0 1e9 0]
    }
    lassign [dict get $pairs $pair] endpoints worst deepest
    dict set pairs $pair [list [incr endpoints] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  }
  puts $report "\nEndpoints under $margin ps by unit"
  puts $report [format "%-36s %9s %8s %6s" "start -> end" endpoints worst depth]
  dict for {pair figures} $pairs {
    puts $report [format "%-36s %9d %8.1f %6d" $pair {*}$figures]
  }
  close $report
}

# Report the share of SLVT cells, which the chip's leakage budget holds to 25%
proc report_vt_share {} {
  set all 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr all
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $all [expr {100.0 * $fast / $all}]]
}

# Input ports that meet logic without a buffer. Clock ports lead to their
# trees.
proc bare_inputs {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set bare_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength $loads] > 1} {
        lappend bare_ports $bterm
        break
      }
    }
  }
  return $bare_ports
}

# Put a buffer of the port buffer's type between an input port and all
# that it feeds, next to the port's pin
proc buffer_input_port {bterm buffer_name net_name} {
  global port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set core [$block getCoreArea]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set buffered [odb::dbNet_create $block $net_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
}

# Put a buffer between each input port and the logic that it feeds, since
# repair can take a port's buffer out
proc buffer_bare_inputs {} {
  set added 0
  foreach bterm [bare_inputs] {
    set name [string map {[ _ ] {}} [$bterm getName]]
    buffer_input_port $bterm port_buffer_$name port_buffered_$name
    incr added
  }
  global_connect
  puts "Input ports given a buffer: $added"
}

# Pins, places and cell types of a net, to find what an ECO touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  lsort $pins
}

# Route globally with a bounded number of passes against congestion, and
# stop on any overflow that they leave
proc route_global {report_file} {
  global max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
  tee -quiet -variable route_log \
    "global_route -congestion_iterations 50 -congestion_report_file $report_file -allow_congestion -verbose"
  puts $route_log
  if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    flow_fail "no overflow figure in the global route report"
  }
  if {$overflow > 0} {
    flow_fail "global route left $overflow overflow, see $report_file"
  }
  puts "Global route overflow: 0"
}

# Note each net's signature and each cell's type before an ECO changes them
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_signature $net]
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  list $nets $masters
}

# Open an ECO on the routed block: note what it may change, and take up the
# global route with the routing stage's layer adjustment
proc start_eco {} {
  global max_routing_layer
  set snapshot [eco_snapshot]
  set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
  global_route -start_incremental
  return $snapshot
}

# Legalize the cells that an ECO added or resized, with every other cell
# locked where it is
proc place_eco_cells {snapshot} {
  set masters [lindex $snapshot 1]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Route an ECO that start_eco opened, and return the number of router
# markers. Reports go to PREFIX_congestion.rpt and PREFIX_drc.rpt. When the
# router stops on DRT-1231, the calling script runs again in a new session
# and this one exits with its status.
proc route_eco {snapshot prefix} {
  set block [ord::get_db_block]
  set nets [lindex $snapshot 0]
  set stuck {}
  if {[info exists ::env(ECO_STUCK_NETS)]} {
    set stuck $::env(ECO_STUCK_NETS)
  }

  # Drop the wires of every net whose pins changed or moved, of every
  # clock-rule net, and of each net that an earlier session could not
  # reroute. The routing stage writes a clock-rule net's pin vias and pin
  # patches tapered to the default rule, but the router of a new session
  # reads them at the rule's double spacing, finds them too close to the M1
  # and M2 rails, and cannot repair them. Routed again here, they are
  # tapered at the pins as in the routing stage.
  set touched 0
  set clock_rule 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_signature $net]} {
      incr touched
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
      incr clock_rule
    } elseif {$name ni $stuck} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets to route again: $touched touched by the ECO, $clock_rule with the clock rule, [llength $stuck] stuck before"
  # The incremental route of the touched nets stopped on congestion
  # (GRT-0116) on a block whose full global route had no overflow. Let it
  # finish, since the detailed route that follows must end clean.
  global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt

  # Route. The router can stop on a pin without an access point (DRT-1231)
  # when it rips up a routed net that meets the pin on the pin's M2 shape.
  # It stops on the same pin at every call in the session, because a second
  # call keeps the wires that the first one read, so run the whole script
  # again in a new session that drops that net's wires before routing.
  set command "detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 40 -verbose 1"
  if {![catch {tee -variable route_log $command} message]} {
    set violations [detailed_route_num_drvs]
    puts "Detailed route violations: $violations"
    return $violations
  }
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    error $message
  }
  if {[llength $stuck] >= 4} {
    error "$message after dropping the wires of $stuck"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "$message on a pin of no known cell, $inst_name"
  }
  lappend stuck [[[$inst findITerm $pin_name] getNet] getName]
  puts "Starting again in a new session without the wires of [lindex $stuck end]"
  set ::env(ECO_STUCK_NETS) $stuck
  if {[catch {exec openroad -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}
