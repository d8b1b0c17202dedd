# Top slew ECO on the post-route database
# The post-route stage can only change Vt, and the ECO's routing routes
# every net again, which moves slews. This stage therefore takes each signal
# net that has a pin over the slew limit, or within 50 ps of it, on the
# post-route extraction, buffers it or sizes its driver up, and places the
# changed cells; every other cell stays where it is. The nets on the changed
# cells' pins get new global-route guides, and every net is then routed again
# from its guides, as the top's ECO routing does. With no pin that near the
# limit the database is left as it is.
#
# Incremental detailed routes, which keep the other nets' wires, failed on
# this top: a trial of this stage that placed all the fill again ended its
# first pass with 414 markers and its third with 374, and one with the fill
# placed again only around the new buffer had 228 markers 60% into its first
# pass, on nets that it had not touched (sixth pass); the ECO's routing
# stopped with DRT-1231 on untouched nets (third and tenth passes, see
# flow/rjd_top/eco_route.tcl). Since every net is routed again, the fill is
# taken out and placed again in full, as in the ECO stage; freeing room only
# around each changed cell left five buffers without a legal place (DPL-0036)
# where the repair had put them over a bank.

set corners {SS FF}
source flow/load.tcl
read_db $build/postroute.odb
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set reports $build/reports
set block [ord::get_db_block]

# The fill goes out before any estimate (the estimator stops with EST-0104
# on fill taken out later); it is placed again after the repair.
remove_fillers

# Placement estimates first, then the post-route extraction over them: the
# Vt swaps of the post-route stage change no wire, so the ECO routing's
# extraction (written by the post-route stage) times every net it has.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}
set clock_tree_built 1
read_constraints

# Fill, in the post-route stage's RVT too: its clock and hold buffers may be
# RVT, and the filler beside them must be (DPL-0050 otherwise).
set eco_fill $fill_cells
foreach cell $fill_cells {
    if {[string match *_ASAP7_75t_[lindex $place_flavours 0] $cell]} {
        lappend eco_fill [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$clock_slow_flavour]
    }
}

# Nets near the limit
# A net routed again moves its edge: on the seventh pass's top built in a
# clean checkout, net18805 (place18807, four loads) went from 276.9 ps to
# 334.2 ps with the session's limit, and 321.8 ps at sign-off after the
# finish hook made its driver SLVT, so that sign-off's electrical check
# failed on its four loads. So each signal net with a pin within 50 ps of
# the limit on the extraction is repaired, not only those over it
# (flow/rjd_top/slew_nets.tcl).
source flow/rjd_top/slew_nets.tcl
set_max_transition [expr {$slew_limit - $near_limit}] [current_design]

proc summary_line {label} {
    set file $::reports/slew_eco_$label.txt
    set near [dict size [slew_violating_nets $file]]
    return [format "%-8s setup SS %7.1f ps  hold FF %6.1f ps  hold SS %6.1f ps  pins over %.0f ps %d  nets within %.0f ps %d" \
        $label [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF] \
        [sta::worst_slack -min -corner SS] $::slew_limit [pins_over_limit $file] $::near_limit $near]
}

set output [open $reports/slew_eco.txt w]
puts $output "Top slew ECO on the post-route database"
puts $output [summary_line before]
set nets [slew_violating_nets $reports/slew_eco_before.txt]
puts $output "signal nets with a pin within $near_limit ps of the slew limit or over it: [dict size $nets] [dict keys $nets]"
if {![dict size $nets]} {
    puts $output "nothing to repair; the database is left as it is"
    close $output
    close [open $build/slew_eco_swaps.txt w]
    puts "slew_eco: no signal net near the slew limit"
    exit
}

# Cells as they stand, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach line [repair_near_limit_nets $nets] {
    puts $output $line
}
puts $output [summary_line repaired]
set changed [changed_insts $before]
if {![llength $changed]} {
    close $output
    error "slew_eco: the repair changed no cell"
}

# Only the new and resized cells move.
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
set dbu [$block getDbUnitsPerMicron]
set changed [changed_insts $before]
foreach inst $changed {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set location [format "(%.3f, %.3f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[dict exists $before $name]} {
        puts $output "changed $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName] at $location"
    } else {
        puts $output "added   $name [[$inst getMaster] getName] at $location"
    }
}
filler_placement $eco_fill
check_placement -verbose
global_connect

# New guides for the nets on a changed cell's pins, then every signal and
# clock net loses its wires and is routed again from its guides.
set renets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set renets [$net getName] $net
        }
    }
}
dict for {name net} $renets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $output "nets with new guides: [dict size $renets] [dict keys $renets]"
global_route -end_incremental -allow_congestion
set wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts $output "every net routed again from its guides ($wires more nets lost their wires)"

detailed_route -output_drc $reports/slew_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/slew_eco_antennas.txt
puts $output "detailed route violations: $violations"
if {$violations > 0} {
    close $output
    error "slew_eco: the detailed route left $violations violations"
}

# The database is written before the extraction, which drops the router's
# patches from it (as the finish stage says): on the sixth pass a database
# written after it had none of the 80,032 patches in its DEF, and sign-off's
# LVS found 10 of its M2 shapes missing from the GDS.
write_db $build/postroute.odb

# The result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/slew_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/slew_eco.spef
}
set clock_tree_built 1
read_constraints
puts $output [summary_line routed]

# Vt swaps on this stage's extraction
# Routing moves hold and setup by a few ps: on the sixth pass's top built
# in a clean checkout, hold at FF went from -0.1 ps on the post-route
# stage's extraction to -3.5 ps here (a scan path into
# u_rd_alloc.rd_port[4]_reg/SI), and sign-off read the same. So the
# post-route stage's hold and setup swaps run once more on this extraction,
# with the same targets: data-path buffers to RVT, then clock leaves to SLVT
# where a path has no LVT buffer left (a trial on that database left three
# such paths at -0.6 to -0.1 ps), then setup by SLVT. They are written out for
# flow/rjd_top/slew_eco_apply.tcl, since extraction drops the router's
# patches from the database in memory.
proc faster_twin {cell} {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_L $master]} {
        return ""
    }
    return [string range $master 0 end-1]SL
}
set swaps [dict create]
proc swap {cell master} {
    replace_cell $cell $master
    dict set ::swaps [[sta::sta_to_db_inst $cell] getName] $master
}
proc worst_slacks {} {
    return [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
}
source flow/rjd_top/vt_swaps.tcl
hold_by_slower_buffers slew_eco 1.5
hold_by_faster_leaf slew_eco
setup_by_faster_cells slew_eco 2.0
puts $output [summary_line swapped]
puts $output "Vt swaps: [dict size $swaps]"
dict for {name master} $swaps {
    puts $output "swapped $name -> $master"
}
set swap_file [open $build/slew_eco_swaps.txt w]
dict for {name master} $swaps {
    puts $swap_file [list $name $master]
}
close $swap_file
report_check_types -max_slew -max_capacitance -violators > $reports/slew_eco_after.txt
close $output
puts "slew_eco: [llength $changed] cells changed, every net routed again, $violations violations, [dict size $swaps] Vt swaps"
