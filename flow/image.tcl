# Barcoo-RSD layout pictures

set stage $::env(IMAGE_STAGE)
set picture $::env(IMAGE_FILE)
source flow/barcoo_rsd/config.tcl
read_db $build_dir/$stage.odb

# Show cells, macros, pins and signal wires, without the supply mesh, fill
# or names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]] -width 1000 $picture
