# Retired (ran as flow/rjd_top/eco_route.tcl at commit 02fbfa9).
# Top hook of the ECO's routing: nets on the pins where an earlier attempt
# of this stage stopped lose their wires too
# flow/rjd_top/eco_route_retry.sh lists each pin on which the detailed router
# stopped with DRT-1231 (no access point) in build/LEVEL/eco_route_ripup.txt
# and runs the stage again. The names are as the router prints them, with
# the brackets escaped.
set eco_ripup_file $build/eco_route_ripup.txt
if {[file exists $eco_ripup_file]} {
    set input [open $eco_ripup_file]
    set pins [split [string trim [read $input]] \n]
    close $input
    foreach pin $pins {
        # The database's names keep the escapes; a name without them is
        # tried second.
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route: no net on $pin"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_route: [$net getName] on $pin loses its wires"
    }
}
