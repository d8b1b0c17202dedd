# Start of every OpenROAD stage

source flow/settings.tcl
set_thread_count $threads
file mkdir $build/reports
set stage_start [clock seconds]

# Liberty, SS alone unless the stage names its corners
# A kit file comes first, so the session works in ps and fF. The SRAM has one
# view, which serves every corner.
source $kit/liberty_suppressions.tcl
suppress_message STA 1140
if {![info exists corners]} {
    set corners SS
}
define_corners {*}$corners
# A level's hardened blocks have one view a corner, in corner_macro_libs.
foreach corner $corners {
    set libs [concat [kit_libraries $corner $place_flavours] $macro_libs]
    if {[info exists corner_macro_libs] && [dict exists $corner_macro_libs $corner]} {
        lappend libs {*}[dict get $corner_macro_libs $corner]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Constraints as the flow times them
# The inputs that the level leaves free (scan_en) lose their case analysis, so
# that the shift paths get hold repair. Their setup counts only in the shift
# mode at 100 MHz, so it is not timed against the core clock.
proc read_constraints {} {
    read_sdc $::sdc_func
    if {[llength $::flow_free_inputs]} {
        unset_case_analysis [get_ports $::flow_free_inputs]
        set_false_path -setup -from [get_ports $::flow_free_inputs]
    }
    set_dont_use $::dont_use
}

# Design and constraints of a stage before the clock tree
# Once the tree is built, the port budgets count from the register nearest the
# mean clock arrival, which the SDC finds when it is read. Later stages
# therefore read their database alone, and the constraints only once the
# parasitics are in.
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_constraints
}

# Level hook of a stage, where the level has one
proc level_hook {stage} {
    set hook flow/$::level/$stage.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Cell area and utilization
# Utilization is the standard cells' area over the core that the SRAMs and
# their keep-out leave, as in the floorplan's sizing. Taps, fill and decap
# count as neither.
proc design_area {} {
    set block [ord::get_db_block]
    set area [dict create cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        if {[$master isBlock]} {
            dict set area macro_area [expr {[dict get $area macro_area] + ($width + $::macro_halo) * ($height + $::macro_halo)}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set area tap_area [expr {[dict get $area tap_area] + $width * $height}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            dict incr area cells
            dict set area cell_area [expr {[dict get $area cell_area] + $width * $height}]
            if {[string match *_SL [$master getName]]} {
                dict incr area slvt
            }
        }
    }
    set core [$block getCoreArea]
    dict set area core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    dict set area utilization [expr {100 * [dict get $area cell_area] / ([dict get $area core_area] - [dict get $area macro_area])}]
    return $area
}

proc write_area_report {file} {
    set area [design_area]
    set die [[ord::get_db_block] getDieArea]
    set output [open $file w]
    puts $output [format "standard cells     %6d" [dict get $area cells]]
    puts $output [format "SLVT cells         %6d  %.1f %%" [dict get $area slvt] [expr {100.0 * [dict get $area slvt] / [dict get $area cells]}]]
    puts $output [format "cell area          %8.1f um2" [dict get $area cell_area]]
    puts $output [format "tap area           %8.1f um2" [dict get $area tap_area]]
    puts $output [format "SRAMs with halo    %8.1f um2" [dict get $area macro_area]]
    puts $output [format "core area          %8.1f um2" [dict get $area core_area]]
    puts $output [format "utilization        %8.1f %%" [dict get $area utilization]]
    puts $output [format "die                %8.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    close $output
}

# One line of the level's run record
# Each stage keeps its own line, and summary.txt gathers them in flow order.
proc record_stage {stage args} {
    set line [format "%-9s %5d s" $stage [expr {[clock seconds] - $::stage_start}]]
    append line [format "  setup WNS %7.1f TNS %9.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
    if {"FF" in $::corners} {
        append line [format "  hold WNS FF %6.1f ps" [sta::worst_slack -min -corner FF]]
    } else {
        append line "  hold WNS FF    n/a   "
    }
    set area [design_area]
    append line [format "  cell area %7.1f um2  utilization %4.1f %%" [dict get $area cell_area] [dict get $area utilization]]
    foreach {name value} $args {
        append line "  $name $value"
    }
    set reports $::build/reports
    set output [open $reports/record_$stage.txt w]
    puts $output $line
    close $output

    set summary [open $reports/summary.txt w]
    puts $summary "$::level run record (ideal clocks before cts, SS setup, FF hold)"
    foreach name {place cts grt route postroute finish} {
        if {[file exists $reports/record_$name.txt]} {
            set input [open $reports/record_$name.txt]
            puts -nonewline $summary [read $input]
            close $input
        }
    }
    close $summary
}
