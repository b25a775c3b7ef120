# Predictor post-route ECO settings

# Repair margins
# Extracted parasitics are read for the first timing, and the repair then
# works on global-route estimates for the nets it changes, so hold keeps a
# small margin against the gap between the two.
set eco_setup_margin_ps 0
set eco_hold_margin_ps 5
