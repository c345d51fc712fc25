# CI check of a placed level: constraints, macros and supplies (FLOW_LEVEL, FLOW_ODB, FLOW_MODE)
set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow $level setup.tcl]
# Clock gates whose enable a mode holds at 1 pass their edges, as in sign-off
source [file join $root checks corner.tcl]
set ::mended_gate_arcs 0
flow_read_design $::env(FLOW_ODB) slow read_gate_mended_liberty
if {$::mended_gate_arcs == 0} { error "check_flow: no clock gate arc found to mend in the Liberty" }

# A failing case changes the design here (FLOW_CASE), or brings its own SDC
# (FLOW_SDC).
if {[info exists ::env(FLOW_CASE)]} {
  puts "case: $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
}

set failures 0
proc check_fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Queries in the SDC
# While the SDC is read, a query that matches nothing is an error here, not a
# warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_original_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      check_fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Constraints of the mode
if {$mode eq "flow"} {
  set ::env(FLOW_ROOT) $root
  set sdc [file join $root flow $level flow.sdc]
} else {
  set sdc [file join $root constraints $level $mode.sdc]
}
if {[info exists ::env(FLOW_SDC)]} { set sdc $::env(FLOW_SDC) }
source $sdc
puts "read $sdc"
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::check_original_$command ::$command
}

# Unconstrained endpoints
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift the
# registers behind the gates are left out of the timing graph here (sign-off
# times them). Such endpoints are accepted, every other one fails.
proc check_pin_of {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} { return $pin }
  }
  return ""
}

proc check_behind_held_gate {pin} {
  set clock_pin [check_pin_of [get_cells -of_objects $pin] CLK]
  for {set depth 0} {$depth < 20 && $clock_pin ne ""} {incr depth} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      return [expr {[sta::pin_sim_logic_value [check_pin_of $inst SE]] eq "1"}]
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} { return 0 }
    set clock_pin [check_pin_of $inst A]
  }
  return 0
}

# An endpoint counts as held when its register, or every register that
# launches into it, sits behind such a gate.
proc check_held_endpoint {object is_pin} {
  if {$is_pin && [check_behind_held_gate $object]} { return 1 }
  set launches [get_fanin -to [list $object] -startpoints_only -flat]
  if {[llength $launches] == 0} { return 0 }
  foreach launch $launches {
    if {[llength [get_ports -quiet [get_full_name $launch]]] || ![check_behind_held_gate $launch]} { return 0 }
  }
  return 1
}

set report [flow_capture {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
set held 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  set object [lindex [concat $pins $ports] 0]
  if {$object ne "" && $mode eq "shift" && [check_held_endpoint $object [llength $pins]]} {
    incr held
    continue
  }
  incr unconstrained
  if {$unconstrained <= 20} { check_fail "unconstrained endpoint $name" }
}
puts "endpoints: $unconstrained unconstrained, $held held by gates that scan_en keeps open"
if {$unconstrained > 20} { check_fail "[expr {$unconstrained - 20}] more unconstrained endpoints" }

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    check_fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check_fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  check_fail "check_placement: $message"
}
puts "macros: [llength $macros] checked"

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 20} { check_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    check_fail "check_power_grid $net: $message"
  }
}
puts "supplies: $floating unconnected supply pins"

if {$failures} {
  puts "check_flow $level $mode: $failures failures"
  exit 1
}
puts "check_flow $level $mode: pass"
