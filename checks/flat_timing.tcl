# Flat timing of the top with its engines, one mode and corner, and the skew across the engine boundary
source [file join [file dirname [info script]] corner.tcl]

set mode [check_env FLAT_MODE]
set corner [check_env FLAT_CORNER]
read_mended_corner_libs $corner none
set netlists [check_env FLAT_NETLISTS]
read_design $netlists [check_env FLAT_TOP andradite_tmu]
foreach file $netlists {
  puts "netlist: $file"
}

# Each level's own parasitics, the engine's once for each instance
set spef [check_env FLAT_SPEF]
if {$spef eq "none"} {
  puts "note: no parasitics, wires ideal"
} else {
  foreach entry $spef {
    lassign [split $entry @] file instance
    if {![file exists $file]} { check_fail "$file not found" }
    if {$instance eq ""} {
      read_spef $file
      puts "parasitics: $file"
    } else {
      read_spef -path $instance $file
      puts "parasitics: $file on $instance"
    }
  }
}
# Port budgets count from the mean clock arrival at the registers on the
# built tree, as in signoff. Without this the constraints take the ports'
# budgets from the ideal clock, a whole tree's latency off.
set ::clock_tree_built 1
read_sdc [check_env FLAT_SDC]

# Crossing endpoints in shift
proc pin_of {instance port} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $port} { return $pin }
  }
  check_fail "[get_full_name $instance] has no pin $port"
}

# Why an endpoint is deselected in shift, or "" if it is not
proc deselected_by {pin} {
  if {[get_property $pin is_port]} { return "" }
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match SDFH* $cell] && $port eq "D"} {
    if {[sta::pin_sim_logic_value [pin_of $instance SE]] eq "1"} { return "scan flop D, SE held at 1" }
    return ""
  }
  if {[string match ICG* $cell] && $port eq "ENA"} {
    if {[sta::pin_sim_logic_value [pin_of $instance SE]] eq "1"} { return "clock gate enable, SE held at 1" }
    return ""
  }
  if {[string match fakeram* $cell] && $port ne "clk"} {
    if {[sta::pin_sim_logic_value [pin_of $instance ce_in]] eq "0"} { return "SRAM input, ce_in held at 0" }
    return ""
  }
  set outputs 0
  foreach other [get_pins -of_objects $instance] {
    if {[get_property $other direction] ne "output"} continue
    if {[sta::pin_sim_logic_value $other] ni {0 1}} { return "" }
    incr outputs
  }
  if {$outputs > 0} { return "gate input whose output is held constant in shift" }
  return ""
}

# {endpoint_name {endpoint pin pin ...}} for the endpoints that the pins reach
proc crossing_endpoints {pins} {
  set endpoints {}
  foreach pin $pins {
    foreach endpoint [get_fanout -from [list $pin] -endpoints_only -flat -trace_arcs timing] {
      set name [get_full_name $endpoint]
      if {![dict exists $endpoints $name]} { dict set endpoints $name [list $endpoint] }
      dict lappend endpoints $name [get_full_name $pin]
    }
  }
  return $endpoints
}

# The endpoints that pass, each failure named and counted
proc prove_deselected {label endpoints} {
  set passed {}
  set kinds {}
  dict for {name entry} $endpoints {
    set starts [lassign $entry pin]
    set reason [deselected_by $pin]
    if {$reason eq ""} {
      incr ::crossing_failures
      if {$::crossing_failures <= 30} {
        puts "crossing endpoint $name, reached from [lrange [lsort $starts] 0 3], is not deselected by scan_en"
      }
    } else {
      lappend passed $pin
      dict incr kinds $reason
    }
  }
  puts "crossings $label: [llength $passed] of [dict size $endpoints] endpoints deselected by scan_en"
  dict for {reason count} $kinds {
    puts [format "crossings   %6d %s" $count $reason]
  }
  return $passed
}

# Shift crossings between the top and the engines
# The top's shift constraints drop the hold check of paths into an engine with
# -to on its input pins, which are hierarchical in the flat netlist and match
# no endpoint. We take every leaf endpoint behind those pins, hold it to the
# same rule as the shift crossing script (scan_en deselects it), and put the
# bound and the hold removal on the paths through the pins to the endpoints
# that pass. The top's -through exceptions on the engine outputs do match, and
# their endpoints are held to the rule here too.
set crossing_failures 0
if {$mode eq "shift"} {
  set engine_inputs {}
  set engine_outputs {}
  foreach engine [get_cells -quiet u_engine*] {
    if {![get_property $engine is_hierarchical]} continue
    foreach pin [get_pins [get_full_name $engine]/*] {
      set name [regsub {^.*/} [get_full_name $pin] ""]
      if {$name in {clk test_mode} || [string match scan_* $name]} continue
      if {[get_property $pin direction] eq "input"} {
        dict lappend engine_inputs [get_full_name $engine] $pin
      } elseif {$name ni {mbist_done mbist_fail}} {
        lappend engine_outputs $pin
      }
    }
  }
  if {[dict size $engine_inputs] == 0} { check_fail "no engine instances (u_engine*) for the shift crossings" }

  # Same bound as the top's shift constraints
  set crossing_bound 3000
  set excepted 0
  dict for {engine inputs} $engine_inputs {
    set found [crossing_endpoints $inputs]
    if {[dict size $found] == 0} { check_fail "no endpoint behind the inputs of $engine" }
    set endpoints [prove_deselected "into $engine" $found]
    if {[llength $endpoints] == 0} continue
    set_max_delay $crossing_bound -ignore_clock_latency -through $inputs -to $endpoints
    set_false_path -hold -through $inputs -to $endpoints
    incr excepted [llength $endpoints]
  }
  puts "crossings bound and hold dropped at $excepted leaf endpoints in [dict size $engine_inputs] engines"

  prove_deselected "out of the engines" [crossing_endpoints $engine_outputs]
  if {$crossing_failures > 0} {
    puts "crossings: $crossing_failures endpoints not deselected by scan_en"
  }
}

# Engine chain heads
# The functional constraints drop the setup check of every path from a head
# flop, which launches on a falling edge for the next rising one. That is safe
# only while every endpoint behind a head is the SI pin of a scan flop whose SE
# the mode holds at 0, and we check that here. Engines with scan_in pins but
# no head flop fail, so that renamed heads are not skipped.
set head_failures 0
if {$mode in {func mbist}} {
  set heads [get_cells -quiet g_scan_head*]
  set engine_scan_inputs 0
  foreach engine [get_cells -quiet u_engine*] {
    incr engine_scan_inputs [llength [get_pins -quiet [get_full_name $engine]/scan_in*]]
  }
  if {[llength $heads] == 0 && $engine_scan_inputs > 0} {
    check_fail "no head flop (g_scan_head*) in front of $engine_scan_inputs engine scan_in pins"
  }

  if {[llength $heads] == 0} {
    puts "note: no head flop and no engine scan_in pin, no head endpoint to check"
  } else {
    set head_outputs {}
    foreach head $heads {
      foreach pin [get_pins -of_objects $head] {
        if {[get_property $pin direction] eq "output"} { lappend head_outputs $pin }
      }
    }
    set found [crossing_endpoints $head_outputs]
    if {[dict size $found] == 0} { check_fail "no endpoint behind the [llength $heads] head flops" }

    dict for {name entry} $found {
      set starts [lassign $entry pin]
      if {[get_property $pin is_port]} {
        set why "a port"
      } else {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        set port [get_property $pin lib_pin_name]
        set why "pin $port of $cell"
        if {[string match SDFH* $cell] && $port eq "SI"} {
          set value [sta::pin_sim_logic_value [pin_of $instance SE]]
          if {$value eq "0"} continue
          append why ", SE at $value"
        }
      }
      incr head_failures
      if {$head_failures <= 30} {
        puts [format "%-8s %-6s heads  %s (%s), reached from %s, is not an SI pin held deselected by scan_en" \
          $mode $corner $name $why [join [lrange [lsort $starts] 0 3] ", "]]
      }
    }
    if {$head_failures > 0} {
      puts [format "%-8s %-6s heads  %d head flops, %d of %d endpoints not an SI pin held deselected by scan_en" \
        $mode $corner [llength $heads] $head_failures [dict size $found]]
    } else {
      puts [format "%-8s %-6s heads  %d head flops, %d endpoints, every one an SI pin held deselected by scan_en" \
        $mode $corner [llength $heads] [dict size $found]]
    }
  }
}

set_propagated_clock [all_clocks]

# Setup and hold over every path of the mode
set failed [expr {$crossing_failures > 0 || $head_failures > 0}]
foreach {check min_max} {setup max hold min} {
  set slack [worst_slack -$min_max]
  if {$slack > 1e20} {
    puts [format "%-8s %-6s %-6s no constrained path" $mode $corner $check]
    set failed 1
    continue
  }
  set verdict [expr {$slack < 0 ? "negative" : "met"}]
  set worst [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-8s %-6s %-6s worst slack %9.1f ps  %-8s at %s" $mode $corner $check $slack $verdict \
    [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0} {
    set failed 1
    report_checks -path_delay $min_max -group_path_count 3 -fields {slew cap} -digits 1
  }
}

# Clock arrivals at a register clock pin
# Only clock arrivals count, never a data arrival at a clock pin, and each is
# read on the edge that clocks the register. Behind a clock gate whose rising
# arc is disabled, a rising-edge flop still sees the clock, but on its falling
# edge only, and is not timed.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock latency_ps}, the latest arrival of each clock's edge less the edge's time
proc clock_latencies {pin} {
  set edge [active_edge $pin]
  if {$edge eq ""} { set edge {rise fall} }
  set found {}
  foreach pin_edge $edge {
    set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

# Register clock pins that no clock reaches
set unclocked {}
set registers_total 0
foreach pin [all_registers -clock_pins] {
  incr registers_total
  if {[dict size [clock_latencies $pin]] == 0} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked] > 0} {
  foreach name [lrange [lsort $unclocked] 0 19] {
    puts "no clock: $name"
  }
  puts [format "%-8s %-6s %d of %d register clock pins without a clock arrival on their active edge" \
    $mode $corner [llength $unclocked] $registers_total]
  set failed 1
} else {
  puts [format "%-8s %-6s every one of %d register clock pins has a clock arrival" $mode $corner $registers_total]
}

# Skew through the hierarchy: core clock latency at the registers on either
# side of every engine port, functional mode only
# Registers of other clocks on these paths (the BIST status synchronizers on
# tck) and clock gate enables are left out.
if {$mode eq "func"} {
  set clock [check_env FLAT_SKEW_CLOCK clk]
  set inputs {}
  set outputs {}
  foreach engine [get_cells -quiet u_engine*] {
    foreach pin [get_pins -quiet [get_full_name $engine]/*] {
      set name [regsub {^.*/} [get_full_name $pin] ""]
      if {$name in {clk rst_n test_mode scan_en} || [string match scan_* $name]} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} { check_fail "no engine ports found" }

  set on_clock {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set on_clock [get_full_name $pin] $pin
  }
  set registers {}
  set left_out {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $on_clock $name]} { dict set registers $name $pin } else { dict set left_out $name 1 }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set found 0
    foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      set name [get_full_name $cell_pin]
      if {[dict exists $on_clock $name]} {
        dict set registers $name $cell_pin
        set found 1
      }
    }
    if {!$found} { dict set left_out [get_full_name $pin] 1 }
  }
  if {[dict size $registers] == 0} { check_fail "no register of $clock on the engine ports" }

  set range {}
  dict for {name pin} $registers {
    set latencies [clock_latencies $pin]
    if {![dict exists $latencies $clock]} { check_fail "no arrival of $clock read at $name" }
    set arrival [dict get $latencies $clock]
    set level [expr {[string match u_engine*/* $name] ? "engines" : "top"}]
    foreach group [list all $level] {
      if {![dict exists $range $group]} {
        dict set range $group [list $arrival $name $arrival $name 0]
      }
      lassign [dict get $range $group] low low_name high high_name count
      if {$arrival < $low} { set low $arrival; set low_name $name }
      if {$arrival > $high} { set high $arrival; set high_name $name }
      dict set range $group [list $low $low_name $high $high_name [incr count]]
    }
  }
  lassign [dict get $range all] low low_name high high_name count
  set skew [expr {$high - $low}]
  set limit [check_env FLAT_SKEW_PS 100]
  puts [format "skew     %-6s %d port registers on %s, arrivals %.1f to %.1f ps, spread %.1f ps (limit %d)" \
    $corner $count $clock $low $high $skew $limit]
  puts "  earliest $low_name"
  puts "  latest   $high_name"
  foreach group {top engines} {
    if {![dict exists $range $group]} continue
    lassign [dict get $range $group] low low_name high high_name count
    puts [format "skew     %-6s %-7s %5d port registers, arrivals %.1f to %.1f ps" $corner $group $count $low $high]
  }
  puts "note: [dict size $left_out] ends of engine port paths left out of the skew (other clocks, clock gate enables, tie cells)"
  if {$skew > $limit} {
    puts "skew over $limit ps"
    set failed 1
  }
}

if {$failed} { check_fail "$mode at $corner" }
puts "PASS: $mode at $corner"
