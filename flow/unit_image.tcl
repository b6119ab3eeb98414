# Barcoo-RSD unit picture

source flow/barcoo_rsd/config.tcl
set picture $::env(IMAGE_FILE)
set database $build_dir/4_place.odb
if {[info exists ::env(IMAGE_DB)]} {
  set database $::env(IMAGE_DB)
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Show cells, macros, pins and region outlines, without wires, fill or names
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# Colour the units in groups, since the viewer has eight highlight colours:
# green west band, yellow and cyan engines by turns, magenta store and
# register block, red Chien counters, blue spine, dark green Forney and the
# output stage, dark magenta the cells of no unit
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] > 0} {
    dict set units [lindex [split $name /] 0] 1
  }
}
set keyed [lmap unit [dict keys $units] { list [lindex [split $unit .] end] $unit }]
set units [lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }]
set colour_of {}
foreach {band patterns} [concat $bands [list south $south_units]] {
  foreach pattern $patterns {
    foreach unit [lsearch -all -inline -glob $units $pattern] {
      switch $band {
        west {set colour 0}
        engine {set colour [expr {1 + [llength [lsearch -all [dict values $colour_of] {[12]}]] % 2}]}
        store - south {set colour 3}
        chien {set colour [expr {[lsearch $spine_units $unit] >= 0 ? 7 : 4}]}
        east {set colour 5}
      }
      dict set colour_of $unit $colour
    }
  }
}

# Sum each unit's area-weighted centre for its label
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  gui::highlight_inst $name [expr {[dict exists $colour_of $unit] ? [dict get $colour_of $unit] : 6}]
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr area_of $unit $area
  dict incr x_sum $unit [expr {$area * ([$box xMin] + [$box xMax]) / 2}]
  dict incr y_sum $unit [expr {$area * ([$box yMin] + [$box yMax]) / 2}]
}

# Name each unit at its centre, and mark each group of pins along its edge
dict for {unit colour} $colour_of {
  set area [dict get $area_of $unit]
  set text [expr {$colour < 4 ? "black" : "white"}]
  gui::add_label [expr {[dict get $x_sum $unit] / $area / 1e3}] [expr {[dict get $y_sum $unit] / $area / 1e3}] \
    [string range [lindex [split $unit .] end] 2 end] center $text 14
  puts "Unit $unit in colour $colour"
}
set die [$block getDieArea]
set width [expr {[$die xMax] / 1e3}]
set height [expr {[$die yMax] / 1e3}]
foreach {pattern anchor} {in_* left out_* right axi_* bottom scan_* top} {
  set x_values {}
  set y_values {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend x_values [expr {$x / 1e3}]
      lappend y_values [expr {$y / 1e3}]
    }
  }
  set x_low [tcl::mathfunc::min {*}$x_values]
  set x_high [tcl::mathfunc::max {*}$x_values]
  set y_low [tcl::mathfunc::min {*}$y_values]
  set y_high [tcl::mathfunc::max {*}$y_values]
  switch $anchor {
    left {set x_low [set x_high 1]}
    right {set x_low [set x_high [expr {$width - 1}]]}
    bottom {set y_low [set y_high 1]}
    top {set y_low [set y_high [expr {$height - 1}]]}
  }
  gui::add_ruler $x_low $y_low $x_high $y_high $pattern
}

save_image -area [list 0 0 $width $height] -width 1200 $picture
puts "Wrote $picture"
