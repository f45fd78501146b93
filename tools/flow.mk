# SYNTHESIS
# An SDC that uses the sign-off helpers reads them from their own folder.
SYNTHESIZE = SIGNOFF_HELPERS=/opt/signoff gatesyn tools/synth.tcl

# PLACE AND ROUTE
PLACE_ROUTE = laypnr -exit
