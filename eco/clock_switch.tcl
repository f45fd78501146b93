# METAL-ONLY CLOCK SWITCH (STUDY)
# Builds the glitch-free test clock switch of the ten SRAMs' link-side clock
# pins, and the BIST controller's wait for it, from spare cells of a release
# 1.2 delivered layout, joined in metal and vias alone. The plain clock muxes
# stay in place with their inputs tied low. The revision's metal field is
# set to 1 at its bit-0 tie pair. No cell is added, removed or moved.
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/pdn.tcl
source [file join [file dirname [info script]] switch_settings.tcl]

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_def $::env(SWITCH_START)
set_layer_values
keep_spare_cells
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)
set block [ord::get_db_block]
set fanout_limit $switch(fanout_limit)

# NETLIST PROCEDURES
proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  fail "[$inst getName] has no pin $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc microns {value} {
  return [format %.1f [ord::dbu_to_microns [expr {round($value)}]]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_(inv|clkinv)} [[$inst getMaster] getName]]
}

# Every pin that a load reaches through buffers and inverters, with the
# number of inversions on the way.
proc leaves {iterm {inversions 0}} {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return [list [list $iterm $inversions]]
  }
  set next [output_net $inst]
  if {$next eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [loads $next] {
    lappend found {*}[leaves $load [expr {$inversions + [is_inverter $inst]}]]
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The inverse of a new net, from a spare inverter near the first pin that
# needs it.
proc inverted {net point} {
  global inverses
  set name [$net getName]
  if {![info exists inverses($name)]} {
    set inverter [take inv_1 $point "inverse of $name"]
    set inverses($name) [new_net "${name}_n"]
    join_pin [pin_of $inverter A] $net
    join_pin [pin_of $inverter Y] $inverses($name)
  }
  return $inverses($name)
}

# A register's output reaches some pins that must now take a new signal.
# Each load whose every leaf is such a pin moves to the new net with its
# subtree of buffers, which keeps every inversion below it. A load whose
# subtree also reaches other pins is split further down, and a load that
# lies below an odd number of inverters then takes the new signal's inverse.
proc move_leaves {net new_net wanted {inversions 0}} {
  set moved 0
  foreach load [loads $net] {
    set names [lmap leaf [leaves $load] {pin_name [lindex $leaf 0]}]
    set inside [lmap name $names {expr {$name in $wanted}}]
    if {[llength $names] && 0 ni $inside} {
      set target $new_net
      if {$inversions % 2} {
        set target [inverted $new_net [centre [$load getInst]]]
      }
      $load disconnect
      $load connect $target
      touch $net
      touch $target
      incr moved [llength $names]
    } elseif {1 in $inside} {
      set inst [$load getInst]
      if {![is_buffer $inst]} {
        fail "[pin_name $load] is both moved and kept"
      }
      incr moved [move_leaves [output_net $inst] $new_net $wanted [expr {$inversions + [is_inverter $inst]}]]
    }
  }
  return $moved
}

# The registers' data pins that a pin's cell reaches through logic, up to a
# depth.
proc reached_registers {inst depth} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  foreach load [loads $net] {
    set next [$load getInst]
    if {[[$next getMaster] isSequential] || [[$next getMaster] getType] ne "CORE"} {
      lappend found "[$next getName]/[[$load getMTerm] getName]"
    } else {
      lappend found {*}[reached_registers $next [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# TOUCHED NETS
# Every net whose pins change loses its wires and is routed again.
set touched {}
proc touch {net} {
  global touched
  if {$net ni $touched} {
    lappend touched $net
  }
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# SPARE CELLS
# A spare is free while its output is open. Cells are taken nearest a
# point, and the stage lists each with its cluster and distance.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9x]+_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set kind [string map {sg13g2_ ""} [[$inst getMaster] getName]]
  if {$kind in {tielo tiehi}} {
    continue
  }
  if {[output_net $inst] eq "NULL"} {
    lappend spares [list $inst $cluster $kind]
  }
}
set spare_count [llength $spares]
puts "switch: $spare_count free spare gates and flops"
set taken {}

proc take_index {index role distance} {
  global spares taken
  lassign [lindex $spares $index] inst cluster kind
  set spares [lreplace $spares $index $index]
  lappend taken [list $inst $kind $cluster $role [microns $distance]]
  unset_dont_touch [$inst getName]
  # the inputs leave their tie nets; the flops' reset stays tied high
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "RESET_B"} {
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        unset_dont_touch [$tie getName]
        touch $tie
        $iterm disconnect
      }
    }
  }
  return $inst
}

proc take {kind point role} {
  global spares
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  foreach spare $spares {
    lassign $spare inst cluster spare_kind
    if {$spare_kind eq $kind} {
      lassign [centre $inst] ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    fail "no free spare $kind left for $role"
  }
  return [take_index $best $role $best_distance]
}

# A whole group of cells from the one cluster nearest a point that still
# holds all of them.
proc take_group {kinds point role} {
  global spares
  lassign $point x y
  set held {}
  set where {}
  foreach spare $spares {
    lassign $spare inst cluster kind
    dict lappend held $cluster $kind
    if {![dict exists $where $cluster]} {
      dict set where $cluster [centre $inst]
    }
  }
  set best ""
  set best_distance 0
  dict for {cluster kinds_held} $held {
    set enough 1
    foreach kind [lsort -unique $kinds] {
      if {[llength [lsearch -all -exact $kinds_held $kind]] < [llength [lsearch -all -exact $kinds $kind]]} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [dict get $where $cluster] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no cluster holds [join $kinds {, }] for $role"
  }
  set cells {}
  foreach kind $kinds {
    set index [lsearch -exact [lmap spare $spares {expr {[lindex $spare 1] eq $best && [lindex $spare 2] eq $kind}}] 1]
    lassign [centre [lindex [lindex $spares $index] 0]] ix iy
    lappend cells [take_index $index $role [expr {hypot($ix - $x, $iy - $y)}]]
  }
  return $cells
}

# A clock net with room for one more load, among those feeding the clock
# pins of the given registers, nearest a point.
proc clock_net_near {registers point} {
  global fanout_limit
  lassign $point x y
  set best ""
  set best_distance 0
  foreach name $registers {
    set net [[pin_of [find_inst $name] CLK] getNet]
    if {[llength [loads $net]] + 1 > $fanout_limit} {
      continue
    }
    lassign [centre [[driver $net] getInst]] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no clock net with room near [microns $x], [microns $y]"
  }
  return $best
}

# Registers whose clock net matches a pattern.
proc registers_on {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL" && [string match $pattern [[$iterm getNet] getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# MEMORIES
# Each memory's plain mux gives the link-side clock net (A0), the core clock
# net (A1), the select tree's leaf (S) and the memory's clock pin net (X).
set memories {}
foreach prefix $switch(memories) {
  set mux [find_inst $prefix.u_clock_mux.u_mux]
  set nets {}
  foreach pin {A0 A1 S X} {
    set net [[pin_of $mux $pin] getNet]
    if {$net eq "NULL"} {
      fail "[$mux getName]/$pin is open"
    }
    dict set nets $pin $net
  }
  lappend memories [dict create prefix $prefix mux $mux nets $nets point [centre $mux]]
}
if {[llength $memories] != 10} {
  fail "[llength $memories] memories where the chip has 10"
}

# CONTROLLER'S REGISTERS
set request_reg [find_inst $switch(request_register)]
set select_reg [find_inst $switch(select_register)]
set hold_reg [find_inst $switch(hold_register)]
set active_reg [find_inst $switch(active_register)]
set request_net [[pin_of $request_reg Q] getNet]
set select_net [[pin_of $select_reg Q] getNet]
set hold_net [[pin_of $hold_reg Q] getNet]
set active_net [[pin_of $active_reg Q] getNet]

# CELLS OF EACH MEMORY
# Two gating flops, two NOR gates and an AOI gate from the cluster nearest
# the memory's mux, taken first so that each memory gets its nearest.
foreach memory $memories {
  dict set cells [dict get $memory prefix] [take_group {dfrbpq_1 dfrbpq_1 nor2_1 nor2_1 a21oi_1} \
    [dict get $memory point] "switch of [dict get $memory prefix]"]
}

# CLOCK SPLITS
# A clock net that cannot take each of its memories' gate and gating flop
# within the fanout limit, once the dead mux leaves it, feeds them all
# through one buffer, whose output is then the net that enters their gates.
proc middle_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set clock_of {}
foreach side {A0 A1} {
  set groups {}
  foreach memory $memories {
    dict lappend groups [dict get $memory nets $side] [dict get $memory prefix]
  }
  dict for {net prefixes} $groups {
    set count [llength [loads $net]]
    if {$count + [llength $prefixes] <= $fanout_limit} {
      foreach prefix $prefixes {
        dict set clock_of $prefix $side $net
      }
      continue
    }
    set points {}
    foreach memory $memories {
      if {[dict get $memory prefix] in $prefixes} {
        lappend points [dict get $memory point]
      }
    }
    set buffer [take buf_2 [middle_of $points] "clock split of [$net getName]"]
    set local [new_net "[$net getName]_switch"]
    join_pin [pin_of $buffer A] $net
    join_pin [pin_of $buffer X] $local
    puts "switch: [$net getName] ($count loads) feeds [llength $prefixes] gates through [$buffer getName]"
    foreach prefix $prefixes {
      dict set clock_of $prefix $side $local
    }
  }
}

# SHARED CONTROL: CORE SIDE
# Near the controller's select and hold registers: the request register, the
# link side's answer synchronized into the core, the core side's next state,
# the memories' hold and the controller's gated request.
lassign [take_group {dfrbpq_1 dfrbpq_1 nor2_1 nor2_1 nand2_1 nand2_1 xnor2_1 mux2_1 inv_1} [centre $select_reg] "switch control"] \
  request_flop parked_first not_select core_run want_gate both_gate answered_gate request_mux core_park_gate
lassign [take_group {dfrbpq_1 dfrbpq_1 nor2_1 nor2_1 nand2_1 inv_1 inv_1} [centre $hold_reg] "controller wait"] \
  parked_second hit_flop idle_gate request_gate hold_gate hold_inverter request_inverter

set core_registers [registers_on $switch(core_leaves)]
foreach flop [list $request_flop $parked_first $parked_second $hit_flop] {
  set net [clock_net_near $core_registers [centre $flop]]
  join_pin [pin_of $flop CLK] $net
  puts "switch: [$flop getName] on [$net getName]"
}

# names as the changed RTL gives them
set memory0 [dict get [lindex $memories 0] prefix]
foreach {key name} [list \
  select_n u_clock_switch.select_n want u_clock_switch.want answered u_clock_switch.answered \
  request_next u_clock_switch.request_next request u_clock_switch.link_request both u_clock_switch.both_n \
  core_run u_clock_switch.core_run parked_first "u_clock_switch.u_parked_sync.stage\[0\]" \
  parked u_clock_switch.link_parked_core idle u_clock_switch.idle hold_q u_mbist.bist_hold_n \
  memory_hold memory_hold request_n u_mbist.request_sync_n request_gated u_mbist.request \
  hit_hold hit_path_hold core_park_next core_park_next \
  core_parked_0 "$memory0.u_switch.core_parked" link_parked_0 "$memory0.u_switch.link_parked"] {
  set n($key) [new_net $name]
}

# select = request or the controller's select (select_n is its inverse)
join_pin [pin_of $not_select A] $request_net
join_pin [pin_of $not_select B] $select_net
join_pin [pin_of $not_select Y] $n(select_n)

# want = select or memory 0's core side running
join_pin [pin_of $want_gate A] $n(select_n)
join_pin [pin_of $want_gate B] $n(core_parked_0)
join_pin [pin_of $want_gate Y] $n(want)

# the request takes want only once the link side's answer equals it
join_pin [pin_of $answered_gate A] $n(parked)
join_pin [pin_of $answered_gate B] $n(request)
join_pin [pin_of $answered_gate Y] $n(answered)
join_pin [pin_of $request_mux S] $n(answered)
join_pin [pin_of $request_mux A0] $n(request)
join_pin [pin_of $request_mux A1] $n(want)
join_pin [pin_of $request_mux X] $n(request_next)
join_pin [pin_of $request_flop D] $n(request_next)
join_pin [pin_of $request_flop Q] $n(request)

# the link side's answer through two flops
join_pin [pin_of $parked_first D] $n(link_parked_0)
join_pin [pin_of $parked_first Q] $n(parked_first)
join_pin [pin_of $parked_second D] $n(parked_first)
join_pin [pin_of $parked_second Q] $n(parked)

# the core side runs on select, request and answer
join_pin [pin_of $both_gate A] $n(request)
join_pin [pin_of $both_gate B] $n(parked)
join_pin [pin_of $both_gate Y] $n(both)
join_pin [pin_of $core_run A] $n(select_n)
join_pin [pin_of $core_run B] $n(both)
join_pin [pin_of $core_run Y] $n(core_run)
join_pin [pin_of $core_park_gate A] $n(core_run)
join_pin [pin_of $core_park_gate Y] $n(core_park_next)

# the memories' hold: the controller's hold, or the switch busy
join_pin [pin_of $idle_gate A] $n(request)
join_pin [pin_of $idle_gate B] $n(parked)
join_pin [pin_of $idle_gate Y] $n(idle)
join_pin [pin_of $hold_inverter A] $hold_net
join_pin [pin_of $hold_inverter Y] $n(hold_q)
join_pin [pin_of $hold_gate A] $n(hold_q)
join_pin [pin_of $hold_gate B] $n(idle)
join_pin [pin_of $hold_gate Y] $n(memory_hold)
join_pin [pin_of $hit_flop D] $n(memory_hold)
join_pin [pin_of $hit_flop Q] $n(hit_hold)

# the controller sees its request only once every memory is on clk_core
join_pin [pin_of $request_inverter A] $request_net
join_pin [pin_of $request_inverter Y] $n(request_n)
join_pin [pin_of $request_gate A] $n(request_n)
join_pin [pin_of $request_gate B] $n(core_parked_0)
join_pin [pin_of $request_gate Y] $n(request_gated)

# SHARED CONTROL: LINK SIDE
# The request's two flops on a link clock net near the memories' middle,
# and a buffer to each group of memories.
set middle [middle_of [lmap memory $memories {dict get $memory point}]]
lassign [take_group {dfrbpq_1 dfrbpq_1 buf_2} $middle "link request synchronizer"] link_first link_second link_driver
set link_registers [registers_on $switch(link_leaves)]
foreach flop [list $link_first $link_second] {
  set net [clock_net_near $link_registers [centre $flop]]
  join_pin [pin_of $flop CLK] $net
  puts "switch: [$flop getName] on [$net getName]"
}
set n(link_first) [new_net "u_clock_switch.u_request_sync.stage\[0\]"]
set n(link_park) [new_net "u_clock_switch.link_park_next"]
set n(link_park_root) [new_net "link_park_next"]
join_pin [pin_of $link_first D] $n(request)
join_pin [pin_of $link_first Q] $n(link_first)
join_pin [pin_of $link_second D] $n(link_first)
join_pin [pin_of $link_second Q] $n(link_park)
join_pin [pin_of $link_driver A] $n(link_park)
join_pin [pin_of $link_driver X] $n(link_park_root)

set branch_net {}
dict for {group prefixes} $switch(groups) {
  set points {}
  foreach memory $memories {
    if {[dict get $memory prefix] in $prefixes} {
      lappend points [dict get $memory point]
    }
  }
  if {[llength $points] != [llength $prefixes]} {
    fail "group $group names a memory that the chip lacks"
  }
  set buffer [take buf_2 [middle_of $points] "link request to the $group memories"]
  set net [new_net "link_park_next_$group"]
  join_pin [pin_of $buffer A] $n(link_park_root)
  join_pin [pin_of $buffer X] $net
  foreach prefix $prefixes {
    dict set branch_net $prefix $net
  }
}
if {[dict size $branch_net] != 10} {
  fail "the link request reaches [dict size $branch_net] of 10 memories"
}

# CONTROLLER'S NETS
# The select tree now carries the core side's next state to the memories,
# the hold tree the memories' hold, and the request's loads the gated
# request. The hit path's hold moves to its new register at the link-side
# synchronizer and at the core's reset controller. Scan and feedback loads
# stay on each register.
set mux_selects [lmap memory $memories {pin_name [pin_of [dict get $memory mux] S]}]
set moved [move_leaves $select_net $n(core_park_next) $mux_selects]
if {$moved != 10} {
  fail "the select tree moved $moved of 10 memory selects"
}

set hold_pins {}
foreach load [loads $hold_net] {
  foreach leaf [leaves $load] {
    set iterm [lindex $leaf 0]
    foreach reached [reached_registers [$iterm getInst] 3] {
      if {[string match *u_memory/* $reached]} {
        lappend hold_pins [pin_name $iterm]
      }
    }
  }
}
set hold_pins [lsort -unique $hold_pins]
if {[llength $hold_pins] < 10} {
  fail "the hold reaches [llength $hold_pins] memory enable gates"
}
set moved [move_leaves $hold_net $n(memory_hold) $hold_pins]
puts "switch: $moved memory enable gates take the memories' hold"

set request_pins {}
foreach load [loads $request_net] {
  if {[[$load getMTerm] getName] eq "SCD" || [$load getInst] in [list $not_select $request_inverter]} {
    continue
  }
  lappend request_pins $load
}
if {![llength $request_pins]} {
  fail "the request reaches no controller pin"
}
foreach load $request_pins {
  join_pin $load $n(request_gated)
}
puts "switch: [llength $request_pins] controller pins take the gated request"

set active_pins {}
foreach load [loads $active_net] {
  foreach leaf [leaves $load] {
    set iterm [lindex $leaf 0]
    set name [pin_name $iterm]
    if {$name in $switch(hit_hold_pins)} {
      lappend active_pins $name
      continue
    }
    set reached [reached_registers [$iterm getInst] 4]
    set core_reset [lsearch -all -inline $reached $switch(core_reset_registers)]
    if {[llength $core_reset]} {
      if {[llength $core_reset] != [llength $reached]} {
        fail "$name feeds the core's reset controller and other registers"
      }
      lappend active_pins $name
    }
  }
}
if {[llength $active_pins] < 2} {
  fail "the hit path's hold reaches [llength $active_pins] pins"
}
set moved [move_leaves $active_net $n(hit_hold) $active_pins]
puts "switch: $moved pins take the hit path's hold: [join $active_pins {, }]"

# EACH MEMORY
# The gating flops on the nets that enter the gate; the AOI gate joins the
# two NOR gates onto the memory's clock pin. The dead mux's inputs go to a
# tie-low net of the cluster.
set index 0
foreach memory $memories {
  set prefix [dict get $memory prefix]
  lassign [dict get $cells $prefix] link_flop core_flop link_gate core_gate join_gate
  set link_net [dict get $clock_of $prefix A0]
  set core_net [dict get $clock_of $prefix A1]
  set mux [dict get $memory mux]
  set leaf [[pin_of $mux S] getNet]
  set pin_net [dict get $memory nets X]
  if {$index == 0} {
    set link_parked $n(link_parked_0)
    set core_parked $n(core_parked_0)
  } else {
    set link_parked [new_net "$prefix.u_switch.link_parked"]
    set core_parked [new_net "$prefix.u_switch.core_parked"]
  }
  set link_low [new_net "$prefix.u_switch.link_low"]
  set core_low [new_net "$prefix.u_switch.core_low"]

  join_pin [pin_of $link_flop CLK] $link_net
  join_pin [pin_of $link_flop D] [dict get $branch_net $prefix]
  join_pin [pin_of $link_flop Q] $link_parked
  join_pin [pin_of $core_flop CLK] $core_net
  join_pin [pin_of $core_flop D] $leaf
  join_pin [pin_of $core_flop Q] $core_parked

  join_pin [pin_of $link_gate A] $link_net
  join_pin [pin_of $link_gate B] $link_parked
  join_pin [pin_of $link_gate Y] $link_low
  join_pin [pin_of $core_gate A] $core_net
  join_pin [pin_of $core_gate B] $core_parked
  join_pin [pin_of $core_gate Y] $core_low
  join_pin [pin_of $join_gate A1] $core_low
  join_pin [pin_of $join_gate A2] $core_low
  join_pin [pin_of $join_gate B1] $link_low

  # the memory's clock pin leaves the mux for the switch
  unset_dont_touch [$mux getName]
  touch $pin_net
  [pin_of $mux X] disconnect
  join_pin [pin_of $join_gate Y] $pin_net

  # the dead mux's inputs tied low
  set cluster [lindex [lsearch -inline -index 0 $taken $link_flop] 2]
  set tie ""
  foreach candidate [$block getInsts] {
    if {[string match "${cluster}_tielo_*" [$candidate getName]]} {
      set net [[pin_of $candidate L_LO] getNet]
      if {$net ne "NULL" && [llength [loads $net]] + 3 <= $fanout_limit} {
        set tie $net
        break
      }
    }
  }
  if {$tie eq ""} {
    fail "no tie-low net with room in $cluster for [$mux getName]"
  }
  unset_dont_touch [$tie getName]
  foreach pin {A0 A1 S} {
    join_pin [pin_of $mux $pin] $tie
  }
  incr index
}

# METAL REVISION
# Bit 0 leaves its tie-low cell for the tie-high cell beside it.
set bit_prefix "u_register_file.g_metal_revision\[0\].u_option"
set low [find_inst $bit_prefix.u_low]
set high [find_inst $bit_prefix.u_high]
set bit_net [[pin_of $low L_LO] getNet]
set high_net [[pin_of $high L_HI] getNet]
if {$bit_net eq "NULL" || ($high_net ne "NULL" && [llength [$high_net getITerms]] != 1)} {
  fail "revision bit 0 is not on its tie-low cell with the tie-high cell open"
}
unset_dont_touch [$low getName]
unset_dont_touch [$high getName]
unset_dont_touch [$bit_net getName]
touch $bit_net
[pin_of $low L_LO] disconnect
if {$high_net ne "NULL"} {
  unset_dont_touch [$high_net getName]
  touch $high_net
  [pin_of $high L_HI] disconnect
  if {[llength [$high_net getITerms]] == 0} {
    odb::dbNet_destroy $high_net
    set touched [lsearch -all -inline -not -exact $touched $high_net]
  }
}
[pin_of $high L_HI] connect $bit_net
set_dont_touch [$low getName]
set_dont_touch [$high getName]
set_dont_touch [$bit_net getName]

# NO LOOSE ENDS
# Every taken cell has every signal pin on a net, and no net outgrows the
# fanout limit.
foreach entry $taken {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "[pin_name $iterm] of [lindex $entry 3] is open"
    }
  }
}
foreach net $touched {
  if {[llength [loads $net]] > $fanout_limit} {
    fail "[$net getName] has [llength [loads $net]] loads, over the fanout limit of $fanout_limit"
  }
  if {[llength [$net getITerms]] && [driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    fail "[$net getName] has no driver"
  }
}
foreach entry $taken {
  set_dont_touch [[lindex $entry 0] getName]
}

# ROUTING
# Only the touched nets lose their wires; every cell and the fill stay.
set touched_names [lmap net $touched {$net getName}]
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)

# CHECKS
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
set markers [count_congestion $out/drc.rpt]
if {$markers || $antennas} {
  fail "$markers router markers and $antennas antenna violations after the switch"
}

write_def $out/$top.def
write_verilog $out/$top.v

# REPORT
set report [open $out/switch.rpt w]
puts $report "cells_taken [llength $taken]"
foreach entry $taken {
  lassign $entry inst kind cluster role distance
  puts $report "cell [$inst getName] $kind $role $distance"
}
set left {}
foreach entry $spares {
  dict incr left [lindex $entry 2]
}
puts $report "spares_left [llength $spares] of $spare_count"
dict for {kind count} $left {
  puts $report "left $kind $count"
}
puts $report "nets_routed [llength $touched]"
close $report

# The new synchronizers' first stages, which a simulation with delays sets
# aside.
set first [open $out/first_stages.txt w]
puts $first [$parked_first getName]
puts $first [$link_first getName]
close $first
puts "switch: [llength $taken] spare cells taken, [llength $spares] left, [llength $touched] nets routed"
