# Barcoo-RSD power grid

source flow/lib.tcl
read_views
read_stage 2_floorplan
kit_rc

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and the mesh on M8 and M9, which carries the pins.
# The rails and the M8 straps run alike, so M5 straps join them. The M8
# pitch lets every SRAM's straps cross both a VDD and a VSS strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked and M8 to M9 cuts as the kit's rules want, because
# pdngen's default arrays break via spacing above M6. Four rows of cuts at
# most keep the M6 and M7 landings of the stacks under M6's largest width
# (M6.W.2), where a stack the height of an M8 strap was 1.5 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAM pins on M4 to the M5 straps over them. Sign-off feeds an
# SRAM's current in near its origin, and straps at half the core's pitch
# took the worst static drop, at the store SRAMs, from 2.98% to 2.14% on
# the layout of run 017.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen

# Stop on a supply pin that reaches no grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/3_pdn_$net.rpt} message]} {
    flow_fail "power grid $net: $message"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "Every supply pin is on the grid"

write_stage 3_pdn
