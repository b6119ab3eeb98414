# Barcoo-RSD scan shift mode

# Test clock on both clock ports
create_clock -name core_clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# Add 20 ps between the two clocks in both directions, for the skew that the
# chip allows between the clk and axi_aclk pins. The one test clock drives
# both pins, so paths between them stay single-cycle.
set_clock_uncertainty -setup 47 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty is typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# scan_en is left free, so that this mode times the shift paths, the capture
# paths and scan_en's own paths to the scan flops and the clock gates, all at
# the test clock and within the port budget below

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Time port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock ports, 40% of the test clock
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input && name != clk && name !~ axi_*" *]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output && name !~ axi_*" *]
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite ports, 40% of the test clock
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_aclk"]
set_input_delay {*}$outside -max 2000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$outside -max 2000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
