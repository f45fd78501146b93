# MODE
# The memory BIST runs with bist_en high. The link-side clock pins of all ten
# SRAMs then run on clk_core, so their test clock muxes are held there too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 1 [get_pins *.g_link_?.u_clock_mux.u_mux/S]

# While the muxes select clk_core, the BIST controller holds every memory's
# own enables low (bist_hold) and the memories take the BIST pins; the hit
# path is held in reset. An assertion in the controller checks in every
# bench run that the select is never high without the hold.
set_case_analysis 1 [get_pins u_mbist.bist_hold*/Q]

source [file join [file dirname [info script]] functional.sdc]
