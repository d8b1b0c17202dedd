# Port register skew by Vt alone, on the finished top (flow/rjd_top/finish.tcl)
#
# Sign-off's clocks check holds every register on a port path to within 5% of
# the period (44.45 ps) of the clock's mean arrival over the tree's registers,
# at each corner. The post-route hook's search (flow/rjd_top/postroute.tcl)
# changes one buffer at a time on the clock path of the one register furthest
# from the mean, and keeps a change only where that lowers the worst distance.
# Where a whole group of port registers is late, such as the through bus's
# first stage (256 registers behind one clock gate and 18 leaf buffers), one
# buffer moves only its own leaf's registers, the worst moves to the next
# leaf, and that search stops with the group over the limit. This step
# therefore gives every clock buffer and gate at one depth of the late
# registers' clock paths its faster Vt twin together (for early registers,
# its slower one), from the leaves up, and keeps the change where it lowers
# the worst distance over both corners by 0.5 ps or more, leaves the worst
# setup slack at SS no worse below zero and the worst hold slack at FF no
# worse below 1 ps. Every swap is to a twin of the same footprint, so no wire
# changes.

# Late arrival of clk at a pin (clock_arrival)
source flow/rjd_top/bank_clock.tcl

# Registers of the tree, and those on port paths: the endpoints of timed
# paths from the inputs other than the clocks (paths under a set_max_delay
# alone left out) and the start points of paths to the outputs. Clock gates
# are no sinks. The same sets as the post-route hook's.
proc skew_register_pins {} {
    return [get_pins -of_objects [get_cells -filter "is_macro == 0 && is_memory == 0 && ref_name !~ ICG*" \
        -of_objects [all_registers -clock_pins]] -filter "is_clock == 1"]
}

proc skew_port_pins {} {
    set names {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay] || ![$end is_check]} continue
        dict set names [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs timing] {
        dict set names [get_full_name $cell] 1
    }
    set cells [get_cells -quiet -filter "is_macro == 0 && is_memory == 0 && ref_name !~ ICG*" [dict keys $names]]
    return [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]
}

# Distances from the mean at each corner: a dict corner -> pin name -> ps
proc skew_distances {register_pins port_pins} {
    sta::worst_slack -max
    set distances [dict create]
    foreach corner $::skew_corners {
        set total 0.0
        set count 0
        foreach pin $register_pins {
            set time [clock_arrival $pin $corner clk]
            if {$time ne ""} {
                set total [expr {$total + $time}]
                incr count
            }
        }
        set mean [expr {$total / $count}]
        foreach pin $port_pins {
            set time [clock_arrival $pin $corner clk]
            if {$time ne ""} {
                dict set distances $corner [get_full_name $pin] [expr {$time - $mean}]
            }
        }
    }
    return $distances
}

# {worst distance, late figure, its corner and pin, early figure, its corner and pin}
proc skew_summary {distances} {
    set late 0.0
    set late_at ""
    set early 0.0
    set early_at ""
    dict for {corner pins} $distances {
        dict for {name distance} $pins {
            if {$late_at eq "" || $distance > $late} {
                set late $distance
                set late_at "$corner $name"
            }
            if {$early_at eq "" || $distance < $early} {
                set early $distance
                set early_at "$corner $name"
            }
        }
    }
    return [list [expr {max($late, -$early)}] $late $late_at $early $early_at]
}

proc skew_text {summary} {
    lassign $summary - late late_at early early_at
    return [format "late %+.1f ps (%s), early %+.1f ps (%s)" $late $late_at $early $early_at]
}

# Port registers further than the target from the mean at some corner, on
# one side (1 late, -1 early)
proc skew_outliers {distances side target} {
    set names {}
    dict for {corner pins} $distances {
        dict for {name distance} $pins {
            if {$side * $distance > $target} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

# The buffer or clock gate that drives a pin's net, or ""
proc skew_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        return ""
    }
    return $cell
}

# The clock cells at one depth above a set of clock pins: depth 1 drives
# the pins themselves
proc skew_cells_at {pin_names depth} {
    set cells [dict create]
    foreach name $pin_names {
        set pin [get_pins $name]
        set cell ""
        for {set level 0} {$level < $depth} {incr level} {
            set cell [skew_driver $pin]
            if {$cell eq ""} break
            set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
            if {![llength $pin]} {
                set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            }
        }
        if {$cell ne ""} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    return $cells
}

# The twin a late register's clock cell takes (LVT to SLVT) or an early one's
# (SLVT to LVT, LVT buffer to the level's slow clock flavour), or ""
proc skew_twin {master side} {
    set slow _ASAP7_75t_$::clock_slow_flavour
    if {$side > 0} {
        set pairs [list _ASAP7_75t_L _ASAP7_75t_SL $slow _ASAP7_75t_L]
    } elseif {[string match BUF* $master]} {
        set pairs [list _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L $slow]
    } else {
        set pairs [list _ASAP7_75t_SL _ASAP7_75t_L]
    }
    foreach {from to} $pairs {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc skew_slacks {} {
    return [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
}

# The search. Returns the swaps kept, as {name master} pairs, and writes its
# lines to the channel given.
proc port_skew_by_groups {output target max_depth} {
    set register_pins [skew_register_pins]
    set port_pins [skew_port_pins]
    set distances [skew_distances $register_pins $port_pins]
    set summary [skew_summary $distances]
    puts $output "port skew: [llength $port_pins] port registers of [llength $register_pins], [skew_text $summary]"
    set kept {}
    # A change higher up the tree moves the slacks, so the depths are swept
    # again while a sweep changes something, three sweeps at most.
    for {set sweep 1} {$sweep <= 3} {incr sweep} {
        set changed 0
        foreach side {1 -1} {
            set label "[expr {$side > 0 ? "late" : "early"}], sweep $sweep"
            for {set depth 1} {$depth <= $max_depth} {incr depth} {
                set outliers [skew_outliers $distances $side $target]
                if {![llength $outliers]} break
                set group {}
                dict for {name cell} [skew_cells_at $outliers $depth] {
                    set master [get_property $cell ref_name]
                    set twin [skew_twin $master $side]
                    if {$twin ne ""} {
                        lappend group $cell $master $twin
                    }
                }
                if {![llength $group]} {
                    puts $output "port skew: $label, depth $depth: [llength $outliers] registers, no cell to change"
                    continue
                }
                lassign [skew_slacks] setup hold
                foreach {cell master twin} $group {
                    replace_cell $cell $twin
                }
                set new_distances [skew_distances $register_pins $port_pins]
                set new_summary [skew_summary $new_distances]
                lassign [skew_slacks] new_setup new_hold
                set count [expr {[llength $group] / 3}]
                set result [format "[skew_text $new_summary], setup SS %.2f ps, hold FF %.2f ps" $new_setup $new_hold]
                if {[lindex $new_summary 0] <= [lindex $summary 0] - 0.5
                        && $new_setup >= min($setup, 0) && $new_hold >= min($hold, 1.0)} {
                    puts $output "port skew: $label, depth $depth: [llength $outliers] registers, $count cells changed, now $result"
                    foreach {cell master twin} $group {
                        lappend kept [get_full_name $cell] $twin
                        puts $output "port skew: [get_full_name $cell] $master -> $twin"
                    }
                    set distances $new_distances
                    set summary $new_summary
                    set changed 1
                } else {
                    foreach {cell master twin} $group {
                        replace_cell $cell $master
                    }
                    puts $output "port skew: $label, depth $depth: [llength $outliers] registers, $count cells not changed (would give $result)"
                }
            }
        }
        if {!$changed} break
    }
    puts $output "port skew: left at [skew_text $summary]"
    return $kept
}
