# Top ECO hook: bank and axi_clk clock balance on the extraction
# The clock-tree stage aimed each balance at minus the shift that routing gave
# on the first full pass. On the second pass routing shifted less at SS, and
# flat timing read the banks' registers 12.5 to 28.9 ps early at SS (limit
# 20 ps) and -4.3 to +7.9 ps at FF, and the axi_clk flops 24.2 ps early at SS
# and 3.5 ps at FF. Here a buffer ahead of a bank branch net, or at the root
# of the axi_clk tree, delays the late side by what the extraction measures.

source flow/rjd_top/bank_clock.tcl

# The residual that flat timing reads is the bank's registers' mean less the
# top flops' mean. The bank's clock report, written with an ideal clk pin,
# gives 9.5 ps less insertion at SS and 4.3 ps less at FF than flat timing
# found inside the banks with the routed tree's slew at the pin (second pass,
# flat timing against the same databases' bank clock report). Both balances
# work on the flat figure.
set view_to_flat {SS 9.5 FF 4.3}
set balance_corners {SS FF}

# Delay candidates, each a list of buffers in series. A strong buffer at the
# driver takes over the branch's long wire and adds about one stage; a BUFx2
# ahead of a single load adds its own delay alone.
set delay_candidates {
    {BUFx12f_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_L}
    {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

proc eco_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# New nets get placement estimates, net by net, so the extraction stays on the rest.
proc estimate_net {net} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

proc load_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# A chain of buffers ahead of some loads of a net, at the driver's place
set eco_delay_count 0
proc insert_delays {net iterms cells} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        set box [lindex [$bterm getBPins] 0]
        set box [$box getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getAvgXY] found x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set added {}
    foreach cell $cells {
        set name eco_clock_delay_[incr ::eco_delay_count]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name $name \
            -location $location -load_pins [lmap iterm $iterms {eco_pin $iterm}]
        # insert_buffer may rename the buffer, so it is found as the loads' new driver.
        set inst [load_driver [lindex $iterms 0]]
        if {$inst eq "" || $inst in $added || [[$inst getMaster] getName] ne $cell} {
            error "eco: insert_buffer put no $name ahead of [[[lindex $iterms 0] getInst] getName]"
        }
        lappend added $inst
        estimate_net $net
        estimate_net [[$inst findITerm Y] getNet]
        set net [[$inst findITerm Y] getNet]
        $net setSigType CLOCK
    }
    return $added
}

proc remove_delays {added} {
    foreach inst [lreverse $added] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_net $input
    }
}

proc worst_abs {values} {
    return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

# Try each candidate ahead of the loads; keep the one that most lowers the
# worst residual of the measure, by at least 2 ps, or none.
proc balance_delay {label net iterms measure} {
    set best [{*}$measure]
    set best_cells {}
    puts "eco: $label residual [join [lmap c $::balance_corners v $best {format "%s %+.1f" $c $v}] {, }] ps"
    foreach cells $::delay_candidates {
        set added [insert_delays $net $iterms $cells]
        set trial [{*}$measure]
        remove_delays $added
        puts "eco: $label with $cells: [join [lmap c $::balance_corners v $trial {format "%s %+.1f" $c $v}] {, }] ps"
        if {[worst_abs $trial] < [worst_abs $best] - 2.0} {
            set best $trial
            set best_cells $cells
        }
    }
    if {[llength $best_cells]} {
        insert_delays $net $iterms $best_cells
        puts "eco: $label gets $best_cells, [join [lmap c $::balance_corners v [{*}$measure] {format "%s %+.1f" $c $v}] {, }] ps"
    } else {
        puts "eco: $label unchanged"
    }
}

# Flat-timing residual of some banks' clk pins, per corner (their worst)
proc bank_net_residual {iterms clk_flops} {
    set values {}
    foreach corner $::balance_corners {
        sta::worst_slack -max
        set top [mean_arrival $clk_flops $corner clk]
        set worst 0.0
        foreach iterm $iterms {
            set residual [expr {[clock_arrival [eco_pin $iterm] $corner clk] + [bank_insertion $corner] \
                + [dict get $::view_to_flat $corner] - $top}]
            if {abs($residual) > abs($worst)} {
                set worst $residual
            }
        }
        lappend values $worst
    }
    return $values
}

proc axi_net_residual {axi_flops clk_flops} {
    set values {}
    foreach corner $::balance_corners {
        lappend values [expr {[mean_arrival $axi_flops $corner axi_clk] - [mean_arrival $clk_flops $corner clk]}]
    }
    return $values
}

write_bank_clock_report $reports/eco_bank_clock_before.txt
set clk_flops [flop_clock_pins clk]
set axi_flops [flop_clock_pins axi_clk]

# Bank branch nets, each with the banks' clk pins that it drives
set bank_nets [dict create]
foreach pin [bank_clock_pins] {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm clk]
    dict lappend bank_nets [[$iterm getNet] getName] $iterm
}
dict for {name iterms} $bank_nets {
    set net [[ord::get_db_block] findNet $name]
    balance_delay "banks on $name" $net $iterms [list bank_net_residual $iterms $clk_flops]
}

# axi_clk tree at its root: every load of the port's net
set axi_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
balance_delay "axi_clk tree" $axi_net [$axi_net getITerms] [list axi_net_residual $axi_flops $clk_flops]

write_bank_clock_report $reports/eco_bank_clock_after.txt

# Setup on the extraction
# The top's routing stage repairs hold and slew alone. On the sixth pass the
# top built in a clean checkout came to the ECO at -61.2 ps of setup at SS
# (-48.2 after the clock balance above), and the post-route stage's Vt swaps
# left -25.0 ps; sign-off then read -0.96 ps on an input path into the read
# allocator (dmr1_req_valid to u_rd_alloc.last_winner[0]_reg/D). Here setup
# is repaired on the extraction before the hold repair, with the flow's setup
# margin; the nets that it changes are estimated from placement, as the hold
# repair's are. Buffer removal, gate cloning and pin swaps are left out: on
# this routed database they change nets that keep their wires, and the first
# trial stopped on GRT-0703 (no segment at a pin).
#
# The flow times the scan paths at the core clock, since it leaves scan_en
# free for the hold repair of the shift paths. The worst of them, from the
# port scan_in[1] to g_bank[0]'s scan_in[1] (-48.2 ps here), took every
# round of the first trial (-55.4 ps at its end, 15 cells resized, the
# allocator paths no better). The functional mode holds scan_en at 0, and the
# shift mode times these paths at its own 100 MHz clock, where sign-off read
# them with a wide margin; so in this session the scan inputs' setup is not
# timed against the core clock. Hold stays timed on them.
set_false_path -setup -from [get_ports scan_in*]
est::set_parasitics_src placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
lappend summary [eco_summary setup]

# Nets near the slew limit
# The slew ECO after the post-route stage (flow/rjd_top/slew_eco.tcl)
# repairs every signal net with a pin within 50 ps of the limit, and each of
# its repairs costs a route of the whole top. The nets that are that near on
# this extraction are repaired here already, the same way, so that their
# changes are routed in the ECO's routing; the slew ECO is left with what
# that routing moves near the limit. The session's design-wide limit is then
# lifted again, and the stage's own repairs that follow keep the Liberty's
# limits.
source flow/rjd_top/slew_nets.tcl
set_max_transition [expr {$slew_limit - $near_limit}] [current_design]
set nets [slew_violating_nets $reports/eco_near_limit_before.txt]
puts "eco: [dict size $nets] signal nets with a pin within $near_limit ps of the slew limit"
foreach line [repair_near_limit_nets $nets] {
    puts "eco: $line"
}
report_check_types -max_slew -violators > $reports/eco_near_limit_after.txt
set_max_transition 1e6 [current_design]
lappend summary [eco_summary near]
