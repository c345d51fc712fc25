# andradite_tmu: levelling of the top's clock groups against each other and
# against the engines, shared by post_cts.tcl and pre_route.tcl

# Register clock pins below one driver, through buffers and clock gates
proc clock_tree_sinks {inst} {
  set sinks {}
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      # dummy loads of the tree builder drive nothing
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master]} {
          lappend next [[$load findITerm GCLK] getNet]
        } elseif {[[$load getMaster] isSequential]} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Group drivers with their register clock pins, and the engines' clock
# multiplexers: name -> {instance sinks}
proc clock_levelled {} {
  set entries [dict create]
  set engines 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_group_* $name] && ![string match *_pad_* $name]} {
      dict set entries $name [list $inst [clock_tree_sinks $inst]]
    } elseif {[regexp {^u_stagger\.g_engine\\?\[(\d+)\\?\]\.u_mode_mux\.u_mux$} $name -> engine]} {
      dict set entries engine$engine [list $inst {}]
      incr engines
    }
  }
  if {[dict size $entries] == $engines || $engines != 4} {
    error "clock: [expr {[dict size $entries] - $engines}] group drivers and $engines engine multiplexers found"
  }
  return $entries
}

# Median arrival of each group's registers at the slow corner, and each
# engine's pin arrival plus the engine's own latency
proc clock_arrivals {entries} {
  set latency [dict get $::flow_settings engine_clock_latency]
  set arrivals [dict create]
  dict for {name entry} $entries {
    if {[regexp {^engine(\d)$} $name -> engine]} {
      set pin_arrival [get_property [get_pins u_engine$engine/clk] arrival_max_rise]
      dict set arrivals $name [expr {$pin_arrival + $latency}]
      continue
    }
    set values {}
    foreach iterm [lindex $entry 1] {
      set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} { error "clock: no arrival below $name" }
    set values [lsort -real $values]
    dict set arrivals $name [lindex $values [expr {[llength $values] / 2}]]
  }
  return $arrivals
}

# One buffer ahead of a group driver, or behind an engine's multiplexer.
# The buffer is made in the database, since insert_buffer stops in the
# legalizer (SIGFPE in pointOffMacro) in the global routing stage. The
# placer legalizes it later.
proc clock_pad {entry tag {name ""}} {
  set block [ord::get_db_block]
  set inst [lindex $entry 0]
  set input [$inst findITerm A]
  if {$input ne "NULL"} {
    if {$name eq ""} { set name [$inst getName]_pad_$tag }
    set upstream [$input getNet]
    set pin $input
  } else {
    regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine
    set name engine_clock_buffer_${engine}_$tag
    set upstream [odb::dbNet_create $block ${name}_in]
    set pin [$inst findITerm Y]
    set downstream [$pin getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  if {$input ne "NULL"} {
    set downstream [odb::dbNet_create $block ${name}_out]
  }
  $upstream setSigType CLOCK
  $downstream setSigType CLOCK
  $pin disconnect
  $pin connect [expr {$input ne "NULL" ? $downstream : $upstream}]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $downstream
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Capture levelling
# In capture the top's registers take scan_clk through the shift clock's own
# tree and the top's multiplexer, and an engine takes it through its stagger
# group's direct gate and OR. On the fourth route that left the engines up
# to 100 ps ahead of the top in capture, and hold from u_engine2 into
# u_migrate failed by that much. The direct gate is open only in capture,
# so buffers ahead of the OR's direct input level the engines against the
# top's groups in capture alone.

# Top group drivers and the engines' OR cells, keyed as clock_levelled
proc clock_capture_levelled {} {
  set entries [dict create]
  dict for {name entry} [clock_levelled] {
    if {![string match engine* $name]} { dict set entries $name $entry }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_stagger\.g_engine\\?\[(\d+)\\?\]\.u_clock_or$} [$inst getName] -> engine]} {
      dict set entries engine$engine [list $inst {}]
    }
  }
  return $entries
}

# Arrivals as clock_arrivals, with test_mode at 1 and the delayed gates cut,
# so that every engine reads its direct branch. scan_en stays free as in the
# flow's constraints: held at 0 it would hold the direct gates' enables at 1,
# and OpenSTA then passes no rising edge through them.
proc clock_capture_arrivals {entries} {
  set delayed [get_cells {u_stagger.g_engine*.u_delayed_gate.u_icg}]
  if {[llength $delayed] != 4} { error "clock: [llength $delayed] delayed gates found" }
  set_case_analysis 1 [get_ports test_mode]
  set_disable_timing $delayed
  set arrivals [clock_arrivals $entries]
  unset_disable_timing $delayed
  set_case_analysis 0 [get_ports test_mode]
  dict for {name arrival} $arrivals {
    if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
      error "clock: no capture arrival for $name ($arrival)"
    }
  }
  return $arrivals
}

# Pads each engine's direct branch up to the latest top group, in capture.
# Arrivals may be read before the functional pads of the same step, which
# then come in as pad counts by entry name.
proc clock_capture_level {tag {arrivals ""} {later {}}} {
  set entries [clock_capture_levelled]
  if {$arrivals eq ""} { set arrivals [clock_capture_arrivals $entries] }
  set pad_delay [dict get $::flow_settings clock_pad_delay]
  dict for {name count} $later {
    if {[dict exists $arrivals $name]} {
      dict set arrivals $name [expr {[dict get $arrivals $name] + $count * $pad_delay}]
    }
  }
  set target 0.0
  dict for {name arrival} $arrivals {
    if {![string match engine* $name]} { set target [expr {max($target, $arrival)}] }
  }
  set inserted 0
  dict for {name arrival} $arrivals {
    if {![string match engine* $name]} continue
    set count [expr {max(0, int(round(($target - $arrival) / $pad_delay)))}]
    puts [format "clock: capture, %s at %.1f ps against %.1f ps at SS, %d pads" $name $arrival $target $count]
    for {set k 0} {$k < $count} {incr k} {
      clock_pad [dict get $entries $name] ${tag}_$k capture_pad_${name}_${tag}_$k
      incr inserted
    }
  }
  return $inserted
}
