# MODE
# In use test_mode is tied low and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# bist_en stays free here so that its synchronizer is timed. The link-side
# clock pins of the SRAMs pass the test clock switch, whose core side is
# stopped, as it is while bist_en is low (an assertion in every bench run),
# so they take the link clock alone. The link side's enable stays free, and
# its clock gates' checks are timed in this mode.
set_case_analysis 0 [get_pins u_clock_switch.core_run*/Q]

source [file join [file dirname [info script]] functional.sdc]
