#!/bin/sh
# SLVT share check \
exec env CHECK_SLVT_ARGS="$*" openroad -no_splash -no_init -exit "$0"

# Take the database and the limit from the arguments or the environment
set arguments {}
if {[info exists ::env(CHECK_SLVT_ARGS)]} {
  set arguments $::env(CHECK_SLVT_ARGS)
}
set database build/barcoo_rsd/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[llength $arguments] >= 1} {
  set database [lindex $arguments 0]
}
set limit 25.0
if {[llength $arguments] >= 2} {
  set limit [lindex $arguments 1]
}
if {![string is double -strict $limit]} {
  puts "FAIL: limit $limit is not a number"
  exit 1
}
set_thread_count 2

# Read the database
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
puts "check_slvt: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $database holds no block"
  exit 1
}

# Count standard cells by threshold flavour
# Fill and decap cells are CORE_SPACER in the kit's LEF, taps CORE_WELLTAP.
# They and the SRAM macros are left out, because they hold no logic.
array set count {L 0 SL 0 R 0 other 0 fill 0 decap 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[string match DECAP* $name]} {
    incr count(decap)
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    incr count(fill)
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr count(tap)
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    puts "check_slvt: cell $name of [$inst getName] has no threshold suffix"
    incr count(other)
  }
}

# Report the mix
set cells [expr {$count(L) + $count(SL) + $count(R) + $count(other)}]
puts [format "check_slvt: %-28s %8s" "left out" count]
foreach kind {fill decap tap macro} {
  puts [format "check_slvt: %-28s %8d" $kind $count($kind)]
}
puts [format "check_slvt: %-28s %8s %7s" flavour cells share]
foreach {flavour label} {L "LVT (_L)" SL "SLVT (_SL)" R "RVT (_R)" other "no suffix"} {
  set share [expr {$cells > 0 ? 100.0 * $count($flavour) / $cells : 0.0}]
  puts [format "check_slvt: %-28s %8d %6.2f%%" $label $count($flavour) $share]
}

# Judge the share
if {$cells == 0} {
  puts "FAIL: no standard cells counted in $database"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.2f%% of %d cells is above the limit of %.2f%%" $share $cells $limit]
  exit 1
}
puts [format "PASS: SLVT share %.2f%% of %d cells is within the limit of %.2f%%" $share $cells $limit]
