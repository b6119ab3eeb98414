# Barcoo-RSD functional mode

# Core clock
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
create_clock -name axi_clk -period 1778 -waveform {0 889} [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Add 20 ps between the two clocks in both directions, for the skew that the
# chip allows between the clk and axi_aclk pins. Paths between them stay
# single-cycle because the chip divides axi_aclk from the core clock.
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

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports out_*]
set_load 5 [get_ports axi_* -filter "direction == output"]
set_load 5 [get_ports scan_out*]

# Time port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# West input stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 355 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# East output stream
set_output_delay {*}$outside -max 445 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# North reset and scan ports
set north_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 445 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# South AXI4-Lite
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_aclk"]
set_input_delay {*}$outside -max 890 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$outside -max 890 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
