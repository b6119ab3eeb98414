# Barcoo-RSD floorplan check

source flow/asap7.tcl
source flow/barcoo_rsd/config.tcl
set floorplan_db $build_dir/2_floorplan.odb
set placed_db $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
}
set misses 0

proc item {name ok detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {dbu} {
  expr {$dbu / 1000.0}
}

proc box_area {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

proc open_db {file} {
  if {![file exists $file]} {
    puts "MISS $file does not exist"
    exit 1
  }
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  [$db getChip] getBlock
}

proc is_tap {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}
}

# Check utilization at the floorplan, standard cells and macros against the core
set block [open_db $floorplan_db]
set used 0
foreach inst [$block getInsts] {
  if {![is_tap $inst]} {
    set used [expr {$used + [box_area [$inst getBBox]]}]
  }
}
set fraction [expr {$used / [box_area [$block getCoreArea]]}]
item utilization [expr {abs($fraction - $utilization) <= 0.01}] \
  [format "%.1f%% at the floorplan, planned %.0f%%" [expr {100 * $fraction}] [expr {100 * $utilization}]]

# Check the outline on the placed design
set block [open_db $placed_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set ratio [expr {$core_width / $core_height}]
item outline [expr {abs($ratio - $aspect_ratio) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1 west to east" $core_width $core_height $ratio]

# Sort cells into macros and standard cells, and leave out the fill and
# decap of a finished layout, which fill every region
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}

# Check the placed utilization of each region, all cells inside it against
# its free row area, and report how many of its unit's cells it holds
set row_boxes [lmap row [$block getRows] { $row getBBox }]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set free 0
  foreach row $row_boxes {
    set width [expr {min([$row xMax], [$box xMax]) - max([$row xMin], [$box xMin])}]
    set height [expr {min([$row yMax], [$box yMax]) - max([$row yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free + [um $width] * [um $height]}]
    }
  }
  set used 0
  set members 0
  set inside 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set member [string match [$region getName]/* [$inst getName]]
    incr members $member
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set used [expr {$used + [box_area [$inst getBBox]]}]
      incr inside $member
    }
  }
  set fraction [expr {$free > 0 ? $used / $free : 1}]
  item "region [$region getName]" [expr {$fraction <= $region_limit}] \
    [format "%.1f%% of %.0f um2 placed, limit %.0f%%, holds %.0f%% of its unit's cells" \
      [expr {100 * $fraction}] $free [expr {100 * $region_limit}] [expr {100.0 * $inside / max(1, $members)}]]
}

# Check that no standard cell lies in a macro's halo
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * 1000)}]
  set inside 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr inside
    }
  }
  item "halo [$macro getName]" [expr {$inside == 0}] "$inside cells within $macro_halo um"
}

# Check that the SRAM pins face as planned: the candidate store east, the
# delay buffers west
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set facing [expr {$master eq "fakeram_32x46" ? "east" : "west"}]
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$x > $centre} {
      incr east
    } else {
      incr west
    }
  }
  set side [expr {$east > 0 && $west == 0 ? "east" : ($west > 0 && $east == 0 ? "west" : "both")}]
  item "pins [$macro getName]" [expr {$side eq $facing}] "[$macro getOrient], pins face $side, planned $facing"
}

# Check pin sides and counts by interface
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [$bterm getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set interface [expr {[regexp {^(in|out|axi)_} $name -> prefix] ? $prefix : "north"}]
  dict lappend sides $interface $side
}
foreach {interface side count} {in west 62 out east 42 axi south 100 north north 27} {
  set found [dict get $sides $interface]
  set right [llength [lsearch -all -exact $found $side]]
  item "pins $interface" [expr {$right == $count && [llength $found] == $count}] \
    "$right of [llength $found] on the $side edge, planned $count"
}
set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / ([$die xMax] - [$die xMin])}]
item "pin clk" [expr {$offset <= 0.02}] [format "%.1f%% of the width from the north centre" [expr {100 * $offset}]]

# Check layers: signal pins and wires on M7 or below, supply pins on M9
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
item "signal layers" [expr {$high == 0 && $max_routing_layer eq "M7"}] \
  "flow top layer $max_routing_layer, $high signal shapes above it"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
item "supply pins" [expr {[dict keys $supply_layers] eq "M9"}] "VDD and VSS on [join [dict keys $supply_layers] {, }]"

# Check that every flop is a scan flop. The lockup latches that stitching
# adds between the clock domains are not scan cells and are left out.
set scan 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
item "scan flops" [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] others [lrange $plain 0 3]"

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
