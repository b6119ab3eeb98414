#!/bin/sh
# Placed cell count check \
exec env CHECK_CELLS_ARGS="$*" openroad -no_splash -no_init -exit "$0"

# Allow 10% either side of the planned count. A block built with the other
# engine count (52,964 placed cells in run 031, 16% over) must fail.
set margin 10

set arguments {}
if {[info exists ::env(CHECK_CELLS_ARGS)]} {
  set arguments $::env(CHECK_CELLS_ARGS)
}
if {[llength $arguments] != 1} {
  puts "usage: check_cells.tcl DATABASE"
  exit 1
}
set database [lindex $arguments 0]
set_thread_count 1

# Read the planned count from the specification's Engine count section
set spec doc/spec.rst
if {![file readable $spec]} {
  puts "FAIL: $spec cannot be read"
  exit 1
}
set channel [open $spec]
set text [read $channel]
close $channel
set start [string first "\nEngine count\n---" $text]
if {$start < 0} {
  puts "FAIL: no section Engine count in $spec"
  exit 1
}
set section [string range $text [expr {$start + 1}] end]
if {[regexp -indices {\n[^\n]+\n---+\n} [string range $section 14 end] next]} {
  set section [string range $section 0 [expr {[lindex $next 0] + 14}]]
}
set section [regsub -all {\s+} $section " "]
if {![regexp {planned size of the block is [a-z ]*about ([0-9,]+) placed cells} $section -> planned]} {
  puts "FAIL: section Engine count of $spec gives no planned size in placed cells"
  exit 1
}
set planned [string map {, ""} $planned]
puts "check_cells: planned size $planned placed cells ($spec, section Engine count), margin $margin%"
if {![regexp {requirements estimate about ([0-9,]+) placed cells} $section -> estimate]} {
  puts "FAIL: section Engine count of $spec gives no estimate of the requirements"
  exit 1
}
set estimate [string map {, ""} $estimate]
puts "check_cells: the requirements' estimate is $estimate placed cells, taps apart"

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
puts [format "check_cells: %d placed standard cells without taps, estimate %d" $logic_cells $estimate]
set misses 0
if {abs($difference) > $margin} {
  puts [format "FAIL: %d placed cells differ from the planned %d by %+.1f%%, more than the %d%% allowed" \
    $cells $planned $difference $margin]
  incr misses
}

# Hold the cells without taps to the requirements' estimate
if {$logic_cells > $estimate} {
  puts [format "FAIL: %d placed cells without taps exceed the estimate of %d by %d" \
    $logic_cells $estimate [expr {$logic_cells - $estimate}]]
  incr misses
}
if {$misses > 0} {
  exit 1
}
puts [format "PASS: %d placed cells, %+.1f%% against the planned %d, within %d%%; %d without taps, at most %d" \
  $cells $difference $planned $margin $logic_cells $estimate]
