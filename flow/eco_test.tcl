# Barcoo-RSD test ECO on the routed block

source flow/lib.tcl
source flow/$design/clock.tcl

proc test_fail {message} {
  puts "ECO TEST FAIL: $message"
  exit 1
}

# Read the routed database, and write into a folder of the test's own
foreach name {ECO_TEST_INPUT ECO_TEST_DIR} {
  if {![info exists ::env($name)]} {
    test_fail "$name is not set"
  }
}
set input $::env(ECO_TEST_INPUT)
set test_dir $::env(ECO_TEST_DIR)
if {![file isfile $input]} {
  test_fail "no database $input"
}
file mkdir $test_dir
read_views
puts "Reading $input"
read_db $input
set_flow_dont_use
kit_rc
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# Check the named net and registers before anything changes
set long_net output_protocol
set resized {
  {u_chien0/count_root\[0\]$_DFF_P_} SDFHx2_ASAP7_75t_L
  {u_chien6/shadow_len\[0\]$_DFF_P_} SDFHx2_ASAP7_75t_L
  {u_engine0/result_lambda\[65\]$_DFF_P_} SDFHx2_ASAP7_75t_L
}
set net [$block findNet $long_net]
if {$net eq "NULL"} {
  test_fail "no net $long_net"
}
if {[llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} {
  test_fail "$long_net is not a routed net with two pins"
}
foreach {name master} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    test_fail "no cell $name"
  }
  if {[[$inst getMaster] getName] eq $master} {
    test_fail "$name is already $master"
  }
  puts "Found $name ([[$inst getMaster] getName])"
}
set snapshot [start_eco]

# Buffer the long net halfway between its pins. The buffer takes the
# driver's hierarchy and a number after the name that it is given.
set box [$net getTermBBox]
set micron [$block getDbUnitsPerMicron]
set middle [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $long_net \
  -location $middle -buffer_name eco_test_buffer]]
if {[[[$buffer findITerm Y] getNet] getName] ne $long_net} {
  test_fail "[$buffer getName] does not drive $long_net"
}
puts "Buffered $long_net with [$buffer getName] at $middle um"

# Resize the registers one drive strength up
foreach {name master} $resized {
  replace_cell [get_cells $name] $master
  puts "Resized $name to $master"
}

# Place and route the change as the ECO stage does
if {[catch {place_eco_cells $snapshot} message]} {
  test_fail "placement: $message"
}
if {[catch {route_eco $snapshot $test_dir/6_3_eco} violations]} {
  test_fail "detailed route: $violations"
}
global_connect
if {$violations > 0} {
  write_db $test_dir/6_3_eco_failed.odb
  test_fail "$violations router markers, see $test_dir/6_3_eco_drc.rpt and 6_3_eco_failed.odb"
}

# Check the change in the routed database
foreach {name master} $resized {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    test_fail "$name is not $master after the ECO"
  }
}
set driven [[$buffer findITerm A] getNet]
foreach check_net [list $driven $net] {
  if {[llength [$check_net getITerms]] != 2 || [$check_net getWire] eq "NULL"} {
    test_fail "[$check_net getName] is not a routed net with two pins"
  }
}
if {![$buffer isPlaced]} {
  test_fail "[$buffer getName] is not placed"
}
set unrouted {}
foreach check_net [$block getNets] {
  if {[$check_net isSpecial] || [llength [$check_net getITerms]] + [llength [$check_net getBTerms]] < 2} continue
  if {[$check_net getWire] eq "NULL"} {
    lappend unrouted [$check_net getName]
  }
}
if {[llength $unrouted] > 0} {
  test_fail "[llength $unrouted] nets without wires, such as [lindex $unrouted 0]"
}
puts "Checked: [$driven getName] drives [$buffer getName], which drives $long_net; [expr {[llength $resized] / 2}] registers resized; every net routed"

write_db $test_dir/6_3_eco.odb
puts "ECO TEST PASS: 0 router markers, database $test_dir/6_3_eco.odb"
