# Pre-placement timing of one back-end unit

foreach library [glob build/unit_back/lib/*.lib] {
  read_liberty $library
}
read_verilog build/unit_back/synth/$::env(UNIT).v
link_design $::env(UNIT)

# Clocks
create_clock -name core_clk -period 889 [get_ports clk]
set axi_ports [get_ports -quiet axi_*]
if {[llength $axi_ports]} {
  create_clock -name axi_clk -period 1778 [get_ports axi_aclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Unit inputs come from flops of the core; AXI ports have half the AXI cycle
set core_inputs [list]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![string match axi_* $name]} {
    lappend core_inputs $port
  }
}
set_input_delay 60 -clock core_clk $core_inputs
set_load 2 [all_outputs]
set core_outputs [list]
foreach port [all_outputs] {
  if {![string match axi_* [get_full_name $port]]} {
    lappend core_outputs $port
  }
}
set_output_delay 0 -clock core_clk $core_outputs
if {[llength $axi_ports]} {
  set_input_delay 890 -clock axi_clk [get_ports {axi_aresetn axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
                                                 axi_bready axi_araddr* axi_arvalid axi_rready}]
  set_output_delay 890 -clock axi_clk [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready
                                                  axi_rdata* axi_rresp* axi_rvalid}]
}

report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1
