# andradite_tmu: M2 band along the engines' pin edges, before detailed routing
# The router otherwise takes the last vertical M3 track before an engine's
# west edge, and the M2 end of each via onto it comes 13 nm from the engine's
# obstruction, which covers the whole of M2 (four spacing violations that
# forty iterations did not remove on the third route). A 0.1 um M2 blockage
# beside the west and east edges keeps those vias one track further out. The
# pins are on M4, so their access is not touched.
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]
set band [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_engine* [$inst getName]]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m2 [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
}
