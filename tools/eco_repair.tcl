# ECO setup repair: laypnr's price of area against period. The added cells are about a thousand
# in a core with room, so 1 % of period is worth 20 % of their area instead of the default 1.2.
set_opt_config -area_per_period 20
