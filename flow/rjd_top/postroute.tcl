# Top post-route hook: port register skew and bank clock balance by Vt alone
# Both steps change only a clock buffer's Vt (SL for L or L for SL, and for a
# bank branch's buffer also R for L or L for R; the same footprint, so no wire
# changes), judged on this stage's extraction.
#
# Port registers: sign-off's timing on the third pass's finished top found
# five registers on port paths clocked more than 5% of the period (44.45 ps)
# after the mean clock arrival at SS (u_wr_alloc.wr_valid[14]_reg 48.0 ps
# late); their branch of the register tree carries a 50 fF net. The clock
# path of the port register furthest from the mean, from its leaf up, may
# change Vt where that lowers the worst distance from the mean by 0.5 ps or
# more and leaves neither worst slack worse below zero, until the worst is
# under 36 ps.
#
# Bank branches:
# Flat timing on the third pass's top, rerouted on the bank's final abstract,
# read banks g_bank[2] and [6] 31 ps early at SS and g_bank[1] and [5] 23 ps
# late at FF, against the 20 ps limit: the new global route moved the branch
# wires after the ECO's clock balance had been set on the old ones. The east
# branches' buffers were low-Vt BUFx12f already, and with SLVT alone the search
# could only clock the top's registers sooner, which broke hold at FF. So a
# bank branch's buffer may now also become RVT (the level's slow clock
# flavour, see flow/rjd_top/settings.tcl), which clocks its banks later, more
# so at SS than at FF. The candidates are every buffer of the bank branches
# and the buffers that clock only the top's registers; the latter keep to LVT
# and SLVT. A change stays where it lowers the flat residual (see below) and
# leaves neither worst slack worse below zero, until the worst is 16 ps or
# less (flat timing read 1.4 ps more than this measure on the third pass).

source flow/rjd_top/bank_clock.tcl

# The bank's clock report, written with an ideal clk pin, gives less insertion
# than flat timing finds inside the banks with the routed tree's slew at the
# pin: 9.5 ps at SS and 4.3 ps at FF on the second pass (the ECO stage's
# figure, kept here so that both stages judge the same flat residual).
set view_to_flat {SS 9.5 FF 4.3}

proc other_vt {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# A bank branch buffer's other flavours: SLVT or RVT for LVT, LVT for either
proc branch_twins {master} {
    set slow _ASAP7_75t_$::clock_slow_flavour
    foreach {from tos} [list _ASAP7_75t_SL {_ASAP7_75t_L} _ASAP7_75t_L [list _ASAP7_75t_SL $slow] $slow {_ASAP7_75t_L}] {
        if {[string match *$from $master]} {
            set base [string range $master 0 end-[string length $from]]
            return [lmap to $tos {string cat $base $to}]
        }
    }
    return {}
}

# Worst flat residual over some banks' clk pins, one value a corner
proc branch_residuals {pins clk_flops} {
    set values {}
    foreach corner $::corners {
        sta::worst_slack -max
        set top [mean_arrival $clk_flops $corner clk]
        set worst 0.0
        foreach pin $pins {
            set residual [expr {[clock_arrival $pin $corner clk] + [bank_insertion $corner] \
                + [dict get $::view_to_flat $corner] - $top}]
            if {abs($residual) > abs($worst)} {
                set worst $residual
            }
        }
        lappend values $worst
    }
    return $values
}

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

proc residual_text {values} {
    return [join [lmap corner $::corners value $values {format "%s %+.1f" $corner $value}] {, }]
}

proc worst_abs {values} {
    return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

# Port registers: those whose data comes from an input or goes to an output
# through logic alone. The inputs leave out the scan and test ports, which
# case analysis holds in the functional mode, and the two resets, which have
# no port budget. The distance is each one's late arrival of clk at SS less
# the late mean over the tree's registers; clock gates are no sinks of it.
proc register_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "is_macro == 0 && is_memory == 0 && ref_name !~ ICG*" \
        -of_objects [all_registers -clock_pins]] -filter "is_clock == 1"]
}

proc functional_inputs {} {
    return [lmap port [all_inputs -no_clocks] {
        if {[regexp {^(scan|test_mode|rst_n|axi_rst_n)} [get_full_name $port]]} continue
        set port
    }]
}

proc port_register_clock_pins {} {
    set cells [concat \
        [get_fanout -from [functional_inputs] -endpoints_only -only_cells -flat -trace_arcs timing] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs timing]]
    set cells [get_cells -quiet -filter "is_macro == 0 && is_memory == 0 && ref_name !~ ICG*" \
        [lsort -unique [lmap cell $cells {get_full_name $cell}]]]
    return [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]
}

# {worst distance, its pin} over the port registers, at SS
proc port_skew {register_pins port_pins} {
    sta::worst_slack -max
    set total 0.0
    set count 0
    foreach pin $register_pins {
        set time [clock_arrival $pin SS clk]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_pins {
        set time [clock_arrival $pin SS clk]
        if {$time ne "" && abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin $pin
        }
    }
    return [list $worst $worst_pin]
}

# Clock buffers from a register's clock pin up to the clock port
proc clock_drivers {pin} {
    set drivers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        lappend drivers $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} break
    }
    return $drivers
}

set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins]
lassign [port_skew $register_pins $port_pins] skew skew_pin
puts "postroute: [llength $port_pins] port registers of [llength $register_pins], worst [format %+.1f $skew] ps from the mean at [get_full_name $skew_pin]"
set tried {}
while {abs($skew) >= 36.0} {
    set gained 0
    foreach cell [clock_drivers $skew_pin] {
        set name [get_full_name $cell]
        if {$name in $tried} continue
        lappend tried $name
        set master [get_property $cell ref_name]
        set twin [other_vt $master]
        if {$twin eq ""} continue
        lassign [worst_slacks] setup hold
        try_swap $cell $twin
        lassign [port_skew $register_pins $port_pins] new_skew new_pin
        lassign [worst_slacks] new_setup new_hold
        if {abs($new_skew) > abs($skew) - 0.5 || $new_setup < min($setup, 0) || $new_hold < min($hold, 0)} {
            undo_swap $cell $master
            puts "postroute: port skew, $name kept as $master ($twin: [format %+.1f $new_skew] ps at [get_full_name $new_pin])"
            continue
        }
        puts "postroute: port skew, $name to $twin, [format %+.1f $skew] to [format %+.1f $new_skew] ps (now at [get_full_name $new_pin])"
        set skew $new_skew
        set skew_pin $new_pin
        set gained 1
        break
    }
    if {!$gained} {
        puts "postroute: port skew left at [format %+.1f $skew] ps at [get_full_name $skew_pin]"
        break
    }
}

write_bank_clock_report $reports/postroute_bank_clock_before.txt
set clk_flops [flop_clock_pins clk]
set bank_pins [bank_clock_pins]

# Candidates: every buffer of the bank branches (the tree from its root to
# the banks' clk pins), and the buffers that clock the top's registers and no
# bank (the delay chain ahead of the register tree's root, the root and the
# first levels), from the clock port down.
set bank_side {}
foreach pin $bank_pins {
    foreach cell [clock_drivers $pin] {
        set name [get_full_name $cell]
        if {$name ni $bank_side} {
            lappend bank_side $name
        }
    }
}
set candidates $bank_side
set top_side 0
foreach cell [lreverse [clock_drivers [lindex $clk_flops 0]]] {
    set name [get_full_name $cell]
    if {$name ni $bank_side && $top_side < 16} {
        lappend candidates $name
        incr top_side
    }
}

# The residual misses at each corner on different banks (on the third pass's
# rerouted top, banks g_bank[2] and [6] 31 ps early at SS, g_bank[1] and [5]
# 22 ps late at FF), and a swap moves both corners the same way, so that no
# single swap lowers the worst over both corners. A swap therefore stays
# where it lowers the worst over both corners by 0.5 ps or more, or lowers
# the sum of the two corners' worst by 0.5 ps or more without raising the
# worst over both; the candidates are tried again until a pass keeps none.
proc residual_gain {before after} {
    set worst_before [worst_abs $before]
    set worst_after [worst_abs $after]
    set sum_before 0.0
    set sum_after 0.0
    foreach a $before b $after {
        set sum_before [expr {$sum_before + abs($a)}]
        set sum_after [expr {$sum_after + abs($b)}]
    }
    return [expr {$worst_after <= $worst_before - 0.5
        || ($worst_after <= $worst_before + 0.05 && $sum_after <= $sum_before - 0.5)}]
}

set residual [branch_residuals $bank_pins $clk_flops]
puts "postroute: bank residual [residual_text $residual] ps, [llength $candidates] candidates"
for {set pass 1} {$pass <= 4 && [worst_abs $residual] > 16.0} {incr pass} {
    set kept 0
    foreach name $candidates {
        if {[worst_abs $residual] <= 16.0} break
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {$name in $bank_side} {
            set twins [branch_twins $master]
        } else {
            set twins [lsearch -all -inline -not [list [other_vt $master]] {}]
        }
        # Each flavour is tried, and the one that lowers the worst over both
        # corners most, of those that pass, is kept.
        lassign [worst_slacks] setup hold
        set best ""
        set best_after {}
        foreach twin $twins {
            try_swap $cell $twin
            set after [branch_residuals $bank_pins $clk_flops]
            lassign [worst_slacks] new_setup new_hold
            undo_swap $cell $master
            if {![residual_gain $residual $after] || $new_setup < min($setup, 0) || $new_hold < min($hold, 0)} {
                puts "postroute: bank residual, pass $pass, $name kept as $master ($twin: [residual_text $after] ps, setup [format %.1f $new_setup], hold [format %.1f $new_hold] ps)"
                continue
            }
            if {$best eq "" || [worst_abs $after] < [worst_abs $best_after]} {
                set best $twin
                set best_after $after
            }
        }
        if {$best eq ""} continue
        try_swap $cell $best
        puts "postroute: bank residual, pass $pass, $name to $best, [residual_text $residual] to [residual_text $best_after] ps"
        set residual $best_after
        incr kept
    }
    if {!$kept} break
}
write_bank_clock_report $reports/postroute_bank_clock_after.txt

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read. After the swaps above, the finish
# stage's first run found input paths 7.4 ps short that this stage had met
# against the old reference register. So the SDC is read again, and the
# parasitics after it, which a load set later needs, before the setup rounds.
read_constraints
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}

# Hold by a slower data path
# On the fourth pass's top, sign-off read hold at FF 0.7 ps short on two
# input paths into a write port's spare registers (eqw0_addr[9] and
# eqw0_data[34] to g_wr_port[0].u_wr_port.spare[137] and [34]), whose clock
# leaves the common hold step had already made SLVT; the port budgets'
# reference register then moved with the clock swaps above. Here a buffer on
# such a path, from the endpoint back, becomes RVT (a BUFx2 is about 3 ps
# slower at FF), which delays its data and leaves every clock as it is. A
# swap stays where the endpoint's hold gains, its setup at SS keeps the
# setup rounds' 2 ps margin (or loses nothing below it), and neither worst
# slack gets worse below zero. Endpoints under 1.5 ps of hold are taken,
# since this stage and sign-off differed by up to 0.5 ps on these paths.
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

set hold_target 1.5
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -slack_max $hold_target]
set hold_entries {}
foreach path $hold_paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $pin direction] eq "output"} {
            set cells [linsert $cells 0 [get_full_name $cell]]
        }
    }
    lappend hold_entries [list [get_full_name [get_property $path endpoint]] $cells]
}
puts "postroute: [llength $hold_entries] hold endpoints under [format %.1f $hold_target] ps"
foreach entry $hold_entries {
    lassign $entry name cells
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} continue
    foreach cell_name $cells {
        set before [endpoint_slack $endpoint min]
        if {$before >= $hold_target} break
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
            puts "postroute: hold, $cell_name kept as $master ($twin: hold [format %.1f $after], setup [format %.1f $setup_after] ps at $name)"
            continue
        }
        puts "postroute: hold, $cell_name to $twin for $name, hold [format %.1f $before] to [format %.1f $after] ps, setup [format %.1f $setup_after] ps"
    }
}
