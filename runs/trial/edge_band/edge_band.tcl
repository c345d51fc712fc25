# Trial H (run record "Top", section "Trial H"): routing blockages on M6 and
# M7 in a band west of each engine's west edge, and the nets with M6 or M7
# shapes in the band routed again on the routed top. Not part of the flow.
#   EDGE_ODB    the routed top (the ECO's 6_final.odb)
#   EDGE_BAND   band width in database units (150 = 150 nm)
#   EDGE_NETS   file with one net name a line (band_nets.py)
#   EDGE_OUT    folder for drc.rpt and routed.odb
read_db $::env(EDGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band [expr {int($::env(EDGE_BAND))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_engine"} continue
  set b [$inst getBBox]
  foreach ln {M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $ln] [expr {[$b xMin] - $band}] [$b yMin] [$b xMin] [$b yMax]
  }
}
set handle [open $::env(EDGE_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set n 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr n }
}
puts "destroyed $n wires"
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
detailed_route -output_drc $::env(EDGE_OUT)/drc.rpt -droute_end_iter 8 -verbose 1
write_db $::env(EDGE_OUT)/routed.odb
