# andradite_tmu: clock tree settings
source [file join [file dirname [info script]] setup.tcl]

# Clock nets are estimated on M5, where the tree is routed, rather than at the
# platform's average layer, which has nearly three times the resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree build
# The tree builder would put the four SRAMs on a macro tree of their own,
# clocked well before the registers that they talk to. Their clock pins are
# taken off the net here and hung on the nearest leaf of the register tree
# after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock multiplexers
# The stagger's mode multiplexers are single AO22 cells, and the x1 drive
# took 150 to 170 ps and 250 ps of slew into the engines' clock pins and the
# root of the top's tree. They take the x2 cell. The engines' pins also get a
# buffer behind their multiplexer once the tree is built (post_cts.tcl): one
# placed now would make the tree builder skip the net.
set clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match {u_stagger.*u_mode_mux.u_mux} $name] && $name ne "u_stagger.u_top_mux.u_mux"} continue
  $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
  lappend clock_muxes $name
}
puts "clock: [llength $clock_muxes] clock multiplexers resized"

# Regions of the top's tree
# The engine column splits the top's registers into a west strip, an east
# strip and the channels. One tree over all of them put its upper branches
# over the column, where the routed wires had to detour through the channels,
# and the first route spread the registers over 290 ps at the fast corner.
# Each region now gets trees of its own, one for its free registers and one
# for its clock gates, each from a driver placed in the region. A buffered
# trunk reaches the west drivers directly and the east ones along the south
# strip. The groups and the engines are levelled after the tree is built
# (post_cts.tcl).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_cell BUFx12f_ASAP7_75t_L
set trunk_step 70.0
set min_group 16

set ::engine_boxes {}
foreach k {0 1 2 3} {
  set box [[fp_find_instance u_engine$k] getBBox]
  lappend ::engine_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $units}
  }]
}
lassign [lindex $::engine_boxes 0] ::column_west ::south_edge ::column_east
set ::column_middle [expr {($::column_west + $::column_east) / 2.0}]

proc clock_region {x y} {
  if {$x < $::column_west} { return west }
  if {$x >= $::column_east} { return east }
  set side [expr {$x < $::column_middle ? "west" : "east"}]
  for {set k 0} {$k < 3} {incr k} {
    if {$y >= [lindex $::engine_boxes $k 3] && $y < [lindex $::engine_boxes [expr {$k + 1}] 1]} {
      return channel${k}_$side
    }
  }
  return [expr {$x < $::column_middle ? "west" : "east"}]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer appends a number to the names that it is given, so the new
# buffer is found by its input and renamed. The tree builder skips a net that
# a buffer inserted for timing drives (CTS-0105), so these count as netlist
# cells.
proc clock_buffer {net loads name location} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $::clock_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name $name
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ${name}* [[$iterm getInst] getName]]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq ""} { error "clock: buffer $name not found on [$net getName]" }
  $found rename $name
  $found setSourceType NETLIST
  return $found
}

# Root multiplexer beside the clock pins
# clk and scan_clk enter on the south edge, and the trunk runs from the top's
# multiplexer along the south strip. Placed by wirelength, the multiplexer
# went 242 um north beside engine 3, so clk ran the column's length twice
# and every register arrived about 300 ps later. It is moved onto a south
# strip row above the clk pin; the legalizer after the tree settles it.
set top_mux [$block findInst u_stagger.u_top_mux.u_mux]
lassign [fp_core_box] core_xmin core_ymin
set clock_x [lindex [scan_bterm_location [$block findBTerm clk]] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x0 [expr {round($core_xmin * $units)}]
set mux_x [expr {$core_x0 + (($clock_x - $core_x0) / $site_width) * $site_width}]
set mux_y [expr {round($core_ymin * $units) + 15 * $row_height}]
$top_mux setLocation $mux_x $mux_y
$top_mux setPlacementStatus PLACED
puts [format "clock: root multiplexer at (%.1f, %.1f)" [expr {$mux_x / double($units)}] [expr {$mux_y / double($units)}]]

# Loads of the multiplexer's net, by region and kind
# The AXI reset synchronizers gate the AXI ready and valid outputs, which are
# timed against axi_clk at the divider's gate one clk period after their
# launch. In the register group, behind its levelling buffers, they launched
# 165 ps after that gate and missed by 251 ps at global route. The core
# reset synchronizer launched behind its channel group's 15 levelling pads
# at 631 ps (SS), 114 ps after the engines' registers, and the core reset
# into engine 0 missed setup by 77 ps read flat after routing. Both join the
# gate group, which the levelling reads only through the registers behind
# its gates, and post_cts.tcl hangs them on the group's driver behind pads
# that bring them within the port skew limit of the registers' mean.
set top_net [[$top_mux findITerm Y] getNet]
set groups [dict create]
foreach iterm [$top_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [iterm_location $iterm] x y
  set region [clock_region $x $y]
  set inst_name [[$iterm getInst] getName]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] ||
      [string match u_axi_logic_reset.* $inst_name] || [string match u_axi_port_reset.* $inst_name] ||
      [string match u_core_reset.* $inst_name]} {
    dict lappend groups [lindex [split $region _] end]_gates [list $iterm $x $y]
  } elseif {[string match channel* $region]} {
    dict lappend groups $region [list $iterm $x $y]
  } else {
    dict lappend groups ${region}_regs [list $iterm $x $y]
  }
}

# Small channel groups join the strip on their side.
foreach name [dict keys $groups] {
  set loads [dict get $groups $name]
  if {![string match channel* $name] || [llength $loads] >= $min_group} continue
  dict unset groups $name
  foreach load $loads {
    lassign $load iterm x y
    dict lappend groups [lindex [split $name _] end]_regs $load
  }
}

# Group drivers: strip groups at the centroid of their loads, kept off the
# column, and channel groups at the channel's mouth on their side
set drivers [dict create]
foreach name [lsort [dict keys $groups]] {
  set loads [dict get $groups $name]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  if {[string match *west* $name]} {
    set x [expr {[string match channel* $name] ? $::column_west - 4.0 : min($x, $::column_west - 4.0)}]
  } else {
    set x [expr {[string match channel* $name] ? $::column_east + 4.0 : max($x, $::column_east + 4.0)}]
  }
  set driver [clock_buffer $top_net [lmap load $loads {clock_pin [lindex $load 0]}] clock_group_$name [list $x $y]]
  [[$driver findITerm Y] getNet] rename clock_$name
  dict set drivers $name [list $driver $x $y]
  puts [format "clock: group %s, %d loads, driver at (%.1f, %.1f)" $name [llength $loads] $x $y]
}

# Trunk
# A hub on each side drives its groups. Repeaters stand every 70 um along
# the trunk's path, counted back from the hub: straight into the west strip,
# and through the south strip to the east.
proc trunk_points {path step} {
  set lengths {}
  set total 0.0
  for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
    lassign [lrange $path $k [expr {$k + 3}]] x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set points {}
  for {set distance [expr {$total - $step}]} {$distance > 0.5 * $step} {set distance [expr {$distance - $step}]} {
    set left $distance
    for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
      lassign [lrange $path $k [expr {$k + 3}]] x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $length} {
        set fraction [expr {$length > 0 ? $left / $length : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set left [expr {$left - $length}]
    }
  }
  return $points
}

lassign [iterm_location [$top_mux findITerm Y]] mux_x mux_y
set trunk_buffers 0
foreach side {west east} {
  set loads {}
  set xs {}
  set ys {}
  dict for {name entry} $drivers {
    lassign $entry driver x y
    set on_west [string match *west* $name]
    if {($side eq "west") != $on_west} continue
    lappend loads [clock_pin [$driver findITerm A]]
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} continue
  set hub_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set hub_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set hub [clock_buffer $top_net $loads clock_hub_$side [list $hub_x $hub_y]]
  set next [clock_pin [$hub findITerm A]]
  if {$side eq "west"} {
    set path [list $mux_x $mux_y $hub_x $mux_y $hub_x $hub_y]
  } else {
    set south_y [expr {$::south_edge / 2.0}]
    set path [list $mux_x $mux_y $mux_x $south_y $hub_x $south_y $hub_x $hub_y]
  }
  set k 0
  foreach point [trunk_points $path $trunk_step] {
    set repeater [clock_buffer $top_net [list $next] clock_trunk_${side}_$k $point]
    set next [clock_pin [$repeater findITerm A]]
    incr k
    incr trunk_buffers
  }
  puts [format "clock: %s hub at (%.1f, %.1f), %d repeaters" $side $hub_x $hub_y $k]
}

# The multiplexer is a small cell, so one buffer beside it drives both sides.
set loads {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads [clock_pin $iterm] }
}
clock_buffer $top_net $loads clock_root [list $mux_x $mux_y]

# Nets that get a tree: every net that reaches two or more clock pins of
# registers or clock gates, except the multiplexers' nets and the trunk.
# The stage's repair_clock_inverters clones each clock inverter (the TAP's
# falling-edge flops with asynchronous reset sit behind one) and deletes its
# net before the tree is built, so such a net is left out, and its clock's
# own net carries the tree.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    incr sinks
  }
  if {$sinks >= 2} { lappend tree_nets [$net getName] }
}
puts "clock: [llength $tree_nets] nets get a tree"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
