# After the tree: port budgets follow the built clock, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold repair on the chain links may use the delay cells, one of which
# replaces about four buffers. The platform's pattern for low drives bars them.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
