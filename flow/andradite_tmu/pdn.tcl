# andradite_tmu: power grid, standard cells to M6 as in the engines, M7 over
# everything, M8 and M9 under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Bumps sit on a 50 um grid from (25, 25), VDD and VSS alternating. M8 and M9
# carry nothing but power, so they are a dense mesh, half of each layer's
# area. With one strap of each net under every bump row and column, the first
# route dropped 7.1% on VDD and 8.1% on VSS from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 vias stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default M8 to M9 via array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines
# Their supply pins are M6 straps. The M7 straps that cross them drop via
# stacks onto every crossing.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tmu_engine -orient R0
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Context table and reorder buffer
# Their supply rails are on M4. On the second route the core's M5 straps
# crossed each register file once or twice, and its far edge dropped 2.3% on
# VDD and 2.6% on VSS, 29 um east of the last bump column. As in the
# engines, the macros get M5 strap pairs of their own every 2 um, joined to
# the core's M6.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeregfile_128x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.85
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Extra strap pairs
# signoff's IR analysis feeds an engine's current into the middle of each of
# its M6 supply straps. With the core grid's M7 straps 4.9 and 6.0 um on
# either side of that point, the M6 between them dropped about 9 mV of the
# 16.0 mV that the repaired top's second route read at u_engine1 (2.29%). A
# VSS and a VDD M7 strap stand 0.544 um either side of the engines' middle,
# over the whole column; with them that layout read 10.2 mV at the worst
# engine.
# The reorder buffer's read column, between the two register file halves,
# held one core M5 strap pair at its west side, since the east half's halo
# takes the next. Its rails fed the SRAM clock buffers at its east end from
# there alone, 13.9 mV (1.98%) on that layout. A second M5 pair stands 0.9 um
# inside the halo. Both pairs were tried on that layout's database, with vias
# copied from the neighbouring straps: 1.46% on VDD and 1.72% on VSS.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_xmin [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($units)}]
set engine_box [[[ord::get_db_block] findInst u_engine0] getBBox]
set engine_middle [expr {([$engine_box xMin] + [$engine_box xMax]) / 2.0 / $units}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 400.0 \
  -offset [format %.3f [expr {$engine_middle - 0.544 - $core_xmin}]]
set east_half ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0"} { set east_half $inst }
}
if {$east_half eq ""} { error "pdn: no east register file half (fakeregfile_128x64, R0)" }
set read_strap [expr {[[$east_half getBBox] xMin] / double($units) - 2.0 - 0.928}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 400.0 \
  -offset [format %.3f [expr {$read_strap - $core_xmin}]]
puts [format "pdn: extra M7 pair about x = %.3f um, extra M5 pair from x = %.3f um" $engine_middle $read_strap]
