# andradite_tmu: ECO on the routed database, one mode and corner a session
# Every edit is a Vt swap, which keeps the footprint and the pins, so the
# routing stands and only the GDS is written again (FLOW_ODB in,
# FLOW_ECO_RESULTS out). FLOW_SPEF is the flow's extraction. FLOW_ECO_STEP
# names the session's work:
#   setup        slow corner: engine clock levelling and slew swaps (func), setup swaps
#   slew_hold    fast corner: hold cells that the setup session found driving a pin over
#                the slew limit, one flavour faster where hold through them allows
#   hold_find    fast corner: cells that could slow each path short of the hold margin
#   hold_apply   slow corner: those swaps, each kept only where setup through the cell holds
#   hold_before, hold_after   fast corner: worst and total hold, kept in FLOW_HOLD_FILE;
#                the second fails if hold came out worse than on the routed database
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow andradite_tmu setup.tcl]
source [file join $root checks corner.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set step $::env(FLOW_ECO_STEP)
set ::mended_gate_arcs 0
flow_read_design $::env(FLOW_ODB) $corner read_gate_mended_liberty
set ::env(FLOW_ROOT) $root
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(FLOW_SPEF)
source [file join $root constraints andradite_tmu $mode.sdc]
set_propagated_clock [all_clocks]
set db [ord::get_db]

proc eco_worst {type} {
  set paths [find_timing_paths -path_delay $type -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "eco: no $type path found" }
  return [get_property [lindex $paths 0] slack]
}

# The same cell one flavour faster (-1) or slower (+1)
set vt_order {SL L R}
proc eco_flavour {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return "" }
  set index [expr {[lsearch $::vt_order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $::vt_order $index]
  if {[$::db findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc eco_write {} {
  set out $::env(FLOW_ECO_RESULTS)
  file mkdir $out
  write_db $out/6_final.odb
  write_def $out/6_final.def
  set physical {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog $out/6_final.v -remove_cells $physical
}

# Hold at the fast corner, before and after the ECO
# The routed database already misses hold where detailed routing lengthened
# the clock or shortened a repaired path, and the ECO may not make that worse.
if {$step in {hold_before hold_after}} {
  set worst [eco_worst min]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts "eco: hold in $mode at fast [format %.1f $worst] ps, total [format %.1f $total] ps"
  set file $::env(FLOW_HOLD_FILE)
  if {$step eq "hold_before"} {
    set handle [open $file w]
    puts $handle "$worst $total"
    close $handle
    exit
  }
  set handle [open $file]
  lassign [read $handle] worst_before total_before
  close $handle
  if {$worst < $worst_before - 0.1 || $total < $total_before - 0.1} {
    error "eco: hold in $mode came out worse ([format %.1f $worst_before] to [format %.1f $worst] ps, total [format %.1f $total_before] to [format %.1f $total] ps)"
  }
  exit
}

# Hold cells over the slew limit, at the fast corner
# A few of repair_timing's hold cells (HB4xp67) drive a long wire to their
# load, and on trial A those read up to 420 ps at SS against the limit of
# 320, where the setup session's slew step leaves them alone. The setup session lists them (FLOW_SLEW_FILE); each one
# changes to its fastest flavour that keeps hold through it at 2 ps.
if {$step eq "slew_hold"} {
  set handle [open $::env(FLOW_SLEW_FILE)]
  set names [string trim [read $handle]]
  close $handle
  set kept 0
  foreach name $names {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set master [get_property $cell ref_name]
    set choices {}
    for {set faster [eco_flavour $master -1]} {$faster ne ""} {set faster [eco_flavour $faster -1]} {
      set choices [linsert $choices 0 $faster]
    }
    set chosen ""
    foreach faster $choices {
      replace_cell $cell $faster
      set through [find_timing_paths -path_delay min -group_path_count 1 \
        -through [get_pins -of_objects $cell -filter "direction==output"]]
      if {![llength $through] || [get_property [lindex $through 0] slack] >= 2.0} {
        set chosen $faster
        break
      }
      replace_cell $cell $master
    }
    if {$chosen eq ""} {
      puts "eco: slew $name stays $master for hold"
      continue
    }
    puts "eco: slew $name to $chosen"
    incr kept
  }
  puts "eco: slew, $kept of [llength $names] hold cells made faster"
  eco_write
  exit
}

# Hold swaps, found at the fast corner
# Each endpoint short of the margin lists the cells of its worst path that
# have a slower flavour, nearest the endpoint first, since those carry the
# fewest other paths, and the launching register last, since a scan path
# often has no other cell. Clock gates, latches and macros keep theirs. The
# margin is 5 ps because flat timing reads hold on paths out of the engines
# up to 5 ps worse than the engines' views do (trial A after this ECO: -3.9 ps
# flat at u_arbiter.report_epoch[1][0], +1.3 ps on the views).
set hold_margin 5.0
if {$step eq "hold_find"} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set handle [open $::env(FLOW_HOLD_FILE) a]
  foreach path $paths {
    set candidates {}
    set registers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set slower [eco_flavour $master 1]
      if {$slower eq "" || [regexp {DHL|DLL|ICG|fakeram|fakeregfile|tmu_engine} $master]} continue
      if {[regexp {DFF|SDF} $master]} {
        lappend registers [get_full_name $cell] $slower
      } else {
        set candidates [linsert $candidates 0 [get_full_name $cell] $slower]
      }
    }
    lappend candidates {*}$registers
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $handle [list $mode $endpoint [format %.1f [get_property $path slack]] $candidates]
  }
  close $handle
  puts "eco: hold in $mode at fast, [llength $paths] endpoints under $hold_margin ps, worst [format %.1f [eco_worst min]] ps"
  exit
}

# Hold swaps, applied at the slow corner
# One swap an endpoint a round. A swap stays only where the worst setup path
# through the cell keeps 10 ps, read on this session's constraints, and no
# pin goes over the slew limit.
if {$step eq "hold_apply"} {
  set slew_over [sta::max_slew_violation_count]
  set done {}
  set applied 0
  set refused 0
  set handle [open $::env(FLOW_HOLD_FILE)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line found_mode endpoint slack candidates
    set mended 0
    foreach {name slower} $candidates {
      if {[dict exists $done $name]} {
        set mended 1
        break
      }
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set master [get_property $cell ref_name]
      if {[eco_flavour $master 1] ne $slower} continue
      replace_cell $cell $slower
      set through [find_timing_paths -path_delay max -group_path_count 1 \
        -through [get_pins -of_objects $cell -filter "direction==output"]]
      if {([llength $through] && [get_property [lindex $through 0] slack] < 10.0)
          || [sta::max_slew_violation_count] > $slew_over} {
        replace_cell $cell $master
        incr refused
        continue
      }
      dict set done $name 1
      puts "eco: hold $found_mode $endpoint ($slack ps), $name to $slower"
      incr applied
      set mended 1
      break
    }
    if {!$mended} { puts "eco: hold $found_mode $endpoint ($slack ps), no swap keeps setup" }
  }
  puts "eco: hold, $applied cells slowed, $refused swaps taken back for setup or slew, worst setup [format %.1f [eco_worst max]] ps in $mode, $slew_over pins over the slew limit"
  eco_write
  exit
}

if {$step ne "setup"} { error "eco: unknown step $step" }

# Engine clock levelling
# The top's tree is levelled on global-route estimates, and after detailed
# routing the engines' clock pins came out 58 ps apart at SS on the fourth
# route (328 to 386 ps), which alone broke the 100 ps skew through the
# hierarchy. The cells between each engine's multiplexer and its clock pin
# change flavour, the best single swap a round, until every pin is within
# 4 ps of the middle of the spread.
proc engine_clock_cells {engine} {
  set cells {}
  set pin [get_pins u_engine$engine/clk]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    if {[string match *u_mode_mux.u_mux [get_full_name $cell]]} { return $cells }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  error "eco: no multiplexer found behind u_engine$engine/clk"
}

proc engine_clock_arrivals {} {
  set arrivals {}
  foreach engine {0 1 2 3} { lappend arrivals [get_property [get_pins u_engine$engine/clk] arrival_max_rise] }
  return $arrivals
}

if {$mode eq "func"} {
  puts "eco: engine clock pins at [lmap value [engine_clock_arrivals] {format %.1f $value}] ps (slow corner)"
  set swaps 0
  for {set round 0} {$round < 40} {incr round} {
    set arrivals [engine_clock_arrivals]
    set target [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
    set moved 0
    foreach engine {0 1 2 3} {
      set error [expr {[lindex $arrivals $engine] - $target}]
      if {abs($error) <= 4.0} continue
      set direction [expr {$error > 0 ? -1 : 1}]
      set best ""
      set best_error [expr {abs($error)}]
      foreach cell [engine_clock_cells $engine] {
        set master [get_property $cell ref_name]
        set other [eco_flavour $master $direction]
        if {$other eq ""} continue
        replace_cell $cell $other
        set trial [expr {abs([lindex [engine_clock_arrivals] $engine] - $target)}]
        replace_cell $cell $master
        if {$trial < $best_error - 0.5} {
          set best $cell
          set best_master $other
          set best_error $trial
        }
      }
      if {$best eq ""} continue
      puts [format "eco: engine %d clock, %s to %s, %.1f to %.1f ps from %.1f ps" $engine \
        [get_full_name $best] $best_master $error $best_error $target]
      replace_cell $best $best_master
      incr swaps
      incr moved
    }
    if {!$moved} break
  }
  puts "eco: engine clock levelling, $swaps swaps, pins at [lmap value [engine_clock_arrivals] {format %.1f $value}] ps (slow corner)"
}

# Signoff extracts afresh and read the engine's first route 2 to 4 ps worse
# than the flow's extraction, so the swaps aim at 5 ps.
set margin 5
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

  # hold cells still driving a pin over the limit, for the slew_hold session
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set hold_cells [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report] {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match HB* [get_property $cell ref_name]]} { dict set hold_cells [get_full_name $cell] 1 }
    }
  }
  set handle [open $::env(FLOW_SLEW_FILE) w]
  puts $handle [dict keys $hold_cells]
  close $handle
  puts "eco: slew, [dict size $hold_cells] hold cells drive pins still over the limit"
}

eco_write
