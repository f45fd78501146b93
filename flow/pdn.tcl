proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# POWER GRID
# A core ring on the two top metals takes the six VDD and six VSS pads.
# TopMetal1 straps run north-south and TopMetal2 straps east-west, with via
# stacks down to the Metal1 rails.
proc build_power_grid {} {
  global grid kit
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
  add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $grid(ring_width) -spacings $grid(ring_spacing) \
    -core_offsets $grid(ring_offset) -connect_to_pads
  add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal1 -width $grid(strap_width) \
    -pitch $grid(strap_pitch) -offset $grid(strap_offset) -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal2 -width $grid(strap_width) \
    -pitch $grid(strap_pitch) -offset $grid(strap_offset) -extend_to_core_ring
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # The SRAMs' supplies are upright Metal4 bars: Metal5 straps cross them
  # and reach up to the TopMetal1 straps.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit(sram) -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $grid(sram_strap_width) \
    -pitch $grid(sram_strap_pitch) -offset [expr {$grid(sram_strap_pitch) / 2.0}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  pdngen
}

# Every supply pin of a cell, pad or SRAM must be on its net, and each core
# net must pass the grid's own check.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] supply pins on no net, such as [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || $result == 0} {
      fail "power grid check on $net: $result"
    }
  }
}
