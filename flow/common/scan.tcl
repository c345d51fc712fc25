# Scan insertion on the database: flop swap, stitching by location, chain trace

# Flops that become scan flops: DFFHQNxN becomes SDFHxN of the same Vt.
proc scan_swap_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[scan_name_matches $name $exclude]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    # SI loops back to the flop's own output until the chains are stitched.
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $output_net
    incr swapped
  }

  puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept out of the chains"
  return $swapped
}

# Patterns are matched against the name without the database's escapes.
proc scan_name_matches {name patterns} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Split the scan flops into one chain per scan port pair, balanced to within
# one flop. Chains run in bands that lie parallel to the edge holding the scan
# pins: each chain leaves the edge along one half of its band and comes back
# along the other, so both of its ends stay near its pins.
proc scan_stitch_chains {scan_inputs scan_outputs pin_edge avoid_last} {
  set block [ord::get_db_block]
  set chains [llength $scan_inputs]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list [$inst getName] $x $y $inst]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  # Along the pin edge is the band axis; away from it is the depth axis.
  if {$pin_edge in {west east}} {
    set along 2
    set depth 1
  } else {
    set along 1
    set depth 2
  }
  set depth_order [expr {$pin_edge in {east north} ? "-decreasing" : "-increasing"}]
  set back_order [expr {$depth_order eq "-increasing" ? "-decreasing" : "-increasing"}]

  # Ports in order along the edge
  set ports {}
  foreach input $scan_inputs output $scan_outputs {
    set term [$block findBTerm $input]
    lassign [scan_bterm_location $term] px py
    lappend ports [list $input $output [expr {$along == 1 ? $px : $py}]]
  }
  set ports [lsort -real -index 2 $ports]

  set flops [lsort -integer -index $along $flops]
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Out along the half nearer the band's start, back along the other
    set half [expr {($length + 1) / 2}]
    set out [lsort -integer $depth_order -index $depth [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer $back_order -index $depth [lrange $band $half end]]
    set order [concat $out $back]
    set order [scan_fix_chain_end $order $avoid_last]

    lassign [lindex $ports $chain] input output
    scan_connect_chain $block $input $output $order
    lappend lengths $length
  }
  puts "scan: $total flops in $chains chains, lengths [lsort -unique -integer $lengths]"
}

# A chain must not end on a synchronizer's first stage: the last flop that is
# not one moves to the end.
proc scan_fix_chain_end {order patterns} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_name_matches [lindex $order $index 0] $patterns]} break
  }
  if {$index < 0 || $index == [llength $order] - 1} { return $order }
  set flop [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $flop]]
}

proc scan_connect_chain {block input output order} {
  set in_term [$block findBTerm $input]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $input]
    $in_term connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low: the last flop drives the port instead.
  set out_term [$block findBTerm $output]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net eq "NULL"} return
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 || [llength [$old_net getBTerms]] > 0} return
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old_net
}

proc scan_bterm_location {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port [$term getName] is not placed"
}

# Follow each chain from its scan_in port through SI and QN, across any
# buffers that repair has added, and write the chain description unless the
# file is empty.
proc scan_trace_chains {scan_inputs scan_outputs file} {
  set block [ord::get_db_block]
  set description {}
  set chain 0
  foreach input $scan_inputs output $scan_outputs {
    set net [[$block findBTerm $input] getNet]
    set order {}
    while {1} {
      lassign [scan_next_link $net $scan_outputs] kind next
      if {$kind eq "port"} {
        if {$next ne $output} {
          error "scan: chain from $input ends at $next, not at $output"
        }
        break
      }
      lappend order [$next getName]
      if {[llength $order] > 100000} { error "scan: chain from $input does not end" }
      set net [[$next findITerm QN] getNet]
    }
    lappend description [dict create chain $chain scan_in $input scan_out $output \
      length [llength $order] order $order]
    incr chain
  }

  if {$file eq ""} { return $description }
  set handle [open $file w]
  puts $handle "\{\"chains\": \["
  set entries {}
  foreach entry $description {
    set names [join [lmap name [dict get $entry order] {scan_json_string $name}] ", "]
    lappend entries "  \{\"chain\": [dict get $entry chain],\
 \"scan_in\": [scan_json_string [dict get $entry scan_in]],\
 \"scan_out\": [scan_json_string [dict get $entry scan_out]],\
 \"length\": [dict get $entry length], \"order\": \[$names\]\}"
  }
  puts $handle [join $entries ",\n"]
  puts $handle "\]\}"
  close $handle
  return $description
}

# The one scan load behind a net, through buffers: {flop INST} or {port NAME}.
proc scan_next_link {net scan_outputs} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      if {[$term getName] in $scan_outputs} { lappend found [list port [$term getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: net [$net getName] reaches [llength $found] scan loads"
  }
  return [lindex $found 0]
}

# Names as the Verilog netlist spells them, without the database's escapes
proc scan_json_string {text} {
  set text [string map {\\ ""} $text]
  return "\"[string map {\" \\\"} $text]\""
}

# Scan port names of one bus, by bit index
proc scan_ports {input_bus output_bus} {
  set found {}
  foreach bus [list $input_bus $output_bus] {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
        lappend names [list $index [$term getName]]
      }
    }
    lappend found [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
  }
  if {[llength [lindex $found 0]] != [llength [lindex $found 1]]} {
    error "scan: $input_bus and $output_bus differ in width"
  }
  return $found
}

# Scan port pairs that no hardened block uses, seen through port buffers and
# through the plain flops and inverters at the head and tail of a block's
# chains
proc scan_free_ports {inputs outputs} {
  set block [ord::get_db_block]
  set free_inputs {}
  set free_outputs {}
  foreach input $inputs output $outputs {
    set used 0
    foreach name [list $input $output] {
      if {[scan_reaches_block [[$block findBTerm $name] getNet]]} { set used 1 }
    }
    if {!$used} {
      lappend free_inputs $input
      lappend free_outputs $output
    }
  }
  return [list $free_inputs $free_outputs]
}

proc scan_reaches_block {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    # A net driven by a scan flop belongs to one of the level's own chains.
    # The last flop of such a chain can also drive logic into a block (a
    # BIST start flop into an engine, through an inverter).
    set own_chain 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set own_chain 1 }
    }
    if {$own_chain} continue
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return 1 }
      if {![regexp {^(BUF|HB|INV|DFFH|DFFL)} [[$inst getMaster] getName]]} continue
      # data pins only, both ways, never through a flop's clock
      set pin [[$iterm getMTerm] getName]
      if {$pin in {A D}} {
        set next {Y Q QN}
      } elseif {$pin in {Y Q QN}} {
        set next {A D}
      } else {
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getName] in $next} { lappend nets [$other getNet] }
      }
    }
  }
  return 0
}
