# Barcoo-RSD port registers

source flow/barcoo_rsd/config.tcl
set check_db $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# Take a cell's unit from the first hierarchy level of its name. A slash
# escaped with a backslash is part of a flat name, so a clock-tree or port
# buffer such as clkbuf_0_u_engine0\/result_clk belongs to the top level.
proc unit_of {name} {
  if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} [$master getName]]}
}

# Walk from a net through combinational cells and buffers, forward to the
# register pins and output ports it reaches, or back to the register
# outputs, input ports and tie cells that drive it
proc walk {start direction} {
  set ends {}
  set seen {}
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "back" && $io ne "OUTPUT")} {
        lappend ends [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[is_register $inst]} {
        lappend ends [list register $inst [[$iterm getMTerm] getName]]
        continue
      }
      set next {}
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          if {[$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
      if {$next eq "" && $direction eq "back"} {
        lappend ends [list constant $inst [[$iterm getMTerm] getName]]
      }
      lappend queue {*}$next
    }
  }
  return $ends
}

# Open the database
if {![file exists $check_db]} {
  puts "PORT REGISTER CHECK FAIL: $check_db does not exist"
  exit 1
}
puts "Reading $check_db"
set db [odb::dbDatabase_create]
odb::read_db $db $check_db
set block [[$db getChip] getBlock]

# List the ports by interface with the units that their registers must lie
# in. The register map ignores some AXI input bits and ties bit 0 of both
# responses low, so an AXI input without load and a tie cell of u_regs on an
# AXI output pass. The clock, reset and scan ports are reported only.
set west_units [dict get $bands west]
set east_units [dict get $bands east]
set interfaces [list \
  in [list $west_units 0 {in_valid 1 in_start 1 in_hard 32 in_rel 16 in_weak 12}] \
  out [list $east_units 0 {out_valid 1 out_start 1 out_data 32 out_fail 1 out_corrections 4 out_winner 3}] \
  axi [list $south_units 1 {
    axi_aclk 1 axi_aresetn 1
    axi_awaddr 8 axi_awvalid 1 axi_awready 1
    axi_wdata 32 axi_wstrb 4 axi_wvalid 1 axi_wready 1
    axi_bresp 2 axi_bvalid 1 axi_bready 1
    axi_araddr 8 axi_arvalid 1 axi_arready 1
    axi_rdata 32 axi_rresp 2 axi_rvalid 1 axi_rready 1}] \
  north [list {} 0 {clk 1 rst_n 1 scan_en 1 scan_in 12 scan_out 12}]]
puts "in_* in [join $west_units {, }], out_* in [join $east_units {, }], axi_* in [join $south_units {, }]"

proc row {port direction text pin unit x y} {
  puts [format "%-20s %-4s %-50s %-6s %-11s %7s %7s" $port $direction $text $pin $unit $x $y]
}

# Print a port's registers, one row each, or one row for each unit that
# holds more than four of them, and a single count for an unjudged port
proc report {port direction allowed spare judged} {
  global block
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    row $port $direction "not connected" - - - -
    if {$judged && !$spare} {
      miss "$port is not connected"
    }
    return
  }
  set verb [expr {$direction eq "in" ? "reaches" : "is driven by"}]
  set ends {}
  foreach end [walk $net [expr {$direction eq "in" ? "forward" : "back"}]] {
    lassign $end kind object pin
    if {$kind eq "port"} {
      row $port $direction "port $object" - top - -
      if {$judged} {
        miss "$port $verb port $object through logic alone"
      }
      continue
    }
    set box [$object getBBox]
    lappend ends [list [$object getName] $kind $pin [unit_of [$object getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set ends [lsort -dictionary -index 0 $ends]
  if {$ends eq ""} {
    row $port $direction "no load" - - - -
    if {$judged && !$spare} {
      miss "$port $verb no register"
    }
    return
  }
  if {!$judged && [llength $ends] > 4} {
    set units [lsort -unique [lmap end $ends {lindex $end 3}]]
    row $port $direction "[llength $ends] registers in [llength $units] units" - - - -
    return
  }
  set groups {}
  foreach end $ends {
    dict lappend groups [lindex $end 3] $end
  }
  dict for {unit group} $groups {
    set wrong {}
    foreach end $group {
      lassign $end name kind
      if {$judged && ($unit ni $allowed || ($kind eq "constant" && !$spare))} {
        lappend wrong $name
      }
    }
    if {[llength $group] > 4} {
      set pins [join [lsort -unique [lmap end $group {lindex $end 2}]] ,]
      set x [expr "([join [lmap end $group {lindex $end 4}] +]) / [llength $group]"]
      set y [expr "([join [lmap end $group {lindex $end 5}] +]) / [llength $group]"]
      row $port $direction "[llength $group] registers" $pins $unit [format %.2f $x] [format %.2f $y]
    } else {
      foreach end $group {
        lassign $end name kind pin unit x y
        row $port $direction [expr {$kind eq "constant" ? "$name (constant)" : $name}] $pin $unit \
          [format %.2f $x] [format %.2f $y]
      }
    }
    if {$wrong ne ""} {
      miss "$port $verb [llength $wrong] of $unit, first [lindex $wrong 0]"
    }
  }
}

# Walk every port of each interface
row port dir register pin unit "x um" "y um"
set expected {}
foreach {interface entry} $interfaces {
  lassign $entry allowed spare buses
  foreach {bus width} $buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set port [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
      dict set expected $port 1
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        miss "port $port is not in the database"
        continue
      }
      set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
      report $port $direction $allowed $spare [expr {$interface ne "north"}]
    }
  }
}

# Check for ports of no interface
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $expected [$bterm getName]]} {
    miss "port [$bterm getName] is of no interface"
  }
}

if {$misses > 0} {
  puts "PORT REGISTER CHECK FAIL: $misses misses"
  exit 1
}
puts "PORT REGISTER CHECK PASS"
