# Barcoo-RSD block settings

set design barcoo_rsd
set build_dir build/barcoo_rsd
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Engine count, from the make line or else design.json
if {[info exists ::env(NUM_ENGINES)]} {
  set num_engines $::env(NUM_ENGINES)
} else {
  package require json
  set channel [open design.json]
  set num_engines [dict get [json::json2dict [read $channel]] defines BARCOO_NUM_ENGINES]
  close $channel
}

# Synthesis
set rtl_files [concat rtl/barcoo_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/barcoo_pkg.sv]]
set flavours {L SL}
set synth_period 889
set macros {fakeram_256x64 fakeram7_256x32 fakeram_32x46}

# Scan
set scan_enable scan_en

# Floorplan
set utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.16
set region_utilization 0.54
set placer_pin_area 0.033
set region_limit 0.75

# Least share of each unit's cell area inside its band, the specification's
# limit for the placed design
set band_share_limit 0.80

# Units by band from west to east, by instance name, and the units in the
# Chien band's spine under the 256x32 delay buffer, from the north
set bands {
  west {u_syndrome u_input u_updater u_tracker u_queue}
  engine {*u_engine*}
  store {u_store}
  chien {u_chien* u_delay u_winner u_sequencer}
  east {u_forney u_output}
}
set spine_units {u_delay u_winner u_sequencer}
set south_units {u_regs}

# Placement
set port_buffer BUFx4_ASAP7_75t_L
set max_routing_layer M7
set place_density 0.68
set setup_margin 0
set hold_margin 5
set slow_corner SS
set fast_corner FF

# Slew and capacitance margins for the repair on global-route wires, in
# percent of the Liberty limits: the extracted wire of a long syndrome net
# ran 11% over its global-route estimate and broke the slew limit at FF
# (run 017)
set route_slew_margin 20
set route_cap_margin 15


# Register duplication
set duplicate_fanout 24
set duplicate_target 32
set duplicate_margin 150

# Undo a register's copies unless they raise its worst slack by 5 ps. A
# smaller gain on placement estimates is lost at sign-off: the extracted
# wires moved a path by up to 2.4 ps against its estimate, and two routings
# of one placement that differed only in object order ended 5.0 ps apart
# (runs 019 and 020).
set duplicate_gain 5
