# FUNCTIONAL MODE, VDD_FT ON
# scan_mode is held low, which makes the ECO's clamp enables those of 1.0
source constraints/carbon_lrc_func.sdc
