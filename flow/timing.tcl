source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing_reports.tcl

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_DIR)
file mkdir $out

# VIEWS
# One corner only: with several in a session the forwarded clock's latency
# mixes them. The pads come from their timed Liberty alone, as sign-off
# reads them.
set views [lsearch -inline -exact -index 0 [lmap {name cells pads scale} $timing(corners) {list $name $cells $pads $scale}] $corner]
if {$views eq ""} {
  fail "no corner $corner in [lmap {name cells pads scale} $timing(corners) {set name}]"
}
lassign $views corner cells pads scale

read_lef $kit(platform)/lef/sg13g2_tech.lef
read_lef $kit(platform)/lef/sg13g2_stdcell.lef
read_lef $kit(platform)/lef/sg13g2_io.lef
read_lef $kit(platform)/lef/bondpad_70x70.lef
read_lef $kit(sram_dir)/lef/$kit(sram).lef
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit(platform)/lib/sg13g2_io_$pads.lib
read_liberty $kit(sram_dir)/lib/$kit(sram)_[sram_corner $cells].lib
read_def $::env(TIMING_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Read after the constraints, so that the output loads reach the reduced
# nets. The corner's file carries its own capacitance unit.
set spef $::env(TIMING_SPEF)
if {![regexp -line "^\\*C_UNIT $scale PF\$" [exec head -20 $spef]]} {
  fail "$spef is not scaled by $scale for the $corner corner"
}
read_spef $spef

# Read-data bits that drive nothing have no net to annotate, and the nets
# between the pads and the bond pads have no routed wire.
tee -variable annotation "report_parasitic_annotation -report_unannotated"
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[[[ord::get_db_block] findNet [get_full_name $net]] getWire] ne "NULL"} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] driver(s) without parasitics, first [lindex $bare 0]"
}

# SECTIONS
# Each section must find paths: an empty one means a name or a mode that no
# longer matches the layout. The core section leaves the SRAMs out at both
# ends, since their read paths have a section of their own.
set sram_pins [get_pins $timing(sram_outputs)]
set ddr_ports [get_ports $timing(ddr_outputs)]
set flops [get_cells -filter "ref_name != $kit(sram)" [all_registers -cells]]
set sections [list \
  ddr [list -to $ddr_ports] \
  sram [list -through $sram_pins] \
  core [list -from $flops -to $flops] \
  all {}]

set summary [open $out/summary.rpt w]
foreach {name selection} $sections {
  foreach {delay check} {max setup min hold} {
    set slacks [end_slacks $delay $selection]
    if {![dict size $slacks]} {
      fail "no $check paths in section $name at $corner, mode $mode"
    }
    lassign [slack_figures $slacks] wns tns count
    puts $summary [format "%-5s %-4s %-4s %-5s wns %8.4f tns %10.4f ends %6d" $mode $corner $name $check $wns $tns $count]
    report_to $out/${name}_$check.rpt "report_checks -path_delay $delay $selection -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 4"
  }
}

# GROUPS
# Worst and total negative slack of each path group, which the timer names
# after the capturing clock or the kind of check.
foreach {delay check} {max setup min hold} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set capture [get_property $path endpoint_clock]
    set group [expr {$capture in {"" NULL} ? "none" : [get_full_name $capture]}]
    dict lappend groups $group [get_property $path slack]
  }
  dict for {group slacks} $groups {
    set tns 0.0
    foreach slack $slacks {
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
    puts $summary [format "%-5s %-4s %-4s %-5s wns %8.4f tns %10.4f ends %6d" $mode $corner clock:$group $check \
      [tcl::mathfunc::min {*}$slacks] $tns [llength $slacks]]
  }
}
close $summary
puts [exec cat $out/summary.rpt]

# EVERY END
# One line for each end and check, for comparison with other timers.
set ends [open $out/ends.tsv w]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    puts $ends [join [list $delay [format %.6f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $ends

set lanes [open $out/ddr_lanes.tsv w]
puts $lanes [ddr_lane_slacks]
close $lanes
puts "timing $mode $corner done"
