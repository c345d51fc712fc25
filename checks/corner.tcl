# Liberty of one corner and the design, for the timing checks (OpenSTA or OpenROAD)

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    check_fail "$name is not set"
  }
  return $default
}

# Kit cells of every Vt flavor, the SRAM views and any extra Liberty
proc read_corner_libs {corner extra {srams ""} {reader read_liberty}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      $reader $lib_dir/asap7sc7p5t_$file
    }
  }
  if {$srams eq ""} {
    foreach macro {fakeram_32x46 fakeram7_2048x39 fakeregfile_128x64} {
      lappend srams $lib_dir/$macro.lib
    }
  }
  foreach lib $srams {
    $reader $lib
  }
  foreach lib [lsearch -all -inline -not -exact $extra none] {
    if {![file exists $lib]} { check_fail "$lib not found" }
    $reader $lib
  }
}

# Clock gates mended
# With SE held at 1 (scan_en in shift), OpenSTA takes the true condition of
# the ICG's falling-only CLK to GCLK arc as a reason to disable its default
# arc, the only one with a rising edge, and the registers behind the gate get
# no clock edge. We read each Liberty file through a copy without that
# condition, since signoff times these registers too. Both arcs have the same
# falling delay.
proc read_gate_mended_liberty {file} {
  if {[file extension $file] eq ".lib"} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      set handle [file tempfile copy [file rootname [file tail $file]]]
      puts -nonewline $handle $text
      close $handle
      incr ::mended_gate_arcs $count
      read_liberty $copy
      file delete $copy
      return
    }
  }
  read_liberty $file
}

proc read_mended_corner_libs {corner extra} {
  set ::mended_gate_arcs 0
  read_corner_libs $corner $extra "" read_gate_mended_liberty
  if {$::mended_gate_arcs == 0} { check_fail "no clock gate arc found to mend in the Liberty" }
  puts "note: $::mended_gate_arcs clock gate arcs read without their open-gate condition"
}

# A database (OpenROAD), or Verilog netlists linked at their top
proc read_design {design top} {
  foreach file $design {
    if {![file exists $file]} { check_fail "$file not found" }
  }
  if {[string match *.odb [lindex $design 0]]} {
    read_db [lindex $design 0]
  } else {
    foreach file $design {
      read_verilog $file
    }
    link_design $top
  }
}
