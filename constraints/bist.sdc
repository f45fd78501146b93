# MODE
# The memory BIST runs with bist_en high. The link-side clock pins of all ten
# SRAMs then run on clk_core, and the link side of their test clock switch is
# stopped (an assertion in every bench run checks it while the memories' BIST
# enables are high). The core side's clock gates are timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 1 [get_pins {u_clock_switch.u_request_sync.stage[1]*/Q}]

# While the switches stand on clk_core, the BIST controller holds every memory's
# own enables low (bist_hold) and the memories take the BIST pins; the hit
# path is held in reset. An assertion in the controller checks in every
# bench run that the select is never high without the hold.
set_case_analysis 1 [get_pins u_mbist.bist_hold*/Q]

source [file join [file dirname [info script]] functional.sdc]
