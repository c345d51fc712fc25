# andradite_tmu: the ECO's flat look at the top with its engines (OpenSTA)
# The top's sessions time the engines by their views, which read hold into
# the top's registers 4 to 15 ps kinder than the flat netlists with both
# levels' parasitics, and take every engine input's checks with an ideal
# slew at the pin. This session reads the top's netlist as the ECO wrote it,
# the routed engine's netlist once for each instance, and each level's own
# extraction, and lists for the insert step:
#   hold PIN SLACK MODE ENGINE   fast corner: a top register's data pin
#                         whose worst hold path starts in ENGINE and keeps
#                         less than FLOW_FLAT_LIST_LIMIT ps (5 unless set,
#                         the insert step's target: its edits only delay
#                         data and the engines' capture clocks, so no other
#                         pin can fall under it). Paths from ports and from
#                         the top's registers read the same on the views and
#                         are the insert step's and the earlier steps' work.
#   setup PIN SLACK MODE CORNER SLEW   either corner: an engine input whose
#                         worst setup path keeps less than FLOW_FLAT_SETUP_LIMIT
#                         ps (20 unless set), with the slew at its first cell
#                         inside the engine
#   reset ENGINE SLACK    slow corner, func: the worst setup through the
#                         engine's rst_n pin
# FLOW_FLAT_TOP, FLOW_FLAT_ENGINE, FLOW_FLAT_TOP_SPEF, FLOW_FLAT_ENGINE_SPEF,
# FLOW_CORNER, FLOW_MODE, FLOW_FLAT_FILE (appended to).
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root checks corner.tcl]
set corner [check_env FLOW_CORNER]
set mode [check_env FLOW_MODE]
set limit [check_env FLOW_FLAT_LIST_LIMIT 5.0]
read_mended_corner_libs $corner none
read_design [list [check_env FLOW_FLAT_TOP] [check_env FLOW_FLAT_ENGINE]] andradite_tmu
set engines [get_cells -quiet u_engine*]
if {[llength $engines] != 4} { check_fail "expected 4 engine instances, found [llength $engines]" }
foreach file [list [check_env FLOW_FLAT_TOP_SPEF] [check_env FLOW_FLAT_ENGINE_SPEF]] {
  if {![file exists $file]} { check_fail "$file not found" }
}
read_spef [check_env FLOW_FLAT_TOP_SPEF]
foreach engine $engines {
  read_spef -path [get_full_name $engine] [check_env FLOW_FLAT_ENGINE_SPEF]
}
set ::env(FLOW_ROOT) $root
set ::clock_tree_built 1
read_sdc [file join $root constraints andradite_tmu $mode.sdc]
# In shift the top's constraints bound the paths into the engines with -to
# on the engines' input pins, which match nothing in the flat netlist. The
# flat timing check puts the same bound on them through those pins, after
# proving that scan_en deselects every endpoint behind them, and so does
# this session, without the proof.
if {$mode eq "shift"} {
  set crossing {}
  foreach engine $engines {
    foreach pin [get_pins [get_full_name $engine]/*] {
      set port [regsub {^.*/} [get_full_name $pin] ""]
      if {[get_property $pin direction] ne "input" || $port in {clk test_mode} || [string match scan_* $port]} continue
      lappend crossing $pin
    }
  }
  set_max_delay 3000 -ignore_clock_latency -through $crossing
  set_false_path -hold -through $crossing
}
set_propagated_clock [all_clocks]

set handle [open [check_env FLOW_FLAT_FILE] a]

# Setup through every engine input
# Each input's worst setup is read at the cells that it drives inside the
# engine, which only paths through the pin reach.
set setup_limit [check_env FLOW_FLAT_SETUP_LIMIT 20.0]
set inputs_timed 0
set inputs_untimed 0
set short {}
foreach engine $engines {
  foreach pin [get_pins [get_full_name $engine]/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regsub {^.*/} [get_full_name $pin] ""] eq "clk"} continue
    set slack ""
    set slew 0.0
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      set load_slack [get_property $load slack_max]
      if {$load_slack eq "" || $load_slack > 1e20} continue
      if {$slack eq "" || $load_slack < $slack} { set slack $load_slack }
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    if {$slack eq ""} {
      incr inputs_untimed
      continue
    }
    incr inputs_timed
    if {$slack < $setup_limit} { lappend short [list $slack [get_full_name $pin] $slew $pin] }
  }
}
if {$inputs_timed == 0} { check_fail "no engine input with a timed setup path in $mode at $corner" }
set short [lsort -real -index 0 $short]
foreach entry $short {
  lassign $entry slack name slew
  puts $handle [list setup $name [format %.1f $slack] $mode $corner [format %.1f $slew]]
}
puts "eco_flat: $mode at $corner, setup through $inputs_timed engine inputs, $inputs_untimed untimed, [llength $short] under $setup_limit ps"
foreach entry [lrange $short 0 29] {
  lassign $entry slack name slew pin
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  puts [format "eco_flat:   %-36s %7.1f ps, slew %5.1f ps at its first cell, from %s to %s" $name $slack $slew \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$corner eq "fast" && $mode ne "shift"} {
  set listed 0
  set from_top 0
  set left {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp {^(u_engine[0-9]+)/} $start -> engine]} {
      incr from_top
      continue
    }
    # Only a top register's pin can take a cell at the top.
    if {[get_property $endpoint is_port] || [string match u_engine*/* $name]} {
      lappend left [format "%s %.1f" $name $slack]
      continue
    }
    puts $handle [list hold $name $slack $mode $engine]
    incr listed
  }
  puts "eco_flat: $mode at fast, $listed top register pins under $limit ps of hold from the engines, $from_top from ports and top registers"
  puts "eco_flat: [llength $left] pins from the engines not a top register pin (ports, or inside an engine)"
  foreach entry [lrange $left 0 19] {
    puts "eco_flat:   $entry"
  }
} elseif {$corner eq "slow" && $mode eq "func"} {
  foreach engine $engines {
    set pin [get_pins [get_full_name $engine]/rst_n]
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { check_fail "no timed path through [get_full_name $pin]" }
    set slack [get_property $path slack]
    puts $handle [list reset [get_full_name $engine] $slack]
    puts [format "eco_flat: %s reset setup %.1f ps at %s" [get_full_name $engine] $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
