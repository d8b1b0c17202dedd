# Final database, DEF and netlist, extraction and sign-off style timing

set corners {SS FF}
source flow/load.tcl
read_db $build/postroute.odb
set reports $build/reports
level_hook finish

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v

# Stream-out inputs, for KLayout, which can't read these settings
set output [open $build/final.stream w]
puts $output "tech $layout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $output "lef $lef"
}
foreach gds [concat $cell_gds $macro_gds] {
    puts $output "gds $gds"
}
puts $output "empty $empty_gds_cells"
close $output

# Extraction, read back at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
set clock_tree_built 1
read_constraints

# Reports
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
source flow/clock_report.tcl
foreach corner $corners {
    report_clock_tree $corner $reports/final_clock_$corner.txt
}

write_area_report $reports/final_area.txt

save_image -resolution 0.08 -display_option {Layers/M5 false} $reports/final.png

record_stage finish parasitics extracted

# The run record in flow order, with the ECO stage's line after the route's
set summary [open $reports/summary.txt w]
puts $summary "$level run record (ideal clocks before cts, SS setup, FF hold)"
foreach name {place cts grt route eco postroute finish} {
    if {[file exists $reports/record_$name.txt]} {
        set input [open $reports/record_$name.txt]
        puts -nonewline $summary [read $input]
        close $input
    }
}
close $summary
