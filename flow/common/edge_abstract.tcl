# Edge-band abstract: solid inside, the level's own shapes near its edges
proc edge_abstract {solid_lef shapes_lef band out_lef} {
  set handle [open $solid_lef]
  set solid_text [read $handle]
  close $handle
  set handle [open $shapes_lef]
  set shape_text [read $handle]
  close $handle
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $solid_text -> width height]} {
    error "no SIZE in $solid_lef"
  }

  # shape rectangles that reach into the band, by metal layer
  set near [dict create]
  set layer ""
  set in_obs 0
  foreach line [split $shape_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      continue
    }
    if {!$in_obs} continue
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && [regexp {^M[0-9]+$} $layer]} {
      if {$x0 < $band || $y0 < $band || $x1 > $width - $band || $y1 > $height - $band} {
        dict lappend near $layer [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # The solid abstract's whole-layer metal obstruction is pulled in by the
  # band, and the shapes within the band take its place there.
  set result {}
  set layer ""
  set in_obs 0
  set done {}
  foreach line [split $solid_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend result $line
      continue
    }
    if {$in_obs && [regexp {^M[0-9]+$} $layer] && [regexp {^\s*RECT} $line]} {
      if {$layer in $done} continue
      lappend done $layer
      lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $band $band [expr {$width - $band}] [expr {$height - $band}]]
      if {[dict exists $near $layer]} {
        foreach box [dict get $near $layer] {
          lappend result "     RECT  [join $box { }] ;"
        }
      }
      continue
    }
    lappend result $line
  }
  if {[llength $done] == 0} { error "no metal obstruction in $solid_lef" }

  set handle [open $out_lef w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  foreach layer $done {
    set count [expr {[dict exists $near $layer] ? [llength [dict get $near $layer]] : 0}]
    puts "edge abstract $layer: band $band um, $count shapes"
  }
}
