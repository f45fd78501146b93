source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Signals allowed up to TopMetal1, above the plan's Metal5
set kit(signal_layers) Metal1-TopMetal1
