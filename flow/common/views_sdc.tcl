# Stand-alone SDC of one level, mode and corner for the hand-off views
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root checks corner.tcl]
set level [check_env FLOW_LEVEL]
set mode [check_env FLOW_MODE]
set corner [check_env FLOW_CORNER]
set step [check_env FLOW_SDC_STEP]
set tag [dict get {slow SS typical TT fast FF} $corner]
source [file join $root flow $level setup.tcl]

# Clock gates are read without their open-gate condition, as signoff reads
# them, so that the reference pins below are the ones signoff picks.
set ::mended_gate_arcs 0
flow_read_design [check_env FLOW_ODB] $corner read_gate_mended_liberty
if {$::mended_gate_arcs == 0} { check_fail "no clock gate arc found to mend in the Liberty" }
read_spef [check_env FLOW_SPEF]

# The project's SDC and the written one are in ps and fF, the units of the
# kit's Liberty, and write_sdc writes in the session's units.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  check_fail "the session's units are not ps and fF"
}

set views [check_env FLOW_VIEWS]
set standalone [file join $views ${level}_${mode}_$tag.sdc]
set record [check_env FLOW_SDC_RECORD]

# Sourced SDC on the built tree, propagated as signoff times it
if {$step eq "write"} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source [file join constraints $level $mode.sdc]
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
} elseif {$step eq "check"} {
  if {![file exists $standalone]} { check_fail "$standalone not found" }
  read_sdc $standalone
} else {
  check_fail "FLOW_SDC_STEP is $step, not write or check"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slacks in ps, of the whole level and at each port
proc ps {slack} {
  if {abs($slack) > 1e-6} { return none }
  return [format %.3f [sta::time_sta_ui $slack]]
}

# The port's own slack, in the session's units (ps), covers every path
# through it and takes a fraction of the time that a path search per port does.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {abs($slack) > 1e9} { return none }
  return [format %.3f $slack]
}

set figures [dict create setup [ps [sta::worst_slack_cmd max]] hold [ps [sta::worst_slack_cmd min]]]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach side {max min} {
    dict set figures [list [get_full_name $port] $side] [port_slack $port $side]
  }
}

# Arrival of a clock's rising edge at a pin in ps from the edge, late for
# -max and early for -min
proc clock_arrival {pin clock_name side} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} { check_fail "clock $clock_name not found" }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
    if {$name ne $clock_name} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend found [expr {[$path arrival] - [$clock time $edge]}]
  }
  $paths finish
  if {[llength $found] != 1} {
    check_fail "[get_full_name $pin] has [llength $found] $side arrivals of $clock_name, not one"
  }
  return [sta::time_sta_ui [lindex $found 0]]
}

# Clock latency from the clock's own source to a reference pin. OpenSTA adds
# a generated clock's insertion delay (its arrival where it is created) to
# a plain port delay by itself, so only the rest counts here.
proc reference_latency {pin_name clock_name side} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} { check_fail "reference pin $pin_name not found" }
  set latency [clock_arrival $pin $clock_name $side]
  set clock [get_clocks $clock_name]
  if {[get_property $clock is_generated]} {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { check_fail "generated clock $clock_name has [llength $sources] sources, not one" }
    set latency [expr {$latency - [clock_arrival [lindex $sources 0] $clock_name $side]}]
  }
  return $latency
}

# How the paths to an output end for one side: "path delay" where every one
# ends on a set_max_delay or set_min_delay, "check" where none does
proc output_ends {port side} {
  set kinds {}
  foreach end [find_timing_paths -path_delay $side -to $port -group_path_count 100 -endpoint_path_count 1] {
    set kind [expr {[$end is_path_delay] ? "path delay" : "check"}]
    if {$kind ni $kinds} { lappend kinds $kind }
  }
  if {[llength $kinds] > 1} {
    check_fail "[get_full_name $port] ends both on a path delay and on a check ($side), so its delay has no plain form"
  }
  return [lindex [concat $kinds check] 0]
}

# A port delay against a reference pin, written as a plain number against the
# clock. The outside register is clocked at the reference pin's latency, so an
# input delay grows by that latency and an output delay shrinks by it. Where
# every path to an output ends on a set_max_delay, OpenSTA takes the output
# delay without the latency, so the number stays as it is.
proc plain_delay {line} {
  set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^{}]+)\}\] (.*)-reference_pin \[get_pins \{([^{}]+)\}\] \[get_ports \{([^{}]+)\}\]$}
  if {![regexp $pattern $line -> command direction value clock flags reference port_name]} {
    check_fail "cannot read the reference pin in: $line"
  }
  set port [get_ports $port_name]
  set sides {}
  foreach side {min max} {
    if {[regsub -- "-$side " $flags "" flags]} { lappend sides $side }
  }
  if {[llength $sides] == 0} { set sides {min max} }
  foreach flag $flags {
    if {$flag ni {-add_delay -rise -fall}} { check_fail "$flag with a reference pin is not converted: $line" }
  }

  set lines {}
  foreach side $sides {
    set latency [reference_latency $reference $clock $side]
    if {$direction eq "input"} {
      set delay [expr {$value + $latency}]
    } elseif {[output_ends $port $side] eq "check"} {
      set delay [expr {$value - $latency}]
    } elseif {$side eq "max"} {
      set delay $value
      incr ::kept
    } else {
      check_fail "$port_name ends on a set_min_delay, which this script does not convert"
    }
    lappend lines [format "%s %.6f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" \
      $command $delay $clock $side $flags $port_name]
    incr ::converted
  }
  return [join $lines \n]
}

# Written SDC with the reference pins replaced
if {$step eq "write"} {
  # The session's own SDC, with its reference pins, stays beside the record.
  set written [file join [file dirname $record] ${level}_${mode}_${tag}_sourced.sdc]
  file mkdir [file dirname $written] $views
  write_sdc -no_timestamp -digits 6 $written
  set handle [open $written]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle

  set ::converted 0
  set ::kept 0
  set text "# $level, $mode mode at $tag, as signoff times it on the routed layout (ps, fF)\n"
  append text "set_units -time ps -capacitance fF\n"
  foreach line $lines {
    if {[string match *-reference_pin* $line]} {
      append text [plain_delay $line] \n
    } else {
      append text $line \n
    }
  }
  if {[regexp -line {^\s*source\s} $text] || [string match *-reference_pin* $text]} {
    check_fail "the written SDC still depends on the session"
  }
  set handle [open $standalone w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote $standalone: $::converted port delays made plain, $::kept of them under a set_max_delay"

  set handle [open $record w]
  dict for {name value} $figures { puts $handle [list $name $value] }
  close $handle
  puts [format "%s at %s: setup %s ps, hold %s ps" $mode $tag [dict get $figures setup] [dict get $figures hold]]
  exit 0
}

# Stand-alone against sourced, on the same layout, parasitics and Liberty
if {![file exists $record]} { check_fail "$record not found" }
set handle [open $record]
set sourced [dict create]
foreach line [split [string trim [read $handle]] \n] { dict set sourced {*}$line }
close $handle
if {[dict size $sourced] != [dict size $figures]} {
  check_fail "$record has [dict size $sourced] figures, this session [dict size $figures]"
}

proc same {before after} {
  expr {$before eq $after || ($before ne "none" && $after ne "none" && abs($before - $after) <= 1.0)}
}

set failed 0
puts [format "%-14s %10s %12s" "$mode $tag" sourced stand-alone]
foreach name {setup hold} {
  set before [dict get $sourced $name]
  set after [dict get $figures $name]
  puts [format "%-14s %10s %12s ps" $name $before $after]
  if {![same $before $after]} { set failed 1 }
}
set ports 0
set differ 0
dict for {name after} $figures {
  if {$name in {setup hold}} continue
  if {![dict exists $sourced $name]} { check_fail "$record has no figure for [join $name]" }
  set before [dict get $sourced $name]
  incr ports
  if {![same $before $after]} {
    if {[incr differ] <= 10} { puts "  [join $name]: sourced $before ps, stand-alone $after ps" }
  }
}
puts "port paths: $ports worst slacks compared, $differ differ by more than 1 ps"
if {$failed || $differ} { check_fail "$standalone does not time as the sourced SDC" }
puts "PASS: $mode at $tag, stand-alone slacks within 1 ps of the sourced ones"
