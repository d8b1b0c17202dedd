# ECO, second part: route the changes on the routed database
# The first part (flow/eco.tcl) repaired, placed the new and resized cells and
# took the wires off the nets on their pins. The router keeps every other
# wire, unless the level's hook sets eco_reroute_all: every signal and clock
# net then loses its wires and is routed again from its global-route guides,
# which the first part brought up to date for the nets it changed.
# The level's hook may instead give the database as a DEF, to be read with the
# level's LEFs as they are now (for a database placed on an abstract that has
# changed since). A DEF has no guides, so every net is then routed again from
# a new global route. The top's hook sets eco_reroute_all; no level's flow
# reads a DEF now.

set corners {SS FF}
source flow/load.tcl
set eco_route_def ""
level_hook eco_route_input
if {$eco_route_def ne ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $eco_route_def
} else {
    read_db $build/eco_placed.odb
}
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set reports $build/reports
set block [ord::get_db_block]

set eco_reroute_all 0
level_hook eco_route
if {$eco_route_def ne ""} {
    set eco_reroute_all 1
}
if {$eco_reroute_all} {
    set wires 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    puts "eco_route: every net routed again from its guides ($wires nets lost their wires)"
}
if {$eco_route_def ne ""} {
    # The global router takes its clock nets from the constraints, and the
    # layer adjustments, which a database keeps and a DEF doesn't, from the
    # level's settings, as the global-route stage does.
    set clock_tree_built 1
    read_constraints
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose
}

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.txt

# Record on the routed database's extraction, with placement estimates on the
# nets that the ECO changed; the post-route stage extracts the result.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
set clock_tree_built 1
read_constraints
set input [open $reports/eco_changes.txt]
regexp {cells added, resized or moved: (\d+)} [read $input] -> changed
close $input
record_stage eco "cells changed" $changed "DRC violations" $violations
write_db $build/eco.odb
