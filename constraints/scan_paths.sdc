# SCAN DATA PINS
# Read after scan insertion, in the functional and BIST modes only. These modes
# hold scan_en low by case analysis, and every scan flip-flop then takes D
# (sg13g2_sdfrbp next state is SCE ? SCD : D, with SCE fed from scan_en), so
# nothing reaches a flip-flop through SCD. The kit's Liberty gives the SCD
# setup and hold checks no condition on SCE, so the shift paths, which join
# flip-flops of all three clocks, are cut here; the scan mode times them.
set_false_path -to [get_pins -hierarchical */SCD]
