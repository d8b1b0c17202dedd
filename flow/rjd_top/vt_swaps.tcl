# Vt swaps of the top's post-route stages
# Procedures of the post-route hook (flow/rjd_top/postroute.tcl) and of the
# slew ECO (flow/rjd_top/slew_eco.tcl). A swap trades a cell for its twin of
# another Vt and the same footprint, so that no wire changes, and is judged
# on the session's extraction. The caller provides swap {cell master}, which
# replaces the cell and records it in ::swaps, worst_slacks, which gives the
# worst setup slack at SS and the worst hold slack at FF, and faster_twin
# {cell}, the cell's SLVT twin or "".

# A trial swap, and its undoing, which leaves the stage's record of the cell
# as it was before the trial
proc try_swap {cell master} {
    set key [[sta::sta_to_db_inst $cell] getName]
    set ::before_trial [expr {[dict exists $::swaps $key] ? [list [dict get $::swaps $key]] : {}}]
    swap $cell $master
}

proc undo_swap {cell master} {
    swap $cell $master
    set key [[sta::sta_to_db_inst $cell] getName]
    if {[llength $::before_trial]} {
        dict set ::swaps $key [lindex $::before_trial 0]
    } else {
        dict unset ::swaps $key
    }
}

# An LVT buffer's RVT twin (the level's slow clock flavour, whose buffers are
# loaded), or ""
proc slower_twin {cell} {
    set master [get_property $cell ref_name]
    if {![string match BUF*_ASAP7_75t_L $master]} {
        return ""
    }
    return [string range $master 0 end-1]$::clock_slow_flavour
}

proc endpoint_slack {pin min_max} {
    set path [lindex [find_timing_paths -path_delay $min_max -to $pin] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# The cells that drive a path's pins, from its endpoint back
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $pin direction] eq "output"} {
            set cells [linsert $cells 0 [get_full_name $cell]]
        }
    }
    return $cells
}

proc path_endpoint {name} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    return $endpoint
}

# Hold by a slower data path
# A buffer on a path with less than the target of hold at FF, from the
# endpoint back, becomes RVT (a BUFx2 is about 3 ps slower at FF), which
# delays its data and leaves every clock as it is. A swap stays where the
# endpoint's hold gains, its setup at SS keeps 2 ps (or loses nothing below
# it), and neither worst slack gets worse below zero.
proc hold_by_slower_buffers {label target} {
    set entries {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -slack_max $target] {
        lappend entries [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
    puts "$label: [llength $entries] hold endpoints under [format %.1f $target] ps"
    foreach entry $entries {
        lassign $entry name cells
        set endpoint [path_endpoint $name]
        if {![llength $endpoint]} continue
        foreach cell_name $cells {
            set before [endpoint_slack $endpoint min]
            if {$before >= $target} break
            set cell [get_cells $cell_name]
            set twin [slower_twin $cell]
            if {$twin eq ""} continue
            set setup_before [endpoint_slack $endpoint max]
            lassign [worst_slacks] setup hold
            set master [get_property $cell ref_name]
            try_swap $cell $twin
            set after [endpoint_slack $endpoint min]
            set setup_after [endpoint_slack $endpoint max]
            lassign [worst_slacks] new_setup new_hold
            if {$after <= $before || $setup_after < min($setup_before, 2.0)
                || $new_setup < min($setup, 0) || $new_hold < min($hold, 0)} {
                undo_swap $cell $master
                puts "$label: hold, $cell_name kept as $master ($twin: hold [format %.1f $after], setup [format %.1f $setup_after] ps at $name)"
                continue
            }
            puts "$label: hold, $cell_name to $twin for $name, hold [format %.1f $before] to [format %.1f $after] ps, setup [format %.1f $setup_after] ps"
        }
    }
}

# Hold by a sooner capture clock
# Where a path under zero has no LVT buffer left to slow, the capturing
# register's clock leaf becomes SLVT, which clocks it and its neighbours a
# little sooner (the post-route stage's first hold step). The swap stays
# where the endpoint's hold gains and neither worst slack gets worse below
# zero.
proc hold_by_faster_leaf {label} {
    set names [lsort -unique [lmap path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
        -slack_max 0] {get_full_name [get_property $path endpoint]}]]
    foreach name $names {
        set endpoint [get_pins -quiet $name]
        set register [get_cells -quiet -of_objects $endpoint]
        if {![llength $register] || [get_property $register is_macro]} continue
        set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        set twin [faster_twin $leaf]
        if {$twin eq ""} continue
        lassign [worst_slacks] setup hold
        set before [endpoint_slack $endpoint min]
        set master [get_property $leaf ref_name]
        try_swap $leaf $twin
        lassign [worst_slacks] new_setup new_hold
        set after [endpoint_slack $endpoint min]
        if {$after <= $before || $new_hold < min($hold, 0) || $new_setup < min($setup, 0)} {
            undo_swap $leaf $master
            puts "$label: hold, [get_full_name $leaf] kept, SLVT gave [format %.1f $after] ps at $name"
            continue
        }
        puts "$label: hold, [get_full_name $leaf] to $twin for $name, hold [format %.1f $before] to [format %.1f $after] ps"
    }
}

# Setup by faster cells
# On each path with less than the target of setup at SS, the cells from the
# endpoint back become SLVT one at a time. A swap stays where the endpoint
# gains and the worst hold at FF gets no worse below zero. The paths are read
# again after each round, for up to six rounds, until a round swaps nothing.
proc setup_by_faster_cells {label target} {
    for {set round 1} {$round <= 6} {incr round} {
        set entries {}
        foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -slack_max $target] {
            lappend entries [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
        }
        set swapped 0
        foreach entry $entries {
            lassign $entry name cells
            set endpoint [path_endpoint $name]
            if {![llength $endpoint]} continue
            foreach cell_name $cells {
                set cell [get_cells $cell_name]
                set twin [faster_twin $cell]
                if {$twin eq ""} continue
                set before [endpoint_slack $endpoint max]
                if {$before >= $target} break
                lassign [worst_slacks] setup hold
                set master [get_property $cell ref_name]
                try_swap $cell $twin
                lassign [worst_slacks] new_setup new_hold
                set after [endpoint_slack $endpoint max]
                if {$after <= $before || $new_hold < min($hold, 0)} {
                    undo_swap $cell $master
                    continue
                }
                incr swapped
                puts "$label: setup round $round, $cell_name to $twin for $name, setup [format %.1f $before] to [format %.1f $after] ps"
            }
        }
        if {!$swapped} {
            break
        }
    }
}
