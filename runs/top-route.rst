Top level, global route, repair and detailed route
==================================================

Runs: ``make LEVEL=rjd_top grt`` and ``make LEVEL=rjd_top route``, 8 threads,
on the top whose clock tree is described in ``top-clock-tree.rst``.

Global route
------------

Both global routes of the stage ended without overflow (21% of the
resources used, 1.14 m of wire), but the stage came out with setup at
-125.4 ps, hold at -17.9 ps and 115 pins over the slew limit:

::

    grt  941 s  setup WNS -125.4 TNS -139.3 ps  hold WNS FF -17.9 ps  overflow 0  hold buffers 681

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: g_bank[0].u_bank (rising edge-triggered flip-flop clocked by clk)
                                -125.4   slack (VIOLATED)

    test_mode_buffer1942/Y                320.00  993.79 -673.79 (VIOLATED)

There were three causes.

1. The setup misses are paths from ``scan_in`` and from each bank's
   ``scan_out`` into the next bank's ``scan_in``. The flow leaves
   ``scan_en`` free, so it times them at the core clock. In the functional
   mode ``scan_en`` is held at 0 and nothing that enters a ``scan_in`` pin
   reaches a register, which sign-off's equivalence check (with ``scan_en``
   at 0, against RTL in which the scan inputs drive nothing) proves. The
   functional sign-off mode therefore reads
   ``constraints/rjd_top_func_scan.sdc``, which makes the paths into the
   banks' ``scan_in`` pins false, and the shift mode times them. The rest of
   the ``clk`` group missed by 3.3 ps at most.
2. The stage repairs slew before it adds its hold buffers, and their load
   left most of the slew misses (340 to 380 ps). The route stage's hook now
   repairs hold and then slew on a new global route.
3. ``test_mode`` is held at 0 by case analysis, and ``repair_design`` leaves
   such a net alone, so the one input buffer drove fourteen pins spread over
   390 um. The hook lifts the case analysis while it repairs.

The hook also renames the nine nets of the bank clock branch, which had the
names of the buffers that drive them. A SPEF reader then took the nets' nodes
for those buffers' pins and dropped the branch's wires. The flat-timing
script found this on a stand-in extraction, where the bank ``clk`` pins came
out about 90 ps early.

The first two versions of the hook stopped on EST-0104 (inconsistent
parasitics state), because the stage had estimated from the global route and
then placed the fill. The hook now takes the fill out and estimates from
placement before it changes anything.

Repair ahead of the detailed route
----------------------------------

::

    [INFO RSZ-0046] Found 682 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -15.479 | -1034.063 | u_txb_stage0.out_data[226]_reg/D
    [INFO RSZ-0032] Inserted 760 hold buffers.
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 67 nets.

The hold misses are the through bus's input stage, whose flops are clocked
later than the mean arrival that its input budget counts from. After the new
global route, which again had no overflow, 92 pins remained over the slew
limit, the worst at 362 ps, and three scan inputs short of hold by 1.9 ps at
most.

Detailed route
--------------

The route stage took 8,060 s at 8 threads, of which the detailed route took
1 h 53 min and peaked at 29 GB. It ended with no violation:

=========  ==========
Pass       Violations
=========  ==========
0          14,901
1          2,067
2          1,400
3          52
4          13
5          7
6          0
=========  ==========

::

    route  8060 s  setup WNS -118.7 TNS -195.5 ps  hold WNS FF -1.9 ps  cell area 6858.9 um2  DRC violations 0

The setup figure is still the scan paths into the banks, which the flow times
at the core clock. Hold misses by 1.9 ps at three scan inputs of the read
return registers.
