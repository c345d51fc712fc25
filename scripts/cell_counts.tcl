# Cells of one database by origin (FLOW_ODB), as the flow names them
read_db $::env(FLOW_ODB)

# Name patterns by origin, first match wins. Everything else came from
# synthesis, which names cells after their register or as _NNNNN_.
set origins {
  fill     {FILLER* DECAP*}
  taps     {TAP_* PHY_EDGE_ROW_*}
  macros   {}
  clock    {clkbuf_* clkload* clock_* sram_clock_buffer_* result_clock_delay_* engine_clock_* eco_capture_clock_*}
  hold     {hold* eco_flat_hold_* eco_port_hold_*}
  repair   {input* output* wire* load_slew* rebuffer* clone* split* max_cap* max_length* place* eco_slew_* eco_engine_reset* eco_engine_input_*}
}

set counts [dict create]
foreach origin [concat [dict keys $origins] synthesis] {
  dict set counts $origin 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set origin synthesis
  if {[[$inst getMaster] isBlock]} {
    set origin macros
  } else {
    dict for {candidate patterns} $origins {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set origin $candidate
          break
        }
      }
      if {$origin ne "synthesis"} break
    }
  }
  dict incr counts $origin
}

set placed 0
dict for {origin count} $counts {
  puts [format "cells %-10s %7d" $origin $count]
  if {$origin ni {fill macros}} { incr placed $count }
}
puts [format "cells %-10s %7d" placed $placed]
