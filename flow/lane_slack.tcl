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
