# andradite_tmu: repairs after global routing, one corner and one mode a session
# Mode "flow" repairs slew and capacitance on the flow's constraints. The
# global-route stage ends with its timing repair, which left 168 drivers over
# the slew limit on the second route (the nets that run up the engine column,
# after buffers were taken off the migration path), so the design repair is
# run once more after it.
# The other modes repair hold. The flow's own sessions load both corners and read flow.sdc, which leaves
# hold between clk and axi_clk and on the scan ports to sign-off. Here one
# corner is loaded with one mode's sign-off constraints, so the divided
# clock's latency is that corner's own, and the repair sees every hold check
# that sign-off makes in that mode. FLOW_ODB is repaired in place.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow andradite_tmu setup.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
# In capture scan_en holds the stagger's direct gates open (ENA at 1), and
# in shift the delayed ones, which OpenSTA reads as a gate that passes no
# rising edge. The Liberty is read with the clock gates mended, as the own
# timing checks do, so the engines' clocks are timed in every mode.
source [file join $root checks corner.tcl]
set ::mended_gate_arcs 0
flow_read_design $::env(FLOW_ODB) $corner read_gate_mended_liberty
if {$::mended_gate_arcs == 0} { error "hold: no clock gate arc found to mend in the Liberty" }
set ::env(FLOW_ROOT) $root
set ::clock_tree_built 1
if {$mode eq "flow"} {
  source [file join $root flow andradite_tmu flow.sdc]
} else {
  source [file join $root constraints andradite_tmu $mode.sdc]
}
set_propagated_clock [all_clocks]

# Routing as in the flow's global route
set max_layer [dict get $::flow_settings max_routing_layer]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![grt::have_routes]} {
  error "hold: $::env(FLOW_ODB) holds no global route"
}
estimate_parasitics -global_routing

# Cells as in the flow, with the delay cells free for hold
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use [get_lib_cells */HB*]

puts "hold: $mode at $corner before repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
if {$mode eq "flow"} {
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin 25 -cap_margin 10 -verbose
} else {
  # Margins at FF for what detailed routing takes back. On the third route,
  # paths repaired to +4.7 ps on global-route estimates read -52.7 ps in
  # shift after extraction (scan_in through ten delay cells, about 500 ps, to
  # the first flop of a top chain) and -9.9 ps in func. The scan ports'
  # repair therefore counts from 45 ps before the tester's edge, which only
  # this session sees.
  set margin 5
  if {$corner eq "fast"} {
    set margin [expr {$mode eq "shift" ? 15 : 12}]
    if {$mode eq "shift"} {
      set_input_delay -clock scan_clk -min -45 [get_ports scan_in*]
    }
  }
  repair_timing -hold -hold_margin $margin -verbose

  # Setup guard at SS
  # A fast session cannot see what its hold buffers cost at SS: on the third
  # route one delay cell on cpl_ready took functional setup from -14 ps to
  # -108 ps. The slow functional session, which runs after the fast ones,
  # takes setup back by sizing and pin swaps alone, so that no hold buffer
  # is removed. It repairs to 20 ps: on the repaired top's second route,
  # setup at SS from u_engine0/clm_report to a clock gate's enable in the
  # arbiter went from +2.7 ps after this session to -17.8 ps at sign-off.
  if {$corner eq "slow" && $mode eq "func"} {
    repair_timing -setup -setup_margin 20 -sequence sizeup,swap,vt_swap -verbose
  }
}

# New buffers are legalized and routed like the flow's own repairs.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "hold: $mode at $corner after repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
if {$mode eq "flow"} {
  report_check_types -max_slew -max_capacitance -violators
}
write_db $::env(FLOW_ODB)
