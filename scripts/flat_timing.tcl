# Flat timing of rjd_top and its eight banks in sta, one corner and mode a session (run by flat_timing.sh)

source flow/settings.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set checks {}
set figures {}
set notes {}

proc result {status name text} {
    lappend ::checks [format "%-4s %-22s %s" $status $name $text]
}

proc figure {name value} {
    dict set ::figures $name $value
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Liberty
# A kit file comes first, so the session works in ps and fF. The banks are
# timed through their netlist, so the bank's Liberty views are never read.
# The top's clock branches may hold buffers of its slow clock flavour.
set flavours $place_flavours
if {[info exists clock_slow_flavour]} {
    lappend flavours $clock_slow_flavour
}
foreach library [concat [kit_libraries $corner $flavours] $macro_libs] {
    read_liberty $library
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlists
# The bank netlist is read last, so that its rjd_bank wins over any module of
# that name in the top netlist.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design -no_black_boxes rjd_top

set banks {}
foreach cell [get_cells -filter "ref_name == rjd_bank"] {
    lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
set sizes {}
foreach bank $banks {
    if {[get_property [get_cells $bank] is_hierarchical]} {
        lappend sizes [llength [get_cells $bank/*]]
    } else {
        lappend sizes 0
    }
}
if {[llength $banks] != 8 || [lsort -unique $sizes] eq "0" || [llength [lsort -unique $sizes]] != 1} {
    result FAIL link "expected 8 rjd_bank copies of one netlist, found [llength $banks] with [join $sizes {, }] cells"
} else {
    result PASS link "8 rjd_bank copies of [lindex $sizes 0] cells each: [join $banks {, }]"
}

# Parasitics
# Each copy takes the bank's own SPEF under its instance name, as the top
# netlist spells it.
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
} else {
    lappend notes "no top SPEF: the top's own nets are timed without parasitics"
}
foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
}

# Drivers without parasitics
# The report indents drivers by one space and their loads by two. Drivers
# that drive nothing (unused inputs) are left out, since an extractor may skip
# their nets.
proc drives_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set loads [$edges has_next]
    $edges finish
    return $loads
}

set annotation_limit 10
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name] && [drives_loads $name]} {
        incr $section
    }
}
figure unannotated_drivers $unannotated
figure partially_unannotated_drivers $partial
if {$::env(TOP_SPEF) eq ""} {
    result NOTE parasitics "$unannotated drivers with loads unannotated, $partial partially, as expected without a top SPEF"
} elseif {$unannotated + $partial > $annotation_limit} {
    result FAIL parasitics "$unannotated drivers with loads unannotated and $partial partially, more than $annotation_limit"
} else {
    result PASS parasitics "$unannotated drivers with loads unannotated, $partial partially"
}

# Constraints
# The top SDC alone, with its own port budgets. The tree is built, so the
# budgets take their reference register from the propagated clocks.
set clock_tree_built 1

# Two changes that the flat netlist needs, both in force only while the SDC
# is read, are made by wrapping two timer commands that the SDC's own code
# calls:
# - Port budget reference. The SDC counts the port budgets from the register
#   nearest the mean clock arrival of the layout's registers. At the top's
#   sign-off the banks are macros, whose registers that search leaves out;
#   here their flops are in the netlist. On the fifth pass the search took a
#   bank flop here, whose early arrival at FF in the shift mode was 4.7 ps
#   before that of sign-off's reference, and three input paths that sign-off
#   finds met failed hold here. The search is given the top's registers alone.
# - Scan enable in the shift mode. An ICG whose SE is held at 1 passes no
#   rising edge in OpenSTA, which left 26,920 flops behind the clock gates
#   without a clock here (fifth pass); in silicon the gate is open then. The
#   case analysis that the SDC puts on scan_en goes to the SE pins of the scan
#   flops instead, so that each of them still takes its scan input, while the
#   clock gates' SE inputs are left free and pass the clock.
proc in_bank {name} {
    foreach bank $::banks {
        if {[string first $bank/ $name] == 0} {
            return 1
        }
    }
    return 0
}
set scan_en_pins {}
if {$mode eq "shift"} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        lappend scan_en_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
}
set scan_en_moved 0
rename ::sta::find_register_clk_pins ::flat_find_register_clk_pins
proc ::sta::find_register_clk_pins {args} {
    return [lmap pin [::flat_find_register_clk_pins {*}$args] {
        if {[in_bank [get_full_name $pin]]} continue
        set pin
    }]
}
rename ::sta::set_case_analysis_cmd ::flat_set_case_analysis_cmd
proc ::sta::set_case_analysis_cmd {pin value} {
    if {[llength $::scan_en_pins] && [get_full_name $pin] eq "scan_en"} {
        foreach se $::scan_en_pins {
            ::flat_set_case_analysis_cmd $se $value
        }
        set ::scan_en_moved 1
    } else {
        ::flat_set_case_analysis_cmd $pin $value
    }
}
read_sdc constraints/rjd_top_$mode.sdc
rename ::sta::find_register_clk_pins {}
rename ::flat_find_register_clk_pins ::sta::find_register_clk_pins
rename ::sta::set_case_analysis_cmd {}
rename ::flat_set_case_analysis_cmd ::sta::set_case_analysis_cmd
if {$mode eq "shift"} {
    if {!$scan_en_moved} {
        result FAIL constraints "the shift SDC put no case analysis on scan_en"
    } else {
        result PASS constraints "scan_en's case analysis on the SE pins of [llength $scan_en_pins] scan flops"
    }
}
set_propagated_clock [all_clocks]

# Scan data in the functional mode
# Sign-off reads the banks' scan_in pins as a macro's and makes the paths to
# them false (the scan data constraints of the functional mode). Here they are
# hierarchical pins, which only -through can name, so the same exception is
# given that way.
if {$mode eq "func"} {
    set_false_path -through [get_pins -of_objects [get_cells -filter "ref_name == rjd_bank"] -filter "name =~ scan_in*"]
}

# Worst slack of a path report, by path group and path type
proc report_worst {file} {
    set worst {}
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[regexp {^Path Group: (.*)$} $line -> group]} continue
        regexp {^Path Type: (max|min)} $line -> side
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
            if {![dict exists $worst $group $side] || $slack < [dict get $worst $group $side]} {
                dict set worst $group $side $slack
            }
        }
    }
    close $input
    return $worst
}

# Slack by path group
# Setup and hold are both judged at every corner. TNS is summed over the
# endpoints of a group only where the group fails, to keep the run short.
set group_slack {}
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${output}_$check.rpt
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    figure ${check}_wns [format %.1f $worst]
    figure ${check}_tns [format %.1f $total]
    set groups [report_worst ${output}_$check.rpt]
    dict for {group sides} $groups {
        set group_worst [dict get $sides $side]
        set group_total 0.0
        if {$group_worst < 0} {
            foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set group_total [expr {$group_total + [ps [$end slack]]}]
            }
        }
        dict set group_slack $group $check [list $group_worst $group_total]
    }
    if {![dict size $groups]} {
        result FAIL $check "no timed path"
    } elseif {$worst < 0} {
        result FAIL $check "WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    } else {
        result PASS $check "WNS [format %.1f $worst] ps"
    }
}

# Registers by level
proc bank_of {name} {
    foreach bank $::banks {
        if {[string first $bank/ $name] == 0} {
            return $bank
        }
    }
    return top
}

set top_registers {}
set bank_registers {}
foreach cell [all_registers -cells] {
    if {[bank_of [get_full_name $cell]] eq "top"} {
        lappend top_registers $cell
    } else {
        lappend bank_registers $cell
    }
}

# Paths across a bank boundary
# A top register or port on one end and a bank register or SRAM on the other.
# Paths from one bank through the top into another are left out.
set top_starts [concat $top_registers [all_inputs -no_clocks]]
set top_ends [concat $top_registers [all_outputs]]
set boundary {}
foreach {direction from to} [list in $top_starts $bank_registers out $bank_registers $top_ends] {
    set file ${output}_boundary_$direction.rpt
    report_checks -from $from -to $to -path_delay min_max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    dict for {group sides} [report_worst $file] {
        dict for {side slack} $sides {
            if {![dict exists $boundary $side] || $slack < [dict get $boundary $side]} {
                dict set boundary $side $slack
            }
        }
    }
}
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    if {![dict exists $boundary $side]} {
        result FAIL boundary_$check "no timed path crosses a bank boundary"
        figure boundary_${check}_wns n/a
    } else {
        set worst [dict get $boundary $side]
        figure boundary_${check}_wns [format %.1f $worst]
        result [expr {$worst < 0 ? "FAIL" : "PASS"}] boundary_$check "WNS [format %.1f $worst] ps"
    }
}

# Slew and capacitance across the levels
# The bank's Liberty views give its pins no slew or capacitance limit, so the
# top's sign-off judges no edge at a bank pin. Here the banks' own cells are
# in the netlist, so every pin, a bank's first cells behind its inputs among
# them, is held to its Liberty limit and the SDC's. Pins over a limit are
# counted by level and the worst is named.
proc electrical_violations {file} {
    set counts [dict create]
    set worst [dict create]
    set section ""
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
            if {$section eq ""} {
                error "violation outside a section in $file: $line"
            }
            set level [bank_of $name]
            dict incr counts "$section [expr {$level eq "top" ? "top" : "banks"}]"
            dict incr counts $section
            if {![dict exists $worst $section] || $slack < [lindex [dict get $worst $section] 3]} {
                dict set worst $section [list $name $limit $value $slack]
            }
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed violation line in $file: $line"
        }
    }
    close $input
    return [list $counts $worst]
}

set file ${output}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
lassign [electrical_violations $file] counts worst
foreach section {slew capacitance} {
    set total [expr {[dict exists $counts $section] ? [dict get $counts $section] : 0}]
    figure ${section}_violations $total
    if {!$total} {
        result PASS max_$section "no pin over its limit"
        continue
    }
    set parts {}
    foreach level {banks top} {
        if {[dict exists $counts "$section $level"]} {
            lappend parts "[dict get $counts "$section $level"] in the $level"
        }
    }
    lassign [dict get $worst $section] name limit value slack
    result FAIL max_$section "$total pins over their limit ([join $parts {, }]), worst $name at $value against $limit"
}

# Clock arrivals at the flops
# Each flop's late arrival of the rising edge, as in the top's own bank clock
# report, so the axi_clk figures include its late source latency. Flops that
# get no rising edge (behind a clock gate held open in shift) are counted
# apart.
proc late_arrival {pin clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> tag_clock] && $tag_clock eq $clock} {
            set time [ps [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

sta::worst_slack -max
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    set level [bank_of [get_full_name $pin]]
    set found 0
    foreach clock {clk axi_clk} {
        set time [late_arrival $pin $clock]
        if {$time ne ""} {
            dict lappend arrivals "$level $clock" $time
            set found 1
        }
    }
    if {!$found} {
        incr unclocked
    }
}
figure unclocked_flops $unclocked
if {$unclocked} {
    lappend notes "$unclocked flops get no rising clock edge and are left out of the arrivals"
}

# Arrival at each bank's clk input, the mean over the cells that its own tree
# starts with
set inputs {}
foreach bank $banks {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input"] {
        set time [late_arrival $pin clk]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times]} {
        dict set inputs $bank [mean $times]
    }
}

set residual_limit 20.0
set arrival_lines {}
if {![dict exists $arrivals "top clk"]} {
    result FAIL residual "no top flop gets clk"
} else {
    set top_mean [mean [dict get $arrivals "top clk"]]
    lappend arrival_lines [format "%-22s %6d %8s %8s %8.1f %8s" "top clk" [llength [dict get $arrivals "top clk"]] - - $top_mean -]
    set targets {}
    set index 0
    foreach bank $banks {
        lappend targets $bank clk residual_bank$index
        incr index
    }
    lappend targets top axi_clk residual_axi_clk
    set worst_name ""
    set worst 0.0
    foreach {level clock name} $targets {
        if {![dict exists $arrivals "$level $clock"]} {
            result FAIL residual "no flop of $level gets $clock"
            figure $name n/a
            continue
        }
        set times [dict get $arrivals "$level $clock"]
        set residual [expr {[mean $times] - $top_mean}]
        figure $name [format %.1f $residual]
        if {[dict exists $inputs $level]} {
            set input [dict get $inputs $level]
            set columns [list [format %.1f $input] [format %.1f [expr {[mean $times] - $input}]]]
        } else {
            set columns {- -}
        }
        lappend arrival_lines [format "%-22s %6d %8s %8s %8.1f %8.1f" "$level $clock" [llength $times] {*}$columns \
            [mean $times] $residual]
        if {abs($residual) >= abs($worst)} {
            set worst $residual
            set worst_name "$level $clock"
        }
    }
    set text "largest [format %.1f $worst] ps ($worst_name), limit $residual_limit ps"
    result [expr {abs($worst) > $residual_limit ? "FAIL" : "PASS"}] residual $text
}

# Port budget reference
# The SDC picked its reference register among the top's registers alone (see
# the constraints above); its offset from the mean of the top's own flops of
# that clock is shown.
set reference_lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set time [late_arrival $::clock_arrival::chosen($key) $clock]
    if {$time eq "" || ![dict exists $arrivals "top $clock"]} continue
    set offset [expr {$time - [mean [dict get $arrivals "top $clock"]]}]
    lappend reference_lines [format "%-8s %8.1f %8.1f  %s" $clock $time $offset $label]
}

# Summary
set file [open $output.txt w]
puts $file "Flat timing of rjd_top, corner $corner, mode $mode (ps)"
puts $file ""
puts $file "top netlist   $::env(TOP_NETLIST)"
puts $file "top SPEF      [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}]"
puts $file "bank netlist  $::env(BANK_NETLIST)"
puts $file "bank SPEF     $::env(BANK_SPEF), read once for each copy"
foreach note $notes {
    puts $file "note          $note"
}
puts $file ""
puts $file [format "%-14s %9s %11s %9s %11s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {group values} $group_slack {
    set row [format "%-14s" $group]
    foreach check {setup hold} {
        if {[dict exists $values $check]} {
            lassign [dict get $values $check] worst total
            append row [format " %9.1f %11.1f" $worst $total]
        } else {
            append row [format " %9s %11s" - -]
        }
    }
    puts $file $row
}
puts $file [format "%-14s %9.1f %11.1f %9.1f %11.1f" design [dict get $figures setup_wns] [dict get $figures setup_tns] \
    [dict get $figures hold_wns] [dict get $figures hold_tns]]
puts $file ""
puts $file "Across a bank boundary: setup WNS [dict get $figures boundary_setup_wns], hold WNS [dict get $figures boundary_hold_wns]"
puts $file ""
puts $file "Clock arrival at the flops (late, rising edge)"
puts $file [format "%-22s %6s %8s %8s %8s %8s" flops count "clk pin" insertion mean residual]
foreach line $arrival_lines {
    puts $file $line
}
if {[llength $reference_lines]} {
    puts $file ""
    puts $file "Port budget reference register (arrival, offset from the mean of the top flops of its clock)"
    foreach line $reference_lines {
        puts $file $line
    }
}
puts $file ""
dict for {name value} $figures {
    puts $file "figure $name $value"
}
puts $file ""
foreach line $checks {
    puts $file $line
}
puts $file "complete"
close $file
