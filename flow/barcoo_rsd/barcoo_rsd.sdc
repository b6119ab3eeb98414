# Barcoo-RSD flow constraints

source constraints/barcoo_rsd.func.sdc

# Free scan_en again so that placement and repair also time the shift paths
# and fix their hold. The sign-off constraints hold it in each mode.
unset_case_analysis [get_ports scan_en]

# Give scan_en four core cycles for setup, which is about the time that the
# 5 ns shift clock leaves after its 40% port budget, and keep its hold check
# on the launch edge. The enable only switches around scan shift and is held
# at 0 in functional sign-off, so one core cycle would only make repair
# chain buffers across the whole block. An AXI cycle is two core cycles, and
# the AXI hold multiplier counts AXI cycles to match.
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
