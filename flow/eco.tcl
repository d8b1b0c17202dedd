# ECO on the routed database: repair on the extraction, then route the changes
# The routed database's own extraction times every net that the ECO leaves
# alone; nets that it makes or changes are estimated from placement. Hold is
# repaired at every corner to a small margin, slew to the limit with a margin,
# and the level's hook may make its own changes first (the top's clock
# balance). Only new and resized cells may move. The nets on their pins lose
# their wires and are routed again, and the router keeps every other wire.

set corners {SS FF TT}
source flow/load.tcl

# Margins: hold (ps) at every corner, and slew (% of the limit) for the nets
# that the ECO can only estimate
set eco_hold_margin 5
set eco_slew_margin 10
read_db $build/route.odb
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set reports $build/reports
set block [ord::get_db_block]

# Fill out, so that new cells find room; it goes back in after placement.
remove_fillers

# Placement estimates first, then the extraction over them for every net it has
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
set clock_tree_built 1
read_constraints

proc eco_summary {label} {
    set line [format "%-7s setup SS %7.1f ps  hold SS %6.1f  TT %6.1f  FF %6.1f ps" $label \
        [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] \
        [sta::worst_slack -min -corner TT] [sta::worst_slack -min -corner FF]]
    foreach corner $::corners {
        append line "  hold<0 $corner [llength [find_timing_paths -path_delay min -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
    }
    append line "  slew pins [sta::max_slew_violation_count]"
    puts "eco: $line"
    return $line
}
set summary [list [eco_summary before]]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt
report_checks -path_delay min -corner FF -format end -group_path_count 200 -slack_max 0 > $reports/eco_before_hold.txt

# Cells as they stand, to find what the ECO adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Nets that the ECO changes are routed globally at the end, on the global-route
# stage's resources.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

level_hook eco

# The hook may have moved a clock tree, and the port budgets count from it.
read_constraints
lappend summary [eco_summary clocks]

# Hold at every corner to the margin, then slew
# Each repair estimates the nets it changes from placement. Left to itself,
# slew repair builds its trees from the routed database's guides, which on the
# bank reached one pin of a 24-pin net (RSZ-0074).
est::set_parasitics_src placement
repair_timing -hold -hold_margin $eco_hold_margin -verbose
lappend summary [eco_summary hold]
est::set_parasitics_src placement
repair_design -slew_margin $eco_slew_margin
lappend summary [eco_summary slew]

# repair_design judges each net on its placement estimate. On the bank's
# routed database that left two nets under the limit whose extraction reads
# 26 pins up to 361 ps against 320. Each signal net that still has a pin over
# the limit is repaired again on its own, with a margin that rises until its
# estimate reaches the limit; hold is then repaired once more.
proc slew_violating_nets {file} {
    report_check_types -max_slew -violators > $file
    set nets [dict create]
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
            && ![catch {get_pins $name} pin]} {
            set net [get_nets -of_objects $pin]
            if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    close $report
    return $nets
}
set max_length [rsz::check_max_wire_length 0 false]
foreach margin {25 40 55 70} {
    set nets [slew_violating_nets $reports/eco_slew_nets.txt]
    puts "eco: [dict size $nets] nets with a pin over the slew limit, margin $margin%"
    if {![dict size $nets]} {
        break
    }
    est::set_parasitics_src placement
    dict for {name net} $nets {
        rsz::repair_net_cmd $net $max_length $margin 0
    }
}
lappend summary [eco_summary nets]
est::set_parasitics_src placement
repair_timing -hold -hold_margin $eco_hold_margin -verbose
lappend summary [eco_summary rehold]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.txt
report_checks -path_delay min -corner FF -format end -group_path_count 50 -slack_max 5 > $reports/eco_after_hold.txt

# Placement of the new and resized cells alone
proc changed_insts {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}
set changed [changed_insts $before]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_insts $before]

# Wires off every net on a changed cell's pins
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
set wires 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
set output [open $reports/eco_changes.txt w]
puts $output "cells added, resized or moved: [llength $changed]"
puts $output "nets on their pins: [dict size $nets], of which had wires: $wires"
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        puts $output "changed $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    } else {
        puts $output "added   $name [[$inst getMaster] getName]"
    }
}
close $output
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"

# The changed nets' guides, with the routes of every other net held. On the
# fourth pass's top, 1,002 hold buffers left this route short of resources
# (GRT-0232, congestion too high) where the full route had none, so it may
# end with overflow: the detailed router works from these guides and
# reports what it cannot route.
global_route -end_incremental -allow_congestion

filler_placement $fill_cells
check_placement
global_connect

set output [open $reports/eco_summary.txt w]
puts $output [join $summary \n]
puts $output "estimates on the changed nets; the post-route stage times the routed result"
close $output
# The routing of the changes is a stage of its own (flow/eco_route.tcl), so
# that it can run again without the repairs.
write_db $build/eco_placed.odb
