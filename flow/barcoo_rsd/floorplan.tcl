# Barcoo-RSD floorplan

source flow/lib.tcl
read_views
read_stage 1_scan
set block [ord::get_db_block]

# Sum cell area by unit, and find the macros
lassign [scan_unit_areas $block] unit_area cell_area macro_area
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

# Size bands, regions, macros and pins from the unit areas of the level's
# frozen floorplan, so that a new netlist keeps release 1.2's floorplan and
# pin places. The day's areas only judge each region's starting density.
set size_area $unit_area
set frozen_file flow/barcoo_rsd/frozen_areas/$level.tcl
if {[file exists $frozen_file]} {
  source $frozen_file
  set size_area $frozen_areas
  set day_units [lsort [dict keys $unit_area]]
  set frozen_units [lsort [dict keys $size_area]]
  if {$day_units ne $frozen_units} {
    flow_fail "the netlist's units differ from the frozen floorplan's: $day_units against $frozen_units"
  }
  foreach unit $frozen_units {
    puts [format "Unit %-18s %8.1f um2 frozen, %8.1f um2 in this netlist" $unit \
      [dict get $size_area $unit] [dict get $unit_area $unit]]
  }
}

# Find each band's units by name, so that the engine count comes from the
# netlist. Units are taken in the order of their own names, without the
# generate block that may hold them (g_engine1.u_engine1 after u_engine0).
proc units_matching {patterns} {
  global size_area
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob [dict keys $size_area] $pattern]
    if {$matched eq ""} {
      flow_fail "no unit matches $pattern"
    }
    set keyed [lmap unit $matched { list [lindex [split $unit .] end] $unit }]
    lappend found {*}[lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }]
  }
  return $found
}

set banded {}
dict for {band patterns} $bands {
  set ${band}_units [units_matching $patterns]
  lappend banded {*}[set ${band}_units]
  puts "Band $band holds [set ${band}_units]"
}
set south_units [units_matching $south_units]
set spine_units [units_matching $spine_units]
lappend banded {*}$south_units top
set free_units [lsearch -all -inline -not -regexp [lsort -dictionary [dict keys $size_area]] "^([join $banded |])$"]
if {$free_units ne ""} {
  flow_fail "units in no band: $free_units"
}

# Take the level's frozen core, on whole rows and sites, and print beside
# it the outline that the scan netlist of the day would size: 54%
# utilization, 1.6:1 with the long side west to east
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set sized_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set sized_width [expr {round($core_area / $sized_height / $site_width) * $site_width}]
lassign [dict get $frozen_core $level] core_sites core_rows
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Level %s: frozen core %.3f x %.3f um, %.1f%% utilized; at %.0f%% the netlist would size %.3f x %.3f um" \
  $level $core_width $core_height [expr {100 * $core_utilization}] [expr {100 * $utilization}] $sized_width $sized_height]
if {$core_utilization > $utilization_limit} {
  flow_fail [format "the scan netlist fills %.1f%% of the frozen core, above %.0f%%" \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_limit}]]
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
kit_tracks
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

proc macros_of {master} {
  global macro_insts
  set found {}
  foreach inst $macro_insts {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort [dict keys $found]] { dict get $found $name }
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]
}

# Area that a group of units needs at the region utilization
proc needed_area {units} {
  global size_area region_utilization
  set sum 0
  foreach unit $units {
    set sum [expr {$sum + [dict get $size_area $unit]}]
  }
  expr {$sum / $region_utilization}
}

set store [macros_of fakeram_32x46]
set reliabilities [lindex [macros_of fakeram7_256x32] 0]
set hard [lindex [macros_of fakeram_256x64] 0]
lassign [size_of [lindex $store 0]] store_macro_width store_height
lassign [size_of $reliabilities] reliabilities_width sram_height
lassign [size_of $hard] hard_width

# Size the bands from their units' area. The Chien band has a spine between
# its two columns of counters, which holds the 256x32 delay buffer against
# the north edge and its own units under it. The east band holds Forney
# under the 256x64 delay buffer and the output stage along the out_* pins.
# The store band holds the candidate store and the register block under it.
set sram_row [expr {$sram_height + $macro_halo}]
set free_height [expr {$core_height - $sram_row}]
set output_from 0.05
set output_to [expr {($free_height - 2 * $macro_halo) / $core_height}]
set output_width [expr {max([needed_area u_output] / (($output_to - $output_from) * $core_height), $macro_halo)}]
set store_width [expr {max([needed_area $south_units] / ($core_height / 3), $store_macro_width + 4 * $macro_halo)}]
set spine_width [expr {max([needed_area $spine_units] / $free_height, $reliabilities_width + 2 * $macro_halo)}]
set counters [lsearch -all -inline -not -regexp $chien_units "^([join $spine_units |])$"]
set half [expr {[llength $counters] / 2}]
set west_width [expr {[needed_area $west_units] / $core_height}]
set column [expr {[needed_area [lrange $counters 0 $half-1]] / $core_height}]
set forney_width [expr {[needed_area u_forney] / $free_height}]

# Give each engine a region at most twice as tall as it is wide, because its
# broadcast loop reaches every processing element. With one engine the band
# is then shorter than the core.
set engine_count [llength $engine_units]
set engine_need [tcl::mathfunc::max {*}[lmap unit $engine_units { needed_area $unit }]]
set engine_height [expr {min($core_height / $engine_count, sqrt(2 * $engine_need))}]
set engine_width [expr {$engine_need / $engine_height}]

# Share the width that is left among the logic columns
set fixed [expr {$store_width + $spine_width + $output_width}]
set scale [expr {($core_width - $fixed) / ($west_width + $engine_width + 2 * $column + $forney_width)}]
foreach name {west_width engine_width column forney_width} {
  set $name [expr {[set $name] * $scale}]
}
set chien_width [expr {2 * $column + $spine_width}]
set east_width [expr {$forney_width + $output_width}]
if {$east_width < $hard_width + $macro_halo} {
  flow_fail "the east band is narrower than the 256x64 delay buffer"
}
set west_x $x0
set engine_x [expr {$west_x + $west_width}]
set store_x [expr {$engine_x + $engine_width}]
set chien_x [expr {$store_x + $store_width}]
set spine_x [expr {$chien_x + $column}]
set east_x [expr {$chien_x + $chien_width}]
puts [format "Logic columns scaled by %.3f to fill the core" $scale]

# Record each band's box in the database, where the floorplan check finds it
proc record_band {band x y width height} {
  global block x0 core_width
  set dbu 1000
  set box [lmap value [list $x $y [expr {$x + $width}] [expr {$y + $height}]] { expr {round($value * $dbu)} }]
  odb::dbStringProperty_create $block "band $band" $box
  puts [format "Band %-6s from %4.1f%% to %4.1f%% of the width" $band \
    [expr {100 * ($x - $x0) / $core_width}] [expr {100 * ($x + $width - $x0) / $core_width}]]
}

foreach band [dict keys $bands] {
  record_band $band [set ${band}_x] $y0 [set ${band}_width] $core_height
}

# Stack the candidate store at mid height and over the register block, a
# halo from the band's west side, so that its logic has the room by its pins,
# which face east to the Chien counters
set regs_height [expr {[needed_area $south_units] / $store_width}]
set store_gap [expr {4 * $macro_halo}]
set stack_height [expr {[llength $store] * $store_height + ([llength $store] - 1) * $store_gap}]
set x [expr {$store_x + $macro_halo}]
set y [expr {max(($y0 + $y1 - $stack_height) / 2, $y0 + $regs_height + $macro_halo) + $stack_height - $store_height}]
foreach inst $store {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [expr {$y - $store_height - $store_gap}]
}

# Put the delay buffers against the north edge, pins facing west: the
# reliabilities in the Chien band's spine, the hard decisions in the
# north-east corner over Forney. Round their y down to the M4 pitch, because
# place_macro puts the pins on tracks and would round it up past the core.
set sram_y [expr {floor(($y1 - $sram_height) / 0.048) * 0.048}]
place_macro -macro_name [$reliabilities getName] -orientation R0 \
  -location [list [expr {$spine_x + $macro_halo}] $sram_y]
place_macro -macro_name [$hard getName] -orientation R0 \
  -location [list [expr {$x1 - $hard_width}] $sram_y]
foreach inst $macro_insts {
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep rows a halo away from the macros, and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Row area free of taps inside a box, in um2
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend tap_boxes [$inst getBBox]
  }
}
proc overlap {box x0 y0 x1 y1} {
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$width > 0 && $height > 0 ? $width * $height / 1e6 : 0}
}
proc free_area {x0 y0 x1 y1} {
  global row_boxes tap_boxes
  set area 0
  foreach box $row_boxes {
    set area [expr {$area + [overlap $box $x0 $y0 $x1 $y1]}]
  }
  foreach box $tap_boxes {
    set area [expr {$area - [overlap $box $x0 $y0 $x1 $y1]}]
  }
  return $area
}

# Fence each unit in a region of its own. The regions tile the core, and
# placement puts the few cells of no unit into the region of the unit that
# they serve, because the global placer diverges when cells outside every
# region have only the gaps between regions (run 002). Each region must start
# under the placer's target density.
set crowded {}
proc on_sites {x} {
  global x0 site_width
  expr {round(1000 * ($x0 + round(($x - $x0) / $site_width) * $site_width))}
}
proc on_rows {y} {
  global y0 row_height
  expr {round(1000 * ($y0 + round(($y - $y0) / $row_height) * $row_height))}
}
proc unit_region {unit x y width height} {
  global block unit_area place_density crowded
  set box [list [on_sites $x] [on_rows $y] [on_sites [expr {$x + $width}]] [on_rows [expr {$y + $height}]]]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $unit]
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  set free [free_area {*}$box]
  set density [expr {[dict get $unit_area $unit] / $free}]
  lassign $box left bottom right top
  puts [format "Region %-11s %6.1f x %5.1f um at (%6.1f, %5.1f), %4.1f%% of %6.1f um2 free" $unit \
    [expr {($right - $left) / 1e3}] [expr {($top - $bottom) / 1e3}] [expr {$left / 1e3}] [expr {$bottom / 1e3}] \
    [expr {100 * $density}] $free]
  if {$density > $place_density} {
    lappend crowded $unit
  }
}

# Stack a list of units in a box, heights in proportion to area, the first on top
proc stack_regions {units x y width height} {
  global size_area
  set total 0
  foreach unit $units {
    set total [expr {$total + [dict get $size_area $unit]}]
  }
  set top [expr {$y + $height}]
  foreach unit $units {
    set share [expr {$height * [dict get $size_area $unit] / $total}]
    set top [expr {$top - $share}]
    unit_region $unit $x $top $width $share
  }
}

# West band: input stage, syndromes, tracker, updater and queue
stack_regions $west_units $west_x $y0 $west_width $core_height

# Engine band: the engines from north to south at mid height
set engine_y [expr {($y0 + $y1 - $engine_count * $engine_height) / 2}]
stack_regions $engine_units $engine_x $engine_y $engine_width [expr {$engine_count * $engine_height}]

# Chien band: the counters in two columns, the first half in the west one,
# and the spine's units under the delay buffer
stack_regions [lrange $counters 0 $half-1] $chien_x $y0 $column $core_height
stack_regions [lrange $counters $half end] [expr {$spine_x + $spine_width}] $y0 $column $core_height
stack_regions $spine_units $spine_x $y0 $spine_width $free_height

# Store band: the store logic around its SRAMs, the register block at the
# south edge under the AXI pins
record_band south $store_x $y0 $store_width $regs_height
stack_regions $south_units $store_x $y0 $store_width $regs_height
stack_regions $store_units $store_x [expr {$y0 + $regs_height}] $store_width [expr {$core_height - $regs_height}]

# East band: Forney under the delay buffer, the output stage along the pins
unit_region u_forney $east_x $y0 $forney_width $free_height
unit_region u_output [expr {$x1 - $output_width}] [expr {$y0 + $output_from * $core_height}] \
  $output_width [expr {($output_to - $output_from) * $core_height}]

if {$crowded ne ""} {
  flow_fail [format "starting density above the placement's target of %.0f%% in %s" [expr {100 * $place_density}] [join $crowded {, }]]
}

# Place pins by interface: stream in on the west, out on the east, AXI at
# the south centre, clock, reset and scan on the north with the clock at
# the centre
proc at_x {fraction} {
  global x0 core_width
  expr {$x0 + $fraction * $core_width}
}

proc at_y {fraction} {
  global y0 core_height
  expr {$y0 + $fraction * $core_height}
}

proc pin_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

proc place_pin_row {names edge from to} {
  global x1 y1 core_margin
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set position $from
  foreach name $names {
    # Lay each pin along its layer's direction, or the router finds no
    # access to it: M4 runs west to east, M5 south to north
    switch $edge {
      west {set location [list 0 [at_y $position]]; set layer M4; set size {0.4 0.024}}
      east {set location [list [expr {$x1 + $core_margin}] [at_y $position]]; set layer M4; set size {0.4 0.024}}
      south {set location [list [at_x $position] 0]; set layer M5; set size {0.024 0.4}}
      north {set location [list [at_x $position] [expr {$y1 + $core_margin}]]; set layer M5; set size {0.024 0.4}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set stream_in [concat in_valid in_start [pin_names in_hard*] [pin_names in_rel*] [pin_names in_weak*]]
place_pin_row $stream_in west 0.1 0.9
set stream_out [concat out_valid out_start [pin_names out_data*] out_fail [pin_names out_corrections*] [pin_names out_winner*]]
place_pin_row $stream_out east $output_from $output_to
set centre [expr {($store_x + $store_width / 2 - $x0) / $core_width}]
place_pin_row [lsort -dictionary [pin_names axi_*]] south [expr {$centre - 0.2}] [expr {$centre + 0.2}]
place_pin_row [pin_names scan_in*] north 0.36 0.47
place_pin_row {scan_en clk rst_n} north 0.49 0.51
place_pin_row [pin_names scan_out*] north 0.53 0.64

write_stage 2_floorplan
