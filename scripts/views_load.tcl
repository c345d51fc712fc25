# Load test of one level's hand-off views, as chip integration reads them.
# The driver runs in openroad, and each mode and corner in an sta session of
# its own (this script again, with VIEWS_SESSION set).
set self [file normalize [info script]]
set root [file dirname [file dirname $self]]
source [file join $root checks corner.tcl]
set views [file normalize [check_env VIEWS_DIR]]
set level [file tail $views]
set blocks [lmap folder [check_env VIEWS_BLOCKS none] { if {$folder eq "none"} continue; file normalize $folder }]
set modes [check_env VIEWS_MODES "func shift capture mbist"]
set tags {SS TT FF}
set corners {SS slow TT typical FF fast}

proc view {name} { file join $::views $name }

# Sessions
# Everything after the kit's Liberty is a view, so from there on a warning
# counts as a load failure.
proc session {kind args} {
  set corner [dict get $::corners [lindex $args end]]
  read_mended_corner_libs $corner none
  puts "views: kit read"
  foreach folder $::blocks {
    read_liberty [file join $folder [file tail $folder]_$corner.lib]
  }

  # The level's own timing model
  if {$kind eq "model"} {
    read_liberty [view ${::level}_$corner.lib]
    set cells [get_lib_cells */$::level]
    if {[llength $cells] != 1} { check_fail "${::level}_$corner.lib has no cell $::level" }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd]} { lappend pins [get_full_name $pin] }
    }
    puts "views: pins [list [lsort $pins]]"
    return
  }

  # Netlist, parasitics and constraints of one mode
  lassign $args mode tag
  read_verilog [view $::level.v]
  link_design $::level
  puts "views: ports [list [lsort [lmap port [get_ports *] { get_full_name $port }]]]"
  read_spef [view ${::level}_$tag.spef]
  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
          -> count unannotated partial_count partial]} {
    check_fail "cannot read report_parasitic_annotation"
  }
  set unannotated [lmap line [split [string trim $unannotated] \n] { string trim $line }]
  if {[llength $unannotated] != $count} { check_fail "cannot read report_parasitic_annotation" }
  # Drivers without a load (clock tree dummy loads, an unread input) need none.
  set loaded 0
  foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      check_fail "unannotated driver $name not found"
    }
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  puts "views: unannotated $loaded $partial_count [llength $unannotated]"
  read_sdc [view ${::level}_${mode}_$tag.sdc]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach {name side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    puts "views: $name [expr {abs($slack) > 1e-6 ? "none" : [format %.1f [sta::time_sta_ui $slack]]}]"
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $script } result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
  return $text
}

if {[info exists ::env(VIEWS_SESSION)]} {
  if {[catch { session {*}$::env(VIEWS_SESSION) } message]} { check_fail $message }
  puts "views: done"
  exit 0
}

# Problems are gathered, so that one run names every view that fails.
set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FAIL: $text"
}

# Files
set expected [list $level.gds $level.lef $level.v ${level}_scan_chains.json]
foreach tag $tags {
  lappend expected ${level}_[dict get $corners $tag].lib ${level}_$tag.spef
  foreach mode $modes { lappend expected ${level}_${mode}_$tag.sdc }
}
set files {}
foreach name $expected {
  set path [view $name]
  if {![file isfile $path] || [file size $path] == 0} {
    problem "$name missing or empty in $views"
  } else {
    lappend files $name [file size $path]
  }
}
foreach folder $blocks {
  foreach corner {slow typical fast} {
    set path [file join $folder [file tail $folder]_$corner.lib]
    if {![file isfile $path] || [file size $path] == 0} { problem "$path missing or empty" }
  }
}
# Integration takes every SDC in the folder, so none but the expected may stand there.
foreach path [glob -nocomplain -directory $views *.sdc] {
  if {[file tail $path] ni $expected} { problem "[file tail $path] is not a view of any mode and corner" }
}

# LEF abstract on the kit's technology LEF
set lef_pins {}
set lef_supplies {}
set lef_size ""
if {[file isfile [view $level.lef]]} {
  if {[catch {
    read_lef [check_env FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef [view $level.lef]
  } message]} {
    problem "$level.lef does not read: $message"
  } else {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      problem "$level.lef has no macro $level"
    } else {
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set lef_size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          lappend lef_supplies [$term getName]
        } else {
          lappend lef_pins [$term getName]
        }
      }
      set lef_pins [lsort $lef_pins]
      if {![llength $lef_pins]} { problem "$level.lef: macro $level has no signal pin" }
      if {[$master getType] ne "BLOCK"} { problem "$level.lef: macro class [$master getType], not BLOCK" }
    }
  }
}

# Edge abstract for checking, where the folder holds one: the same macro,
# size and pins as the abstract for routing
if {[file isfile [view ${level}_edge.lef]] && $lef_size ne ""} {
  if {[catch { read_lef [view ${level}_edge.lef] } message]} {
    problem "${level}_edge.lef does not read: $message"
  } else {
    set edge_lib [[ord::get_db] findLib ${level}_edge]
    set edge_master NULL
    if {$edge_lib ne "NULL"} { set edge_master [$edge_lib findMaster $level] }
    if {$edge_master eq "NULL"} {
      problem "${level}_edge.lef has no macro $level"
    } else {
      set edge_size [format "%.3f x %.3f um" [expr {[$edge_master getWidth] / double($units)}] [expr {[$edge_master getHeight] / double($units)}]]
      set edge_pins {}
      foreach term [$edge_master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend edge_pins [$term getName] }
      }
      if {$edge_size ne $lef_size} { problem "${level}_edge.lef is $edge_size, $level.lef $lef_size" }
      if {[lsort $edge_pins] ne $lef_pins} { problem "${level}_edge.lef and $level.lef have different pins" }
    }
  }
}

# GDS and scan chain description, through Python
set python [check_env PYTHON_EXE]
set gds_top ""
if {[file isfile [view $level.gds]]} {
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox() if len(tops) == 1 else None
print(" ".join(cell.name for cell in tops))
print(f"{box.width():.3f} x {box.height():.3f} um" if box else "")
}
  if {[catch { exec $python -c $script [view $level.gds] } output]} {
    problem "$level.gds does not open: [lindex [split $output \n] end]"
  } else {
    lassign [split $output \n] gds_top gds_box
    if {$gds_top ne $level} { problem "$level.gds: top cells '$gds_top', not exactly $level" }
  }
}

set chains {}
if {[file isfile [view ${level}_scan_chains.json]]} {
  set script {
import json, sys
description = json.load(open(sys.argv[1]))
for chain in description["chains"]:
    print(description["level"], chain["scan_in"], chain["scan_out"], chain["length"], len(chain["order"]))
}
  if {[catch { exec $python -c $script [view ${level}_scan_chains.json] } output]} {
    problem "${level}_scan_chains.json does not read: [lindex [split $output \n] end]"
  } else {
    foreach line [split $output \n] {
      lassign $line owner scan_in scan_out length flops
      if {$owner ne $level} { problem "${level}_scan_chains.json describes $owner" }
      if {$length != $flops} { problem "chain $scan_in to $scan_out: length $length, $flops flops listed" }
      foreach port [list $scan_in $scan_out] {
        if {[llength $lef_pins] && $port ni $lef_pins} { problem "chain port $port is no pin of $level.lef" }
      }
      lappend chains $length
    }
    if {![llength $chains]} { problem "${level}_scan_chains.json lists no chain" }
  }
}

# Timing sessions, a few at a time, one thread each
set work [file normalize [check_env VIEWS_WORK]]
file mkdir $work
set jobs [check_env VIEWS_JOBS 4]
set queue {}
foreach tag $tags {
  lappend queue [list model $tag]
  foreach mode $modes { lappend queue [list timing $mode $tag] }
}
set running {}
set finished {}
while {[llength $queue] || [llength $running]} {
  while {[llength $queue] && [llength $running] < $jobs} {
    set queue [lassign $queue job]
    set log [file join $work [join $job _].log]
    file delete $log.status
    set ::env(VIEWS_SESSION) $job
    exec sh -c "sta -no_init -no_splash -threads 1 -exit $self > $log 2>&1; echo \$? > $log.new; mv $log.new $log.status" &
    unset ::env(VIEWS_SESSION)
    lappend running $job
  }
  after 1000
  foreach job $running {
    set log [file join $work [join $job _].log]
    if {[file exists $log.status]} {
      set running [lsearch -all -inline -not -exact $running $job]
      lappend finished $job
    }
  }
}

# Session results
set results {}
foreach job $finished {
  set log [file join $work [join $job _].log]
  set handle [open $log.status]
  set status [string trim [read $handle]]
  close $handle
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  set after_kit 0
  set warnings {}
  foreach line $lines {
    if {[regexp {^views: (\S+) ?(.*)$} $line -> key value]} {
      dict set results $job $key $value
      if {$key eq "kit"} { set after_kit 1 }
    } elseif {$after_kit && [regexp -nocase {^(\[?warning|\[?error|FAIL)} $line]} {
      lappend warnings $line
    }
  }
  foreach line [lrange $warnings 0 4] { puts "  $line" }
  if {$status ne "0" || ![dict exists $results $job done]} {
    problem "session [join $job] failed (exit $status), see $log"
    continue
  }
  if {[llength $warnings]} {
    problem "session [join $job]: [llength $warnings] warnings while reading the views, see $log"
  }
  set keys [expr {[lindex $job 0] eq "model" ? {pins} : {ports unannotated setup hold}}]
  foreach key $keys {
    if {![dict exists $results $job $key] || [dict get $results $job $key] in {{} {{}}}} {
      problem "session [join $job] left out its $key, see $log"
    }
  }
}

# Views against each other
proc pins_of {job key} {
  if {[dict exists $::results $job $key]} { return [lindex [dict get $::results $job $key] 0] }
  return {}
}
set ports [pins_of [list timing [lindex $modes 0] SS] ports]
if {[llength $ports] && [llength $lef_pins] && $ports ne $lef_pins} {
  problem "$level.v and $level.lef have different ports"
}
# The timing model lists the supplies as plain inputs, which the netlist does not have.
set liberty_supplies {}
foreach tag $tags {
  set pins {}
  foreach pin [pins_of [list model $tag] pins] {
    if {$pin in $lef_supplies} { lappend liberty_supplies $pin } else { lappend pins $pin }
  }
  if {[llength $pins] && [llength $ports] && $pins ne $ports} {
    problem "${level}_[dict get $corners $tag].lib and $level.v have different ports"
  }
}
set liberty_supplies [lsort -unique $liberty_supplies]

# Report
set report [list "$level views in $views" "" "Files"]
foreach {name size} $files { lappend report [format "  %-34s %12d bytes" $name $size] }
lappend report "" "Views"
lappend report "  LEF: macro $level, $lef_size, [llength $lef_pins] signal pins"
lappend report "  GDS: top cell $gds_top[expr {[info exists gds_box] ? ", $gds_box" : ""}]"
foreach tag $tags {
  set pins [pins_of [list model $tag] pins]
  lappend report "  Liberty [dict get $corners $tag]: [expr {[llength $pins] ? "cell $level, [llength $pins] pins" : "not read"}]"
}
if {[llength $liberty_supplies]} {
  lappend report "  The Liberty lists the supplies ([join $liberty_supplies {, }]) as inputs without arcs."
}
foreach folder $blocks {
  lappend report "  Hardened block [file tail $folder]: its Liberty from $folder"
}
lappend report "  Scan chains: [llength $chains], longest [expr {[llength $chains] ? [tcl::mathfunc::max {*}$chains] : 0}] flops"
lappend report "" "Worst slack (ps), with the kit's clock gates read as signoff reads them"
lappend report [format "  %-8s %-6s %10s %10s" mode corner setup hold]
set missing 0
set loadless {}
set bare 0
foreach mode $modes {
  foreach tag $tags {
    set job [list timing $mode $tag]
    foreach key {setup hold unannotated} {
      if {[dict exists $results $job $key]} { set $key [dict get $results $job $key] } else { set $key ? ; incr missing }
    }
    lappend report [format "  %-8s %-6s %10s %10s" $mode $tag $setup $hold]
    if {[llength $unannotated] == 3} {
      lassign $unannotated loaded partial all
      if {$loaded || $partial} {
        problem "$mode $tag: $loaded loaded drivers without parasitics, $partial partly without"
        incr bare
      }
      lappend loadless [expr {$all - $loaded}]
    }
  }
}
set loadless [lsort -unique $loadless]
if {!$bare && !$missing && [llength $loadless] == 1} {
  lappend report "  Every loaded net has parasitics[expr {$loadless ? ", and the $loadless drivers without a load have none" : ""}]."
}
if {$missing} { problem "$missing figures of the timing sections are missing" }
lappend report "" [expr {[llength $problems] ? "FAIL: [llength $problems] problems" : "PASS: every view loads"}]
foreach text $problems { lappend report "  $text" }

set handle [open [view load_report.txt] w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
exit [expr {[llength $problems] ? 1 : 0}]
