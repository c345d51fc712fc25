# tmu_engine: pin sides
source [file join [file dirname [info script]] setup.tcl]

# The stagger line and clock mux sit in the top's west strip level with the
# engine's middle, so the clock pin is placed there on M4.
lassign [fp_core_box] core_xmin core_ymin core_xmax core_ymax
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {round(($core_ymin + $core_ymax) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list [expr {double([$die xMin]) / $units}] $middle] \
  -pin_size {0.096 0.024} -force_to_die_boundary

# Every other pin anywhere along its side
foreach {side patterns} [dict get $::flow_settings pin_sides] {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {$name ne "clk" && [scan_name_matches $name $patterns]} { lappend names $name }
  }
  set region [dict get {west left east right north top south bottom} $side]
  set_io_pin_constraint -region $region:* -pin_names $names
}
