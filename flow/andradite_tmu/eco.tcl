# andradite_tmu: setup ECO on the routed database, one mode and corner a session
# At the slow corner, cells on the paths that still miss setup in FLOW_MODE
# change to their SLVT flavour, which keeps the footprint and the pins, so the
# routing stands and only the GDS is written again (FLOW_ODB in,
# FLOW_ECO_RESULTS out). At the fast corner the script changes nothing and
# fails if the swaps made hold in FLOW_MODE worse, since a faster cell also
# shortens the early paths through it. FLOW_SPEF is the flow's extraction.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow andradite_tmu setup.tcl]
source [file join $root checks corner.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set ::mended_gate_arcs 0
flow_read_design $::env(FLOW_ODB) $corner read_gate_mended_liberty
set ::env(FLOW_ROOT) $root
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(FLOW_SPEF)
source [file join $root constraints andradite_tmu $mode.sdc]
set_propagated_clock [all_clocks]

proc eco_worst {type} {
  set paths [find_timing_paths -path_delay $type -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "eco: no $type path found" }
  return [get_property [lindex $paths 0] slack]
}

# Hold at the fast corner, before and after the swaps
# The routed database already misses hold where detailed routing lengthened
# the clock or shortened a repaired path, and no swap may make that worse.
# The session before the swaps writes the worst slack and the total to
# FLOW_HOLD_FILE; the one after reads them and fails if either fell.
if {$corner eq "fast"} {
  set worst [eco_worst min]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts "eco: hold in $mode at fast [format %.1f $worst] ps, total [format %.1f $total] ps"
  set file $::env(FLOW_HOLD_FILE)
  if {$::env(FLOW_HOLD_STEP) eq "before"} {
    set handle [open $file w]
    puts $handle "$worst $total"
    close $handle
    exit
  }
  set handle [open $file]
  lassign [read $handle] worst_before total_before
  close $handle
  if {$worst < $worst_before - 0.1 || $total < $total_before - 0.1} {
    error "eco: the swaps made hold in $mode worse ([format %.1f $worst_before] to [format %.1f $worst] ps, total [format %.1f $total_before] to [format %.1f $total] ps)"
  }
  exit
}

# Signoff extracts afresh and read the engine's first route 2 to 4 ps worse
# than the flow's extraction, so the swaps aim at 5 ps.
set margin 5
set db [ord::get_db]
set swapped {}
for {set round 0} {$round < 60} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= $margin} break

  # the slowest cell on the worst path that has a faster flavour
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # hold cells keep their delay
      if {![string match HB* $master] && [regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]
          && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay && [get_full_name $cell] ni $swapped} {
          set best $cell
          set best_delay $delay
          set best_master ${base}_ASAP7_75t_SL
        }
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts "eco: no cell left to swap on the worst $mode path, slack [format %.1f $slack] ps"
    break
  }
  puts "eco: $mode [get_full_name $best] to $best_master, slack [format %.1f $slack] ps"
  replace_cell $best $best_master
  lappend swapped [get_full_name $best]
}
set slack [eco_worst max]
puts "eco: $mode [llength $swapped] cells swapped, worst setup slack [format %.1f $slack] ps at the slow corner"
# A miss that swaps cannot mend is left to sign-off to report, so that the
# swaps made so far, the slew step and the GDS still follow.
if {$slack < 0} {
  puts "eco: $mode setup still missed by [format %.1f [expr {-$slack}]] ps, worst path below"
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Slew
# Nothing buffers after detailed routing, and the third route read 34 pins
# over the slew limit at SS. The driver of each such pin changes to its SLVT
# flavour, which drives harder from the same footprint. Hold cells and the
# engines' own outputs stay as they are.
if {$mode eq "func"} {
  set slew_swaps 0
  for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set over [sta::max_slew_violation_count]
    set names [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report]
    if {[llength $names] / 2 != $over} {
      error "eco: $over pins over the slew limit, but [expr {[llength $names] / 2}] read from the report"
    }
    set drivers [dict create]
    foreach {line name} $names {
      set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match HB* $master] && [regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]
            && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
          dict set drivers [get_full_name $cell] ${base}_ASAP7_75t_SL
        }
      }
    }
    if {![dict size $drivers]} break
    dict for {name master} $drivers {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
      incr slew_swaps
    }
  }
  puts "eco: slew, $slew_swaps drivers swapped, [sta::max_slew_violation_count] pins still over at the slow corner"
}

set out $::env(FLOW_ECO_RESULTS)
file mkdir $out
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog $out/6_final.v -remove_cells $physical
