# Vt swaps of the slew ECO, applied to its routed database as it was written
# (flow/rjd_top/slew_eco.tcl writes the list; its extraction drops the
# router's patches from the database in memory, so the swaps are made here
# on the database read back).

source flow/settings.tcl
read_db $build/postroute.odb
set block [ord::get_db_block]

set input [open $build/slew_eco_swaps.txt]
set count 0
foreach entry [split [string trim [read $input]] \n] {
    if {$entry eq ""} continue
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slew_eco_apply: no instance $name"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "slew_eco_apply: $name can't take $master"
    }
    incr count
}
close $input
write_db $build/postroute.odb
puts "slew_eco_apply: $count Vt swaps"
