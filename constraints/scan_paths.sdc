# SCAN DATA PINS
# Read after scan insertion, in the functional and BIST modes only. These modes
# hold scan_en low by case analysis, and every scan flip-flop then takes D
# (sg13g2_sdfrbpq next state is SCE ? SCD : D, with SCE fed from scan_en), so
# nothing reaches a flip-flop through SCD. The kit's Liberty gives the SCD
# setup and hold checks no condition on SCE, so the checks on SCD are turned
# off here; the scan mode times every shift path.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
