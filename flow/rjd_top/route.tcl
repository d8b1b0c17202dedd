# Top route hook: slew and hold repair after the global-route stage's hold buffers

# The global-route stage repairs slew before it adds about 700 hold buffers,
# and their load and the route that follows leave about a hundred pins over
# the slew limit and a few input stages short of hold. They are repaired here,
# ahead of the detailed route.
# test_mode is held at 0 by case analysis, and repair_design leaves such a net
# alone, so its one input buffer drove fourteen pins across 390 um (1.3 ns of
# slew). The case analysis is lifted while the net is buffered.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.txt

filler_placement $fill_cells
check_placement
global_connect
