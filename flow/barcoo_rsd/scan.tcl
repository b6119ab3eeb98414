# Barcoo-RSD scan chain settings

# Chains and their ports
set scan_chains 12
set scan_in_port scan_in
set scan_out_port scan_out

# Clock domains, traced back to their ports
set core_clock_port clk
set axi_clock_port axi_aclk

# The lockup latch is open while the core clock is low, so it holds the last
# core-domain bit through the high phase in which the AXI flop captures
set lockup_cell DLLx1_ASAP7_75t_L

# Height of the rows that a chain snakes through inside its lane, in um
set scan_row_height 2.7

# Stitch after register duplication, before the clock tree
set stitch_input 5_duplicate
set stitch_output 5_stitch
set stitch_threads 2
