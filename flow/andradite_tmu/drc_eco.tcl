# andradite_tmu: routing violations left by the detailed router, routed again
# (FLOW_ODB repaired in place, FLOW_DRC the router's last report)
# On the third route the router kept 15 to 17 spacing violations for thirty
# iterations, all where top nets meet an engine's west edge. The nets named
# in the report lose their wires and are routed again from their guides,
# with everything else in place.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow andradite_tmu setup.tcl]
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

set handle [open $::env(FLOW_DRC)]
set report [read $handle]
close $handle
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { error "drc eco: net $name of the report not found" }
  if {[$net isSpecial]} continue
  dict set nets [$net getName] $net
}
if {![dict size $nets]} {
  puts "drc eco: no signal net in the report, nothing to do"
  exit
}
if {![grt::have_routes]} { error "drc eco: the database holds no global route" }

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "drc eco: [dict size $nets] nets routed again: [dict keys $nets]"

set max_layer [dict get $::flow_settings max_routing_layer]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc [file rootname $::env(FLOW_ODB)]_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "drc eco: $violations violations after the route"
write_db $::env(FLOW_ODB)
if {$violations > 0} { error "drc eco: $violations routing violations remain" }
