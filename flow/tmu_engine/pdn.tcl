# tmu_engine: power grid, M1 to M6 with the supply pins on M6
source [file join $::env(FLOW_ROOT) flow tmu_engine setup.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the block's pins, so the top can drop via stacks on them
# anywhere along the engine.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Record column
# The rows of the logic column between the record SRAMs end in the macros'
# halos, so the regular M5 straps reach them from the west end only, and the
# SRAM clock buffers there dropped 6.5 mV. One more pair of M5 straps runs
# down the middle of the column.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set column_west 0
set column_east Inf
foreach inst [fp_instances_of fakeram_32x46] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set column_west [expr {max($column_west, double([$box xMax]) / $units)}]
  } else {
    set column_east [expr {min($column_east, double([$box xMin]) / $units)}]
  }
}
lassign [fp_core_box] core_xmin
set column_offset [format %.3f [expr {($column_west + $column_east) / 2 - $core_xmin - 0.096}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $column_offset \
  -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM records
# Their supply rails are on M4, under three pairs of M5 straps of their own,
# one pair over the middle of the rails. A single core strap over each macro
# dropped 8 mV at peak power.
define_pdn_grid -name records -voltage_domains CORE -macro -cells fakeram_32x46 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid records -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.85
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}
