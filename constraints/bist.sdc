# MODE
# The memory BIST runs with bist_en high. The link-side clock pins of all ten
# SRAMs then run on clk_core, so their test clock muxes are held there too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 1 [get_pins *.g_link_?.u_clock_mux.u_mux/S]

source [file join [file dirname [info script]] functional.sdc]
