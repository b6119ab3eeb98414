# Barcoo-RSD flow constraints

source constraints/barcoo_rsd.func.sdc

# Free scan_en again so that placement and repair also time the shift paths
# and fix their hold. Functional sign-off holds it at 0, and the shift
# mode leaves it free.
unset_case_analysis [get_ports scan_en]

# Give scan_en four core cycles for setup from an input delay of 556 ps,
# which leaves 3,000 ps: the time that the shift mode leaves after its 40%
# port budget on the 5 ns test clock, where sign-off times scan_en. Keep its
# hold check on the launch edge, as in the shift mode. The enable only
# switches around scan shift and is held at 0 in functional sign-off, so one
# core cycle would only make repair chain buffers across the whole block. An
# AXI cycle is two core cycles, and the AXI hold multiplier counts AXI cycles
# to match.
set_input_delay {*}[at_mean_arrival core_clk] -max 556 [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
