# Routed top: the engines onto their edge abstract, for the final checks
# The wires stay as they were routed against the solid abstract. The edge
# abstract is the same engine with its own shapes along the edges, so the
# router's checker measures spacing at the pins to the engine's metal.
read_db $::env(FLOW_ODB)
read_lef -library $::env(FLOW_EDGE_LEF)
set db [ord::get_db]
set block [ord::get_db_block]
set edge_lib [$db findLib [file rootname [file tail $::env(FLOW_EDGE_LEF)]]]
if {$edge_lib eq "NULL"} { error "final_abstract: $::env(FLOW_EDGE_LEF) was not read" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set edge_master [$edge_lib findMaster [$master getName]]
  if {$edge_master eq "NULL"} continue
  if {![$inst swapMaster $edge_master]} { error "final_abstract: [$inst getName] cannot take the edge abstract" }
  puts "final_abstract: [$inst getName] on [[$edge_master getLib] getName]"
  incr swapped
}
if {$swapped == 0} { error "final_abstract: no instance of [$edge_lib getName]'s macro" }
write_db $::env(FLOW_ODB)
