# Barcoo-RSD block settings

# The top module of both levels
set design barcoo_rsd

# The level: barcoo_rsd, the released block, or barcoo_rsd_x2, the full-rate
# derivative with two engines, each from its own design file
set level barcoo_rsd
if {[info exists ::env(DESIGN)]} {
  set level $::env(DESIGN)
}
set design_files {barcoo_rsd design.json barcoo_rsd_x2 designs/barcoo_rsd_x2.json}
if {![dict exists $design_files $level]} {
  error "unknown level $level"
}
set design_file [dict get $design_files $level]
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Threads of each level, pinned, because detailed routing repeats exactly
# only at a fixed count. With both levels built side by side, 8 and 7 fill
# the machine's 15 cores.
set threads [dict get {barcoo_rsd 8 barcoo_rsd_x2 7} $level]
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Engine count, from the make line or else the level's design file
if {[info exists ::env(NUM_ENGINES)]} {
  set num_engines $::env(NUM_ENGINES)
} else {
  package require json
  set channel [open $design_file]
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

# Floorplan. Each level's core is frozen, in sites and rows from the
# margin: the 54% outline of its scan netlist at 1.6:1 when the level was
# first sized (45069ac: 14,170 um2 with one engine, 16,390 um2 with two).
# A later synthesis moves the utilization, not the die.
set utilization 0.54
set aspect_ratio 1.6
set frozen_core {barcoo_rsd {2681 336} barcoo_rsd_x2 {2894 362}}
set utilization_limit 0.60
set core_margin 2.16
set macro_halo 2.16
set region_utilization 0.54
set placer_pin_area 0.033
set region_limit 0.75

# Longest side of an engine's region over its shortest. With one engine the
# region is sized twice as tall as it is wide, and the logic columns are then
# narrowed to fit the core (28.0 x 67.0 um in release 1.1); the two engines of
# the derivative share the band's height, each nearly square.
set engine_aspect_limit [dict get {barcoo_rsd 2.5 barcoo_rsd_x2 1.25} $level]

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
