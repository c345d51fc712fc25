# Abstract of a hardened level for the level above: LEF and one corner's
# Liberty per session (FLOW_LEVEL, FLOW_ODB, FLOW_CORNER, FLOW_ABSTRACT)
set level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow $level setup.tcl]
flow_read_design $::env(FLOW_ODB) $corner
set ::env(FLOW_ROOT) $root
source [file join $root flow $level flow.sdc]

# The model would count the driving cell of the clock port into every arc, so
# the inputs are driven ideally here.
set_drive 0 [all_inputs]

# FLOW_SPEF, where set, names the corner's parasitics as signoff extracted
# them (hand-off views); else the flow's own SPEF beside the database serves.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $::env(FLOW_ODB)].spef
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set spef $::env(FLOW_SPEF)
  if {![file exists $spef]} { error "$spef not found" }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# From the clock tree stage on, the model carries the built tree's latency.
if {[regexp {^([0-9])_} [file tail $::env(FLOW_ODB)] -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}

file mkdir $::env(FLOW_ABSTRACT)
set liberty $::env(FLOW_ABSTRACT)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $liberty

# Input slew limit
# The model's checks and arcs are single values, taken with ideal inputs, so
# they hold only while the level above drives each input sharply. On the
# fifth route the top drove 1,122 engine inputs slower than 150 ps at SS
# (worst 583 ps), and flat timing read the core reset into u_engine0 36 ps
# short where the model read it as met. FLOW_INPUT_TRANSITION (ps), where
# set, goes on every data input of the model as its max_transition, which
# the level above repairs to and sign-off checks. Clock pins are the tree's,
# and test_mode is held by case analysis in every mode.
if {[info exists ::env(FLOW_INPUT_TRANSITION)] && $::env(FLOW_INPUT_TRANSITION) ne ""} {
  set limit $::env(FLOW_INPUT_TRANSITION)
  set unlimited {test_mode VDD VSS}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend unlimited [get_full_name $source] }
  }
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set pattern {(\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;)}
  set limited 0
  set edited ""
  set start 0
  foreach {match group indent name} [regexp -all -inline -indices $pattern $text] {
    lassign $group first last
    append edited [string range $text $start $last]
    if {[string range $text {*}$name] ni $unlimited} {
      append edited "\n[string range $text {*}$indent]  max_transition : $limit;"
      incr limited
    }
    set start [expr {$last + 1}]
  }
  append edited [string range $text $start end]
  set handle [open $liberty w]
  puts -nonewline $handle $edited
  close $handle
  if {$limited == 0} { error "abstract: no input pin found for the slew limit" }
  puts "abstract: max_transition $limit ps on $limited input pins"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)/$level.lef
}
