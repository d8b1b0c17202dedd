# Last fixes on the routed database, by Vt swap only, timed on its own extraction
# The swaps are written out for flow/postroute_apply.tcl, because extraction
# drops the router's patches from the database in memory.

set corners {SS FF}
source flow/load.tcl
read_db $build/eco.odb
set reports $build/reports

# The ECO stage ahead of this one adds and resizes cells and routes their nets
# again. Fixes here only swap a cell for its SLVT twin of the same footprint
# and leave every wire as it is, so that no routing follows the extraction
# that they are judged on.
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

# Extraction, read back at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}
set clock_tree_built 1
read_constraints
report_check_types -max_slew -max_capacitance -violators > $reports/postroute_electrical.txt
report_checks -path_delay min -scenes FF -format end -group_path_count 100 -slack_max 0 > $reports/postroute_hold.txt

# Slew
# The driver of each net with a pin over the limit becomes SLVT.
set report [open $reports/postroute_electrical.txt]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] || [catch {get_pins $name} pin]} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set twin [faster_twin $driver]
    if {$twin ne ""} {
        swap $driver $twin
        puts "postroute: [get_full_name $driver] to $twin for the slew at $name"
    }
}
close $report

# Hold
# A register that captures too early gets its clock leaf in SLVT, which
# clocks it and its neighbours a little sooner. The swap stays only where the
# register's hold improves and neither worst slack gets worse.
proc hold_slack {pin} {
    return [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
}

set endpoints [lmap path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -slack_max 0] {
    get_full_name [get_property $path endpoint]
}]
foreach name [lsort -unique $endpoints] {
    set endpoint [get_pins -quiet $name]
    set register [get_cells -quiet -of_objects $endpoint]
    if {![llength $register] || [get_property $register is_macro]} continue
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} continue
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set twin [faster_twin $leaf]
    if {$twin eq ""} continue
    lassign [worst_slacks] setup hold
    set before [hold_slack $endpoint]
    set master [get_property $leaf ref_name]
    swap $leaf $twin
    lassign [worst_slacks] new_setup new_hold
    set after [hold_slack $endpoint]
    if {$after <= $before || $new_hold < $hold || $new_setup < min($setup, 0)} {
        swap $leaf $master
        puts "postroute: [get_full_name $leaf] kept, SLVT gave [format %.1f $after] ps at $name, worst setup [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps"
        continue
    }
    puts "postroute: [get_full_name $leaf] to $twin for $name, hold [format %.1f $before] to [format %.1f $after] ps"
}

# The level's own swaps, where it has a hook
level_hook postroute

# Setup
# On each path with less than the margin below at SS, the cells from the
# endpoint back become SLVT one at a time. A swap stays only where the endpoint gains and
# hold at FF gets no worse anywhere.
proc setup_slack {pin} {
    return [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

# The paths are read out before the first swap, which would void them. A
# swap can leave the endpoint failing on another path, so the paths are read
# again after each round, for up to six rounds, until a round swaps nothing.
# The rounds repair to a margin: on the third pass's top, sign-off read an
# input path at -0.2 ps that this stage's own timing had left at +0.4 ps.
set setup_target 2.0
report_checks -path_delay max -scenes SS -format end -group_path_count 50 -slack_max $setup_target > $reports/postroute_setup.txt
for {set round 1} {$round <= 6} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -slack_max $setup_target] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] && [get_property $pin direction] eq "output"} {
                set cells [linsert $cells 0 [get_full_name $cell]]
            }
        }
        lappend failing [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set swapped 0
    foreach entry $failing {
        lassign $entry name cells
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
            set endpoint [get_ports $name]
        }
        foreach cell_name $cells {
            set cell [get_cells $cell_name]
            set twin [faster_twin $cell]
            if {$twin eq ""} continue
            set before [setup_slack $endpoint]
            if {$before >= $setup_target} break
            lassign [worst_slacks] setup hold
            set master [get_property $cell ref_name]
            swap $cell $twin
            lassign [worst_slacks] new_setup new_hold
            set after [setup_slack $endpoint]
            if {$after <= $before || $new_hold < min($hold, 0)} {
                swap $cell $master
                continue
            }
            incr swapped
            puts "postroute: round $round, $cell_name to $twin for $name, setup [format %.1f $before] to [format %.1f $after] ps"
        }
    }
    if {!$swapped} {
        break
    }
}

report_check_types -max_slew -max_capacitance -violators >> $reports/postroute_electrical.txt
report_checks -path_delay max -scenes SS -format end -group_path_count 20 -slack_max 0 >> $reports/postroute_setup.txt
set output [open $build/postroute_swaps.txt w]
dict for {name master} $swaps {
    puts $output [list $name $master]
}
close $output
record_stage postroute "cells swapped" [llength [lsearch -all -inline -glob [dict values $swaps] *_SL]]
