# scan_en timing in scan shift

source flow/lib.tcl

# Take the database, the parasitics and the constraints
set final_db $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set final_db $::env(CHECK_DB)
}
set spef_dir build/signoff/$level/parasitics
if {[info exists ::env(SPEF_DIR)]} {
  set spef_dir $::env(SPEF_DIR)
}
set sdc constraints/barcoo_rsd.shift.sdc
if {[info exists ::env(SHIFT_SDC)]} {
  set sdc $::env(SHIFT_SDC)
}
foreach file [list $final_db $spef_dir/$slow_corner.spef $spef_dir/$fast_corner.spef $sdc] {
  if {![file exists $file]} {
    flow_fail "$file does not exist"
  }
}

# Read the layout with the sign-off extraction at each corner
read_views
puts "Reading $final_db"
read_db $final_db
foreach corner [list $slow_corner $fast_corner] {
  set spef $spef_dir/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Read the shift constraints
set ::clock_tree_built 1
tee -quiet -variable sdc_log "read_sdc $sdc"
puts -nonewline $sdc_log
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log line]} {
  flow_fail "$sdc: $line"
}
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] in {0 1}} {
  flow_fail "$sdc holds scan_en at a constant, so no scan_en path is timed"
}

# Report the worst setup and hold path from scan_en at each corner
set failed 0
foreach corner [list $slow_corner $fast_corner] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      flow_fail "no $check path from scan_en at $corner"
    }
    # Take the worst of the path groups, one a clock
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    set slack [expr {1e12 * [$path slack]}]
    set endpoint [get_full_name [$path pin]]
    set endpoints [llength [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -corner $corner -group_path_count 100000 -endpoint_path_count 1]]
    set verdict passed
    if {$slack < 0} {
      set verdict FAILED
      set failed 1
    }
    puts [format "scan_en %s at %s: %+.1f ps to %s, %d endpoints, %s" \
      $check $corner $slack $endpoint $endpoints $verdict]
  }
}
report_checks -from [get_ports scan_en] -path_delay max -corner $slow_corner -digits 1
report_checks -from [get_ports scan_en] -path_delay min -corner $fast_corner -digits 1

if {$failed} {
  flow_fail "scan_en misses setup or hold in shift"
}
puts "scan_en: setup and hold met at both corners"
