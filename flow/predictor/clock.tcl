# Predictor clock tree settings

# Build from LVT buffers
# An RVT tree was estimated at about 365 ps of insertion against the 350 ps
# limit, so the tree uses LVT buffers, planned at 300 ps.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew_limit_ps 80
set clock_insertion_limit_ps 350

# Hang the SRAM clock pins on the register tree
# The tree builder would otherwise put the SRAMs on a tree of their
# own, clocked well before the flops that launch their addresses.
set clock_macro_pins {rclk wclk}
