# Static IR drop of one level on its own supply feeds, for one activity
source [file join [file dirname [info script]] corner.tcl]

# The SRAMs come without their Liberty power, whose place the estimates take.
read_corner_libs typical [check_env IR_LIBS none] [check_env IR_SRAM_LIBS]
read_design [check_env IR_ODB] [check_env IR_TOP]
read_sdc [check_env IR_SDC]

# Wire resistance as the platform gives it. The kit has none for M8 and M9,
# which stops the solver, so they get the value signoff uses.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set spef [check_env IR_SPEF none]
if {$spef eq "none"} {
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  read_spef $spef
}
set_propagated_clock [all_clocks]

set voltage [check_env IR_VOLTAGE 0.7]
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# Macros without a power view: mW by master
foreach {master milliwatts} [lsearch -all -inline -not -exact [check_env IR_MACRO_POWER none] none] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}

# Hardened blocks: mW by instance, from their own runs
foreach {inst milliwatts} [lsearch -all -inline -not -exact [check_env IR_INST_POWER none] none] {
  if {[[ord::get_db_block] findInst $inst] eq "NULL"} { check_fail "no instance $inst" }
  set_pdnsim_inst_power -inst $inst -power [expr {$milliwatts * 1e-3}]
}

# Activity: a VCD of the workload under each scope, or every flop toggling
set outputs {}
foreach register [all_registers] {
  foreach pin [get_pins -of_objects $register -filter "direction == output"] { lappend outputs $pin }
}
if {[llength $outputs] == 0} { check_fail "no register outputs found" }
set runs {}
set vcd [check_env IR_VCD none]
if {$vcd ne "none"} {
  foreach scope [check_env IR_SCOPES] {
    lappend runs [list read_vcd -scope $scope $vcd] $scope
  }
} else {
  # The toggle rate is per cycle of the fastest clock. It is turned into a
  # density here, because -activity divides by the shortest clock period,
  # which OpenSTA gives as 0 in the top's shift mode with its stagger clocks.
  set periods {}
  foreach clock [get_clocks *] {
    set period [get_property $clock period]
    if {$period > 0} { lappend periods $period }
  }
  if {[llength $periods] == 0} { check_fail "no clock with a period" }
  set toggle [check_env IR_TOGGLE]
  set density [expr {$toggle / [tcl::mathfunc::min {*}$periods]}]
  lappend runs [list set_power_activity -pins $outputs -density $density -duty 0.5] "flops at $toggle"
}

# Feeds: the block's own pins, or bumps on a square grid over the die with
# VDD and VSS alternating like a checkerboard, each a pad-sized square whose
# overlap with the net's top straps becomes its feed points
set sources [check_env IR_SOURCES pins]
if {$sources eq "bumps"} {
  set pitch [check_env IR_BUMP_PITCH 50]
  set size [check_env IR_BUMP_SIZE 20]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sources {}
  foreach net {VDD VSS} parity {0 1} {
    set file [file join [check_env IR_OUT] bumps_$net.csv]
    set handle [open $file w]
    set count 0
    for {set i 0} {($i + 0.5) * $pitch < [$die xMax] / double($dbu)} {incr i} {
      for {set j 0} {($j + 0.5) * $pitch < [$die yMax] / double($dbu)} {incr j} {
        if {($i + $j) % 2 != $parity} continue
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {($i + 0.5) * $pitch}] [expr {($j + 0.5) * $pitch}] \
          $size [expr {$net eq "VDD" ? $voltage : 0.0}]]
        incr count
      }
    }
    close $handle
    if {$count == 0} { check_fail "no $net bump falls on the die" }
    puts "IR bumps $net $count"
    dict set sources $net $file
  }
}
foreach {command label} $runs {
  {*}$command
  puts "IR activity $label"
  if {$vcd ne "none"} {
    report_activity_annotation
    # SRAM outputs show no activity after read_vcd, even where the VCD has
    # them, so only the flops are counted.
    set flops 0
    set annotated 0
    foreach pin $outputs {
      if {[get_property [get_cells -of_objects $pin] is_memory]} continue
      incr flops
      if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
    }
    puts "IR flops $annotated of $flops outputs from the VCD"
  }
  report_power -digits 4
  foreach net {VDD VSS} {
    if {$sources eq "pins"} {
      analyze_power_grid -net $net
    } else {
      analyze_power_grid -net $net -vsrc [dict get $sources $net]
    }
    puts "IR done $net"
  }
}
