# The ECO's placed database as DEF, for flow/rjd_top/eco_route_input.tcl
source flow/settings.tcl
read_db $build/eco_placed.odb
write_def $build/eco_placed.def
