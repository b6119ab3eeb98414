#!/bin/sh
# Cell breakdown by unit and function \
exec tclsh "$0" "$@"

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts "usage: cell_breakdown.tcl NETLIST \[RTL_DIR\]"
  exit 1
}
set netlist [lindex $argv 0]
set rtl_dir rtl
if {[llength $argv] == 2} {
  set rtl_dir [lindex $argv 1]
}
set work_dir build/breakdown
if {[info exists ::env(BUILD_DIR)]} {
  set work_dir $::env(BUILD_DIR)
}
set num_engines 1
if {[info exists ::env(NUM_ENGINES)]} {
  set num_engines $::env(NUM_ENGINES)
}

proc fail {message} {
  puts "cell_breakdown: FAIL: $message"
  exit 1
}

proc progress {message} {
  puts "cell_breakdown: $message"
  flush stdout
}

if {![file readable $netlist]} {
  fail "netlist $netlist cannot be read"
}
if {![file readable $rtl_dir/barcoo_pkg.sv]} {
  fail "no barcoo_pkg.sv in $rtl_dir"
}
file mkdir $work_dir

set units {
  u_input u_syndrome u_tracker u_queue u_updater u_engine0 u_store
  u_chien0 u_chien1 u_chien2 u_chien3 u_chien4 u_chien5 u_chien6 u_chien7
  u_winner u_forney u_delay u_output u_regs u_sequencer
}
set functions {reg const_mul gen_mul mux compare add xor rest}

# Structures of the units that are split further. Each rule is a pattern,
# a structure and an optional function that overrides the cell's own. A
# register key is "reg NAMES", a logic key is "SOURCE LINE -> NAMES" with
# the names of the first register that the cell feeds.
set rules(barcoo_tracker) {
  {^reg .*(list_row|g_held\.g_term\.term)} {list_row register} {}
  {^reg .*entry_delta} {entry_delta register} {}
  {merged_row} {row merge muxes} mux
  {if \(take_(held|fresh).*-> .*(list_row|g_held\.g_term\.term)} {row merge muxes} mux
  {stepped_row} {list_row stepping} {}
  {fresh_row|steps = |pattern = } {fresh rows} {}
  {.} {sort, list and entries} {}
}
set rules(barcoo_updater) {
  {load_syndromes \^ step_delta} {delta addition} {}
  {step_delta} {delta selection} {}
  {load_syndromes} {load_syndromes register} {}
  {.} {step control} {}
}
set rules(barcoo_chien) {
  {^reg .*(shadow_coef|shadow_len)} {shadow bank} {}
  {coef <= gf_mul} {step and load multipliers} {}
  {^reg .*(coef|g_lane\.term)} {working registers} {}
  {-> .*(coef|g_lane\.term)} {working registers} {}
  {term\[n\] = gf_mul|sum = sum \^|root\[l\] = } {lane evaluation} {}
  {beat_index|first_beat|last_beat|count_|beat_roots|beat_changes|beat_metric|_total|_next|changed =|root_count|changed_count|metric} {counters and adders} {}
  {.} {degree and length} {}
}
set rules(barcoo_forney) {
  {coef <= gf_mul} {step and load multipliers} {}
  {^reg .*(coef|g_lane\.omega_term|g_lane\.lambda_term)} {working registers} {}
  {-> .*(coef|g_lane\.omega_term|g_lane\.lambda_term)} {working registers} {}
  {_term\[n\] = gf_mul|lambda_even|lambda_odd|omega_sum|root = } {lane evaluation} {}
  {gf_mul\(numerator_3, inverse_3\)} {error multiply} {}
  {.} {pipeline and flips} {}
}
set rules(barcoo_gf_inverse) {
  {.} {inversion} {}
}
set rules(barcoo_syndrome) {
  {^reg .*accumulator} {accumulator register} {}
  {^reg .*syndromes} {syndromes register} {}
  {full_beat_next} {full-beat Horner step} {}
  {last_beat_next} {last-beat Horner step} {}
  {previous = } {first-beat clear} {}
  {.} {control} {}
}

# Read the netlist
progress "reading $netlist"
set channel [open $netlist]
set module {}
set unit {}
while {[gets $channel line] >= 0} {
  if {[regexp {^module \\?(\S+)\s*\(} $line -> name]} {
    set module $name
    set unit top
    if {[regexp {\$barcoo_rsd\.(u_[A-Za-z0-9_]+)} $name -> found]} {
      set unit $found
    }
    set module_base($module) [lindex [split $module \$] 0]
    continue
  }
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s+\($} $line -> type instance]} {
    continue
  }
  incr cells($unit)
  if {[string match DFF* $type] || [string match SDF* $type]} {
    set register [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_$} [string trimleft $instance \\] {}] {}]
    incr flops($unit)
    incr register_bits($unit,$register)
    set register_base($unit,$register) $module_base($module)
  } elseif {[string match ICG* $type]} {
    incr gates($unit)
  } elseif {[string match fakeram* $type]} {
    incr macros($unit)
  } else {
    incr logic($unit)
  }
}
close $channel
foreach name $units {
  if {![info exists cells($name)]} {
    fail "unit $name not found in $netlist"
  }
}
foreach name [concat $units top] {
  foreach counter {flops gates macros logic} {
    if {![info exists ${counter}($name)]} {
      set ${counter}($name) 0
    }
  }
}
progress "found [llength $units] units, [array size register_bits] register groups"

# Elaborate the same RTL and map it to generic gates
set rtl_files [concat $rtl_dir/barcoo_pkg.sv [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] $rtl_dir/barcoo_pkg.sv]]
set coarse $work_dir/coarse.il

# Stand in empty modules for the macros and the clock-gate cell
set stubs $work_dir/stubs.sv
set channel [open $stubs w]
foreach {macro words bits} {fakeram_256x64 8 64 fakeram7_256x32 8 32 fakeram_32x46 5 46} {
  puts $channel "module $macro (input clk, input ce_in, input we_in, input \[[expr {$words - 1}]:0\] addr_in, input \[[expr {$bits - 1}]:0\] wd_in, output \[[expr {$bits - 1}]:0\] rd_out);"
  puts $channel "endmodule"
}
puts $channel "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
puts $channel "endmodule"
close $channel

set channel [open $work_dir/coarse.ys w]
puts $channel "plugin -i slang"
puts $channel "read_slang --top barcoo_rsd --keep-hierarchy --ignore-assertions --empty-blackboxes -D BARCOO_NUM_ENGINES=$num_engines $stubs [join $rtl_files]"
puts $channel "hierarchy -top barcoo_rsd"
puts $channel "synth -top barcoo_rsd -run :fine"
puts $channel "write_rtlil $coarse"
close $channel
progress "running Yosys to the coarse netlist, log $work_dir/coarse.log"
set ::env(TMPDIR) /tmp
if {[catch {exec yosys -q -l $work_dir/coarse.log -s $work_dir/coarse.ys} message]} {
  fail "Yosys coarse run: [lindex [split $message \n] end]"
}

# Mark every coarse cell's source with its type, so that each generic gate
# keeps it through techmap
progress "marking coarse cell types"
set input [open $coarse]
set output [open $work_dir/marked.il w]
set pending {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s+attribute } $line]} {
    lappend pending $line
    continue
  }
  if {[regexp {^(\s+)cell (\S+) } $line -> indent type]} {
    set marked 0
    foreach held $pending {
      if {[regexp {^(\s+attribute \\src ")(.*)"$} $held -> head text]} {
        puts $output "$head$text|coarse:$type\""
        set marked 1
      } else {
        puts $output $held
      }
    }
    if {!$marked} {
      puts $output "${indent}attribute \\src \"coarse:$type\""
    }
    set pending {}
    puts $output $line
    continue
  }
  foreach held $pending {
    puts $output $held
  }
  set pending {}
  puts $output $line
}
close $input
close $output

# Flops keep no enable or reset, as after dfflibmap in the flow
set fine_json $work_dir/fine.json
set channel [open $work_dir/fine.ys w]
puts $channel "read_rtlil $work_dir/marked.il"
puts $channel "memory_map"
puts $channel "opt"
puts $channel "techmap"
puts $channel "opt"
puts $channel "dfflegalize -cell \$_DFF_P_ x"
puts $channel "opt_clean"
puts $channel "tee -o $work_dir/fine_stat.txt stat"
puts $channel "write_json $fine_json"
close $channel
progress "running Yosys to generic gates, log $work_dir/fine.log"
if {[catch {exec yosys -q -l $work_dir/fine.log -s $work_dir/fine.ys} message]} {
  fail "Yosys generic run: [lindex [split $message \n] end]"
}

# Read the generic gates
progress "reading $fine_json"
set channel [open $fine_json]
set modules {}
set module {}
set section {}
set cell {}
while {[gets $channel line] >= 0} {
  if {[regexp {^    "(.+)": \{$} $line -> name]} {
    set module [string map {\\\\ \\} $name]
    lappend modules $module
    set module_cells($module) {}
    continue
  }
  if {[regexp {^      "(cells|netnames|ports)": \{} $line -> section]} {
    continue
  }
  if {$section eq "cells"} {
    if {[regexp {^        "(.+)": \{$} $line -> name]} {
      set cell "$module/$name"
      lappend module_cells($module) $cell
      set cell_src($cell) {}
      set cell_inputs($cell) {}
      set cell_outputs($cell) {}
    } elseif {[regexp {^          "type": "(.+)",?$} $line -> type]} {
      set cell_type($cell) $type
    } elseif {[regexp {^            "src": "(.*)"} $line -> text]} {
      set cell_src($cell) $text
    } elseif {[regexp {^            "([A-Z]+)": \[ ([0-9 ,"a-z]+) \]} $line -> port bits]} {
      foreach bit [split [string map {, { }} $bits]] {
        if {![string is integer -strict $bit]} {
          continue
        }
        if {$port in {Y Q}} {
          lappend cell_outputs($cell) $bit
          set driver($module,$bit) $cell
        } else {
          lappend cell_inputs($cell) $bit
          lappend readers($module,$bit) $cell
        }
      }
    }
  } elseif {$section eq "netnames"} {
    if {[regexp {^        "(.+)": \{$} $line -> name]} {
      set net $name
    } elseif {[regexp {^          "hide_name": ([01])} $line -> hidden]} {
      set net_hidden $hidden
    } elseif {[regexp {^          "bits": \[ (.*) \]} $line -> bits] && !$net_hidden} {
      set clean [regsub -all {\[[0-9]+\]} [string trimleft $net \\] {}]
      foreach bit [split [string map {, { }} $bits]] {
        if {[string is integer -strict $bit]} {
          lappend bit_names($module,$bit) $clean
        }
      }
    }
  }
}
close $channel
progress "read [llength $modules] modules"

# Source helpers
array set source_lines {}
proc source_text {location} {
  global source_lines
  if {![regexp {^(.+):([0-9]+)\.([0-9]+)-([0-9]+)\.([0-9]+)$} $location -> file first column last end]} {
    if {[regexp {^(.+):([0-9]+)\.([0-9]+)$} $location -> file first column]} {
      set last $first
      set end 100000
    } else {
      return {}
    }
  }
  if {![info exists source_lines($file)]} {
    if {[catch {open $file} channel]} {
      return {}
    }
    set source_lines($file) [split [read $channel] \n]
    close $channel
  }
  set text [string trim [lindex $source_lines($file) [expr {$first - 1}]]]
  set expression [string range [lindex $source_lines($file) [expr {$first - 1}]] [expr {$column - 1}] [expr {$last == $first ? $end - 2 : 100000}]]
  return [list $text $expression]
}

proc first_location {src} {
  foreach part [split $src |] {
    if {[regexp {\.sv:[0-9]} $part]} {
      return $part
    }
  }
  return {}
}

proc coarse_type {src} {
  foreach part [split $src |] {
    if {[string match coarse:* $part]} {
      return [string range $part 7 end]
    }
  }
  return {}
}

proc is_flop {cell} {
  global cell_type
  return [string match {$_*DFF*} $cell_type($cell)]
}

proc in_package {cell} {
  global cell_src
  return [string match *barcoo_pkg.sv* [first_location $cell_src($cell)]]
}

# Follow first readers from a cell until a test holds, and give every cell
# on the way the answer of the cell where it stopped
proc follow {module start test answer memo} {
  upvar #0 $memo known
  global readers cell_outputs
  set path {}
  set cell $start
  set result {}
  while 1 {
    if {[info exists known($cell)]} {
      set result $known($cell)
      break
    }
    if {$cell ne $start && [{*}$test $cell]} {
      set result [{*}$answer $cell]
      break
    }
    lappend path $cell
    set next {}
    foreach bit $cell_outputs($cell) {
      if {[info exists readers($module,$bit)]} {
        set next [lindex $readers($module,$bit) 0]
        break
      }
    }
    if {$next eq {} || $next in $path} {
      set result -
      break
    }
    set cell $next
  }
  foreach cell $path {
    set known($cell) $result
  }
  return $result
}

# A gate made by a pass without a source, or inside a package function,
# takes the source of the first gate downstream that has one of its own
proc placed {cell} {
  global cell_src
  set location [first_location $cell_src($cell)]
  return [expr {$location ne {} && ![string match *barcoo_pkg.sv* $location] && [coarse_type $cell_src($cell)] ne {}}]
}

proc same {cell} {
  return $cell
}

proc cell_location {cell} {
  global cell_src
  return [first_location $cell_src($cell)]
}

proc register_names {cell} {
  global bit_names cell_outputs
  set module [lindex [split $cell /] 0]
  set names {}
  foreach bit $cell_outputs($cell) {
    if {[info exists bit_names($module,$bit)]} {
      set names [concat $names $bit_names($module,$bit)]
    }
  }
  return [join [lsort -unique $names] |]
}

proc match_rule {base key} {
  global rules
  if {![info exists rules($base)]} {
    return [list {} {}]
  }
  foreach {pattern structure function} $rules($base) {
    if {[regexp -- $pattern $key]} {
      return [list $structure $function]
    }
  }
  return [list {} {}]
}

# Classify every generic gate
progress "classifying generic gates"
array set site_memo {}
array set register_memo {}
foreach module $modules {
  set unit top
  if {[regexp {\$barcoo_rsd\.(u_[A-Za-z0-9_]+)} $module -> found]} {
    set unit $found
  }
  set base [lindex [split $module \$] 0]
  set general_sites {}
  foreach cell $module_cells($module) {
    if {![string match {$_*} $cell_type($cell)] || [is_flop $cell]} {
      continue
    }
    set origin $cell
    if {![placed $cell]} {
      set origin [follow $module $cell placed same site_memo]
    }
    set site {}
    set cell_coarse($cell) [coarse_type $cell_src($cell)]

    # Only the multiply-accumulate map drops the source of its gates
    if {$cell_coarse($cell) eq {} && [string match *techmap.v* $cell_src($cell)]} {
      set cell_coarse($cell) {$macc}
    }
    if {$origin ne "-"} {
      set site [cell_location $origin]
      if {$cell_coarse($cell) eq {}} {
        set cell_coarse($cell) [coarse_type $cell_src($origin)]
      }
    }
    if {[in_package $cell] && [coarse_type $cell_src($cell)] in {$mux $pmux $and}} {
      lappend general_sites $site
    }
    set cell_site($cell) $site
  }
  foreach cell $module_cells($module) {
    if {![string match {$_*} $cell_type($cell)]} {
      continue
    }
    if {[is_flop $cell]} {
      continue
    }
    set coarse $cell_coarse($cell)
    if {[string match {*$auto$ff.cc*} $cell]} {
      set coarse {$dff}
    }
    set site $cell_site($cell)
    lassign [source_text $site] text expression
    set expression [regsub -all {\[[^]]*\]} $expression {}]
    set feeds [follow $module $cell is_flop register_names register_memo]

    # Pick the function of the gate
    if {[in_package $cell]} {
      if {$site in $general_sites} {
        set function gen_mul
      } else {
        set function const_mul
      }
    } elseif {[regexp {^\$(a|s)?dff|^\$dffe|^\$sdff|^\$aldff|^\$dlatch} $coarse]} {
      set function mux
    } elseif {$coarse in {$mux $pmux $bmux $demux $shiftx $shift $shl $shr $sshl $sshr}} {
      set function mux
    } elseif {$coarse in {$eq $ne $eqx $nex $lt $le $gt $ge}} {
      set function compare
    } elseif {$coarse in {$alu $add $sub $macc $neg $lcu}} {
      if {[regexp {[<>]|[=!]=} $expression] && ![regexp {\+|-[^>]} $expression]} {
        set function compare
      } else {
        set function add
      }
    } elseif {$coarse in {$logic_not $reduce_bool $reduce_or} && [regexp {[=!]=} $expression]} {
      set function compare
    } elseif {$coarse in {$xor $xnor $reduce_xor $reduce_xnor}} {
      set function xor
    } else {
      set function rest
    }

    # Pick the structure of the gate
    if {[regexp {^\$(a|s)?dff|^\$dffe|^\$sdff} $coarse]} {
      set key "reg $feeds"
    } else {
      set key "$text -> $feeds"
    }
    lassign [match_rule $base $key] structure override
    if {$override ne {}} {
      set function $override
    }
    incr share($unit,$function)
    incr key_count($unit|$function|$coarse|$key)
    if {$structure ne {}} {
      incr structure_share($unit,$structure,$function)
      incr structure_logic($unit)
      if {![info exists structure_order($unit)]} {
        set structure_order($unit) {}
      }
      if {$structure ni $structure_order($unit)} {
        lappend structure_order($unit) $structure
      }
    }
  }
}

# Keep the generic gates by key for review
set channel [open $work_dir/cell_keys.txt w]
foreach entry [lsort [array names key_count]] {
  puts $channel [format "%6d %s" $key_count($entry) $entry]
}
close $channel

# Scale the generic shares to the mapped logic of each unit
progress "scaling to the mapped cells"
set report $work_dir/cell_breakdown.txt
set channel [open $report w]
proc emit {channel line} {
  puts $line
  puts $channel $line
}
emit $channel [format "%-12s %7s %6s %6s %7s %7s %7s %6s %6s %6s %6s %6s %6s" unit cells macros gates flops generic const_mul gen_mul mux compare add xor rest]
foreach unit [concat $units top] {
  set mapped [expr {$cells($unit) - $flops($unit) - $gates($unit) - $macros($unit)}]
  set total 0
  foreach function [lrange $functions 1 end] {
    if {![info exists share($unit,$function)]} {
      set share($unit,$function) 0
    }
    incr total $share($unit,$function)
  }
  set row {}
  set used 0
  foreach function [lrange $functions 1 end-1] {
    set value [expr {$total ? round(double($share($unit,$function)) * $mapped / $total) : 0}]
    set estimate($unit,$function) $value
    incr used $value
  }
  set estimate($unit,rest) [expr {$mapped - $used}]
  set estimate($unit,reg) $flops($unit)
  emit $channel [format "%-12s %7d %6d %6d %7d %7d %7d %6d %6d %6d %6d %6d %6d" $unit $cells($unit) $macros($unit) $gates($unit) $flops($unit) $total \
    $estimate($unit,const_mul) $estimate($unit,gen_mul) $estimate($unit,mux) $estimate($unit,compare) \
    $estimate($unit,add) $estimate($unit,xor) $estimate($unit,rest)]
}

# Registers by RTL name
emit $channel ""
emit $channel "registers by name (bits)"
foreach key [lsort [array names register_bits]] {
  lassign [split $key ,] unit register
  emit $channel [format "  %-12s %-28s %5d" $unit $register $register_bits($key)]
}

# Structures of the split units, logic scaled as above
emit $channel ""
emit $channel "structures (flops exact, logic estimated)"
foreach unit [concat $units] {
  if {![info exists structure_order($unit)]} {
    continue
  }
  set mapped [expr {$cells($unit) - $flops($unit) - $gates($unit) - $macros($unit)}]
  set total 0
  foreach function [lrange $functions 1 end] {
    incr total $share($unit,$function)
  }
  foreach structure $structure_order($unit) {
    set structure_flops($unit,$structure) 0
  }
  foreach key [array names register_bits $unit,*] {
    set register [lindex [split $key ,] 1]
    lassign [match_rule $register_base($key) "reg $register"] structure
    if {$structure eq {}} {
      continue
    }
    if {![info exists structure_flops($unit,$structure)]} {
      set structure_flops($unit,$structure) 0
      lappend structure_order($unit) $structure
    }
    incr structure_flops($unit,$structure) $register_bits($key)
  }
  foreach structure $structure_order($unit) {
    set parts {}
    set logic_cells 0
    foreach function [lrange $functions 1 end] {
      if {[info exists structure_share($unit,$structure,$function)]} {
        set value [expr {round(double($structure_share($unit,$structure,$function)) * $mapped / $total)}]
        incr logic_cells $value
        lappend parts "$function $value"
      }
    }
    emit $channel [format "  %-12s %-28s flops %5d logic %5d total %5d  (%s)" $unit $structure \
      $structure_flops($unit,$structure) $logic_cells [expr {$structure_flops($unit,$structure) + $logic_cells}] [join $parts {, }]]
  }
}
close $channel
progress "wrote $report"
