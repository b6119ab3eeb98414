# Barcoo-RSD placed layout picture

read_db build/barcoo_rsd/5_duplicate.odb

# Show cells, macros and pins, without the supply mesh or names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]] -width 800 \
  doc/images/barcoo_rsd_placed.png
