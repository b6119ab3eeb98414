# Barcoo-RSD register duplication

source flow/lib.tcl
read_views
read_stage 4_place
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

proc slack_of {pin} {
  get_property [get_pins $pin] slack_max
}

# Leaf loads of a net, looking through the buffers that repair inserted
proc leaf_loads {net} {
  global buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$output getNet] getBTerms]] == 0} {
      lappend buffers $inst
      lappend loads {*}[leaf_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Remove the buffers that leaf_loads passed through, in name order. A
# handle's text holds a memory address, and the order of removal decides the
# IDs of later cells, which set the order in which the router visits them.
proc remove_buffers {} {
  global block buffers
  foreach name [lsort -unique [lmap buffer $buffers { $buffer getName }]] {
    set buffer [$block findInst $name]
    set buffer_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  set buffers {}
}

# Split loads by location into two halves, along their wider spread
proc split_loads {loads} {
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  list [lmap pair [lrange $sorted 0 $half-1] { lindex $pair 1 }] \
    [lmap pair [lrange $sorted $half end] { lindex $pair 1 }]
}

proc centre_of {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Find wide-fanout flops on failing or near-critical paths and group their
# bits by register
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set buffers {}
  set loads [leaf_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] < $duplicate_fanout} continue
  set name [$inst getName]
  set slack [slack_of $name/QN]
  if {$slack >= $duplicate_margin} continue
  regsub {(\\\[[0-9]+\\\])?\$_\w+$} $name {} register
  dict lappend groups $register [list $inst [llength $loads] $slack]
}
puts "Found [dict size $groups] registers to duplicate"

# Clone each flop until every copy drives about the target fanout, and give
# each copy the loads nearest to it
set clones {}
set originals {}
dict for {register bits} $groups {
  foreach bit $bits {
    lassign $bit inst fanout slack
    set buffers {}
    set output [[$inst findITerm QN] getNet]
    set parts [list [leaf_loads $output]]

    # Note the buffer tree and the net of each load, to undo the copies
    set tree {}
    foreach name [lsort -unique [lmap buffer $buffers { $buffer getName }]] {
      set buffer [$block findInst $name]
      dict set tree $name [list [[$buffer getMaster] getName] [$buffer getLocation] [$buffer getOrient] \
        [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
    }
    set load_nets {}
    foreach iterm [lindex $parts 0] {
      dict set load_nets [[$iterm getInst] getName] [[$iterm getNet] getName]
    }
    dict set originals [$inst getName] [list [[$inst getMaster] getName] [$output getName] $tree $load_nets]

    foreach iterm [lindex $parts 0] {
      $iterm disconnect
      $iterm connect $output
    }
    remove_buffers
    while {[llength [lindex $parts 0]] > $duplicate_target} {
      set next {}
      foreach part $parts {
        lappend next {*}[split_loads $part]
      }
      set parts $next
    }

    # Drive each part from the strongest scan flop, since the repair buffers
    # that drove the loads are gone. Keep the part nearest the flop on it.
    regsub {x[0-9]+_} [[$inst getMaster] getName] {x4_} strongest
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    lassign [$inst getLocation] flop_x flop_y
    set nearest 0
    set best 1e18
    foreach part $parts {
      lassign [centre_of $part] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [lsearch -exact $parts $part]
      }
    }
    set parts [concat [list [lindex $parts $nearest]] [lreplace $parts $nearest $nearest]]

    # Put each copy two thirds of the way from the flop to its loads
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
      foreach pin {D CLK SE SI} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      # Name the net apart from the copy, since a SPEF reader takes the
      # inner nodes of a net that shares an instance's name for its pins
      set net [odb::dbNet_create $block [$inst getName]_copy${index}_q]
      [$clone findITerm QN] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centre_of $part] x y
      $clone setLocation [expr {round(($flop_x + 2 * $x) / 3)}] [expr {round(($flop_y + 2 * $y) / 3)}]
      $clone setPlacementStatus PLACED
      dict lappend clones [$inst getName] [$clone getName]
    }
  }
}
puts "Inserted [llength [concat {*}[dict values $clones]]] copies"

# Buffer what still needs it, legalize and repair timing again
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Worst slack of a group, over its flops and their copies
proc group_slack {bits} {
  global clones
  set worst 1e9
  foreach bit $bits {
    set name [[lindex $bit 0] getName]
    foreach copy [concat $name [expr {[dict exists $clones $name] ? [dict get $clones $name] : {}}]] {
      set worst [expr {min($worst, [slack_of $copy/QN])}]
    }
  }
  return $worst
}

# Take a name, or a variant of it that no net or instance holds yet
proc free_name {name kind} {
  global block
  set unique $name
  set index 0
  while {[$block find$kind $unique] ne "NULL"} {
    set unique ${name}_undo[incr index]
  }
  return $unique
}

# Put a flop back as placement left it: no copies, its own drive, and each
# load on its net of the old buffer tree. Repair may have swapped the pins of
# a load, so a load takes its net by instance, which is safe because every
# net of the tree carries the flop's value. Loads that repair created stay
# on the flop.
proc undo_copies {name} {
  global block db buffers clones originals
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  set buffers {}
  set loads [leaf_loads $output]
  set copies [expr {[dict exists $clones $name] ? [dict get $clones $name] : {}}]
  foreach copy_name $copies {
    lappend loads {*}[leaf_loads [[[$block findInst $copy_name] findITerm QN] getNet]]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  remove_buffers
  foreach copy_name $copies {
    set copy [$block findInst $copy_name]
    set copy_net [[$copy findITerm QN] getNet]
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
  }
  lassign [dict get $originals $name] master output_name tree load_nets
  $inst swapMaster [$db findMaster $master]

  # Rebuild the buffer tree where placement had it
  set nets [dict create $output_name $output]
  dict for {buffer_name entry} $tree {
    dict set nets [lindex $entry 4] [odb::dbNet_create $block [free_name [lindex $entry 4] Net]]
  }
  dict for {buffer_name entry} $tree {
    lassign $entry buffer_master location orient input_name buffer_net_name
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] [free_name $buffer_name Inst]]
    [$buffer findITerm A] connect [dict get $nets $input_name]
    [$buffer findITerm Y] connect [dict get $nets $buffer_net_name]
    $buffer setOrient $orient
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    set load_name [[$iterm getInst] getName]
    set net $output
    if {[dict exists $load_nets $load_name]} {
      set net [dict get $nets [dict get $load_nets $load_name]]
    }
    $iterm connect $net
  }
  return [llength $copies]
}

# Measure every group with its copies, then undo the copies of each group
# that they do not help by at least the required gain
estimate_parasitics -placement
set results {}
dict for {register bits} $groups {
  set before [tcl::mathfunc::min {*}[lmap bit $bits { lindex $bit 2 }]]
  set after [group_slack $bits]
  dict set results $register [list $before $after [expr {$after - $before < $duplicate_gain ? "undone" : "kept"}]]
}
set undone 0
dict for {register result} $results {
  lassign $result before after verdict
  if {$verdict eq "kept"} continue
  set removed 0
  foreach bit [dict get $groups $register] {
    incr removed [undo_copies [[lindex $bit 0] getName]]
  }
  incr undone $removed
  puts [format "Undid %d copies of %s: %.1f to %.1f ps, under the %.1f ps required" $removed \
    [string map {\\ {}} $register] $before $after $duplicate_gain]
}
puts "Kept [expr {[llength [concat {*}[dict values $clones]]] - $undone}] copies, undid $undone"

# Legalize without another repair. The restored trees are those that
# placement repaired, and the resizer keeps a list of drivers from its last
# run that the undo leaves stale: a repair after an undo crashed on it.
global_connect
buffer_bare_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each group with its fanout and worst slack before and after
set report [open $build_dir/5_duplicate.rpt w]
puts $report "# Register duplication of $design, written by flow/duplicate.tcl"
puts $report "# Worst setup slack in ps at $slow_corner on placement estimates: before duplication,"
puts $report "# after repair with the copies, and in the written database. Copies are kept"
puts $report [format "# when they gain at least %.1f ps, and undone otherwise." $duplicate_gain]
puts $report [format "%-44s %5s %7s %6s %9s %9s %9s  %s" register bits fanout copies before after final result]
dict for {register bits} $groups {
  set fanout 0
  set copies 0
  foreach bit $bits {
    set name [[lindex $bit 0] getName]
    set fanout [expr {max($fanout, [lindex $bit 1])}]
    incr copies [expr {[dict exists $clones $name] ? [llength [dict get $clones $name]] : 0}]
  }
  lassign [dict get $results $register] before after verdict
  if {$verdict eq "undone"} {
    set final [tcl::mathfunc::min {*}[lmap bit $bits { slack_of [[lindex $bit 0] getName]/QN }]]
  } else {
    set final [group_slack $bits]
  }
  puts $report [format "%-44s %5d %7d %6d %9.1f %9.1f %9.1f  %s" [string map {\\ {}} $register] [llength $bits] \
    $fanout $copies $before $after $final $verdict]
}
close $report
puts [exec cat $build_dir/5_duplicate.rpt]

report_stage_timing 5_duplicate
report_worst_paths 5_duplicate 5000 50
report_vt_share
report_design_area
write_stage 5_duplicate
