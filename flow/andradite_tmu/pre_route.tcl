# andradite_tmu: before global routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] levelling.tcl]

# Far sinks
# The tree builder can hang a register on a leaf buffer far away: on the
# second route u_reorder.last[0] sat 129 um from its leaf and read 106 ps of
# clock slew at TT. A register more than 40 um from its leaf moves to the
# nearest leaf buffer of the same tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    lassign [$inst getLocation] x y
    dict lappend leaves $tree [list $inst $x $y]
  }
}
set moved 0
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
      if {$best eq $leaf} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clock: %s moves from %s (%.0f um) to %s (%.0f um)" [$sink getName] \
        [$leaf getName] $distance [$best getName] $best_distance]
      incr moved
    }
  }
}
puts "clock: $moved registers moved to a nearer leaf buffer"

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
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set pad_delay [dict get $::flow_settings clock_pad_delay]
set inserted 0
dict for {name arrival} $arrivals {
  set count [expr {int(round(($target - $arrival) / $pad_delay))}]
  puts [format "clock: %s at %.1f ps against %.1f ps at SS on routed estimates, %d pads" $name $arrival $target $count]
  for {set k 0} {$k < $count} {incr k} {
    clock_pad [dict get $entries $name] route$k
    incr inserted
  }
}
puts "clock: $inserted levelling buffers before global routing"
detailed_placement
global_connect

# The routed estimates are stale after the edits, and the repair that follows
# global routing stops on them (EST-0104) unless they are set back.
estimate_parasitics -placement
