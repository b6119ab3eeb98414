# Barcoo-RSD scan chain stitching

source flow/lib.tcl
source flow/$design/scan.tcl
set_thread_count $stitch_threads

# Let a development run read and write a copy in its own folder
if {[info exists ::env(SCAN_BUILD_DIR)]} {
  set build_dir $::env(SCAN_BUILD_DIR)
}
if {[info exists ::env(STITCH_INPUT)]} {
  set stitch_input $::env(STITCH_INPUT)
}

read_views
read_stage $stitch_input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the chain ports
set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match $scan_in_port\\\[* [$bterm getName]]} {
    incr port_count
  }
}
if {$port_count != $scan_chains} {
  flow_fail "$port_count $scan_in_port ports for $scan_chains chains"
}

# Clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      flow_fail "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      BUF* { set input A }
      ICG* { set input CLK }
      default { flow_fail "clock net [$net getName] is driven by $master" }
    }
    set port [clock_port [[$driver findITerm $input] getNet]]
  }
  dict set clock_ports $net $port
  return $port
}

# Sort every scan flop into its clock domain
set clock_ports {}
set domain_of {}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    flow_fail "[$inst getName] is a falling-edge scan flop ($master)"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq $core_clock_port} {
    lappend core_flops $inst
  } elseif {$port eq $axi_clock_port} {
    lappend axi_flops $inst
  } else {
    flow_fail "[$inst getName] is clocked from $port"
  }
  dict set domain_of $inst $port
}
set flop_count [dict size $domain_of]
puts "Scan flops: [llength $core_flops] on $core_clock_port, [llength $axi_flops] on $axi_clock_port"

# Order flops through the rows of a lane, turning at the end of each row,
# from the north edge down or from the south edge up
proc snake {flops direction} {
  global scan_row_height dbu
  set row_height [expr {round($scan_row_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc pin_x {name} {
  global block
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  return $x
}

# Give the chains to bands from west to east in the order of their pins
set keyed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend keyed [list [expr {[pin_x $scan_in_port\[$chain\]] + [pin_x $scan_out_port\[$chain\]]}] $chain]
}
set band_chains [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]

# Put the AXI flops into the band that lies over the register block
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]]
set axi_x 0
foreach inst $axi_flops {
  set axi_x [expr {$axi_x + [lindex [$inst getLocation] 0]}]
}
set axi_x [expr {$axi_x / max(1, [llength $axi_flops])}]
set west_of_axi 0
foreach item $by_x {
  if {[lindex $item 0] < $axi_x} {
    incr west_of_axi
  }
}
set axi_band [expr {min($scan_chains - 1, $west_of_axi * $scan_chains / [llength $core_flops])}]

# Cut the core flops into bands of equal count along x, the first chains one
# flop longer. Each band is a U from its north edge: down the half nearer the
# scan input, up the other half. The AXI band runs down its whole width and
# ends up through the register block.
set chain_length [expr {$flop_count / $scan_chains}]
set longer [expr {$flop_count % $scan_chains}]
set chains {}
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
  set chain [lindex $band_chains $band]
  set length [expr {$chain_length + ($chain < $longer)}]
  if {$band == $axi_band} {
    set length [expr {$length - [llength $axi_flops]}]
  }
  if {$length < 2} {
    flow_fail "chain $chain has room for $length core flops"
  }
  set members [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $item 1 }]
  incr start $length
  set half [expr {$length / 2}]
  set west [lrange $members 0 [expr {$half - 1}]]
  set east [lrange $members $half end]
  if {$band == $axi_band} {
    set order [concat [snake $members down] [snake $axi_flops up]]
  } elseif {[pin_x $scan_in_port\[$chain\]] <= [pin_x $scan_out_port\[$chain\]]} {
    set order [concat [snake $west down] [snake $east up]]
  } else {
    set order [concat [snake $east down] [snake $west up]]
  }
  dict set chains $chain $order
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  global old_nets
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Connect each chain from its input port, with a lockup latch where the
# clock domain changes, clocked like the flop before it
set old_nets {}
set lockup_master [$db findMaster $lockup_cell]
dict for {chain order} $chains {
  set previous [[$block findBTerm $scan_in_port\[$chain\]] getNet]
  set last ""
  foreach inst $order {
    if {$last ne "" && [dict get $domain_of $inst] ne [dict get $domain_of $last]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      lassign [$last getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
    }
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
    set last $inst
  }

  # Drive the output port through the buffer that synthesis put on its
  # constant
  set port_net [[$block findBTerm $scan_out_port\[$chain\]] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    flow_fail "$scan_out_port\[$chain\] has no buffer"
  }
  reconnect [$buffer findITerm A] $previous
}

# Buffer each scan input port next to its pin, as placement buffers the
# other input ports
dict for {chain order} $chains {
  buffer_input_port [$block findBTerm $scan_in_port\[$chain\]] scan_in_buffer_$chain scan_in_buffered_$chain
}
global_connect

# Remove the tie cells and nets that are left without loads
set removed 0
# Sort by ID, not by handle, whose text is a memory address that changes from run to run
foreach net [lsort -unique -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} [lsearch -all -inline -not -exact $old_nets NULL]] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach tie $ties {
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      flow_fail "[$net getName] is left without loads but is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Removed $removed tie cells"

# Legalize the lockup latch
if {[llength [$block getRows]] > 0} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
} else {
  puts "No rows: the chains follow netlist order and nothing is legalized"
}

# Scan inputs on a net: flop SI, lockup latch D, or an output port's buffer
proc scan_loads {net} {
  global lockup_cell scan_out_port
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI" || $master eq $lockup_cell && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match $scan_out_port* [$bterm getName]]} {
          lappend loads $iterm
        }
      }
    }
  }
  return $loads
}

# Walk each chain from its input port through the netlist as written, and
# report it
set report_file $build_dir/scan_chains.txt
set report [open $report_file w]
puts $report [format "%-5s %6s %7s %7s %8s %8s  %s" chain length lockups changes wire_um hop_um "first and last flop"]
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
  set port_loads [$net getITerms]
  if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] getName] ne "scan_in_buffer_$chain"} {
    flow_fail "$scan_in_port\[$chain\] does not drive its port buffer alone"
  }
  set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  set flops {}
  set lockups 0
  set changes 0
  set latched 0
  set wire 0
  set longest_hop 0
  set previous ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      flow_fail "chain $chain: net [$net getName] feeds [llength $loads] scan inputs"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set port [[lindex [[[$inst findITerm Y] getNet] getBTerms] 0] getName]
      if {$port ne "$scan_out_port\[$chain\]"} {
        flow_fail "chain $chain ends on $port"
      }
      break
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set wire [expr {$wire + $hop}]
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    set previous $inst
    if {$master eq $lockup_cell} {
      incr lockups
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen $inst]} {
      flow_fail "chain $chain passes [$inst getName] twice"
    }
    dict set seen $inst $chain
    if {[llength $flops] > 0 && [dict get $domain_of $inst] ne [dict get $domain_of [lindex $flops end]]} {
      if {!$latched} {
        flow_fail "chain $chain changes clock domain at [$inst getName] without a lockup latch"
      }
      incr changes
    }
    set latched 0
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$latched} {
    flow_fail "chain $chain ends on its lockup latch"
  }
  lappend lengths [llength $flops]
  puts $report [format "%-5d %6d %7d %7d %8.1f %8.1f  %s %s" $chain [llength $flops] $lockups $changes \
    $wire $longest_hop [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [string trimright [exec cat $report_file]]

# Stop on a flop left out, a scan tie left in or chains of unequal length
if {[dict size $seen] != $flop_count} {
  flow_fail "chains hold [dict size $seen] of $flop_count scan flops"
}
foreach inst [$block getInsts] {
  if {[string match *scan_tie [$inst getName]]} {
    flow_fail "[$inst getName] is left in"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  flow_fail "chain lengths differ by $spread flops"
}
puts "$scan_chains chains hold all $flop_count scan flops"

write_stage $stitch_output

# Write the netlist for the shift simulation, without the tap cells, which
# have no model
write_verilog -remove_cells {TAPCELL*} $build_dir/$stitch_output.v
