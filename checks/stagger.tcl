# Stagger offsets in shift: latest clock arrival in one group to the earliest in the next
source [file join [file dirname [info script]] corner.tcl]

set corner [check_env STAGGER_CORNER]

# Liberty, clock gates mended
read_mended_corner_libs $corner [check_env STAGGER_LIBS none]

read_design [check_env STAGGER_DESIGN] [check_env STAGGER_TOP andradite_tmu]
read_sdc [check_env STAGGER_SDC]

# One shift clock
# The groups' generated clocks start their paths at the multiplexers, so the
# delay line that two adjacent groups share would get no common path credit.
# We delete them and time scan_clk through the clock gates and multiplexers,
# which gives the same arrivals. The shift SDC has disabled the direct gates'
# clock arcs, so an engine group sees only its delayed clock.
foreach clock [get_clocks -quiet [check_env STAGGER_CLOCKS scan_clk*]] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# Parasitics: signoff's SPEF where given (FILE or FILE@INSTANCE), else placement estimates
set spef [check_env STAGGER_SPEF none]
if {$spef ne "none"} {
  foreach entry $spef {
    lassign [split $entry @] file instance
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
} elseif {[llength [info commands estimate_parasitics]] && [string match *.odb [lindex $::env(STAGGER_DESIGN) 0]]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  puts "note: no parasitics, wires ideal"
}
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_tns
sta::redirect_string_end

proc clock_path {pin min_max} {
  return [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
}

proc arrival_ps {pin min_max} {
  set path [clock_path $pin $min_max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

# The late and early clock paths of two registers share the cascade up to a
# common pin, whose own early-late spread cannot separate the two edges. We
# give that spread back, as common path pessimism removal does.
proc common_credit_ps {late_pin early_pin} {
  set late_pins [lreverse [[clock_path $late_pin max] pins]]
  set early_pins [lreverse [[clock_path $early_pin min] pins]]
  set common ""
  foreach a $late_pins b $early_pins {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} { return 0.0 }
  return [expr {[arrival_ps $common max] - [arrival_ps $common min]}]
}

# Groups by name: the top, then u_engine0 to u_engine3. Only registers on a
# rising edge count, so the heads of the engine chains, which take scan_in on
# a falling edge, are left out. The clock gates in u_stagger are no shift
# registers either.
set clocks [get_clocks [check_env STAGGER_CLOCKS scan_clk*]]
if {[llength $clocks] == 0} { check_fail "no shift clock in the SDC" }
set insertion [check_env STAGGER_ENGINE_INSERTION none]
set earliest {}
set latest {}
set earliest_pin {}
set latest_pin {}
set counts {}
set unclocked {}

# A register that no clock reaches would otherwise drop out of its group
set clocked {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name] && ![string match u_stagger* $name]} {
    lappend unclocked $name
  }
}

foreach pin [all_registers -rise_clock $clocks -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_stagger* $name]} continue
  set group top
  set offset_min 0.0
  set offset_max 0.0
  if {[regexp {^u_engine(\d+)/(.*)$} $name -> engine rest]} {
    set group engine$engine
    # An engine read as an abstract shows its clock pin only.
    if {![string match */* $rest]} {
      if {$insertion eq "none"} { check_fail "$name is an abstract pin and STAGGER_ENGINE_INSERTION is not set" }
      lassign $insertion offset_min offset_max
    }
  }
  set late [arrival_ps $pin max]
  set early [arrival_ps $pin min]
  if {$late eq "" || $early eq ""} {
    lappend unclocked $name
    continue
  }
  set late [expr {$late + $offset_max}]
  set early [expr {$early + $offset_min}]
  dict incr counts $group
  if {![dict exists $latest $group] || $late > [dict get $latest $group]} {
    dict set latest $group $late
    dict set latest_pin $group $pin
  }
  if {![dict exists $earliest $group] || $early < [dict get $earliest $group]} {
    dict set earliest $group $early
    dict set earliest_pin $group $pin
  }
}
if {[llength $unclocked] > 0} {
  foreach name [lrange [lsort $unclocked] 0 9] {
    puts "no shift edge: $name"
  }
  check_fail "[llength $unclocked] register clock pins have no shift clock arrival"
}

# The engine alone: its insertion range, for the top read with abstracts
if {[check_env STAGGER_MODE top] eq "engine"} {
  if {[dict size $counts] != 1} { check_fail "expected one group in the engine, found [dict keys $counts]" }
  set group [dict keys $counts]
  puts [format "insertion %.1f %.1f" [dict get $earliest $group] [dict get $latest $group]]
  exit 0
}

set groups {top engine0 engine1 engine2 engine3}
puts [format "%-8s %9s %12s %12s" group registers "earliest ps" "latest ps"]
foreach group $groups {
  if {![dict exists $counts $group]} { check_fail "no shift registers found in group $group" }
  puts [format "%-8s %9d %12.1f %12.1f" $group [dict get $counts $group] [dict get $earliest $group] [dict get $latest $group]]
  puts "  earliest [get_full_name [dict get $earliest_pin $group]]"
  puts "  latest   [get_full_name [dict get $latest_pin $group]]"
}
set limit [check_env STAGGER_MIN_PS 200]
set failed 0
puts [format "\n%-18s %10s %10s %10s" step "raw ps" "common ps" "offset ps"]
foreach from [lrange $groups 0 end-1] to [lrange $groups 1 end] {
  set raw [expr {[dict get $earliest $to] - [dict get $latest $from]}]
  set credit [common_credit_ps [dict get $latest_pin $from] [dict get $earliest_pin $to]]
  set offset [expr {$raw + $credit}]
  set verdict ""
  if {$corner eq "fast" && $offset < $limit} {
    set verdict "  under $limit"
    set failed 1
  }
  puts [format "%-18s %10.1f %10.1f %10.1f%s" "$from to $to" $raw $credit $offset $verdict]
}
if {$corner ne "fast"} {
  puts "reported only: the $limit ps offset is judged at the fast corner"
} elseif {$failed} {
  check_fail "a stagger step under $limit ps at the fast corner"
} else {
  puts "PASS: every stagger step at least $limit ps at the fast corner"
}
