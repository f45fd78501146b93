source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/output_stage.tcl

# One corner and one mode a session, as sign-off times them: with both
# corners loaded, the forwarded clock's latency mixes them.
set corner $::env(LANE_CORNER)
read_views $corner
read_def $::env(LANE_DEF)
set ::clock_tree_built 1
foreach sdc $::env(LANE_SDC) {
  read_constraints $sdc
}
read_spef $::env(LANE_SPEF)
write_lane_slacks $::env(LANE_REPORT)

# SPLIT WIRES
# Extraction now and then leaves a routed net in two pieces, so that its
# driver reaches only some of its loads. The trim routes such nets again.
tee -variable annotation "report_parasitic_annotation -report_unannotated"
set split {}
set partial 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated*" [string trim $line]]} {
    set partial 1
    continue
  }
  if {!$partial || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$net eq ""} {
    continue
  }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    lappend split [$db_net getName]
  }
}
set out [open [file rootname $::env(LANE_REPORT)]_split.txt w]
puts $out [join [lsort -unique $split] \n]
close $out
puts "lanes: [llength [lsort -unique $split]] routed nets with split parasitics"
