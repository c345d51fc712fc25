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
write_timing_model -library_name ${level}_$corner $::env(FLOW_ABSTRACT)/${level}_$corner.lib

# The level above routes against the solid LEF, which keeps its wires out of
# the outline. Its routed database then carries the edge LEF, solid inside
# but with the level's own shapes within 0.5 um of its edges, for the final
# checks: against a solid rectangle up to the edge, the router's checker
# reads spacing markers beside the pins that the merged layout does not have.
if {$corner eq "slow"} {
  set solid_lef $::env(FLOW_ABSTRACT)/$level.lef
  set shapes_lef $::env(FLOW_ABSTRACT)/${level}_shapes.lef
  write_abstract_lef -bloat_occupied_layers $solid_lef
  write_abstract_lef $shapes_lef
  source [file join $root flow common edge_abstract.tcl]
  edge_abstract $solid_lef $shapes_lef 0.5 $::env(FLOW_ABSTRACT)/${level}_edge.lef
  file delete $shapes_lef
}
