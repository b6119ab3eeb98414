# Barcoo-RSD register duplication

source flow/lib.tcl
read_views
read_stage 4_place
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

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
dict for {register bits} $groups {
  foreach bit $bits {
    lassign $bit inst fanout slack
    set buffers {}
    set output [[$inst findITerm QN] getNet]
    set parts [list [leaf_loads $output]]
    foreach iterm [lindex $parts 0] {
      $iterm disconnect
      $iterm connect $output
    }
    foreach buffer [lsort -unique $buffers] {
      set buffer_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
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
buffer_bare_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each group with its fanout and worst slack before and after
set report [open $build_dir/5_duplicate.rpt w]
puts $report [format "%-44s %5s %7s %6s %9s %9s" register bits fanout copies before after]
dict for {register bits} $groups {
  set before 1e9
  set after 1e9
  set fanout 0
  set copies 0
  foreach bit $bits {
    lassign $bit inst bit_fanout slack
    set name [$inst getName]
    set before [expr {min($before, $slack)}]
    set fanout [expr {max($fanout, $bit_fanout)}]
    foreach copy [concat $name [expr {[dict exists $clones $name] ? [dict get $clones $name] : {}}]] {
      set after [expr {min($after, [slack_of $copy/QN])}]
    }
    incr copies [expr {[dict exists $clones $name] ? [llength [dict get $clones $name]] : 0}]
  }
  puts $report [format "%-44s %5d %7d %6d %9.1f %9.1f" [string map {\\ {}} $register] [llength $bits] $fanout $copies $before $after]
}
close $report
puts [exec cat $build_dir/5_duplicate.rpt]

report_stage_timing 5_duplicate
report_worst_paths 5_duplicate 5000 50
report_vt_share
report_design_area
write_stage 5_duplicate
