# Barcoo-RSD hand-off views

source flow/lib.tcl
set_thread_count 2

# Take the database and the folder from the environment in development runs
set database $build_dir/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set final [file rootname $database]
file mkdir $views_dir

# Make one part a run: the abstract with the copies, or the Liberty of one
# corner
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {abstract SS FF}} {
  flow_fail "set VIEWS_STEP to abstract, SS or FF"
}
puts "Reading $database"
read_db $database

if {$step eq "abstract"} {
  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "Wrote $views_dir/$design.lef"

  # Copy the final netlist, parasitics and layout, and the constraints
  foreach {source target} [list \
      $final.v $design.v \
      $final.spef $design.spef \
      $final.gds $design.gds \
      constraints/$design.func.sdc $design.func.sdc \
      constraints/$design.shift.sdc $design.shift.sdc] {
    exec cp $source $views_dir/$target
    puts "Copied $source to $views_dir/$target"
  }
  exit
}

# Load a single corner. With both corners in one session, the fast model
# takes the slow corner's clock-to-output, which hides hold misses at the top.
set corner $step
define_corners $corner
foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macros]] {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $final.spef

# Read the functional constraints without port drivers and loads, which
# write_timing_model would count into every arc and add to each load of its
# tables. The two commands are skipped while the file is read, because
# set_drive 0 keeps the driving cell, and a later set_load 0 went unseen
# once parasitics were read.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename ::$command ::views_$command
  proc ::$command {args} {}
}
set sdc constraints/$design.func.sdc
tee -quiet -variable sdc_log "read_sdc $sdc"
foreach command {set_driving_cell set_load} {
  rename ::$command {}
  rename ::views_$command ::$command
}
puts -nonewline $sdc_log
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log line]} {
  flow_fail "$sdc: $line"
}
set_propagated_clock [all_clocks]

# Stop if any port still has a driver or a load
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0} {
    flow_fail "[get_full_name $port] still has a driver"
  }
}
foreach port [all_outputs] {
  if {[sta::port_ext_pin_cap $port max] != 0} {
    flow_fail "[get_full_name $port] still has a load"
  }
}

# Report a path from an input and one to an output
report_checks -from [get_ports in_valid] -fields {slew cap} -digits 1
report_checks -to [get_ports out_valid] -fields {slew cap} -digits 1

# Write the model
set library ${design}_[string tolower $corner]
write_timing_model -scene $corner -library_name $library -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"
