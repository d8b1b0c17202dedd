# Clock tree, then setup repair at SS and hold repair at FF

set corners {SS FF}
source flow/load.tcl
load_stage place
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# Macro clock pins off the net while the tree is built
set hung {}
foreach macro $register_tree_macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "is_clock == 1"] {
        lappend hung [sta::sta_to_db_pin $pin]
    }
}
foreach iterm $hung {
    $iterm disconnect
}

# Tree
level_hook cts
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# Level's own work on the built tree, defined by its hook
if {[info commands level_after_tree] ne ""} {
    level_after_tree
}

# Macro clock pins back on the register tree
# The SRAM's inputs need 50 ps of hold, and its read path has over 400 ps to
# spare at SS. So each SRAM clock pin is hung on the nearest ungated net of the
# tree whose arrival at FF leads the flops' mean by at least
# macro_clock_advance, in place of a leaf, where every input would need hold
# buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_report.tcl
sta::worst_slack -max
set flop_clocks [get_pins -of_objects [get_cells -filter "ref_name == $scan_twin"] -filter "is_clock == 1"]
set total 0.0
foreach pin $flop_clocks {
    set total [expr {$total + [late_arrival $pin FF]}]
}
set latest [expr {$total / [llength $flop_clocks] - $macro_clock_advance}]

set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*"] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $clock_buffers} {
        dict set arrivals [sta::sta_to_db_pin $pin] [late_arrival $pin FF]
    }
}

set taps {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} continue
        set output [$inst findITerm Y]
        lappend nets [$output getNet]
        if {[dict get $arrivals $output] ne "" && [dict get $arrivals $output] <= $latest} {
            lappend taps $output
        }
    }
}

foreach iterm $hung {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach tap $taps {
        lassign [$tap getAvgXY] found tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $tap
        }
    }
    $iterm connect [$nearest getNet]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$nearest getInst] getName],\
        [format %.1f [ord::dbu_to_microns $best]] um away"
}

estimate_parasitics -placement
detailed_placement

# Scan chains again, leaf by leaf
# Buffers that fed only a scan input before are left without a load, and go.
# A level whose chains the common stitch can't rebuild sets scan_restitch 0.
if {![info exists scan_restitch] || $scan_restitch} {
    set scan_by_leaf 1
    source flow/scan_stitch.tcl
}
eliminate_dead_logic

# Port budgets against the built tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Setup repair at SS, hold repair at FF
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
foreach corner $corners {
    report_clock_tree $corner $reports/cts_$corner.txt
}

record_stage cts "hold buffers" [rsz::hold_buffer_count]
write_db $build/cts.odb
