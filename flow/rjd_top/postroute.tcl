# Top post-route hook: port register skew and bank clock balance by Vt alone
# Both steps change only a clock buffer's Vt (SL for L or L for SL, and for a
# bank branch's buffer also R for L or L for R; the same footprint, so no wire
# changes), judged on this stage's extraction.
#
# Port registers: sign-off's timing on the third pass's finished top found
# five registers on port paths clocked more than 5% of the period (44.45 ps)
# after the mean clock arrival at SS (u_wr_alloc.wr_valid[14]_reg 48.0 ps
# late); their branch of the register tree carries a 50 fF net. The clock
# paths of the port registers furthest from the mean on either side, from
# the leaf up, may change Vt where that lowers the worst distance from the
# mean (or the two sides' sum, see below) by 0.5 ps or more and leaves
# neither worst slack worse below zero, until the worst is under 36 ps.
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
source flow/rjd_top/vt_swaps.tcl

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

# A port register's clock buffer's other flavours: SLVT or LVT for each
# other, and for an LVT buffer RVT too, whose Liberty the level loads for its
# buffers alone (a register clocked too early needs a slower path)
proc skew_twins {master} {
    if {[string match BUF*_ASAP7_75t_L $master]} {
        return [branch_twins $master]
    }
    return [lsearch -all -inline -not [list [other_vt $master]] {}]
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

proc residual_text {values} {
    return [join [lmap corner $::corners value $values {format "%s %+.1f" $corner $value}] {, }]
}

proc worst_abs {values} {
    return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

# Port registers: the registers on port paths, as the timer finds them. On
# the input side they are the endpoints of the timed paths from the inputs
# other than the clocks, the scan inputs among them (the functional mode
# times scan_in), and leave out the paths that a set_max_delay bounds (the
# two resets, which have no port budget); on the output side they start the
# paths to the outputs. On the sixth pass's top built in a clean checkout,
# the set found from the functional inputs' fanout held 2,598 registers, a
# slot register of a read port that had no timed port path among them; this
# stage stopped on it at 49.1 ps early, while sign-off's clocks check read a
# write port's spare register 44.66 ps late against the 44.45 ps limit. The
# distance is each one's late arrival of clk at SS less the late mean over
# the tree's registers; clock gates are no sinks of it.
proc register_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "is_macro == 0 && is_memory == 0 && ref_name !~ ICG*" \
        -of_objects [all_registers -clock_pins]] -filter "is_clock == 1"]
}

proc port_register_clock_pins {} {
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

# {latest distance, its pin, earliest distance, its pin} over the port
# registers, at SS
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
    set late 0.0
    set late_pin ""
    set early 0.0
    set early_pin ""
    foreach pin $port_pins {
        set time [clock_arrival $pin SS clk]
        if {$time eq ""} continue
        set distance [expr {$time - $mean}]
        if {$late_pin eq "" || $distance > $late} {
            set late $distance
            set late_pin $pin
        }
        if {$early_pin eq "" || $distance < $early} {
            set early $distance
            set early_pin $pin
        }
    }
    return [list $late $late_pin $early $early_pin]
}

proc skew_worst {skew} {
    lassign $skew late - early
    return [expr {max($late, -$early)}]
}

proc skew_sum {skew} {
    lassign $skew late - early
    return [expr {max($late, 0.0) + max(-$early, 0.0)}]
}

proc skew_text {skew} {
    lassign $skew late late_pin early early_pin
    return [format "late %+.1f ps at %s, early %+.1f ps at %s" $late [get_full_name $late_pin] \
        $early [get_full_name $early_pin]]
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

# Each clock buffer may become SLVT or LVT, and an LVT buffer RVT too: on the
# seventh pass's first clean rebuild the search had only SLVT and LVT, left
# the early side at -49.6 ps here (g_rd_port[3].u_rd_port.g_slot[3]
# .data[72]_reg), and sign-off failed the port skew at 46.1 ps early on 20
# registers of that slot. The flavour that lowers the worst most is kept.
# A swap stays where it lowers the worst distance by 0.5 ps or more, or lowers
# the sum of the two sides' distances by 0.5 ps or more without raising the
# worst; the clock path of the register on the side further from the mean is
# tried first, then the other side's. On the sixth pass's top built in a
# clean checkout, the one swap that the search found turned the worst from
# 54.4 ps late to 49.1 ps early, where it stopped, and sign-off read the late
# side 44.66 ps from the mean against the 44.45 ps limit.
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins]
set skew [port_skew $register_pins $port_pins]
puts "postroute: [llength $port_pins] port registers of [llength $register_pins], [skew_text $skew]"
set tried {}
while {[skew_worst $skew] >= 36.0} {
    set gained 0
    lassign $skew late late_pin early early_pin
    set sides [expr {$late >= -$early ? [list $late_pin $early_pin] : [list $early_pin $late_pin]}]
    foreach pin $sides {
        foreach cell [clock_drivers $pin] {
            set name [get_full_name $cell]
            if {$name in $tried} continue
            lappend tried $name
            set master [get_property $cell ref_name]
            lassign [worst_slacks] setup hold
            set worst [skew_worst $skew]
            set best ""
            set best_skew {}
            foreach twin [skew_twins $master] {
                try_swap $cell $twin
                set new_skew [port_skew $register_pins $port_pins]
                lassign [worst_slacks] new_setup new_hold
                undo_swap $cell $master
                set new_worst [skew_worst $new_skew]
                if {!($new_worst <= $worst - 0.5
                      || ($new_worst <= $worst + 0.05 && [skew_sum $new_skew] <= [skew_sum $skew] - 0.5))
                    || $new_setup < min($setup, 0) || $new_hold < min($hold, 0)} {
                    puts "postroute: port skew, $name kept as $master ($twin: [skew_text $new_skew])"
                    continue
                }
                if {$best eq "" || $new_worst < [skew_worst $best_skew]} {
                    set best $twin
                    set best_skew $new_skew
                }
            }
            if {$best eq ""} continue
            try_swap $cell $best
            puts "postroute: port skew, $name to $best, now [skew_text $best_skew]"
            set skew $best_skew
            set gained 1
            break
        }
        if {$gained} break
    }
    if {!$gained} {
        puts "postroute: port skew left at [skew_text $skew]"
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
# slack gets worse below zero. Endpoints under 4 ps of hold are taken: the
# slew ECO after this stage routes every net again, and on the sixth pass's
# top built in a clean checkout that moved a scan path into
# u_rd_alloc.rd_port[4]_reg/SI from +1.7 ps here to -3.5 ps (sign-off read
# the same). The slew ECO repeats these swaps on its own extraction.
hold_by_slower_buffers postroute 4.0
