# andradite_tmu: ECO on the routed database, one mode and corner a session
# Every edit up to the insert step is a Vt swap, which keeps the footprint
# and the pins, so the routing stands (FLOW_ODB in, FLOW_ECO_RESULTS out).
# FLOW_SPEF is the flow's extraction. FLOW_ECO_STEP names the session's work:
#   setup        slow corner: engine clock levelling and slew swaps (func), setup swaps
#   slew_hold    fast corner: hold cells that the setup session found driving a pin over
#                the slew limit, one flavour faster where hold through them allows
#   hold_find    fast corner, and slow after the insert step: cells that could slow each
#                path short of the hold margin
#   hold_apply   slow corner: those swaps, each kept only where setup through the cell holds
#   hold_before, hold_after   fast corner: worst and total hold, kept in FLOW_HOLD_FILE;
#                the second fails if hold came out worse than on the routed database
#   insert_find  slow corner: endpoints short of setup room and engine nets over the
#                slew limit, kept in FLOW_INSERT_FILE
#   insert       fast corner, capture: buffers and delay cells put in, their names
#                kept in FLOW_INSERT_CELLS
#   insert_route the detailed router on the nets that they touch, a session an attempt
#   insert_extract   the SPEF of the insert step's routing, in FLOW_ECO_RESULTS
#   insert_trim  slow corner on that SPEF: inserted cells on setup misses one
#                flavour faster
#   flat_trim    slow corner on that SPEF: the top's cells into engine inputs
#                that the flat sessions read under 5 ps, faster
#   names        nets that share a cell's name renamed, for the netlists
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
# Extraction after the insert step
# extract_parasitics drops the router's patches from the database, so this
# session writes only the SPEF, which the insert_trim sessions read.
if {$step eq "insert_extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(FLOW_ECO_RESULTS)/6_final.spef
  exit
}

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

# The same function at the next larger drive in the same flavour, or ""
# (names such as AND2x2_ASAP7_75t_SL; drives below x1 and between x1 and
# x2 are left out, as in the flow)
proc eco_larger {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9a-z]+_ASAP7_75t_(SL|L|R)$} $master -> function vt]} { return "" }
  set width [[$::db findMaster $master] getWidth]
  set best ""
  set best_width 0
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name] || [string match *x1p* $name]} continue
      set other_width [$other getWidth]
      if {$other_width <= $width} continue
      if {$best eq "" || $other_width < $best_width} {
        set best $name
        set best_width $other_width
      }
    }
  }
  return $best
}

# Cells without timing, left out of the netlists
proc eco_physical_masters {} {
  set physical {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  return $physical
}

proc eco_write {} {
  set out $::env(FLOW_ECO_RESULTS)
  file mkdir $out
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v -remove_cells [eco_physical_masters]
}

# The detailed router after the insert step, a session of its own
# A worker of the router stops the run with DRT-1231 when a net that it rips
# up has a pin inside its route box whose access points all lie outside it
# (FlexDRWorker::initNet_term_helper in OpenROAD's router). On the insert
# step's database it hit nets that the step had not touched: first
# u_dispatch.fence[1]'s scan-enable pin, whose cell, neighbours and access
# point (pin_access finds one) are the same as on the routed database.
# Routing again in the same session after the error started from a worse
# state (1,480 markers after 8 iterations, trial G). So each attempt is a
# fresh session on the database that the insert step wrote: the nets of the
# pins that stopped earlier attempts (FLOW_ROUTE_RETRY_FILE) lose their
# wires, so that the router's first pass routes them whole, and a stop at
# DRT-1231 adds its pin's net to the file and ends the session with status
# 3, on which the stage runs the next attempt (at most three).
if {$step eq "insert_route"} {
  set block [ord::get_db_block]
  set retry $::env(FLOW_ROUTE_RETRY_FILE)
  if {[file exists $retry]} {
    set handle [open $retry]
    foreach name [split [string trim [read $handle]] "\n"] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name in the database" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: net $name loses its wires after an earlier attempt"
    }
    close $handle
  }
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) [dict get $::flow_settings max_routing_layer]
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(FLOW_ECO_RESULTS)/insert_drc.rpt \
    -droute_end_iter $::env(FLOW_ECO_ROUTE_ITERATIONS) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} { error $message }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: DRT-1231 names $pin, whose cell is not in the database" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set handle [open $retry a]
    puts $handle [$net getName]
    close $handle
    puts "eco: DRT-1231 at $pin, net [$net getName] to lose its wires in the next attempt"
    exit 3
  }

  # Shorts left by the router
  # A short fails LVS, unlike the spacing markers at the engines' edges. The
  # nets of each short lose their wires and the router runs again on this
  # result in a fresh session (status 4), unless this is the last attempt.
  set shorts {}
  set handle [open $::env(FLOW_ECO_RESULTS)/insert_drc.rpt]
  set kind ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {$kind eq "Short" && [regexp {^\s*srcs: (.*)$} $line -> sources]} {
      # split, not list parsing, keeps the escaped brackets of the database's names
      foreach source [split [string trim $sources] " "] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        if {$name in {VDD VSS}} continue
        if {[$block findNet $name] eq "NULL"} { error "eco: short on net $name, which is not in the database" }
        if {$name ni $shorts} { lappend shorts $name }
      }
    }
  }
  close $handle
  eco_write
  if {[llength $shorts] && $::env(FLOW_ROUTE_LAST) ne "1"} {
    set handle [open $::env(FLOW_ROUTE_SHORT_FILE) w]
    puts $handle [join $shorts "\n"]
    close $handle
    puts "eco: shorts on [join $shorts {, }], to lose their wires in the next attempt"
    exit 4
  }
  exit
}

# Net names for the netlists
# The insert step gives the engines' reset buffer and its output net one
# name, which a Verilog netlist cannot hold, so such a net takes a suffix.
# This runs last, after the router and the slow sessions.
if {$step eq "names"} {
  set block [ord::get_db_block]
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} { lappend renamed $net }
  }
  foreach net $renamed {
    set name [$net getName]
    if {![$net rename ${name}_net]} { error "eco: net $name cannot be renamed ${name}_net" }
    puts "eco: net $name renamed ${name}_net"
  }
  puts "eco: [llength $renamed] nets renamed"
  eco_write
  exit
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

# Inserted cells
# Three misses need cells that swaps cannot give, so they all go in at once,
# and the router then mends only the nets that they touch.
# In capture the engines' clocks take the direct gate of their stagger
# group, and after routing engine 1's clock pin came out 15 to 23 ps ahead of
# the others at FF, so its outputs miss hold into the reorder buffer, the
# context marks and the arbiter by up to 16.7 ps. Buffers between the direct
# gate's pads and the group's OR delay that clock alone, since shift takes
# the delayed gate and func the mode multiplexer's other input.
# Two loads of u_engine2/clm_post_epoch[10] read 323.7 ps of slew at SS
# (limit 320), and the driver is the engine's, so a buffer splits the wire.
# The payload bus's first stage misses capture hold at FF by up to 19 ps
# behind RVT input buffers. Repairing it before routing cost functional
# setup at SS on the same flops (trial E), and after routing repair_timing
# chose HB4xp67 cells that cost 85 ps of setup at SS (trial F), since it
# picks its cells at FF and a delay cell costs about three times at SS what
# it gives there. So HB1xp67 is the only delay cell allowed, every path from
# a register is cut, and so is every endpoint whose setup at SS in func or
# mbist is less than 10 ps plus three times the delay that its hold asks
# for at FF, counted as at least the 12 ps of one HB1xp67. The same rule holds for an input port against the worst setup
# through it, since a cell on the port's own net delays every load behind it
# (cpl_ready, 14.3 ps of setup, took one and missed by 6.9 ps). The
# insert_trim sessions then make a cell faster wherever setup still misses
# on the new extraction.
if {$step eq "insert_find"} {
  set handle [open $::env(FLOW_INSERT_FILE) a]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100.0]
  foreach path $paths {
    puts $handle [list tight [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < 100.0} { puts $handle [list port [get_full_name $port] $slack] }
  }
  set nets {}
  if {$mode eq "func"} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set over [sta::max_slew_violation_count]
    set names [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report]
    if {[llength $names] / 2 != $over} {
      error "eco: $over pins over the slew limit, but [expr {[llength $names] / 2}] read from the report"
    }
    foreach {line name} $names {
      set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "tmu_engine"} {
          lappend nets [get_full_name $net]
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
      puts $handle [list slew $name]
    }
  }

  # Cells sized up, found here and applied in the insert step
  # Vt swaps leave a setup miss where every cell on the path is SLVT already
  # (on the repaired top's second route, -17.8 ps at SS from
  # u_engine0/clm_report through an AND chain to a clock gate's enable, whose
  # setup grows with the slew there), and a pin over the slew limit where the
  # driver is a top cell (u_arbiter.gnt_answer[11], 348.2 ps against 320).
  # In func, the resizer sizes up cells on the paths within 5 ps of a setup
  # miss, as it does before routing, and a top cell that drives a pin over
  # the slew limit takes the next larger drive of its own function and
  # flavour. The session keeps the new masters in FLOW_INSERT_FILE and writes
  # no database.
  set sized 0
  if {$mode eq "func"} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* */HB*}
    # A cell that changes its footprint marks its nets for the global
    # router, which stops the session (signal 11 in addDirtyNet) unless the
    # router holds the routing as in the insert step.
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MAX_ROUTING_LAYER) [dict get $::flow_settings max_routing_layer]
    set ::env(MIN_CLK_ROUTING_LAYER) M4
    source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -sequence sizeup -skip_last_gasp -verbose
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report] {
      set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set larger [eco_larger [get_property $cell ref_name]]
        if {[get_property $cell ref_name] eq "tmu_engine" || $larger eq ""} continue
        replace_cell $cell $larger
        puts "eco: [get_full_name $cell] to $larger for the slew at $name"
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $handle [list size $name $master]
        puts "eco: size [dict get $masters $name] $name to $master"
        incr sized
      }
    }
    puts "eco: worst setup after sizing [format %.1f [eco_worst max]] ps in $mode at slow (not written)"
  }
  close $handle
  puts "eco: [llength $paths] endpoints under 100 ps of setup in $mode at slow, [llength $nets] engine nets over the slew limit, $sized cells to size up"
  # The netlist for the flat sessions (eco_flat.tcl)
  if {$mode eq "func"} {
    write_verilog -remove_cells [eco_physical_masters] $::env(FLOW_ECO_RESULTS)/flat_top.v
  }
  exit
}

proc eco_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc eco_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} { error "eco: no pin [get_full_name $pin] in the database" }
  return $iterm
}

# Worst hold through an engine's outputs or at its inputs, read at the pins,
# since a search with -from or -to an instance took minutes a call here.
# The clock pin carries every path that the engine launches.
proc eco_hold {engine direction} {
  set worst 1e9
  foreach pin [get_pins -of_objects $engine -filter "direction==$direction"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# An engine's pin by its full name, which as a pattern matches nothing
proc eco_engine_pin {name} {
  foreach pin [get_pins -of_objects [get_cells [lindex [split $name /] 0]]] {
    if {[get_full_name $pin] eq $name} { return $pin }
  }
  error "eco: no pin $name"
}

# The input pin of the buffer that drives a pin's net
proc eco_input_of_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} { error "eco: [get_full_name $pin] has [llength $driver] drivers" }
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
}

# A location moved just outside any block or macro that covers it
proc eco_outside_blocks {x y} {
  if {![info exists ::block_boxes]} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set ::block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::block_boxes [list [expr {[$box xMin] / double($units) - 2.0}] [expr {[$box xMax] / double($units) + 2.0}] \
        [expr {[$box yMin] / double($units) - 2.0}] [expr {[$box yMax] / double($units) + 2.0}]]
    }
  }
  foreach box $::block_boxes {
    lassign $box x0 x1 y0 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1]
    set best 1e9
    foreach {distance nx ny} $moves {
      if {$distance < $best} {
        set best $distance
        set moved [list $nx $ny]
      }
    }
    return $moved
  }
  return [list $x $y]
}

if {$step eq "insert"} {
  set block [ord::get_db_block]
  set handle [open $::env(FLOW_INSERT_FILE)]
  set tight [dict create]
  set slew_nets {}
  set sizes [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line kind name slack
    if {$kind eq "slew"} {
      lappend slew_nets $name
    } elseif {$kind eq "size"} {
      dict set sizes $name $slack
    } elseif {![dict exists $tight $kind $name] || $slack < [dict get $tight $kind $name]} {
      dict set tight $kind $name $slack
    }
  }
  close $handle

  # The flat sessions' findings (eco_flat.tcl): hold at the top's registers
  # from the engines in each mode at fast, setup through the engines' inputs
  # in every mode at both corners, and through each engine's reset pin at
  # slow.
  set flat_hold [dict create]
  set flat_setup [dict create]
  set flat_reset [dict create]
  set handle [open $::env(FLOW_FLAT_FILE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    set kind [lindex $line 0]
    if {$kind eq "hold"} {
      lassign $line kind name slack found_mode engine
      dict set flat_hold $found_mode $name [list $slack $engine]
    } elseif {$kind eq "setup"} {
      lassign $line kind name slack found_mode found_corner slew
      if {![dict exists $flat_setup $name] || $slack < [lindex [dict get $flat_setup $name] 0]} {
        dict set flat_setup $name [list $slack $slew $found_mode $found_corner]
      }
    } elseif {$kind eq "reset"} {
      lassign $line kind engine slack
      dict set flat_reset $engine $slack
    } else {
      error "eco: unread line in $::env(FLOW_FLAT_FILE): $line"
    }
  }
  close $handle
  if {[dict size $flat_reset] != 4} { error "eco: flat reset setup for [dict size $flat_reset] engines, not 4" }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers

  # Global routing follows every change from here, so that the new nets get
  # the guides without which the detailed router leaves them open.
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) [dict get $::flow_settings max_routing_layer]
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  global_route -start_incremental

  # cells sized up for setup and slew at slow (insert_find)
  set resized {}
  dict for {name master} $sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to size" }
    $inst swapMaster [$db findMaster $master]
    lappend resized $inst
  }
  puts "eco: [llength $resized] cells sized up"

  # capture clock of each engine
  # Buffers go in until the engine's outputs keep 18 ps of hold on the
  # views, as long as its inputs keep 25 ps: flat timing reads hold out of
  # the engines 5 to 20 ps worse than the views, and at 8 ps the flat hold
  # cells that the rest needed crowded the engines' west edge (trial G).
  # At most three a clock: this fast session cannot see hold into the engine
  # at SS, where the buffers grow more than the data paths, and with four on
  # u_engine1 capture hold at SS into mig_in_valid missed by 7.3 ps after all
  # four were made SLVT (trial G2), where three kept 10.8 ps.
  set clock_buffers 0
  set clock_shift [dict create]
  foreach engine {0 1 2 3} {
    set or_cell [get_cells u_stagger.g_engine\[$engine\].u_clock_or]
    set or_pin ""
    foreach pin [get_pins -of_objects $or_cell -filter "direction==input"] {
      set trace $pin
      for {set depth 0} {$depth < 20} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $trace] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        if {[string match *u_direct_gate* [get_full_name $cell]]} {
          set or_pin $pin
          break
        }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} break
        set trace $inputs
      }
    }
    if {$or_pin eq ""} { error "eco: no direct clock path found into [get_full_name $or_cell]" }
    set engine_cell [get_cells u_engine$engine]
    set clock_pin [get_pins u_engine$engine/clk]
    set clock_before [get_property $clock_pin arrival_min_rise]
    for {set count 0} {$count < 3} {incr count} {
      set out_slack [eco_hold $engine_cell output]
      set in_slack [eco_hold $engine_cell input]
      puts [format "eco: engine %d capture clock at %.1f ps, hold from it %.1f ps, into it %.1f ps" $engine \
        [get_property [get_pins u_engine$engine/clk] arrival_min_rise] $out_slack $in_slack]
      if {$out_slack >= 18.0 || $in_slack < 25.0} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $or_pin \
        -location [eco_location [eco_iterm $or_pin]] -buffer_name eco_capture_clock_${engine}_$count
      incr clock_buffers
    }
    dict set clock_shift u_engine$engine [expr {[get_property $clock_pin arrival_min_rise] - $clock_before}]
  }

  # engine nets over the slew limit
  set slew_buffers 0
  foreach name $slew_nets {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [eco_location [eco_iterm $driver]] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [eco_location [eco_iterm $load]] x y
      set x1 [expr {$x1 + $x / [llength $loads]}]
      set y1 [expr {$y1 + $y / [llength $loads]}]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name eco_slew_$slew_buffers
    incr slew_buffers
  }

  # The engines' reset pins
  # The core reset reaches the engines through the top's reset tree, whose
  # last buffers drive long wires to the engines' pins. On the fifth route
  # the last one sat 98 um from u_engine0's pin (192 ps of slew at SS), and
  # flat setup at SS missed by 36.8 ps at u_engine0 where the engines' views,
  # which take the pin's checks with an ideal input slew, read it met. Every
  # engine under 20 ps of flat reset setup takes the reset from a new buffer
  # beside the engines' west edge, fed from the earliest net of the tree with
  # the pins' polarity.
  set reset_engines {}
  dict for {engine slack} $flat_reset {
    if {$slack < 20.0} { lappend reset_engines $engine }
  }
  set reset_buffers 0
  set reset_old_nets {}
  if {[llength $reset_engines]} {
    set source ""
    foreach engine $reset_engines {
      set pin [get_pins $engine/rst_n]
      set net [get_nets -of_objects $pin]
      set parity 0
      set found $net
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {![regexp {^(BUF|HB|INV)} $ref]} break
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} break
        if {[string match INV* $ref]} { set parity [expr {1 - $parity}] }
        set net [get_nets -of_objects $inputs]
        if {$parity == 0} { set found $net }
      }
      if {$source eq ""} {
        set source $found
      } elseif {[get_full_name $found] ne [get_full_name $source]} {
        error "eco: $engine/rst_n traces to [get_full_name $found], not [get_full_name $source]"
      }
      lappend reset_old_nets [get_full_name [get_nets -of_objects $pin]]
    }

    # Engines share a buffer while each pin lies within 80 um of their
    # pins' centroid, so one buffer never drives the column's length.
    set reset_groups {}
    foreach engine $reset_engines {
      lassign [eco_location [eco_iterm [get_pins $engine/rst_n]]] x y
      set joined 0
      for {set index 0} {$index < [llength $reset_groups]} {incr index} {
        set members [concat [lindex $reset_groups $index] [list [list $engine $x $y]]]
        set xs 0.0
        set ys 0.0
        foreach member $members {
          set xs [expr {$xs + [lindex $member 1] / [llength $members]}]
          set ys [expr {$ys + [lindex $member 2] / [llength $members]}]
        }
        set near 1
        foreach member $members {
          if {abs([lindex $member 1] - $xs) + abs([lindex $member 2] - $ys) > 80.0} { set near 0 }
        }
        if {$near} {
          lset reset_groups $index $members
          set joined 1
          break
        }
      }
      if {!$joined} { lappend reset_groups [list [list $engine $x $y]] }
    }

    set source_driver [get_pins -of_objects $source -filter "direction==output"]
    lassign [eco_location [eco_iterm $source_driver]] x0 y0
    set master [$db findMaster BUFx6f_ASAP7_75t_L]
    set units [$block getDbUnitsPerMicron]
    foreach members $reset_groups {
      set name eco_engine_reset
      if {$reset_buffers} { append name _$reset_buffers }
      set xs 0.0
      set ys 0.0
      foreach member $members {
        set xs [expr {$xs + [lindex $member 1] / [llength $members]}]
        set ys [expr {$ys + [lindex $member 2] / [llength $members]}]
      }
      set inst [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block $name]
      [$inst findITerm A] connect [$block findNet [get_full_name $source]]
      [$inst findITerm Y] connect $new_net
      foreach member $members {
        set iterm [[$block findInst [lindex $member 0]] findITerm rst_n]
        $iterm disconnect
        $iterm connect $new_net
      }
      $inst setLocation [expr {round(($xs - 3.0) * $units)}] [expr {round($ys * $units)}]
      $inst setPlacementStatus PLACED
      incr reset_buffers
      puts [format "eco: reset of %s from %s (driver at %.1f %.1f um) by %s at %.1f %.1f um" \
        [join [lmap member $members {lindex $member 0}] ", "] [get_full_name $source] $x0 $y0 $name [expr {$xs - 3.0}] $ys]
    }
  }

  # The engines' other inputs
  # A long top wire into an engine input reaches the engine's first cell,
  # often an input hold cell (HB4xp67), with a slew that the view does not
  # see: on the fourth full route u_engine3's prog_epoch[2] register missed
  # flat setup at SS by 36.2 ps behind 65 fF of wire from one BUFx16f, with
  # 348 ps of slew at the hold cell. Every input under 20 ps of flat setup
  # whose first cell sees over 60 ps of slew takes a buffer just outside the
  # engine's edge at the pin, and repeaters at most 120 um apart back to the
  # net's driver. Inputs under 20 ps with a sharp slew are slow inside the
  # top, which the views see and the setup sessions mend.
  set input_buffers 0
  set input_pins 0
  set input_sharp {}
  set input_master BUFx4f_ASAP7_75t_L
  dict for {name entry} $flat_setup {
    lassign $entry slack slew found_mode found_corner
    if {$slack >= 20.0 || [string match */rst_n $name]} continue
    if {$slew <= 60.0} {
      lappend input_sharp [format "%s (%.1f ps in %s at %s, slew %.1f ps)" $name $slack $found_mode $found_corner $slew]
      continue
    }
    set pin [eco_engine_pin $name]
    set iterm [eco_iterm $pin]
    lassign [eco_location $iterm] px py
    set box [[$iterm getInst] getBBox]
    set units [$block getDbUnitsPerMicron]
    set edges [list \
      [expr {$px - [$box xMin] / double($units)}] -2.0 0.0 \
      [expr {[$box xMax] / double($units) - $px}] 2.0 0.0 \
      [expr {$py - [$box yMin] / double($units)}] 0.0 -2.0 \
      [expr {[$box yMax] / double($units) - $py}] 0.0 2.0]
    set nearest 1e9
    foreach {distance dx dy} $edges {
      if {$distance < $nearest} {
        set nearest $distance
        set bx [expr {$px + $dx}]
        set by [expr {$py + $dy}]
      }
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      puts "eco: engine input $name has no driving cell at the top, left as it is"
      continue
    }
    lassign [eco_location $driver] dx dy
    insert_buffer -buffer_cell $input_master -load_pins $pin -location [list $bx $by] \
      -buffer_name eco_engine_input_$input_buffers
    incr input_buffers
    set length [expr {abs($bx - $dx) + abs($by - $dy)}]
    set segments [expr {max(1, int(ceil($length / 120.0)))}]
    set load $pin
    for {set index [expr {$segments - 1}]} {$index > 0} {incr index -1} {
      set load [eco_input_of_driver $load]
      set fraction [expr {double($index) / $segments}]
      set location [eco_outside_blocks [expr {$dx + ($bx - $dx) * $fraction}] [expr {$dy + ($by - $dy) * $fraction}]]
      insert_buffer -buffer_cell $input_master -load_pins $load -location $location \
        -buffer_name eco_engine_input_$input_buffers
      incr input_buffers
    }
    incr input_pins
    puts [format "eco: engine input %s (%.1f ps in %s at %s, slew %.1f ps), driver %.0f um away, %d cells" \
      $name $slack $found_mode $found_corner $slew $length $segments]
  }
  puts "eco: engine inputs, $input_buffers cells at $input_pins pins, [llength $input_sharp] more under 20 ps with a sharp slew"
  foreach entry $input_sharp {
    puts "eco:   sharp $entry"
  }

  # Flat hold at the top's registers
  # A top register's data pin whose flat hold from an engine is under 5 ps,
  # as listed in func and mbist, and in capture less the delay that the
  # capture clock buffers above put on that engine's clock, takes HB1xp67
  # cells, one for each 11 ps wanted (about 12 to 16 ps at FF), where setup
  # at SS leaves room by the rule below.
  set flat_target 5.0
  set wanted [dict create]
  foreach found_mode {func mbist capture} {
    if {![dict exists $flat_hold $found_mode]} continue
    dict for {name entry} [dict get $flat_hold $found_mode] {
      lassign $entry slack engine
      if {$found_mode eq "capture"} {
        if {![dict exists $clock_shift $engine]} { error "eco: no capture clock for $engine" }
        set slack [expr {$slack + [dict get $clock_shift $engine]}]
      }
      set need [expr {$flat_target - $slack}]
      if {$need > 0 && (![dict exists $wanted $name] || $need > [dict get $wanted $name])} { dict set wanted $name $need }
    }
  }
  puts "eco: capture clock shift [join [lmap {engine shift} $clock_shift {format "%s %.1f ps" $engine $shift}] {, }]"
  unset_dont_use [get_lib_cells */HB1xp67*]
  set flat_cells 0
  set flat_pins 0
  set flat_refused {}
  dict for {name need} $wanted {
    set count [expr {int(ceil($need / 11.0))}]
    if {[dict exists $tight tight $name] && [dict get $tight tight $name] < 10.0 + 3.0 * max(12.0, $need)} {
      lappend flat_refused [format "%s (%.1f ps wanted, setup %.1f ps)" $name $need [dict get $tight tight $name]]
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -location [eco_location [eco_iterm $pin]] -buffer_name eco_flat_hold_$flat_cells
      incr flat_cells
    }
    incr flat_pins
  }
  puts "eco: flat hold, $flat_cells cells at $flat_pins register pins, [llength $flat_refused] refused for setup"
  foreach entry $flat_refused {
    puts "eco:   refused $entry"
  }

  # capture hold from the ports
  set hold_margin 10.0
  set_false_path -hold -from [all_registers]
  set cut {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    set needed [expr {max(12.0, $hold_margin - [get_property $path slack])}]
    if {[dict exists $tight tight $name] && [dict get $tight tight $name] < 10.0 + 3.0 * $needed} { lappend cut $name }
  }
  set cut_ports {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold >= $hold_margin || ![dict exists $tight port $name]} continue
    if {[dict get $tight port $name] < 10.0 + 3.0 * max(12.0, $hold_margin - $hold)} { lappend cut_ports $port }
  }
  # A port whose worst setup cannot pay for a cell on its own net may still
  # lead to registers that can: each such register pin takes HB1xp67 cells
  # of its own, one for each 11 ps wanted, where its setup at SS leaves room
  # by the rule above. On the repaired top's second route in_data[77] missed
  # capture hold at FF by 7.2 ps into u_input.skid_word[77] after its port
  # was cut.
  set port_cells 0
  set port_pins 0
  set port_done [dict create]
  foreach port $cut_ports {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      if {[get_property $endpoint direction] ne "input" || [llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]} continue
      if {[dict exists $port_done $name]} continue
      dict set port_done $name 1
      set need [expr {max(12.0, $hold_margin - [get_property $path slack])}]
      if {[dict exists $tight tight $name] && [dict get $tight tight $name] < 10.0 + 3.0 * $need} continue
      for {set i 0} {$i < int(ceil($need / 11.0))} {incr i} {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $endpoint \
          -location [eco_location [eco_iterm $endpoint]] -buffer_name eco_port_hold_$port_cells
        incr port_cells
      }
      incr port_pins
      puts [format "eco: capture hold from %s at %s, %.1f ps wanted" [get_full_name $port] $name $need]
    }
  }
  puts "eco: capture hold from cut ports, $port_cells cells at $port_pins register pins"
  if {[llength $cut_ports]} { set_false_path -hold -from $cut_ports }
  foreach name $cut {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} { set object [get_ports $pattern] }
    set_false_path -hold -to $object
  }
  puts "eco: capture hold from the ports at fast, [llength $cut] endpoints and [llength $cut_ports] ports cut for setup, worst [format %.1f [eco_worst min]] ps"
  unset_dont_use [get_lib_cells */HB*]
  set_dont_use [get_lib_cells {*/HB2* */HB3* */HB4*}]
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement -verbose

  set dirty [dict create]
  set inserted {}
  set moved 0
  foreach name $reset_old_nets {
    set net [$block findNet $name]
    dict set dirty $name $net
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[$inst getLocation] eq [dict get $before $name]} continue
      incr moved
    } else {
      lappend inserted $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set handle [open $::env(FLOW_INSERT_CELLS) w]
  puts $handle [join $inserted "\n"]
  close $handle
  puts "eco: insert, $clock_buffers capture clock buffers, $slew_buffers slew buffers, $reset_buffers reset buffers, $input_buffers engine input buffers, $flat_cells flat hold cells, [expr {[llength $inserted] - $clock_buffers - $slew_buffers - $reset_buffers - $input_buffers - $flat_cells}] port hold cells; $moved cells moved, [dict size $dirty] nets to route again"

  # fillers back; the detailed router runs in sessions of its own
  # (insert_route)
  set fill {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6} { lappend fill ${cell}_ASAP7_75t_$vt }
  }
  filler_placement $fill
  global_connect
  eco_write
  exit
}

# Inserted cells after routing, at the slow corner
# In capture, each buffer on an engine's clock read about 30 ps at SS
# against 13 to 16 ps at FF after routing, so the hold of paths into the
# engine can miss at SS (engine 1, -21.4 ps with three buffers) while the
# engine's outputs keep 25 ps at FF. Those buffers change to a faster
# flavour, one at a time, until the paths into the engine keep 10 ps.
# In func and mbist, inserted cells on setup misses change to a faster
# flavour, one step a round, and then the session goes on as the setup
# session does (faster flavours on the worst paths, then slew) for what
# they could not mend.
if {$step eq "insert_trim" && $mode eq "capture"} {
  set swaps 0
  foreach engine {0 1 2 3} {
    set engine_cell [get_cells u_engine$engine]
    set buffers [get_cells -quiet eco_capture_clock_${engine}_*]
    while {[eco_hold $engine_cell input] < 10.0} {
      set changed 0
      foreach buffer $buffers {
        set faster [eco_flavour [get_property $buffer ref_name] -1]
        if {$faster eq ""} continue
        replace_cell $buffer $faster
        puts [format "eco: insert trim in capture, %s to %s, into engine %d %.1f ps at slow" \
          [get_full_name $buffer] $faster $engine [eco_hold $engine_cell input]]
        incr swaps
        set changed 1
        break
      }
      if {!$changed} break
    }
  }
  puts "eco: insert trim in capture, $swaps swaps, worst hold [format %.1f [eco_worst min]] ps at slow"
  eco_write
  exit
}
if {$step eq "insert_trim"} {
  set handle [open $::env(FLOW_INSERT_CELLS)]
  set inserted [lsort [split [string trim [read $handle]] "\n"]]
  close $handle
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set done [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 5.0]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[lsearch -sorted $inserted $name] < 0 || [dict exists $done $name]} continue
        set faster [eco_flavour [get_property $cell ref_name] -1]
        if {$faster eq ""} continue
        puts "eco: insert trim in $mode, $name to $faster, [get_full_name [get_property $path endpoint]] at [format %.1f [get_property $path slack]] ps"
        replace_cell $cell $faster
        dict set done $name 1
        incr swaps
      }
    }
    if {![dict size $done]} break
  }
  puts "eco: insert trim in $mode, $swaps swaps, worst setup [format %.1f [eco_worst max]] ps at slow"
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

# Hold swaps, found at the fast corner (and at the slow one on the insert
# step's extraction)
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
  puts "eco: hold in $mode at $corner, [llength $paths] endpoints under $hold_margin ps, worst [format %.1f [eco_worst min]] ps"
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

# Flat setup into the engines after routing, at the slow corner
# The flat sessions read the ECO's netlist and extraction again and list
# every engine input under 5 ps of setup (FLOW_FLAT_FILE). The cells of the
# top's worst path into each such pin change to a faster flavour, the
# slowest first and one for each 6 ps wanted, since this session sees only
# the engine's view and cannot read the flat slack again.
if {$step eq "flat_trim"} {
  set handle [open $::env(FLOW_FLAT_FILE)]
  set wanted [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign $line kind name slack found_mode found_corner slew
    if {$kind eq "reset"} continue
    if {$kind ne "setup"} { error "eco: unread line in $::env(FLOW_FLAT_FILE): $line" }
    if {$slack < 5.0 && (![dict exists $wanted $name] || $slack < [dict get $wanted $name])} { dict set wanted $name $slack }
  }
  close $handle
  set swaps 0
  dict for {name slack} $wanted {
    set pin [eco_engine_pin $name]
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "eco: no setup path to $name on the views" }
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
        set cell [get_cells -of_objects $point_pin]
        set master [get_property $cell ref_name]
        set faster [eco_flavour $master -1]
        if {$faster ne "" && ![regexp {^(HB|DFF|SDF|DHL|DLL|ICG)} $master]} {
          lappend cells [list [expr {$arrival - $previous}] $cell $faster]
        }
      }
      set previous $arrival
    }
    set count [expr {int(ceil((5.0 - $slack) / 6.0))}]
    set changed {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $cells] 0 [expr {$count - 1}]] {
      lassign $entry delay cell faster
      replace_cell $cell $faster
      lappend changed "[get_full_name $cell] to $faster"
      incr swaps
    }
    puts [format "eco: flat trim %s (%.1f ps flat, %.1f ps on the view now), %s" $name $slack \
      [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack] \
      [expr {[llength $changed] ? [join $changed {, }] : "no cell left to swap"}]]
  }
  puts "eco: flat trim, [dict size $wanted] engine inputs under 5 ps, $swaps swaps, worst setup [format %.1f [eco_worst max]] ps at slow"
  eco_write
  exit
}

if {$step ni {setup insert_trim}} { error "eco: unknown step $step" }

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

if {$step eq "setup" && $mode eq "func"} {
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
}

# hold cells still driving a pin over the limit, for the slew_hold session
if {$step eq "setup" && $mode eq "func"} {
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
