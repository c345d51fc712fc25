# Libraries and database for the project's own checks, one corner

proc flow_read_design {odb corner {reader read_liberty}} {
  flow_read_libraries $corner $reader
  read_db $odb
}

# The reader may be read_gate_mended_liberty (checks/corner.tcl), for
# sessions whose constraints hold a clock gate's enable at 1.
proc flow_read_libraries {corner {reader read_liberty}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {L R SL} {
    foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      $reader $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $file]
    }
  }
  # A hardened block's view of the same corner
  foreach lib [dict get $::flow_settings liberty] {
    $reader [string map [list _slow.lib _$corner.lib] $lib]
  }
}

# The output of a command as a string
proc flow_capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
  return $text
}
