# Liberty timing model of the level at one corner (CORNER: SS, FF or TT)
# Each corner gets a session of its own. With several loaded, every view would
# take the slow corner's clock to output.

set corners [list $::env(CORNER)]
set timing_view 1
source flow/load.tcl
read_db $build/final.odb
read_spef $build/final.spef
set clock_tree_built 1
read_constraints

set names {SS slow FF fast TT typical}
set name [dict get $names $::env(CORNER)]
file mkdir $build/views
write_timing_model -library_name ${level}_$name -cell_name $level $build/views/${level}_$name.lib

# Insertion delay at the level's registers, which the tree above leads by
source flow/clock_report.tcl
report_clock_tree $::env(CORNER) $build/views/${level}_clock_$name.txt
