# andradite_tmu: hold repair on the routed database (FLOW_ODB in, FLOW_ECO_RESULTS out)
# The flow's sessions load both corners and give axi_clk the slow corner's
# latency up to its divider at the fast corner too, so they can neither see
# nor repair the hold misses between clk and axi_clk. Here only the fast
# corner is loaded, with the flow's extracted parasitics, and the new buffers
# are placed and routed incrementally.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow andradite_tmu setup.tcl]
flow_read_design $::env(FLOW_ODB) fast
set ::env(FLOW_ROOT) $root
set ::clock_tree_built 1
source [file join $root constraints andradite_tmu func.sdc]

set block [ord::get_db_block]
set_routing_layers -signal M2-[dict get $::flow_settings max_routing_layer] -clock M4-[dict get $::flow_settings max_routing_layer]
set_global_routing_layer_adjustment M2-[dict get $::flow_settings max_routing_layer] 0.25

# Fillers off, placement noted
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} { lappend fillers $master }
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Parasitics: the flow's extraction. A net that the repair splits loses its
# wire load, which leaves its delay short, so the repair errs on the safe side
# for hold. Global routing's estimates stopped the repair (GRT-0183 in the
# incremental maze route of a new buffer's net), and placement estimates mixed
# with the extraction are refused (EST-0104).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef [file rootname $::env(FLOW_ODB)].spef
report_worst_slack -min

# Cells as in the flow, with the delay cells free for hold
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use [get_lib_cells */HB*]

# The kit's scan flops check SI hold whatever SE holds, so the functional
# constraints also cover the chain links.
repair_timing -hold -hold_margin 5 -verbose

# Only the new buffers move, one site clear of their neighbours. On the first
# route a new buffer that abutted an unchanged cell took the access point of
# its pin (DRT-1231).
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins moved or are new lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Detailed route
# The incremental route stopped on the first route (DRT-1231) at the scan
# enable pin of a flop that the ECO had not touched. The nets of such pins
# lose their wires too, and the route runs again.
set route_log $::env(FLOW_ECO_RESULTS)/eco_route.log
for {set attempt 1} {1} {incr attempt} {
  set route [list detailed_route -output_drc $::env(FLOW_ECO_RESULTS)/eco_route_drc.rpt -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || ![llength $pins]} {
    error "eco: detailed route stopped ($message)"
  }
  foreach {line name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $name" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: [[$iterm getNet] getName] of $name routed again"
  }
}
filler_placement $fillers
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -min

set out $::env(FLOW_ECO_RESULTS)
file mkdir $out
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog $out/6_final.v -remove_cells $physical
