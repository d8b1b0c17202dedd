#!/bin/bash
# Retired (ran at commit 02fbfa9, where make's rule for eco.odb called it):
# top ECO routing, run again where the detailed router stops on a pin
# without an access point
#   flow/rjd_top/eco_route_retry.sh OPENROAD-COMMAND...
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# change, whose wires it keeps (tenth pass: g_port[2].data[47]_reg/SE of
# u_rd_return, 20 minutes into its first pass). Each time it does, the pin
# is added to build/LEVEL/eco_route_ripup.txt and the stage runs again; the
# top's hook (eco_route_incremental.tcl here, then flow/rjd_top/eco_route.tcl)
# takes the wires off every net on a listed pin, so that the router routes
# those nets from their guides too.
# Each attempt keeps its own log; at most eight attempts.
set -u
build=build/${LEVEL:?}
ripup=$build/eco_route_ripup.txt
rm -f "$ripup"
for attempt in 1 2 3 4 5 6 7 8; do
    log=$build/logs/eco_route_attempt$attempt.log
    "$@" >"$log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        cat "$log"
        echo "eco_route_retry: attempt $attempt routed, $(grep -c . "$ripup" 2>/dev/null || echo 0) pins listed"
        exit 0
    fi
    pin=$(grep -o 'ERROR DRT-1231\] Pin [^ ]* does not have access point' "$log" | tail -n 1 | sed 's/.*\] Pin //; s/ does not have access point//')
    if [ -z "$pin" ]; then
        tail -n 30 "$log"
        echo "eco_route_retry: attempt $attempt failed (status $status) with no DRT-1231"
        exit $status
    fi
    if grep -qxF -- "$pin" "$ripup" 2>/dev/null; then
        echo "eco_route_retry: attempt $attempt stopped again on $pin, already listed"
        exit 1
    fi
    echo "eco_route_retry: attempt $attempt stopped with DRT-1231 on $pin; its net loses its wires too"
    echo "$pin" >>"$ripup"
done
echo "eco_route_retry: eight attempts, none routed"
exit 1
