# andradite_tmu: engine column, context table and reorder buffer
source [file join [file dirname [info script]] setup.tcl]

lassign [fp_core_box] core_xmin core_ymin core_xmax core_ymax
set column [dict get $::flow_settings column]
set channel [dict get $column channel]

# Engines, u_engine0 at the south, all R0
set column_x [expr {$core_xmin + [dict get $column west_strip]}]
set column_y [expr {$core_ymin + [dict get $column south_strip]}]
lassign [fp_master_size [fp_find_instance u_engine0]] engine_width engine_height

# Column edge on the routing tracks
# The engines' obstruction starts at their west edge, and on the fourth route
# that edge lay 27 nm east of an M3 track: a V2 there ended its M2 enclosure
# 13 nm from the obstruction (13 of the router's last 21 markers), and V6s on
# the two M7 tracks within 20 and 84 nm of the edge reached into M6's 72 nm
# wide-metal spacing (7 more). The column moves west to the first position
# with the edge on an M3 track and the last M7 track at least 35 nm west of
# it, so that only one M7 track is too close for a V6. The engines are hard
# blocks, so the column need not sit on the top's site grid. place_macro
# still moves each engine up onto the M4 tracks of its pins.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set m3_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_pitch
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_pitch
set edge [expr {int(floor($column_x * $units))}]
set edge [expr {$edge - (($edge - $m3_origin) % $m3_pitch)}]
while {(($edge - $m7_origin) % $m7_pitch) < 35 * $units / 1000} {
  incr edge -$m3_pitch
}
set column_x [expr {double($edge) / $units}]
puts [format "floorplan: engine column at x = %.3f um, %d nm past an M7 track" \
  $column_x [expr {(($edge - $m7_origin) % $m7_pitch) * 1000 / $units}]]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {floor(($column_y + $k * ($engine_height + $channel)) / 0.270) * 0.270}]
  place_macro -macro_name u_engine$k -location [list $column_x $y] -orientation R0
  [fp_find_instance u_engine$k] setPlacementStatus FIRM
}
set column_top [expr {$column_y + 4 * $engine_height + 3 * $channel}]

# Context table
# The two banks stand side by side at the west edge, the west one mirrored so
# that both pin edges face the logic column between them, where the input
# register and the table read sit. They are centred on the column.
set banks [fp_instances_of fakeram7_2048x39]
lassign [fp_master_size [lindex $banks 0]] bank_width bank_height
set pin_room 8.0
set logic_column 12.0
set bank_y [expr {($column_y + $column_top - $bank_height) / 2}]
set west_x [expr {$core_xmin + $pin_room}]
fp_place_fixed [lindex $banks 0] $west_x $bank_y MY
fp_place_fixed [lindex $banks 1] [expr {$west_x + $bank_width + $logic_column}] $bank_y R0

# Reorder buffer
# The two halves of the 128-bit entry stand side by side in the east strip,
# the west one mirrored so that both pin edges face the logic column between
# them. They sit level with u_engine1, clear of the bus fences at the channel
# mouths, and the completion register takes the room towards the east edge.
set halves [fp_instances_of fakeregfile_128x64]
lassign [fp_master_size [lindex $halves 0]] half_width half_height
set read_column 8.0
set east_room 6.0
set half_x [expr {$core_xmax - $east_room - 2 * $half_width - $read_column}]
set engine1_top [expr {$column_y + 2 * $engine_height + $channel}]
set half_y [expr {$engine1_top - 8.0 - $half_height}]
fp_place_fixed [lindex $halves 0] $half_x $half_y MY
fp_place_fixed [lindex $halves 1] [expr {$half_x + $half_width + $read_column}] $half_y R0

# Fence edges on the placement grid, so that the legalizer sees whole rows
# and sites inside every fence
proc grid_x {x} { return [expr {round(($x - 1.08) / 0.054) * 0.054 + 1.08}] }
proc grid_y {y} { return [expr {round(($y - 1.08) / 0.27) * 0.27 + 1.08}] }

# Payload bus
# Stage A flops are fenced at each corridor's west mouth and stage B at its
# east mouth, so the corridor holds only the one register-to-register hop.
# Each fence starts at the engines' 2 um halo and keeps clear of the halo on
# the engine side of the south strip and the north margin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mouth [dict get $::flow_settings bus mouth]
set halo [dict get $::flow_settings macro_halo]
foreach corridor [bus_corridors] {
  lassign $corridor corridor_name low high y0 y1
  switch $corridor_name {
    south { set y1 [expr {$y1 - $halo}] }
    north { set y0 [expr {$y0 + $halo}] }
  }
  foreach {stage x0 x1} [list \
      stage_a [expr {$column_x - $halo - $mouth}] [expr {$column_x - $halo}] \
      bus_out [expr {$column_x + $engine_width + $halo}] [expr {$column_x + $engine_width + $halo + $mouth}]] {
    set name bus_${stage}_$corridor_name
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round([grid_x $x0] * $units)}] [expr {round([grid_y $y0] * $units)}] \
      [expr {round([grid_x $x1] * $units)}] [expr {round([grid_y $y1] * $units)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp {^u_bus\.(stage_a|bus_out)\\?\[(\d+)\\?\]} [$inst getName] -> which bit] &&
          $which eq $stage && $bit >= $low && $bit <= $high} {
        $group addInst $inst
        incr members
      }
    }
    if {$members != $high - $low + 1} {
      error "macros: $name holds $members flops, expected [expr {$high - $low + 1}]"
    }
  }
}

# Stagger lines and clock multiplexers
# Each engine's delay line and its two multiplexers sit just west of that
# engine's clock pin, so the delayed clock enters the engine without a detour.
set clock_pin [lindex [[[fp_find_instance u_engine0] getMaster] findMTerm clk] 0]
set clock_y [expr {double([[lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0] yMin]) / $units}]
for {set k 0} {$k < 4} {incr k} {
  set engine [fp_find_instance u_engine$k]
  set pin_y [expr {double([[$engine getBBox] yMin]) / $units + $clock_y}]
  fp_fence stagger_$k [grid_x [expr {$column_x - 8.0}]] [grid_y [expr {$pin_y - 4.0}]] \
    [grid_x [expr {$column_x - 1.0}]] [grid_y [expr {$pin_y + 4.0}]] \
    [list "u_stagger.g_line\\\[$k\\\].*" "u_stagger.g_engine\\\[$k\\\].*"]
}

# The fences keep other cells out, so the placer cannot fill them before
# their own members are legalized.
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}
