# andradite_tmu: before global routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] levelling.tcl]

# Far sinks
# The tree builder can hang a register on a leaf buffer far away: on the
# second route u_reorder.last[0] sat 129 um from its leaf and read 106 ps of
# clock slew at TT. A register more than 40 um from its leaf moves to the
# nearest leaf buffer of the same tree. Where the tree has none nearer, as
# for the head flops of group 1 on the fourth route (72 um, 109 ps at TT),
# the registers within 40 um of each other get a copy of the leaf buffer of
# their own, beside them and driven from the leaf's input.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst [$block getInsts] {
  # small trees end on their __f_ buffers
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]
      && ![regexp {^clkbuf_\d+_\d+__f_(.+)$} [$inst getName] -> tree]} continue
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {!$registers} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $tree [list $inst $x $y]
}
set moved 0
set stranded [dict create]
dict for {tree entries} $leaves {
  foreach entry $entries {
    lassign $entry leaf leaf_x leaf_y
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {![[$sink getMaster] isSequential]} continue
      lassign [$sink getLocation] x y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units)}]
      if {$distance <= 40.0} continue
      set best $leaf
      set best_distance $distance
      foreach other $entries {
        lassign $other candidate other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($units)}]
        if {$other_distance < $best_distance} {
          set best $candidate
          set best_distance $other_distance
        }
      }
      if {$best_distance > 40.0} {
        dict lappend stranded [$leaf getName] [list $iterm $x $y]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clock: %s moves from %s (%.0f um) to %s (%.0f um)" [$sink getName] \
        [$leaf getName] $distance [$best getName] $best_distance]
      incr moved
    }
  }
}
puts "clock: $moved registers moved to a nearer leaf buffer"

set added 0
dict for {leaf_name sinks} $stranded {
  set leaf [$block findInst $leaf_name]
  set clusters {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set placed 0
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [lindex [lindex $clusters $k] 0] first first_x first_y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($units) <= 40.0} {
        lset clusters $k [concat [lindex $clusters $k] [list $sink]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $sink] }
  }
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name ${leaf_name}_near_$added
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    puts "clock: $name beside [llength $cluster] registers far from $leaf_name"
    incr added
  }
}
puts "clock: $added leaf buffers added for far registers"

# Levelling on routed estimates
# On the first route of the regional tree, the west strip's groups arrived
# 30 to 40 ps after the east strip's at SS, which the placement estimate of
# the tree stage did not show. The design is routed globally once here, and
# every group and engine that arrives more than half a pad early gets the
# pads that make up the difference.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set entries [clock_levelled]
set arrivals [clock_arrivals $entries]
set capture_arrivals [clock_capture_arrivals [clock_capture_levelled]]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set pad_delay [dict get $::flow_settings clock_pad_delay]
set inserted 0
set counts [dict create]
dict for {name arrival} $arrivals {
  set count [expr {int(round(($target - $arrival) / $pad_delay))}]
  dict set counts $name $count
  puts [format "clock: %s at %.1f ps against %.1f ps at SS on routed estimates, %d pads" $name $arrival $target $count]
  for {set k 0} {$k < $count} {incr k} {
    clock_pad [dict get $entries $name] route$k
    incr inserted
  }
}
puts "clock: $inserted levelling buffers before global routing"

# The same in capture, on the same estimates, counting the pads just added
set capture_pads [clock_capture_level capture_route $capture_arrivals $counts]
puts "clock: $capture_pads capture levelling buffers before global routing"
detailed_placement
global_connect

# The routed estimates are stale after the edits, and the repair that follows
# global routing stops on them (EST-0104) unless they are set back.
estimate_parasitics -placement
