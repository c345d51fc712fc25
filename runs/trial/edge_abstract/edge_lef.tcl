# Trial I (run record "Top", section "Trial I"): the flow's edge-band
# abstract (flow/common/edge_abstract.tcl) under another macro name, so that
# swap_route.tcl can load it beside the flow's own.
#   tclsh edge_lef.tcl BLOATED_LEF SHAPES_LEF BAND OUT_LEF MACRO
lassign $argv bloated shapes band out macro
source [file join [file dirname [info script]] .. .. .. flow common edge_abstract.tcl]
edge_abstract $bloated $shapes $band $out.tmp

set handle [open $out.tmp]
set text [read $handle]
close $handle
file delete $out.tmp
regsub -line {^MACRO tmu_engine$} $text "MACRO $macro" text
regsub -line {^END tmu_engine$} $text "END $macro" text
set handle [open $out w]
puts -nonewline $handle $text
close $handle
