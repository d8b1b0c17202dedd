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
