# Barcoo-RSD floorplan

source flow/lib.tcl
read_views
read_stage 1_scan
set block [ord::get_db_block]

# Sum cell area by unit, and find the macros
set unit_area {}
set macro_insts {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Size the core from the scan netlist at 54% utilization, 1.6:1 with the
# long side west to east, on whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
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
  global unit_area region_utilization
  set sum 0
  foreach unit $units {
    set sum [expr {$sum + [dict get $unit_area $unit]}]
  }
  expr {$sum / $region_utilization}
}

set store [macros_of fakeram_32x46]
set reliabilities [lindex [macros_of fakeram7_256x32] 0]
set hard [lindex [macros_of fakeram_256x64] 0]
lassign [size_of [lindex $store 0]] store_macro_width store_height
lassign [size_of $reliabilities] reliabilities_width sram_height
lassign [size_of $hard] hard_width

# Size the bands from their units' area over the core height. The east band
# also holds both delay buffers side by side against the north edge, with
# room between them for hold buffers on the hard-decision pins. The store
# band holds the candidate store and the register block under it.
set sram_gap 10.8
set sram_row [expr {$sram_height + $macro_halo}]
set east_width [expr {max([needed_area $east_units] / ($core_height - $sram_row),
  $macro_halo + $reliabilities_width + $sram_gap + $hard_width)}]
set store_width [expr {max([needed_area $south_units] / ($core_height / 4),
  $store_macro_width + 4 * $macro_halo)}]
set west_width [expr {[needed_area $west_units] / $core_height}]
set engine_width [expr {[needed_area $engine_units] / $core_height}]
set chien_width [expr {[needed_area $chien_units] / $core_height}]

# Share the rest of the width, which the free units use, among the three
# logic bands
set scale [expr {($core_width - $east_width - $store_width) / ($west_width + $engine_width + $chien_width)}]
set west_width [expr {$west_width * $scale}]
set engine_width [expr {$engine_width * $scale}]
set chien_width [expr {$chien_width * $scale}]
set west_x $x0
set engine_x [expr {$west_x + $west_width}]
set store_x [expr {$engine_x + $engine_width}]
set chien_x [expr {$store_x + $store_width}]
set east_x [expr {$chien_x + $chien_width}]
foreach band {west engine store chien east} {
  set from [expr {([set ${band}_x] - $x0) / $core_width}]
  set width [expr {[set ${band}_width] / $core_width}]
  puts [format "Band %-6s from %4.1f%% to %4.1f%% of the width" $band [expr {100 * $from}] [expr {100 * ($from + $width)}]]
}

# Stack the candidate store at mid height in its band, pins facing east to
# the Chien counters
set store_gap [expr {4 * $macro_halo}]
set stack_height [expr {[llength $store] * $store_height + ([llength $store] - 1) * $store_gap}]
set x [expr {$store_x + ($store_width - $store_macro_width) / 2}]
set y [expr {($y0 + $y1 + $stack_height) / 2 - $store_height}]
foreach inst $store {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [expr {$y - $store_height - $store_gap}]
}

# Put the delay buffers against the north edge, pins facing west: the
# reliabilities facing the Chien counters, the hard decisions in the
# north-east corner over Forney. Round their y down to the M4 pitch, because
# place_macro puts the pins on tracks and would round it up past the core.
set sram_y [expr {floor(($y1 - $sram_height) / 0.048) * 0.048}]
place_macro -macro_name [$reliabilities getName] -orientation R0 \
  -location [list [expr {$east_x + $macro_halo}] $sram_y]
place_macro -macro_name [$hard getName] -orientation R0 \
  -location [list [expr {$x1 - $hard_width}] $sram_y]
foreach inst $macro_insts {
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep rows a halo away from the macros, and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Keep each unit inside its own region, which other cells may share
proc unit_region {unit x y width height} {
  global block
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  set dbu 1000
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round(($y + $height) * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts [format "Region %-10s %6.1f x %5.1f um at (%6.1f, %5.1f)" $unit $width $height $x $y]
}

# Stack a list of units in a box, heights in proportion to area, the first on top
proc stack_regions {units x y width height} {
  global unit_area
  set total 0
  foreach unit $units {
    set total [expr {$total + [dict get $unit_area $unit]}]
  }
  set top [expr {$y + $height}]
  foreach unit $units {
    set share [expr {$height * [dict get $unit_area $unit] / $total}]
    set top [expr {$top - $share}]
    unit_region $unit $x $top $width $share
  }
}

# West band: input stage, syndromes, tracker, updater and queue
stack_regions $west_units $west_x $y0 $west_width $core_height

# Engine band: engine 0 north, engine 1 south
stack_regions $engine_units $engine_x $y0 $engine_width $core_height

# Chien band: two columns of four counters around the winner select
set winner_height [expr {$core_height * [dict get $unit_area u_winner] / ([needed_area $chien_units] * $region_utilization)}]
set half [expr {($core_height - $winner_height) / 2}]
set column [expr {$chien_width / 2}]
stack_regions {u_chien0 u_chien1} $chien_x [expr {$y0 + $half + $winner_height}] $column $half
stack_regions {u_chien4 u_chien5} [expr {$chien_x + $column}] [expr {$y0 + $half + $winner_height}] $column $half
unit_region u_winner $chien_x [expr {$y0 + $half}] $chien_width $winner_height
stack_regions {u_chien2 u_chien3} $chien_x $y0 $column $half
stack_regions {u_chien6 u_chien7} [expr {$chien_x + $column}] $y0 $column $half

# East band: Forney under the delay buffers, the output stage at the east edge
set free_height [expr {$core_height - $sram_row}]
set output_width [expr {[needed_area u_output] / ($free_height / 4)}]
unit_region u_forney $east_x $y0 [expr {$east_width - $output_width}] $free_height
unit_region u_output [expr {$x1 - $output_width}] [expr {$y0 + $free_height * 3 / 8}] $output_width [expr {$free_height / 4}]

# Register block at the south centre, under the store
set regs_height [expr {[needed_area $south_units] / $store_width}]
unit_region u_regs $store_x $y0 $store_width $regs_height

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
place_pin_row $stream_out east 0.05 [expr {($free_height - 2 * $macro_halo) / $core_height}]
set centre [expr {($store_x + $store_width / 2 - $x0) / $core_width}]
place_pin_row [lsort -dictionary [pin_names axi_*]] south [expr {$centre - 0.2}] [expr {$centre + 0.2}]
place_pin_row [pin_names scan_in*] north 0.36 0.47
place_pin_row {scan_en clk rst_n} north 0.49 0.51
place_pin_row [pin_names scan_out*] north 0.53 0.64

write_stage 2_floorplan
