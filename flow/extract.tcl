source [file join [file dirname [info script]] setup.tcl]

set out $::env(TIMING_DIR)
file mkdir $out

# VIEWS AND LAYOUT
# Extraction needs the layout alone, so one corner's views are enough.
set kit(corners) [lrange $kit(corners) 0 2]
read_views
read_def $::env(TIMING_DEF)

# EXTRACTION
# The cuts take the resistance that sign-off gives them, and the wires the
# kit's own rules.
foreach {layer ohms} $route(cut_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/$top.spef

# CORNER COPIES
# Each corner differs from the nominal extraction only by its capacitance
# unit, as in sign-off's own files. Resistance is the same at every corner.
set in [open $out/$top.spef]
set text [read $in]
close $in
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  fail "no *C_UNIT 1 PF line in $out/$top.spef"
}
foreach {corner cells pads scale} $timing(corners) {
  set copy [open $out/${top}_$corner.spef w]
  puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $copy
  puts "parasitics $corner: wire capacitance x$scale"
}
