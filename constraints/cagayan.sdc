# MODE
# In use test_mode is tied low and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# bist_en stays free here so that its synchronizer is timed, which would also
# leave both clocks on the link-side clock pins of the SRAMs. Their test clock
# muxes are therefore held on the link clock, as they are while bist_en is low.
set_case_analysis 0 [get_pins *.g_link_?.u_clock_mux.u_mux/S]

source [file join [file dirname [info script]] functional.sdc]
