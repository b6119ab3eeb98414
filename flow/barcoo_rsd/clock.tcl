# Barcoo-RSD clock plan

# Clocks and their ports: the core clock enters at the north edge's centre,
# the AXI clock at the south edge
set tree_clocks {core_clk clk axi_clk axi_aclk}

# Start from the stitched database
set clock_input 5_stitch

# Tree cells, LVT like the flops
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set sink_cluster_size 24
set sink_cluster_diameter 40

# Route clock nets from M4 up, and the trunk and branch nets above the
# leaves at double spacing. Widths stay at the layers' minimum, because the
# kit allows only the widths of its width tables, and a double-width wire on
# M6 breaks M6.W.3.
set clock_layers M4-M7
set clock_ndr {-width {M1:M7 *1} -spacing {M1:M7 *2}}

# Join the SRAM clock pins to the register tree after it is built, each
# through a buffer of its own, and clock them ahead of the registers
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead 25

# Balance the AXI tree to the core tree at the register block, where the
# two domains meet, with a chain of small buffers at the AXI root
set crossing_unit u_regs
set balance_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 10
set balance_limit 16

# Repair after the tree. The setup margin covers the change from estimated
# to extracted wires, which took up to 2.4 ps from the reset path into the
# output stage in the first layouts. The block is handed off with at least
# 6 ps of hold at FF, and release 1.0 lost 5.7 ps of a 10 ps margin from the
# global-route estimate to the extracted wires, so hold is repaired to 15 ps.
set cts_setup_margin 10
set cts_hold_margin 15

# Clock pins of the registers of a clock, SRAMs left out
proc clock_sinks {clock} {
  global macros
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Clock latency of register clock pins at each corner, in ps, midway
# between the early and late arrival of the rising edge: {pin {corner ps}}
proc register_latencies {clock pins} {
  # Bring arrivals up to date first, which reading paths alone does not do
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
        if {$path_clock ne $clock} continue
        dict lappend times $corner [expr {1e12 * [$path arrival]}]
      }
      $paths finish
    }
    set corners {}
    dict for {corner values} $times {
      dict set corners $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    dict set found [get_full_name $pin] $corners
  }
  return $found
}

# Mean of the latencies at one corner
proc mean_latency {latencies corner} {
  set sum 0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  expr {$sum / [dict size $latencies]}
}

# Registers of one clock in the crossing unit that exchange data with
# registers of the other clock, and those registers: {near_pins far_pins}
proc crossing_registers {near far} {
  global crossing_unit
  set near_pins {}
  set far_pins {}
  foreach pin [clock_sinks $near] {
    if {![string match $crossing_unit/* [get_full_name $pin]]} continue
    set inst [$pin instance]
    set others {}
    foreach start [get_fanin -to [get_pins -of_objects $inst -filter "name == D"] -startpoints_only -flat] {
      if {[sta::object_type $start] eq "Pin" && [get_property $start is_register_clock]} {
        lappend others $start
      }
    }
    foreach end [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only -flat] {
      if {[sta::object_type $end] eq "Pin" && [get_name $end] eq "D"} {
        lappend others [get_pins -of_objects [$end instance] -filter "is_register_clock == 1"]
      }
    }
    set crossed 0
    foreach other $others {
      if {[lsearch -exact [lmap clock [get_property $other clocks] { get_name $clock }] $far] < 0} continue
      dict set far_pins [get_full_name $other] $other
      set crossed 1
    }
    if {$crossed} {
      lappend near_pins $pin
    }
  }
  list $near_pins [dict values $far_pins]
}
