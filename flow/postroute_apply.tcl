# Vt swaps of the post-route stage, applied to the routed database as it was written

source flow/settings.tcl
read_db $build/eco.odb
set block [ord::get_db_block]

set input [open $build/postroute_swaps.txt]
foreach entry [split [string trim [read $input]] \n] {
    if {$entry eq ""} continue
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "postroute: no instance $name"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "postroute: $name can't take $master"
    }
}
close $input
write_db $build/postroute.odb
