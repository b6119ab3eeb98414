# Barcoo-RSD fill, final database and layout

source flow/lib.tcl

# Let a development run read and write a copy in its own folder
if {[info exists ::env(BACKEND_BUILD_DIR)]} {
  set build_dir $::env(BACKEND_BUILD_DIR)
}

read_views
read_stage 6_3_eco
kit_rc
set block [ord::get_db_block]
report_vt_share
report_design_area

# Fill every gap in the rows with decap first, then plain filler, in the
# Vt of the cells on each side, because the placer keeps implants apart
set fill_cells {}
foreach vt $flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist before any extraction,
# because extract_parasitics drops the router's patches
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/6_final.v

# Stream the GDS with KLayout, merging the kit's cell layouts. The
# platform's .lyt names its LEF relative to the DEF's folder, which would
# lose every via with only a warning here, so write a copy that names the
# kit's LEFs by full path.
set channel [open $kit_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_files [lmap lef [concat [list $tech_lef] [kit_cell_lefs $flavours] [kit_macro_lefs $macros]] {
  string cat <lef-files> [file normalize $lef] </lef-files>
}]
regsub {<lef-files>[^<]*</lef-files>} $technology [join $lef_files ""] technology

# Leave the placement regions out, which would stream as a layer of their own
regsub {<produce-regions>true</produce-regions>} $technology {<produce-regions>false</produce-regions>} technology
set channel [open $build_dir/6_final.lyt w]
puts -nonewline $channel $technology
close $channel

# Keep the fakerams as empty cells, since the kit has no layout for them
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set cell_gds [lmap vt $flavours { string cat $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $build_dir/6_final.gds"

# Time the final layout with extracted wires, read back at each corner,
# because one extraction session annotates a single corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints
report_stage_timing 6_final
report_worst_paths 6_final 2000 0
