# Predictor revision B settings

source flow/predictor/setup.tcl
source flow/predictor/eco.tcl

# Constraints
set func_sdc constraints/func_b.sdc
set shift_sdc constraints/shift_b.sdc

# Resolve pins
# The bus starts 2 um east of the die centre on the south edge and runs east
# in the order resolve_ready, resolve_valid, resolve_data[0] to [191], so the
# reserved bits at the east end need no wire. Nine M5 tracks between pins
# fit the 194 pins into the east half.
set resolve_pin_layer M5
set resolve_pin_offset 2.0
set resolve_pin_pitch 0.432
set resolve_pin_size {0.024 0.084}

# Repeaters
# Each net runs west through the free lane along the south edge, then on
# to its flop, with a repeater at least every 70 um. The repeaters are LVT,
# because RVT ones left three of the longest nets 12 ps short of setup on
# placement estimates.
set repeater_master BUFx4_ASAP7_75t_L
set repeater_spacing 70.0
set repeater_prefix eco_b_repeater


# Nets near the slew limit
# B routes every net again. On run eco-b-10-a that raised the slew of one
# net's loads by 5 % at SS, and the sign-off's extraction read the same pins
# 9 % above this flow's figure at FF, so a load within 15 % of the limit at
# any corner on revision A's extraction is at risk. Its net's loads are split
# into groups of at most 16, each behind an LVT buffer.
set split_slew_margin_pct 15
set split_group_size 16
set split_buffer_master BUFx6f_ASAP7_75t_L
set split_prefix eco_b_split
