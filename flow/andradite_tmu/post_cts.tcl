# andradite_tmu: after the tree
source [file join [file dirname [info script]] setup.tcl]

# Latency balancing buffers
# The tree builder pads the subtrees of a clock to the latest one. Inside the
# top's tree that levels the gated and the free branches, and ahead of the
# engines' multiplexers it levels the four engines. Two kinds are removed.
# On the shift clock the padding sits ahead of the stagger multiplexers and
# undoes the stagger: about 70 buffers, up to 1 ns at SS ahead of the top's
# multiplexer and of the undelayed shift inputs. Ahead of the AXI clock
# divider's gate it strung 26 buffers (about 410 ps), which put every axi_clk
# register that far behind the core registers that it exchanges data with.
set block [ord::get_db_block]
set delay_buffers {}
set frontier [[$block findBTerm scan_clk] getNet]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend next $out }
    }
  }
  set frontier $next
}
set shift_count [llength $delay_buffers]
set iterm [[$block findInst u_clock_div.u_gate.u_icg] findITerm CLK]
while 1 {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
  lappend delay_buffers [$driver getName]
  set iterm [$driver findITerm A]
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "clock: $shift_count delay buffers removed on the shift clock,\
 [expr {[llength $delay_buffers] - $shift_count}] ahead of the AXI clock divider"

# Reset synchronizers at the gate group's driver
# The tree builder gives the synchronizers in a gate group (clock.tcl) a
# subtree of three buffers of their own, which clocked the AXI ones with the
# divider's gate output, and the AXI outputs that they gate missed by 23 ps
# at this stage. They move onto the group driver's net, about 70 ps ahead of
# the divider's gate output, and the emptied subtree is removed. Synthesis
# merges the port synchronizer's flops into the first stages of the logic's.
proc gate_group_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[string match clock_*_gates [$net getName]]} { return $net }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set old_nets {}
set moved 0
set group_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_axi_logic_reset.* $name] && ![string match u_axi_port_reset.* $name] &&
      ![string match u_core_reset.* $name]} continue
  if {![[$inst getMaster] isSequential]} continue
  set iterm [$inst findITerm CLK]
  set gate_net [gate_group_net [$iterm getNet]]
  if {$gate_net eq ""} { error "clock: $name is not clocked from a gate group" }
  lappend old_nets [list [$iterm getNet] $gate_net]
  lappend group_nets [$gate_net getName]
  $iterm disconnect
  $iterm connect $gate_net
  incr moved
}
if {!$moved} { error "clock: no reset synchronizer flop found" }
set removed 0
foreach pair [lsort -unique $old_nets] {
  lassign $pair net gate_net
  while {$net ne $gate_net} {
    # the tree builder's dummy loads drive nothing
    set loads 0
    set dummies {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        lappend dummies $load
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    foreach load $dummies { odb::dbInst_destroy $load }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "clock: $moved reset synchronizer flops on [join [lsort -unique $group_nets] {, }], $removed subtree buffers removed"

# Levelling
# The groups' trees (clock.tcl) differ in depth and trunk length, and an
# engine's registers sit about 270 ps (SS) behind its clock pin. Each group
# driver and each engine's multiplexer gets buffers ahead of it until its
# registers' median arrival at the slow corner is within 10 ps of the latest
# group's. The buffers' delay scales between the corners about as the tree's
# does. The groups are levelled again on routed estimates before global
# routing (pre_route.tcl).
source [file join [file dirname [info script]] levelling.tcl]
set entries [clock_levelled]
set inserted 0
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals $entries]

  # The latest group at the start sets the target. A buffer adds about
  # 17 ps, so a padded group ends at most 10 ps past it.
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set short {}
  dict for {name arrival} $arrivals {
    if {$arrival < $target - 10.0} { lappend short $name }
  }
  puts [format "clock: round %d, target %.1f ps, short: %s" $round $target $short]
  if {![llength $short]} break
  foreach name $short {
    clock_pad [dict get $entries $name] $round
    incr inserted
  }
}
dict for {name arrival} $arrivals {
  puts [format "clock: %s at %.1f ps (slow corner)" $name $arrival]
}
puts "clock: $inserted levelling buffers"

# Capture levelling (levelling.tcl), twice, since the first pads change the
# placement estimate of the direct branches
estimate_parasitics -placement
set capture_pads [clock_capture_level capture0]
estimate_parasitics -placement
incr capture_pads [clock_capture_level capture1]
puts "clock: $capture_pads capture levelling buffers"

# Reset synchronizers within the port skew limit
# The synchronizers' flops start and end port paths (the reset pins in, the
# ready and valid outputs that they gate out), so sign-off holds their clock
# within 5% of the period (56 ps) of the registers' mean arrival. Hung on the
# gate group's driver they came 170 ps ahead of it at SS. Pads between that
# driver and the synchronizers bring them to 30 ps ahead of the mean of the
# register groups' clock pins at the slow corner, which keeps the AXI outputs
# that they gate as early as the limit allows. The pads stand beside the
# synchronizers, on a net of their own.
set sync_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_axi_logic_reset.* $name] && ![string match u_axi_port_reset.* $name] &&
      ![string match u_core_reset.* $name]} continue
  if {![[$inst getMaster] isSequential]} continue
  lappend sync_pins [$inst findITerm CLK]
}
set register_pins {}
dict for {name entry} $entries {
  if {[string match clock_group_*_regs $name] || [string match clock_group_channel* $name]} {
    lappend register_pins {*}[lindex $entry 1]
  }
}
proc sync_arrival {iterms} {
  set values {}
  foreach iterm $iterms {
    set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e5} {
      error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend values $arrival
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set sync_pads 0
foreach sync_net [lsort -unique [lmap iterm $sync_pins {$iterm getNet}]] {
  set pins {}
  foreach iterm $sync_pins {
    if {[$iterm getNet] eq $sync_net} { lappend pins $iterm }
  }
  set net_name [$sync_net getName]
  lassign [[lindex $pins 0] getAvgXY] found sync_x sync_y
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set mean [sync_arrival $register_pins]
    set arrival [sync_arrival $pins]
    puts [format "clock: reset synchronizers on %s at %.1f ps, register mean %.1f ps (slow corner)" \
      $net_name $arrival $mean]
    if {$arrival >= $mean - 30.0 - [dict get $::flow_settings clock_pad_delay] / 2} break
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
      clock_reset_sync_pad_${sync_pads}]
    set below [odb::dbNet_create $block clock_reset_syncs_${sync_pads}]
    $below setSigType CLOCK
    [$pad findITerm A] connect $sync_net
    [$pad findITerm Y] connect $below
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $below
    }
    $pad setLocation $sync_x $sync_y
    $pad setPlacementStatus PLACED
    set sync_net $below
    incr sync_pads
  }
  if {$arrival < $mean - 56.0 || $arrival > $mean + 56.0} {
    error [format "clock: reset synchronizers on %s at %.1f ps against a register mean of %.1f ps" \
      $net_name $arrival $mean]
  }
}
puts "clock: $sync_pads pads ahead of the reset synchronizers"

# SRAM clock pins back on the register tree. Each gets a buffer of its own
# beside it, driven from the same net as the nearest register leaf, so that
# it is clocked with the registers around it. Hung on the leaf itself, the
# SRAMs' pins and wires made the leaf 50 to 110 ps late at SS. The buffer is
# a BUFx6f of the leaf buffer's flavour. Copies of the leaf's BUFx24 put four
# of them at the east end of the reorder buffer's read column, whose rails
# are fed from the column's west edge only, and static drop there reached
# 13.6 mV (1.94%) on VDD at peak, over the top's 1.8%.
set leaves {}
dict for {name entry} $entries {
  if {[string match clock_group_*_regs $name] || [string match clock_group_channel* $name]} {
    foreach iterm [lindex $entry 1] { lappend leaves [$iterm getNet] }
  }
}
set leaves [lsort -unique $leaves]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] other_found ox oy
      if {!$other_found} continue
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_driver ""
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} { set leaf_driver [$other getInst] }
  }
  set above [[$leaf_driver findITerm A] getNet]
  regsub {^BUF[^_]*_} [[$leaf_driver getMaster] getName] BUFx6f_ master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock: no master $master_name for the SRAM clock buffers" }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] below [$above getName],\
 [expr {$best_distance / 1000.0}] um from the nearest register leaf pin"
}

# Slew and capacitance
# Long nets and weak drivers are mended here, before timing repair. The
# select nets of the stagger, which run the length of the engine column, kept
# 1.2 ns of slew at SS through this repair and the one at global routing
# while test_mode was held at 0, so test_mode is left free for it.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

source $::env(FLOW_ROOT)/flow/common/post_cts.tcl
