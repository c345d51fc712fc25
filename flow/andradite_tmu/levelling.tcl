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
proc clock_pad {entry tag} {
  set block [ord::get_db_block]
  set inst [lindex $entry 0]
  set input [$inst findITerm A]
  if {$input ne "NULL"} {
    set name [$inst getName]_pad_$tag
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
