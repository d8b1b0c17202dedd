# Top hook ahead of the ECO's routing: the database again from its DEF
# A database keeps the abstract that it was made with. The third pass placed
# and routed the top on the bank's early abstract, written from the bank's
# global-routed database, whose obstructions on M1 to M5 stop at x = 87.048 um
# and y = 1.063 um, where the final abstract's reach 87.941 and 0.256 um. The
# top's router drew wires in those two strips; sign-off's LVS then found three
# shorts between top nets and the banks' own shapes there, and its macro check
# found the database's abstract unlike the bank's view. So the ECO's database
# is written as DEF and read again with the level's LEFs, which name the
# bank's abstract as it is now, and every net is routed again from a new
# global route (flow/eco_route.tcl).
set eco_route_def $build/eco_placed.def
exec openroad -no_init -no_splash -exit flow/rjd_top/eco_def.tcl >$build/logs/eco_def.log 2>@1
