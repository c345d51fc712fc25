# andradite_tmu: settings that the hook scripts and scripts/check_floorplan.tcl share
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow common floorplan.tcl]
source [file join $flow_root flow common load.tcl]

set engine_views [file join $flow_root build flow tmu_engine abstract]
set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Outline and layers
set ::flow_settings [dict create \
  level andradite_tmu \
  max_routing_layer M7 \
  supply_pin_layer M9 \
  supply_layers {M1 M2 M5 M6 M7 M8 M9} \
  max_placed_utilization 0.70 \
  macro_halo 2.0 \
  liberty [list $platform_libs/fakeram7_2048x39.lib $platform_libs/fakeregfile_128x64.lib \
    $engine_views/tmu_engine_slow.lib] \
  blocks {tmu_engine} \
]

# Floorplan
# Engines are stacked south to north in one column with 10.8 um channels
# (40 rows). The west strip holds the table, dispatch and arbiter, the east
# strip the result merge, the south strip AXI, test and resets.
dict set ::flow_settings column {
  west_strip 90.0
  south_strip 30.0
  channel 10.8
}

# Payload bus
# The bus takes five corridors, south to north: the south strip, the three
# channels and the north margin, with bits assigned in that order. With the
# whole bus in the channels, 192 bits each, global routing overflowed at the
# channel mouths, where the engines' west pins fill every M4 track.
dict set ::flow_settings bus {
  corridors {south channel0 channel1 channel2 north}
  bits {192 96 96 96 96}
  mouth 14.0
}

proc bus_corridors {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [fp_core_box] core_xmin core_ymin core_xmax core_ymax
  set edges [list $core_ymin]
  for {set k 0} {$k < 4} {incr k} {
    set box [[fp_find_instance u_engine$k] getBBox]
    lappend edges [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]
  }
  lappend edges $core_ymax
  set corridors {}
  set low 0
  foreach name [dict get $::flow_settings bus corridors] bits [dict get $::flow_settings bus bits] {y0 y1} $edges {
    lappend corridors [list $name $low [expr {$low + $bits - 1}] $y0 $y1]
    incr low $bits
  }
  return $corridors
}

# Clock tree
# Latency from an engine's clock pin to its registers at the slow corner, in
# ps, from the routed engine's final report
dict set ::flow_settings engine_clock_latency 270.0

# Delay of one levelling buffer (BUFx12f) at the slow corner, in ps, read on
# the tree stage's paths
dict set ::flow_settings clock_pad_delay 17.0

# Pin sides
dict set ::flow_settings pin_sides {
  west {in_* bus_in*}
  east {cpl_* bus_out*}
  south {clk rst_n axi_rst_n axi_phase s_axi_* scan_clk test_mode scan_en scan_in* scan_out* tck tms tdi tdo trst_n}
}

# Macros
dict set ::flow_settings macros {
  tmu_engine {count 4 orient R0}
  fakeram7_2048x39 {count 2 orient {R0 MY}}
  fakeregfile_128x64 {count 2 orient {R0 MY}}
}

# Scan
# The TAP runs on tck and its flops stay out of the chains, as do the reset
# synchronizers. Synthesis merges the AXI port's reset synchronizer into the
# AXI logic's, since both take axi_rst_n on the core clock. The head and tail
# flops of the engine chains stay plain flops: the heads map to DFFLQ, which
# the swap leaves alone, and the tails to DFFHQN, which it would swap.
dict set ::flow_settings scan {
  enable scan_en
  inputs scan_in
  outputs scan_out
  pin_edge south
  max_length 350
  exclude {u_tap.* u_status_sync.* u_core_reset.* u_axi_logic_reset.* g_scan_head* scan_tail*}
  sync_first_stage {u_start_sync.stage*}
}
