# Slew at every clock network pin of one level, mode and corner, against the SDC's clock-path limit
source [file join [file dirname [info script]] corner.tcl]

set corner [check_env SLEW_CORNER]
read_mended_corner_libs $corner none
read_design [check_env SLEW_NETLISTS] [check_env SLEW_TOP]
set spef [check_env SLEW_SPEF]
if {$spef eq "none"} {
  puts "note: no parasitics, wires ideal"
} else {
  foreach entry $spef {
    lassign [split $entry @] file instance
    if {![file exists $file]} { check_fail "$file not found" }
    if {$instance eq ""} { read_spef $file } else { read_spef -path $instance $file }
  }
}
read_sdc [check_env SLEW_SDC]
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_tns
sta::redirect_string_end

# limits by clock name, from the SDC's set_max_transition -clock_path
set limits [check_env SLEW_LIMITS]

set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set limit ""
  foreach clock $clocks {
    set name [get_name $clock]
    foreach {pattern value} $limits {
      if {[string match $pattern $name] && ($limit eq "" || $value < $limit)} { set limit $value }
    }
  }
  if {$limit eq ""} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} { puts [format "over: %-60s %7.1f ps, limit %s" [get_full_name $pin] $slew $limit] }
  }
}
if {$pins == 0} { check_fail "no clock network pin under a clock-path slew limit" }
puts [format "%d clock network pins, worst slew %.1f ps at %s" $pins $worst $worst_pin]
if {$over > 0} { check_fail "$over clock pins over their slew limit" }
puts "PASS: clock-path slew within the limit"
