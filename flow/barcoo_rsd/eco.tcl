# Barcoo-RSD timing ECO settings

# Margins that the ECO repairs to, once the extracted wires of the routed
# block show a violation. Sign-off extracts the final layout again, with
# fill, so the ECO aims a few ps above zero.
set eco_setup_margin 5
set eco_hold_margin 10

# Hold at FF that the block is handed off with. A chip that times the block
# flat can read hold inside it a few ps worse, so extracted hold under 7 ps
# counts as a violation here.
set eco_hold_floor 7

# Slew and capacitance margins, in percent of the Liberty limits, because the
# extracted wire of a long net ran 11% over what global routing estimated
set eco_slew_margin 15
set eco_cap_margin 15
