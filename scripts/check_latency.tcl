#!/usr/bin/env tclsh
# Latency check of the top-level bench

package require json

set failures 0
proc fail {message} {
  global failures
  puts "latency: FAIL: $message"
  incr failures
}

proc give_up {message} {
  puts "latency: FAIL: $message"
  exit 1
}

if {[llength $argv] == 0} {
  puts "usage: check_latency.tcl BENCH_LOG..."
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the latency and its limit for each engine count from the
# specification's table in section Latency and throughput
set spec doc/spec.rst
if {![file readable $spec]} {
  give_up "$spec cannot be read"
}
set section ""
set rows {}
set lines [split [read_file $spec] \n]
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^-{3,}$} [lindex $lines [expr {$index + 1}]]]} {
    set section $line
    continue
  }
  if {$section ne "Latency and throughput"} continue
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows [list [string trim $cell]]
  } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $rows]} {
    set row [lindex $rows end]
    lset rows end [linsert $row end [string trim $cell]]
  }
}
if {[llength $rows] < 2} {
  give_up "no table in section Latency and throughput of $spec"
}
set header [lindex $rows 0]
set columns {}
foreach name {Engines Latency Limit} {
  set column [lsearch -exact $header $name]
  if {$column < 0} {
    give_up "the table in $spec has no column $name"
  }
  lappend columns $column
}
set latency_by_engines {}
foreach row [lrange $rows 1 end] {
  set values {}
  foreach column $columns {
    if {![regexp {^([0-9]+)( cycles)?$} [lindex $row $column] -> value]} {
      give_up "cannot read '[lindex $row $column]' in the table of $spec"
    }
    lappend values $value
  }
  dict set latency_by_engines [lindex $values 0] [lrange $values 1 2]
}
dict for {engines figures} $latency_by_engines {
  puts "latency: specified at NUM_ENGINES = $engines: [lindex $figures 0] cycles, limit [lindex $figures 1]"
}

# Check that a log is given for every run of the bench of the level's
# design file: design.json unless DESIGN_FILE names another
set design_file design.json
if {[info exists ::env(DESIGN_FILE)]} {
  set design_file $::env(DESIGN_FILE)
}
set channel [open $design_file]
set plusargs [dict get [json::json2dict [read $channel]] bench plusargs]
close $channel
set names {}
foreach log $argv {
  lappend names [file rootname [file tail $log]]
}
foreach entry $plusargs {
  set test [lindex [split $entry =] end]
  if {[lsearch -glob $names "*$test"] < 0} {
    fail "no log of bench run $entry"
  }
}

# Read each run's figures and the bench's own per-codeword latency errors
set figures {}
set engine_counts {}
foreach log $argv {
  set run [file rootname [file tail $log]]
  if {![file readable $log]} {
    fail "$log cannot be read"
    continue
  }
  set latency ""
  set engines ""
  set latency_errors 0
  set verdict ""
  set truncated 0
  foreach line [split [read_file $log] \n] {
    if {[regexp {^FIGURE latency_cycles (\d+)$} $line -> value]} {
      set latency $value
    } elseif {[regexp {^FIGURE engines (\d+)$} $line -> value]} {
      set engines $value
    } elseif {[regexp {^ERROR further errors not printed} $line]} {
      set truncated 1
    } elseif {[regexp {^ERROR .*latency} $line]} {
      incr latency_errors
      if {$latency_errors <= 3} {
        puts "latency: $run: $line"
      }
    } elseif {[regexp {^BENCH (PASS|FAIL)$} $line -> value]} {
      set verdict $value
    }
  }
  puts "latency: $run: latency [expr {$latency eq "" ? "none" : $latency}],\
    engines [expr {$engines eq "" ? "not printed" : $engines}], bench [expr {$verdict eq "" ? "unfinished" : $verdict}]"

  # Fail on a run that can't vouch for every codeword
  if {$verdict eq ""} {
    fail "$run did not finish"
  }
  if {$latency eq ""} {
    fail "$run prints no FIGURE latency_cycles"
  } else {
    lappend figures $latency
  }
  if {$engines ne ""} {
    lappend engine_counts $engines
  }
  if {$latency_errors > 0} {
    fail "$run reports $latency_errors latency errors"
  }
  if {$truncated} {
    fail "$run stopped printing errors, so latency errors can be hidden"
  }
}

# Judge the figures against the constant and the limit of the engine count
set engine_counts [lsort -unique $engine_counts]
set figures [lsort -unique -integer $figures]
set engines ""
if {[llength $engine_counts] == 0} {
  fail "no run prints FIGURE engines, so the limit is unknown"
} elseif {[llength $engine_counts] > 1} {
  fail "the runs name different engine counts: $engine_counts"
} else {
  set engines [lindex $engine_counts 0]
  if {![dict exists $latency_by_engines $engines]} {
    fail "no latency is specified for NUM_ENGINES = $engines"
  } else {
    lassign [dict get $latency_by_engines $engines] expected limit
    if {[llength $figures] > 1} {
      fail "the latency is not constant over the runs: $figures cycles"
    }
    foreach latency $figures {
      if {$latency > $limit} {
        fail "latency $latency cycles is above the limit of $limit cycles at NUM_ENGINES = $engines"
      } elseif {$latency != $expected} {
        fail "latency $latency cycles is not the specified $expected cycles at NUM_ENGINES = $engines"
      }
    }
  }
}

if {$failures > 0} {
  puts "latency: FAIL ($failures)"
  exit 1
}
puts "latency: PASS: $figures cycles in every codeword of [llength $argv] runs at NUM_ENGINES = $engines, limit $limit"
