# Signal nets near the slew limit, shared by the top's ECO hook
# (flow/rjd_top/eco.tcl) and its slew ECO (flow/rjd_top/slew_eco.tcl)
# Both lower the session's limit on every pin by near_limit (a design-wide
# max transition, in that session alone, which can only tighten the
# Liberty's 320 ps) and repair each signal net that then has a pin of a
# standard cell over it. The banks' pins, which have their own limits in the
# bank's views, are left out.

set slew_limit 320.0
set near_limit 50.0

# Signal nets with a pin of a standard cell over the session's limit, from
# the violators' report
proc slew_violating_nets {file} {
    report_check_types -max_slew -violators > $file
    set nets [dict create]
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
            && ![catch {get_pins $name} pin]} {
            if {[get_property [get_cells -of_objects $pin] is_macro]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    close $report
    return $nets
}

# Standard-cell pins over the limit itself, from the same report
proc pins_over_limit {file} {
    set count 0
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]
            && $slew > $::slew_limit && ![catch {get_pins $name} pin]
            && ![get_property [get_cells -of_objects $pin] is_macro]} {
            incr count
        }
    }
    close $report
    return $count
}

# Each net is repaired on its placement estimate, with a margin that rises
# until the repair changes a cell (buffers or a new size for the driver).
# Returns one line a net for the stage's report.
proc cell_state {net} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    return [list [llength [[ord::get_db_block] getInsts]] \
        [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
}
proc repair_near_limit_nets {nets} {
    set max_length [rsz::check_max_wire_length 0 false]
    set lines {}
    est::set_parasitics_src placement
    dict for {name net} $nets {
        set repaired 0
        foreach margin {25 40 55 70} {
            set state [cell_state $net]
            rsz::repair_net_cmd $net $max_length $margin 0
            if {[cell_state $net] ne $state} {
                set repaired $margin
                break
            }
        }
        lappend lines "repair of $name: [expr {$repaired ? "changed at a margin of $repaired%" : "unchanged at every margin"}]"
    }
    return $lines
}
