# Scan chain description of a placed or routed level, traced in its database
# (FLOW_LEVEL, FLOW_ODB, FLOW_CHAINS; a level with hardened blocks also reads
# each block's own description from FLOW_BLOCK_CHAINS)
set level $::env(FLOW_LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow $level setup.tcl]
read_db $::env(FLOW_ODB)
package require json

set block [ord::get_db_block]
set scan [dict get $::flow_settings scan]
lassign [scan_ports [dict get $scan inputs] [dict get $scan outputs]] inputs outputs
lassign [scan_free_ports $inputs $outputs] own_inputs own_outputs
set own [scan_trace_chains $own_inputs $own_outputs ""]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Stagger group of a clock root, by the multiplexer that drives it. A root
# that is a port (the engine's clk) belongs to no group of its own level.
proc stagger_group {source} {
  lassign $source kind name
  if {$kind eq "port"} { return [list null $name] }
  if {$name eq "u_stagger.u_top_mux.u_mux"} { return [list 0 scan_clk_g0] }
  if {[regexp {^u_stagger\.g_engine\[(\d+)\]\.u_mode_mux\.u_mux$} $name -> k]} {
    return [list [expr {$k + 1}] scan_clk_g[expr {$k + 1}]]
  }
  error "scan: clock root $name is no stagger multiplexer"
}

# The driver of a net: {port NAME} or the output iterm
proc net_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  error "scan: net [$net getName] has no driver"
}

# Root of the clock at a pin, back through buffers, inverters and clock
# gates: {port|inst NAME inversions}
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { error "scan: clock of [plain [[$iterm getInst] getName]] is unconnected" }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list port $driver $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst [plain [$inst getName]] $inversions]
    }
  }
  error "scan: clock of [plain [[$iterm getInst] getName]] has no root"
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# A head or tail flop with its active edge and its group's clock
proc flop_element {inst} {
  set source [clock_source [$inst findITerm CLK]]
  set falling [regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]]
  if {[lindex $source 2] % 2} { set falling [expr {!$falling}] }
  lassign [stagger_group [lrange $source 0 1]] group clock
  return [dict create flop [plain [$inst getName]] edge [expr {$falling ? "falling" : "rising"}] \
    group $group clock $clock]
}

# The port that drives a net, back through buffers and inverters, and the
# flop on the way if there is one (the head of an engine chain)
proc input_link {net} {
  set head {}
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list $driver $head] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_flop $inst] && $head eq ""} {
      set head [flop_element $inst]
      set net [[$inst findITerm D] getNet]
    } else {
      error "scan: [$net getName] is driven by [plain [$inst getName]] ($master) on the way to a port"
    }
  }
  error "scan: no port reached from net [$net getName]"
}

# The port that a net drives, forward through buffers and inverters, and the
# flop on the way if there is one (the tail of an engine chain)
proc output_link {net} {
  set tail {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set next {}
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { lappend next [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next [list net [[$inst findITerm Y] getNet]]
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend next [list flop $inst]
      }
    }
    if {[llength $next] != 1} {
      error "scan: net [$net getName] reaches [llength $next] ports, buffers or flops, not one"
    }
    lassign [lindex $next 0] kind item
    switch $kind {
      port { return [list $item $tail] }
      net { set net $item }
      flop {
        if {$tail ne ""} { error "scan: two flops behind net [$net getName]" }
        set tail [flop_element $item]
        set out [$item findITerm QN]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { set out [$item findITerm Q] }
        set net [$out getNet]
      }
    }
  }
  error "scan: no port reached from net [$net getName]"
}

# Every flop of one of the level's own chains must be in one group.
proc chain_group {order} {
  set block [ord::get_db_block]
  set groups {}
  foreach name $order {
    set inst [$block findInst $name]
    set source [clock_source [$inst findITerm CLK]]
    set group [stagger_group [lrange $source 0 1]]
    if {$group ni $groups} { lappend groups $group }
  }
  if {[llength $groups] != 1} {
    error "scan: chain of [plain [lindex $order 0]] runs on [llength $groups] clocks: $groups"
  }
  return [lindex $groups 0]
}

# The level's own chains have no head or tail flop.
set entries {}
foreach entry $own {
  lassign [chain_group [dict get $entry order]] group clock
  lappend entries [dict create scan_in [dict get $entry scan_in] scan_out [dict get $entry scan_out] \
    group $group clock $clock length [dict get $entry length] \
    order [lmap name [dict get $entry order] {plain $name}] head {} tail {}]
}

# Chains inside hardened blocks, on the level's ports through their heads and
# tails
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni [dict get $::flow_settings blocks]} continue
  set handle [open [file join $::env(FLOW_BLOCK_CHAINS) [$master getName].json]]
  set inner [json::json2dict [read $handle]]
  close $handle
  lassign [stagger_group [lrange [clock_source [$inst findITerm clk]] 0 1]] group clock
  foreach chain [dict get $inner chains] {
    lassign [input_link [[$inst findITerm [dict get $chain scan_in]] getNet]] scan_in head
    lassign [output_link [[$inst findITerm [dict get $chain scan_out]] getNet]] scan_out tail
    lappend entries [dict create instance [plain [$inst getName]] block_chain [dict get $chain chain] \
      scan_in $scan_in scan_out $scan_out group $group clock $clock length [dict get $chain length] \
      order [lmap name [dict get $chain order] {string cat [plain [$inst getName]] / $name}] \
      head $head tail $tail]
  }
}

# Chains are numbered by their scan_in bit.
proc port_bit {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}
set entries [lsort -command {apply {{a b} {
  expr {[port_bit [dict get $a scan_in]] - [port_bit [dict get $b scan_in]]}
}}} $entries]

proc json_value {value} {
  if {$value eq "null" || [string is integer -strict $value]} { return $value }
  return [scan_json_string $value]
}

proc element_json {element} {
  if {$element eq ""} { return null }
  set fields [lmap key {flop edge group clock} {
    string cat "\"$key\": " [json_value [dict get $element $key]]
  }]
  return "\{[join $fields {, }]\}"
}

proc chain_json {index entry} {
  set fields [list "\"chain\": $index"]
  if {[dict exists $entry instance]} {
    lappend fields "\"instance\": [scan_json_string [dict get $entry instance]]" \
      "\"block_chain\": [dict get $entry block_chain]"
  }
  foreach key {scan_in scan_out group clock length} {
    lappend fields "\"$key\": [json_value [dict get $entry $key]]"
  }
  lappend fields "\"head\": [element_json [dict get $entry head]]" \
    "\"tail\": [element_json [dict get $entry tail]]"
  set names [join [lmap name [dict get $entry order] {scan_json_string $name}] ", "]
  lappend fields "\"order\": \[$names\]"
  return "  \{[join $fields {, }]\}"
}

# The level's own chains come first; the blocks' chains follow under a key
# of their own, each on the level's ports.
set own_json {}
set block_json {}
set index 0
foreach entry $entries {
  if {[dict exists $entry instance]} {
    lappend block_json [chain_json $index $entry]
  } else {
    lappend own_json [chain_json $index $entry]
  }
  incr index
}
set handle [open $::env(FLOW_CHAINS) w]
puts $handle "\{\"level\": \"$level\", \"generator\": \"scripts/write_scan_chains.tcl (make scan-description)\", \"chains\": \["
puts $handle [join $own_json ",\n"]
puts $handle "\], \"block_chains\": \["
puts $handle [join $block_json ",\n"]
puts $handle "\]\}"
close $handle

set lengths [lmap entry $entries {dict get $entry length}]
set heads [llength [lsearch -all -not -exact [lmap entry $entries {dict get $entry head}] {}]]
set tails [llength [lsearch -all -not -exact [lmap entry $entries {dict get $entry tail}] {}]]
puts "scan: [llength $own_json] own and [llength $block_json] block chains of\
 [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] scan flops,\
 $heads head and $tails tail flops, in $::env(FLOW_CHAINS)"
