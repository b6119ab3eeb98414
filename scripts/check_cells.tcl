#!/bin/sh
# Placed cell count check \
exec env CHECK_CELLS_ARGS="$*" openroad -no_splash -no_init -exit "$0"

# Allow 10% either side of the level's planned count. A block built with the
# other engine count (52,964 placed cells in run 031 against the one-engine
# plan, 16% over) must fail.
set margin 10

set arguments {}
if {[info exists ::env(CHECK_CELLS_ARGS)]} {
  set arguments $::env(CHECK_CELLS_ARGS)
}
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: check_cells.tcl DATABASE ?LEVEL?"
  exit 1
}
set database [lindex $arguments 0]
set level barcoo_rsd
if {[llength $arguments] == 2} {
  set level [lindex $arguments 1]
}
# Each level's section of the specification and the words that give its
# planned size
set plans {
  barcoo_rsd {{Engine count} block}
  barcoo_rsd_x2 {{Full-rate derivative} derivative}
}
if {![dict exists $plans $level]} {
  puts "FAIL: no planned size is known for level $level"
  exit 1
}
lassign [dict get $plans $level] plan_section plan_noun
set_thread_count 1

# Read a section of the specification as one line of text
set spec doc/spec.rst
if {![file readable $spec]} {
  puts "FAIL: $spec cannot be read"
  exit 1
}
set channel [open $spec]
set text [read $channel]
close $channel
proc spec_section {title} {
  global text spec
  set start [string first "\n$title\n---" $text]
  if {$start < 0} {
    puts "FAIL: no section $title in $spec"
    exit 1
  }
  set section [string range $text [expr {$start + 1}] end]
  set skip [expr {[string length $title] + 1}]
  if {[regexp -indices {\n[^\n]+\n---+\n} [string range $section $skip end] next]} {
    set section [string range $section 0 [expr {[lindex $next 0] + $skip}]]
  }
  regsub -all {\s+} $section " "
}
set section [spec_section $plan_section]
if {![regexp "planned size of the $plan_noun is \[a-z \]*about (\[0-9,\]+) placed cells" $section -> planned]} {
  puts "FAIL: section $plan_section of $spec gives no planned size of the $plan_noun in placed cells"
  exit 1
}
set planned [string map {, ""} $planned]
puts "check_cells: level $level, planned size $planned placed cells ($spec, section $plan_section), margin $margin%"

# The requirements' estimate chose the released block's engine count, so it
# binds that level only and is printed beside the derivative's count
set estimate_section [spec_section "Engine count"]
if {![regexp {requirements estimate about ([0-9,]+) placed cells} $estimate_section -> estimate]} {
  puts "FAIL: section Engine count of $spec gives no estimate of the requirements"
  exit 1
}
set estimate [string map {, ""} $estimate]
set estimate_binds [expr {$level eq "barcoo_rsd"}]
puts "check_cells: the requirements' estimate is $estimate placed cells, taps apart,\
[expr {$estimate_binds ? "a limit for this level" : "printed beside this level's count"}]"

# Read the database
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
puts "check_cells: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $database holds no block"
  exit 1
}

# Count placed standard cells, tap cells included as the planned size counts
# them. Fill and decap cells come after routing and SRAMs are macros, so they
# are left out.
set cells 0
set taps 0
set unplaced 0
array set left_out {fill 0 decap 0 macro 0}
array set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr left_out(macro)
  } elseif {[string match DECAP* $name]} {
    incr left_out(decap)
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    incr left_out(fill)
  } elseif {![$inst isPlaced]} {
    incr unplaced
  } else {
    incr cells
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      incr taps
    } else {
      # Take the unit from the first level of the hierarchical name
      set unit top
      regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> unit
      incr unit_cells($unit)
    }
  }
}
foreach unit [lsort [array names unit_cells]] {
  puts [format "check_cells: unit %-20s %6d placed cells" $unit $unit_cells($unit)]
}
foreach kind {fill decap macro} {
  puts [format "check_cells: %-10s %8d left out" $kind $left_out($kind)]
}

# Judge the count against the planned size
if {$unplaced > 0} {
  puts "FAIL: $unplaced standard cells are not placed in $database"
  exit 1
}
if {$cells == 0} {
  puts "FAIL: no placed standard cells in $database"
  exit 1
}
set difference [expr {100.0 * ($cells - $planned) / $planned}]
set logic_cells [expr {$cells - $taps}]
puts [format "check_cells: %d placed standard cells (%d of them taps), planned %d, difference %+.1f%%" \
  $cells $taps $planned $difference]
puts [format "check_cells: %d placed standard cells without taps, the requirements' estimate %d (%+.1f%%)" \
  $logic_cells $estimate [expr {100.0 * ($logic_cells - $estimate) / $estimate}]]
set misses 0
if {abs($difference) > $margin} {
  puts [format "FAIL: %d placed cells differ from the planned %d by %+.1f%%, more than the %d%% allowed" \
    $cells $planned $difference $margin]
  incr misses
}

# Hold the released block's cells without taps to the requirements' estimate
if {$estimate_binds && $logic_cells > $estimate} {
  puts [format "FAIL: %d placed cells without taps exceed the estimate of %d by %d" \
    $logic_cells $estimate [expr {$logic_cells - $estimate}]]
  incr misses
}
if {$misses > 0} {
  exit 1
}
if {$estimate_binds} {
  puts [format "PASS: %d placed cells, %+.1f%% against the planned %d, within %d%%; %d without taps, at most %d" \
    $cells $difference $planned $margin $logic_cells $estimate]
} else {
  puts [format "PASS: %d placed cells, %+.1f%% against the planned %d of level %s, within %d%%; %d without taps, estimate %d" \
    $cells $difference $planned $level $margin $logic_cells $estimate]
}
