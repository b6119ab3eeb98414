# Barcoo-RSD scan flop swap

source flow/lib.tcl
read_views
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  flow_fail "no net $scan_enable"
}

# Tie scan inputs low, one tie cell for each unit, until the chains are
# stitched by location after placement
proc scan_tie {unit} {
  global block db tie_low ties
  if {![dict exists $ties $unit]} {
    set name [expr {$unit eq "" ? "scan_tie" : "$unit/scan_tie"}]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] $name]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    dict set ties $unit $net
  }
  return [dict get $ties $unit]
}
set ties {}

# Swap every flop for the scan flop of the same edge, drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(S?L)$} $old_master -> edge drive vt]} {
    continue
  }
  set master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : ""}]
  [$scan_flop findITerm SI] connect [scan_tie $unit]
  incr swapped
}
puts "Swapped $swapped flops to scan flops, [dict size $ties] scan tie cells"

# Check that no plain flop or latch is left and every clock gate sees scan_en
set plain 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    puts "Not a scan flop: [$inst getName] ($master)"
    incr plain
  }
  if {[string match ICG* $master]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      flow_fail "clock gate [$inst getName] has SE off $scan_enable"
    }
  }
}
if {$plain > 0} {
  flow_fail "$plain flops or latches have no scan twin"
}
puts "Clock gates with SE on $scan_enable: $gates"

write_verilog $build_dir/1_scan.v
write_stage 1_scan
