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

# Take a cell's unit from the first hierarchy level of its name. A slash
# escaped with a backslash is part of a flat name (the clock tree's
# clkbuf_0_u_engine0\/result_clk), so such a cell belongs to the top level.
proc unit_of {name} {
  if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> unit]} {
    return $unit
  }
  return top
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
item utilization [expr {$fraction <= $utilization_limit}] \
  [format "%.1f%% at the floorplan, %.0f%% when the core was frozen, at most %.0f%%" \
    [expr {100 * $fraction}] [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]

# Check the outline on the placed design
set block [open_db $placed_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set ratio [expr {$core_width / $core_height}]
lassign [dict get $frozen_core $level] core_sites core_rows
set frozen_width [expr {$core_sites * 0.054}]
set frozen_height [expr {$core_rows * 0.27}]
item "core $level" [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001 &&
    [$core xMin] == round($core_margin * 1000) && [$core yMin] == round($core_margin * 1000)}] \
  [format "core %.3f x %.3f um from (%.2f, %.2f), frozen %.3f x %.3f um from (%.2f, %.2f)" \
    $core_width $core_height [um [$core xMin]] [um [$core yMin]] $frozen_width $frozen_height $core_margin $core_margin]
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
puts "[llength $cells] standard cells and taps, [llength $macros] macros"

# Read each band's box, which the floorplan records
set band_boxes {}
foreach band [concat [dict keys $bands] south] {
  set property [odb::dbStringProperty_find $block "band $band"]
  if {$property eq "NULL"} {
    item "band $band" 0 "no box in the database"
    continue
  }
  dict set band_boxes $band [$property getValue]
}

# Sum each unit's cell area and its area-weighted centre, and the area that
# lies in its band and in its region
set unit_area {}
foreach inst $cells {
  if {[is_tap $inst]} continue
  set unit [unit_of [$inst getName]]
  set box [$inst getBBox]
  set area [box_area $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $unit_area $unit]} {
    foreach sum {unit_area unit_x unit_y unit_in_band unit_in_region} {
      dict set $sum $unit 0
    }
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict set unit_x $unit [expr {[dict get $unit_x $unit] + $area * [um $x]}]
  dict set unit_y $unit [expr {[dict get $unit_y $unit] + $area * [um $y]}]
  lappend unit_places($unit) $x $y $area
}

proc share_inside {unit box} {
  global unit_places unit_area
  lassign $box x0 y0 x1 y1
  set inside 0
  foreach {x y area} $unit_places($unit) {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside [expr {$inside + $area}]
    }
  }
  expr {$inside / [dict get $unit_area $unit]}
}

# Find each band's units by name
set all_units [lsort -dictionary [dict keys $unit_area]]
set unit_band {}
foreach {band patterns} [concat $bands [list south $south_units]] {
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $all_units $pattern]
    if {$matched eq ""} {
      item "units $pattern" 0 "no unit of band $band matches"
    }
    foreach unit $matched {
      dict set unit_band $unit $band
    }
  }
}

# Check that each unit's cells lie in its band, at least the share that the
# specification gives, and report how much of each unit its region holds
set region_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set centre_x {}
dict for {unit band} $unit_band {
  set area [dict get $unit_area $unit]
  set x [expr {[dict get $unit_x $unit] / $area}]
  set y [expr {[dict get $unit_y $unit] / $area}]
  dict set centre_x $unit $x
  set in_band 0
  if {[dict exists $band_boxes $band]} {
    set in_band [share_inside $unit [dict get $band_boxes $band]]
  }
  set region_note "no region"
  if {[dict exists $region_boxes $unit]} {
    set region_note [format "%.1f%% in its region" [expr {100 * [share_inside $unit [dict get $region_boxes $unit]]}]]
  }
  item "unit $unit" [expr {$in_band >= $band_share_limit}] \
    [format "centre (%.1f, %.1f), %.1f%% of %.0f um2 in band %s (at least %.0f%%), %s" \
      $x $y [expr {100 * $in_band}] $area $band [expr {100 * $band_share_limit}] $region_note]
}

# Report the units of no band
foreach unit $all_units {
  if {[dict exists $unit_band $unit]} continue
  set area [dict get $unit_area $unit]
  puts [format "%-4s %-22s centre (%.1f, %.1f), %.0f um2, in no band" "" "unit $unit" \
    [expr {[dict get $unit_x $unit] / $area}] [expr {[dict get $unit_y $unit] / $area}] $area]
}

# Check that the units' centres run from west to east in the order of their
# bands: no unit may lie west of a unit in a band before its own
set order 0
set band_names [dict keys $bands]
dict for {unit band} $unit_band {
  set rank [lsearch $band_names $band]
  if {$rank < 0 || ![dict exists $centre_x $unit]} continue
  set x [dict get $centre_x $unit]
  set behind {}
  dict for {other other_band} $unit_band {
    set other_rank [lsearch $band_names $other_band]
    if {$other_rank >= 0 && $other_rank < $rank && [dict get $centre_x $other] > $x} {
      lappend behind [list $other [dict get $centre_x $other] $other_band]
    }
  }
  if {$behind ne ""} {
    lassign [lindex [lsort -real -decreasing -index 1 $behind] 0] other other_x other_band
    item "order $unit" 0 [format "centre x %.1f in band %s lies west of %s at %.1f in band %s (%d units of earlier bands in all)" \
      $x $band $other $other_x $other_band [llength $behind]]
    incr order
  }
}
if {$order == 0} {
  item "order" 1 "unit centres run [join $band_names { to }] from west to east"
}

# Check that the engines' regions run from north to south in the order of
# their names, each no longer than the level allows either way, so that the
# broadcast loop of each engine stays short
set engine_regions {}
dict for {name box} $region_boxes {
  if {[string match *u_engine* $name]} {
    lappend engine_regions [list [lindex [split $name .] end] $name]
  }
}
set engine_regions [lmap pair [lsort -dictionary -index 0 $engine_regions] { lindex $pair 1 }]
if {$engine_regions eq ""} {
  item "engine regions" 0 "no region of an engine"
}
set previous_bottom ""
foreach name $engine_regions {
  lassign [dict get $region_boxes $name] x0 y0 x1 y1
  set width [um [expr {$x1 - $x0}]]
  set height [um [expr {$y1 - $y0}]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  set ok [expr {$aspect <= $engine_aspect_limit && ($previous_bottom eq "" || $y1 <= $previous_bottom)}]
  item "engine $name" $ok [format "region %.1f x %.1f um from y %.1f to %.1f, %.2f:1, at most %.2f:1, %s" \
    $width $height [um $y0] [um $y1] $aspect $engine_aspect_limit \
    [expr {$previous_bottom eq "" ? "northmost" : "south of the one before"}]]
  set previous_bottom $y0
}

# Check that each SRAM lies in its band, and the delay buffers against the
# north edge
set sram_bands {fakeram_32x46 store fakeram7_256x32 chien fakeram_256x64 east}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found none
  dict for {band band_box} $band_boxes {
    lassign $band_box x0 y0 x1 y1
    if {$band ne "south" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set found $band
    }
  }
  set planned [dict get $sram_bands $master]
  set detail "in band $found, planned $planned"
  set ok [expr {$found eq $planned}]
  if {$master ne "fakeram_32x46"} {
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    append detail [format ", %.2f um from the north edge" $gap]
    set ok [expr {$ok && $gap <= $macro_halo}]
  }
  item "place [$macro getName]" $ok $detail
}

# Check the placed utilization of each region that remains, all cells inside
# it against its free row area
set row_boxes [lmap row [$block getRows] { $row getBBox }]
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set free 0
  foreach row $row_boxes {
    set width [expr {min([$row xMax], $x1) - max([$row xMin], $x0)}]
    set height [expr {min([$row yMax], $y1) - max([$row yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free + [um $width] * [um $height]}]
    }
  }
  set used 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + [box_area [$inst getBBox]]}]
    }
  }
  set fraction [expr {$free > 0 ? $used / $free : 1}]
  item "region $name" [expr {$fraction <= $region_limit}] \
    [format "%.1f%% of %.0f um2 placed, limit %.0f%%" [expr {100 * $fraction}] $free [expr {100 * $region_limit}]]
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
