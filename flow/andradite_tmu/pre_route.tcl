# andradite_tmu: before global routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] levelling.tcl]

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
