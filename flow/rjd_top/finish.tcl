# Top finish hook: the banks' layout for the stream-out

# The banks come from the bank's own GDS. Until the bank flow has written it,
# the bank cell stays an empty cell of its own name, as the SRAMs do, and
# stream_gds says so.
set bank_gds build/rjd_bank/final.gds
if {[file exists $bank_gds]} {
    lappend macro_gds $bank_gds
} else {
    puts "finish: no $bank_gds, the banks stay empty in the GDS"
    set empty_gds_cells "$empty_gds_cells|rjd_bank"
}

# KLayout reads a relative LEF path from the DEF's folder, and without the
# bank's abstract the mirrored banks land off their places in the GDS.
set macro_lefs [lmap lef $macro_lefs {file normalize $lef}]

# Last slew pins, by Vt alone
# The slew ECO stage routes every net again, which moves a net's edge by up to
# about 20 ps, and on the sixth pass one driver outside that stage's reach,
# place15996, came out with 323.2 ps at its output against 320 at SS. Each
# driver of a standard-cell pin over the limit on the slew ECO stage's own
# extraction of the routed database is made SLVT here, on the same footprint,
# so that no wire changes; the stage then extracts the result itself. Where
# the slew ECO stage left the database as it was, its extraction is the ECO
# routing's.
source $kit/setRC.tcl
set input [open $reports/slew_eco.txt]
set routed_spef [expr {[string match "*nothing to repair*" [read $input]] ? "eco.spef" : "slew_eco.spef"}]
close $input
foreach corner $corners {
    read_spef -corner $corner $build/$routed_spef
}
set clock_tree_built 1
read_constraints
report_check_types -max_slew -violators > $reports/finish_slew_before.txt
set finish_swaps {}
set input [open $reports/finish_slew_before.txt]
foreach line [split [read $input] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
        || [catch {get_pins $name} pin] || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match *_ASAP7_75t_L $master] && [get_full_name $cell] ni $finish_swaps} {
            replace_cell $cell [string range $master 0 end-1]SL
            lappend finish_swaps [get_full_name $cell]
            puts "finish: [get_full_name $cell] $master to SLVT for the slew at $name"
        }
    }
}
close $input
report_check_types -max_slew -violators > $reports/finish_slew_after.txt
puts "finish: [llength $finish_swaps] slew drivers made SLVT"

# Port register skew, by Vt alone, on the same extraction
source flow/rjd_top/port_skew.tcl
set skew_corners $corners
set output [open $reports/finish_port_skew.txt w]
set skew_swaps [port_skew_by_groups $output 40.0 6]
close $output
puts "finish: [expr {[llength $skew_swaps] / 2}] clock cells changed for port skew"

# The slew ECO stage places RVT fill beside RVT cells, and the netlist leaves
# that fill out as it does the rest.
foreach cell $fill_cells {
    if {[string match *_ASAP7_75t_[lindex $place_flavours 0] $cell]} {
        lappend fill_cells [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$clock_slow_flavour]
    }
}
