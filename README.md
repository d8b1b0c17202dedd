# hawkfish-rjd

hawkfish-rjd is the receive job dispatcher and soft-symbol buffer of a Wi-Fi 7
2x2 320 MHz station chip, in ASAP7 at 1.125 GHz. It parses the U-SIG and
EHT-SIG fields of each PPDU into equalize, demap and LDPC jobs, issues their
descriptors to the shared engines as the buffer fills and empties, and holds
the equalized soft symbols in eight bank partitions of two 256x128 SRAMs each,
between four equalizer write ports and four demap read ports. A 256-bit
transmit-path bus crosses the block through two pipeline stages.

![Placed top level: eight bank partitions in two rows, the centre spine and the band between the rows](doc/images/rjd_top_place.png)

**Status: not signed off.** The top's RTL changed after its last sign-off:
the resets now reach every multi-bit register only at a clock edge, and the
`STATUS` job count clears in the edge that ends the PPDU (ninth pass,
runs/ninth-pass.rst). The top at the current RTL has been built to GDS by
`make LEVEL=rjd_top THREADS=8 gds`, with no router violation in its
routing, ECO routing and slew ECO (tenth and eleventh pass,
runs/tenth-pass.rst, runs/eleventh-pass.rst). On it sign-off's slack and
electrical checks pass (setup +15.7 ps at SS, hold +3.4 ps at FF), and so do
flat timing (34 of 34) and the project's checks, but its full sign-off has
not been run, so it is not signed off. Every top sign-off and flat-timing figure below is that of the RTL
before the change, except where a row names the eleventh pass. The bank's
RTL is unchanged, and its ECO rebuilt at the current flow gave the same
database byte for byte (eleventh pass).

The bank partition is signed off (SIGNOFF
PASS, third and fourth pass, and in the sixth pass's clean `make signoff`).
The top as the committed flow builds it from a clean checkout is SIGNOFF
OPEN on one pending item (runs/seventh-pass.rst, sign-off of the second
rebuild, `signoff run signoff/rjd_top.toml -j 8 --record`): 27 checks pass,
among them slack (setup +4.1 ps at SS, hold +2.4 ps at FF, both modes),
electrical (no slew pin over the limit), clocks (port skew 39.6 ps at SS,
40.6 ps at FF, against 44.45), routing, lvs, equiv, rtl, IR (1.51%), power
(131.9 mW) and the 24 gate-level runs. The one open item is DRC rule M4.W.3
over the SRAMs inside the banks, a `tool:` row in `signoff/pending` (see
below). Flat timing across both levels passes all 34 of its checks on the
same database, and the project's own checks pass. That top was built in a
clean clone of the repository by make: the bank and the top's stages up to
routing in the sixth pass's one `make signoff` run from an empty folder, and
the top's ECO and later stages by `make LEVEL=rjd_top gds` after the
seventh pass's flow changes (the earlier stages kept their content stamps).
On the eighth pass, on a new machine, one `make signoff` run from an empty
folder gave the same figures as those builds at every stage it reached: the
bank's sign-off (PASS, the same figures) and the top's stages up to the slew
ECO's repair before its reroute. It was stopped there, before the top's
sign-off, so one run of this flow to its end has still not been made
(runs/eighth-pass.rst).

![Routed top level: the eight banks under the M8 and M9 mesh, the spine and the band (the finish stage's picture of the top at the current RTL, eleventh pass, reduced)](doc/images/rjd_top_routed.png)

![Routed bank partition after the third pass's ECO, signed off: the two SRAMs at the sides, the logic between them and the 724 pins along the north edge (finish stage's picture)](doc/images/rjd_bank_routed.png)

## Targets and results

Each figure names the run that made it; the records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | PASS: 27 checks pass, none pending, setup +8.3 ps, hold +3.6 ps, 18,405 cells, 11.49 mW (eighth pass, inside `make signoff` from an empty build folder on a new machine, the same figures as the fifth pass's clone and the sixth pass's clean run). Fourth pass: PASS, 28 checks, every figure as on the third pass (PASS on the third pass, OPEN on the first two) | `signoff run signoff/rjd_bank.toml`, runs/eighth-pass.rst, runs/fourth-pass.rst, runs/third-pass.rst |
| Top sign-off | SIGNOFF PASS | OPEN on drc M4.W.3 alone (tool: row), 27 checks pass, on the top that the committed flow builds from a clean checkout (seventh pass, second rebuild). Seventh pass, first rebuild: FAIL on electrical (4 pins at 321.8 ps), clocks (port skew 46.1 ps early) and record, slack met. `make signoff` from a clean checkout (sixth pass, commit 3c25a65): FAIL on slack (setup -0.96 ps, hold -3.5 ps at FF), clocks (port skew 44.66 ps) and record, drc open. Sixth pass, top in the main build folder: OPEN on drc alone, 28 checks pass. Fifth pass: 27 checks pass, electrical failed on one slew pin. Fourth pass: OPEN on equiv and drc. Third pass, last run: OPEN on drc alone | `signoff run signoff/rjd_top.toml -j 8 --record`, runs/seventh-pass.rst, runs/sixth-pass.rst, runs/fifth-pass.rst, runs/fourth-pass.rst, runs/third-pass.rst |
| Bank setup at SS, hold at FF, extracted | >= 0 | +6.4 ps, +4.5 ps (third pass; +8.4 and +0.7 ps before) | bank sign-off, runs/third-pass.rst |
| Top setup at SS, hold at FF, extracted | >= 0 | eleventh pass, top at the current RTL, sign-off's slack and electrical checks alone (not a full sign-off, `--only slack,electrical,clocks --out build/signoff-top-quick`): both PASS, setup +15.7 ps at SS, hold +3.4 ps at FF, met in both modes; no slew pin over the limit (worst 298.3 ps). Before the RTL change, seventh pass, clean checkout: setup +4.1 ps at SS, hold +2.4 ps at FF, met in both modes; no slew pin over the limit (worst 302.6 ps). Sixth pass, main build folder: setup +24.8 ps at SS, hold +0.75 ps at FF and +6.8 ps at SS, met in both modes; no slew pin over the limit. Fifth pass: setup +24.5 ps at SS, hold +0.4 ps at FF and +6.2 ps at SS, met in both modes; one slew pin over the limit (327.3 ps on `bus_data[492]`). Fourth pass: setup +0.1 ps at SS, hold +0.1 ps at FF and +2.9 ps at TT, met in both modes; no slew pin over the limit (worst 315.9 ps). The same top before the post-route hold step: hold -0.7 ps at FF on two input paths. Third pass: setup +1.5 ps, hold +0.6 ps | `signoff run signoff/rjd_top.toml -j 8 --record`, runs/eleventh-pass.rst, runs/seventh-pass.rst, runs/sixth-pass.rst, runs/fifth-pass.rst, runs/fourth-pass.rst |
| Flat timing, both levels, SS and FF | met | eleventh pass, top at the current RTL: 34 of 34, setup +11.9 ps at SS, hold +15.3 ps at SS and +3.4 ps at FF, boundary setup +83.7 ps and hold +28.4 ps. Before the RTL change, seventh pass, clean checkout: 34 of 34, setup +4.1 ps at SS, hold +6.1 ps at SS and +2.4 ps at FF, boundary setup +66.1 ps and hold +23.6 ps. Sixth pass (twice, before and after the rebuild, the same figures): met in both modes, 34 of 34 checks pass, setup +10.0 ps at SS, hold +6.8 ps at SS and +0.8 ps at FF, boundary setup +68.5 ps and hold +36.2 ps; the session now reads the top SDC as the top's sign-off does (port budgets from the top's registers, clock gates open in shift). Fifth pass, with the earlier session: missed in the shift mode, hold -0.7 ps at SS and -3.4 ps at FF on three input paths into the read ports' `held_addr` registers (met at sign-off); functional mode met, setup +10.0 ps, hold +8.3 ps at SS and +0.4 ps at FF; 29 of 32 checks pass. Fourth pass: setup +2.5 ps at SS, hold +3.4 ps at SS and +0.1 ps at FF, boundary setup +29.6 ps and hold +27.9 ps, met in both modes, 32 of 32 checks pass (third pass: setup +10.5 ps, hold +0.7 ps) | `make flat-timing FLAT_CORNERS="SS FF"`, runs/eleventh-pass.rst, runs/seventh-pass.rst, runs/sixth-pass.rst, runs/fifth-pass.rst, runs/fourth-pass.rst |
| Bank clock residual at the bank pins | 20 ps or less | eleventh pass, top at the current RTL: met in both modes, -9.2 to -1.3 ps at SS and +5.1 to +11.1 ps at FF. Before the RTL change, seventh pass, clean checkout: met in both modes, largest -10.7 ps at SS (axi_clk) and +11.9 ps at FF (`g_bank[1]`). Sixth pass: met in both modes, -1.8 to +2.4 ps at SS and +3.9 to +16.4 ps at FF (axi_clk -16.2 ps at SS); the shift mode now times every flop. Fifth pass: met in the functional mode (-15.9 to +4.0 ps at SS, +1.0 to +17.7 ps at FF), missed in shift at FF (+22.0 ps at `g_bank[1]`). Fourth pass: met, -4.3 to -0.6 ps at SS and +1.8 to +18.6 ps at FF in the functional mode, -13.6 to -10.2 ps at SS and -3.2 to +14.0 ps at FF in shift, with three east-branch buffers made RVT by the post-route balance. Third pass, last top: missed (-31.3 ps at SS, +21.0 ps at FF, -52.2 ps in shift) | `make flat-timing`, runs/eleventh-pass.rst, runs/seventh-pass.rst, runs/sixth-pass.rst, runs/fifth-pass.rst, runs/fourth-pass.rst, runs/third-pass.rst |
| Static IR drop | bank 1%, top 2% | bank 0.46% VDD and 0.24% VSS fed at the top's mesh landings (third pass); top 1.51% VDD and 1.50% VSS at the stated bump array (seventh, sixth, fifth and fourth pass; 1.51% and 1.50% on the third and second; 2.95% and 40.4% on the first) | sign-off ir, runs/third-pass.rst |
| Power on the workload | reported | bank 11.50 mW (SRAMs 6.47 mW, estimate; third pass); top 131.9 mW with the eight banks at 11.5 mW each (seventh pass, clean checkout); 131.1 mW (sixth, fifth, fourth and third pass; 130.9 mW on the second) | sign-off power |
| Routing and DRC | clean | bank 0 router markers, DRC 0 beyond the stock block's (third pass); top, seventh pass (clean checkout): 0 router markers, sign-off routing passes, DRC M4.W.3 only (1,138, the tool: row); sixth pass rebuilt: 0 router markers, sign-off routing passes, DRC M4.W.3 only (1,138, the tool: row); sixth pass, first build: sign-off's routing and DRC checks found 19,805 Min_Area/M2, 33,002 V1.M2.EN.2 and more, where the database lost the router's patches (fixed in the flow); earlier tops 0 router markers; DRC on the third and fourth pass: M4.W.3 only (1,138, all over the SRAMs, pending as a tool limit, tried again with signoff 1.6d) | sign-off routing, drc |
| LVS (metal traced to the cells' pins) | clean | bank pass; top pass on the seventh pass (clean checkout) and the rebuilt sixth pass; its first build failed, 10 M2 shapes of the database missing from the GDS (the same fault, fixed); top pass on the fifth and fourth pass (fourth pass, and the third pass's last run; 3 shorts on the run before, where top wires crossed strips that the bank's early abstract left open) | sign-off lvs, runs/third-pass.rst |
| Read latency, every bank, uncontended | <= 13 cycles | 10 | bench `+test=latency` |
| Sizing-case symbol (7,840 soft symbols) | <= 520 cycles | 513 | bench `+test=workload` |
| Bench runs | all pass | 12 of 12 (top), 3 of 3 (bank), ninth pass at the current RTL; the `regs` run includes the `STATUS` reads over PPDU starts and ends | `make bench` |
| Coverage, lines and branches | 90% | top 100% and 294 of 295, bank 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20 at the current RTL (ninth pass), bank 29 of 30 and 20 of 20; both survivors proved equivalent under legal stimulus | sign-off mutants, `make formal` (runs/mutants.rst, runs/ninth-pass.rst) |
| Protocol models | no error, deadlock or time-out | pass (12.7 M and 286 k states) | `make model` |
| Outline | about 2:1, from 54% bank utilization | 479.52 x 239.76 um, 114,969.7 um2 (2.00:1); bank 88.128 x 91.26 um | `make LEVEL=rjd_top floorplan` |
| Utilization | bank 54% at floorplan | bank 52.8% placed, 58.0% after the ECO (third and fourth pass); top 15.3% of the core beside the banks at the current RTL (eleventh pass); 15.1% (seventh pass, clean checkout; 14.9% on the sixth; 14.8% on the fifth, 14.9% on the fourth, 14.8% on the third) | `make LEVEL=... check-targets` |
| Plain channels | <= 12 um | 9.936 um | `make LEVEL=rjd_top check-targets` |
| Port sides | as the interface | all 2,000 top pins and 724 bank pins on their edges | `make LEVEL=... check-targets`, `ci-floorplan-check` |
| Vt mix | SLVT <= 32% of cells | bank 0.2% (31 of 18,382, fourth pass as third), top at the current RTL 0.4% (229 of 51,912, eleventh pass), top 0.5% (seventh pass, clean checkout, 238 of 51,122, and 40 RVT cells: three clock buffers and 37 hold-path buffers; sixth pass, 237 of 50,031; fifth pass 236 of 49,989; 7 more cells are RVT: three bank clock buffers and four hold-path buffers; fourth pass 0.4%) | `make LEVEL=... check-targets` |
| Scan shift through every chain, final netlists | pattern out after the chain's length | bank 4 chains (675 to 676 flops); top at the current RTL 5 chains (7,542 to 7,551 and 51 flops), eleventh pass; before the RTL change 5 chains (7,542 to 7,551 and 50), seventh pass (clean checkout) as on the sixth, fifth, fourth and third | `make LEVEL=... check-scan` |
| No unknown control output after reset (four-state, final netlists) | none | top at the current RTL: pass, 21 outputs on its final netlist (eleventh pass); pass, bank and top (21 outputs), seventh pass (clean checkout) as on the sixth, fifth, fourth and third; top at the current RTL on its synthesized netlist, ninth pass | `make LEVEL=... check-reset` |
| Registers that the asynchronous reset assertion reaches (functional mode) | the listed single-bit registers and reset stages only | 42 data pins and 4 clear pins, all listed, on the synthesized top at the current RTL (ninth pass); 1,432 before the change | `make check-reset-reach` (runs/ninth-pass.rst) |
| Detailed route | no violation | eleventh pass, top at the current RTL: ECO routing 0 after 2 h 19 min, slew ECO routing 0 after 2 h 9 min (eight router passes each), bank's ECO rebuilt 0 (runs/eleventh-pass.rst). Tenth pass, top at the current RTL: 0 after 2 h 18 min (eight router passes, route stage 9,867 s) on a machine about 2.2 times slower; its ECO's incremental route stopped with DRT-1231 (runs/tenth-pass.rst). eighth pass, new machine, one `make signoff` run: bank 0 (stage 67 min) and 0 after its ECO (27 min), top 0 (59 min) and 0 after its ECO (60 min); stopped in the slew ECO's route (runs/eighth-pass.rst). Seventh pass, clean checkout: ECO route 0 after 59 min, slew ECO (194 nets repaired) 0 after 66 min (runs/seventh-pass.rst). Sixth pass, the top's slew ECO routing every net again from its guides: 0 after 63 min (runs/sixth-pass.rst). Fifth pass, top rebuilt: 0 after 60 min and 57 min in the ECO's full reroute (runs/fifth-pass.rst). Fourth pass, on a faster machine at 8 threads: bank 0 after 49 min and 23 min in its ECO, top 0 after 55 min and 52 min in the ECO's full reroute. Earlier: bank 2 h 18 min (third pass), top 1 h 44 min to 2 h 38 min | runs/fourth-pass.rst, runs/third-pass.rst |

`make signoff` builds both levels from a clean checkout to GDS and runs the
sign-off and the project's checks. On the fourth pass it ran from an empty
build folder at 8 threads (runs/fourth-pass.rst): the bank to its views in
1 h 20 min, its sign-off (PASS) and checks in 5 min, the top to its routed
database in 1 h 13 min. Its run then stopped at 18:26, after 2 h 43 min
(9,801 s), in the top's ECO (incremental global route, GRT-0232). With the ECO
changed, the top's stages from the ECO on were run again by `make
LEVEL=rjd_top gds` (1 h 8 min), and then the top's sign-off, checks and
flat timing. Both levels were therefore built by make from an empty folder,
but not by one uninterrupted run of `make signoff`: that run stopped at the top's
ECO, and the stages after it ran from a second command. By these stage
times one run takes about four and a half hours on this machine.
On the sixth pass a clean clone of commit 3c25a65 ran `make signoff
THREADS=8` from an empty build folder in one go: 5 h 7 min (18,410 s) to
the end of the top's sign-off, which failed, so make stopped before the
top's checks and flat timing (about 5 minutes more). Its bank to views took
1 h 23 min, its top to GDS 3 h 9 min (runs/sixth-pass.rst).
On the eighth pass, on a new machine, a clean clone of commit b1ee110 ran
`make signoff THREADS=8` from an empty build folder: the bank to its views
in 1 h 42 min, its sign-off (PASS) and checks by 1 h 49 min, and the top's
stages to the slew ECO in 2 h 36 min more. It was stopped by hand at
02:20:13 UTC, 5 h 0 min in, during the slew ECO's detailed route; by the
seventh pass's later stage times one run takes about 6 h 30 min on this
machine (an estimate; runs/eighth-pass.rst).

The pending items of the top are listed in `signoff/pending`. One has a
`tool:` reason: the top's DRC finds the rule M4.W.3 broken 1,138 times, all
over the SRAMs inside the banks. These are the bank's M4 via landings on the
SRAMs' supply rails. The SRAM has no layout, and sign-off draws a kit
macro's pins only at the level that places it, so the same landings pass at
the bank's level. Our `check-targets` stands in with the `sram-landings`
check, which finds every landing over an SRAM (1,314 in the bank) on an
SRAM supply pin of its own net. It is the only row: the sixth pass's 25
routing, DRC and LVS rows, from metal missing from the top's first slew-ECO
database, all pass on the rebuilt top and were removed, and the fifth
pass's slew pin is mended and its rows removed.

The fifth pass also found that the flow does not repeat exactly at a fixed
thread count: a second build of the bank from the same commit placed two
scan flops with their orientations swapped after `optimize_mirroring`, and
everything after differed (both builds sign off PASS; runs/fifth-pass.rst).
The sixth pass's clean `make signoff` built the same bank as the fifth
pass's clean clone (18,405 cells, setup +8.3 ps, hold +3.6 ps), so two clean
builds agree and the bank in the main build folder is the odd one.

The project's own checks cover what sign-off does not measure: scan shift,
four-state reset simulation, flat timing, the floorplan targets and the SRAM
landings. `make formal` proves the two mutants that survive the benches
equivalent under legal stimulus (runs/mutants.rst).

## Pass history

Each pass's record is in `runs/`; newest last.

The first full pass took both levels
through scan, clock trees, routing, a post-route ECO and GDS at full size, and
ran the full sign-off at each level. On that pass the bank partition was
OPEN, with one slew pin left on its pending list, and the top failed, with
every failing item listed in `signoff/pending` with its cause.

A second pass at the top answers the first pass's misses with changes to the
power grid, the clock tree, the repair margins, the post-route ECO and the
shift constraints, and a guard on one bank assertion that left the bank's
netlist unchanged (runs/second-pass.rst). It routed with no violation, and a
sign-off run of the timing, layout, gate-level and LVS checks on it passes
setup at every corner (+13.9 ps at SS), IR drop (1.51% and 1.50%), port skew
and clock slew, the gate-level runs and shift-mode removal. Still failing
are hold (-8.0 ps at FF, -1.8 ps at TT) and five slew pins (up to 350 ps
against 320). Its DRC run no longer finds M6.W.2, and M4.W.3 over the SRAMs
stays listed as a tool limit. The RTL is frozen (see the specification, RTL freeze).

A third pass adds an ECO stage on the routed database, which repairs hold,
slew and the top's bank clock balance on the extraction and routes the
changed nets again (at the top, every net; runs/third-pass.rst). It ran on a new machine from an
empty build folder. **The bank partition is signed off: SIGNOFF PASS**, 27
checks passed and none pending (`signoff run signoff/rjd_bank.toml
--record`, third pass), with setup +6.4 ps at SS, hold +4.5 ps and no slew
pin over the limit. The top was placed and routed again (0 router
violations) on the bank's early views. On the bank's final views its ECO
repairs hold to +5.0 ps at FF and every slew pin, on the extraction with
estimates on the nets it changes. Its incremental route stopped twice on a
router error (DRT-1231) on pins of nets that it had not changed, so at the
top the ECO now routes every net again from the global-route guides (no
router violation, 2 h 20 min at 8 threads).

On that routed top a post-route hook of the top's own mended port-register
skew and the bank clock residual by clock-buffer Vt swaps alone. The full
sign-off run on it (`signoff run signoff/rjd_top.toml -j 10 --record`,
runs/third-pass.rst) passed setup (+0.4 ps at SS) and hold (+1.4 ps at FF)
at every corner and in both modes, slew, clocks (port skew 31.8 ps against
44.45), IR drop (1.51% and 1.50%), power (131.1 mW), routing and the 24
gate-level runs, and flat timing met setup and hold with the functional bank
residual within 20 ps (-16.3 ps at SS, +13.1 ps at FF). It failed on four
items. The top had been placed and routed on the bank's early abstract,
whose obstructions end up to 0.9 um short of the final one's, and its wires
in those strips short to the banks' own shapes in three places (lvs) and
leave the database's abstract unlike the bank's view (macros); the ECO's
routing stage now reads its database from DEF with the final abstract and
routes the whole top again from a new global route. The shift-mode crossing
entry matched nothing in this version of sign-off and is dropped. The rtl
check found names that the top's synthesis merged into wide memory words;
the finish stage now names those flip-flops after the RTL (below).

The top rerouted on the final abstract (detailed route 2 h 38 min, no
router violation) was signed off again in full, and then once more after
two changes that touch no wire: the post-route stage's setup rounds repair
to a 2 ps margin, and the top's finish stage names the flip-flops of three
scoreboard arrays, which synthesis had read as wide memory words, after the
RTL's elements (`flow/rjd_top/register_names.tcl`). On that last run
(`signoff run signoff/rjd_top.toml -j 12 --record`, runs/third-pass.rst)
**the top is SIGNOFF OPEN**: 28 checks pass, among them slack (setup +1.5 ps
at SS, hold +0.6 ps at FF), rtl (every output and all 8,642 next states
proved equal to the RTL), equiv, LVS, macros, crossings, clocks, IR, power,
routing and the gate-level runs; DRC is open only on the pending `tool:` row
M4.W.3. Flat timing meets setup and hold across both levels, but its bank
clock residual, which sign-off does not measure, still misses 20 ps (up to
-31.3 ps at SS on the east banks, +21.0 ps at FF on bank 1): the ECO route's
new global route moved the east branches, and clocking them later needs a
slower buffer than the flow's or another route.

A fourth pass ran `make signoff` from an empty build folder on a new,
faster machine (runs/fourth-pass.rst). The bank came out with every stage
figure and sign-off figure of the third pass, **SIGNOFF PASS** again. The
top was built on the bank's final views from the start, for the first time.
Two changes came with it: the top's post-route clock balance may now make a
bank branch's buffer RVT, which clocks the east banks later, and the ECO's
incremental global route may end with overflow. Without that second change
the ECO's 1,002 hold buffers stopped `make signoff` there. On that top flat timing
passes all 32 of its checks, and for the first time **the bank clock
residual is within 20 ps at SS and FF in both modes** (-4.3 to +18.6 ps in
the functional mode, -13.6 ps at worst in shift). The first sign-off run
of the new top found hold 0.7 ps short on two input paths, which the
post-route hook now mends by making data-path buffers RVT. It also failed
equiv: the final netlist names three scoreboard arrays' flip-flops after
the RTL's elements, the synthesized netlist keeps their word names, and
element 1 meets word 1 by name. The rtl check proves every next state
and output of the final netlist equal to the RTL. That item is pending
until synthesis names these flip-flops itself. On the top made again with
that hold step, the full sign-off run (`signoff run signoff/rjd_top.toml -j 8
--record`, runs/fourth-pass.rst) is **SIGNOFF OPEN**. 27 checks pass, among
them slack (setup +0.1 ps at SS, hold +0.1 ps at FF), rtl, LVS, macros,
clocks, IR (1.51%), power (131.1 mW) and the gate-level runs. Two checks are
open, each on its pending row: equiv, and DRC M4.W.3 (tried again,
unchanged). **The top is not signed off.**

A fifth pass fixes equiv at its source (runs/fifth-pass.rst): the top's
synthesis now names those flip-flops after the RTL's elements
(`flow/rjd_top/register_names.tcl`), so the synthesized and final netlists
carry the same names, and the finish stage renames nothing. A new name
moves a cell in OpenROAD's name-sorted order of instances, so the top was
rebuilt from synthesis (about 2 h 40 min of stages). Its full sign-off run
(`signoff run signoff/rjd_top.toml -j 8 --record`) passes equiv and rtl,
slack (setup +24.5 ps at SS, hold +0.4 ps at FF, both modes), clocks (port
skew 39.4 ps), IR (1.51%), power (131.1 mW), LVS and the gate-level runs,
27 checks in all, and is **SIGNOFF FAIL** on one slew pin: the through-bus
net `bus_data[492]` reaches its far load with a 327.3 ps edge at SS against
320. The ECO judged that net under the limit before its routing stage
routed every net again, and the post-route stage can change only Vt. The
item is now pending, and its fix is a slew ECO on the routed database. On
this top, flat timing passes 29 of its 32 checks: shift-mode hold misses by
up to 3.4 ps at FF on three input paths that sign-off finds met, and the
shift-mode bank residual reaches +22.0 ps at FF.


A sixth pass (runs/sixth-pass.rst) adds a slew ECO stage at the top after
the post-route Vt swaps (`flow/rjd_top/slew_eco.tcl`): every signal net with
a pin within 20 ps of the slew limit on the routed extraction is buffered or
its driver sized up (29 nets, 42 buffers, 14 drivers), the fill is placed
again and every net is routed again from its guides (0 router violations,
63 minutes), and the top's finish stage makes any driver still over the
limit SLVT on its footprint (one). An incremental route that kept the other
wires did not converge on this top. Flat timing now reads the top SDC as the
top's sign-off does: the port budgets count from the top's registers, not a
bank flop, and in the shift mode the clock gates pass the clock (26,920
flops had no clock there), so its shift-mode misses of the fifth pass are
gone and all 34 checks pass. The full sign-off run found the slew limit met
and lost routing, DRC and LVS to the stage's writing its database after the
extraction, which drops the router's patches; that is fixed in the flow.
On the top built again with the fix, the full sign-off is OPEN on DRC
M4.W.3 alone, with every other check passing and the same timing, power and
IR figures.

A seventh pass (runs/seventh-pass.rst) closes the top that make builds from
a clean checkout. The top's ECO hook now repairs setup on the extraction
before hold (with the scan inputs' setup untimed in that session, since the
functional mode holds scan_en at 0), the post-route hook's port-skew search
works on both the latest and the earliest port register and may make an
LVT clock buffer RVT, and the slew ECO repairs every net within 50 ps of the
slew limit before its full reroute and makes the post-route hold and setup
Vt swaps again on its own extraction (`flow/rjd_top/vt_swaps.tcl`,
`flow/rjd_top/slew_eco_apply.tcl`). The first rebuild met setup and hold at
sign-off and failed on four slew pins (321.8 ps) and port skew (46.1 ps
early); the second, with the last two changes, is **SIGNOFF OPEN** on DRC
M4.W.3 alone, with flat timing 34 of 34 and the checks passing.

An eighth pass (runs/eighth-pass.rst) ran `make signoff` once from an empty
folder on a new machine, with no flow change. The bank signed off PASS with
the same figures as the two earlier clean builds, and every stage record of
the top that the run reached, up to the slew ECO's repair before its
reroute, equals that of the builds that gave the top signed off OPEN on the
seventh pass. The run was stopped in the slew ECO's detailed route, before
the top's sign-off.

A ninth pass (runs/ninth-pass.rst) changed the top's RTL: the resets reach
every multi-bit register only at a clock edge, and the `STATUS` job count
clears in the edge that ends the PPDU. The bench's `regs` run and the new
`make check-reset-reach` fail on the RTL before the change and pass on it.
On a machine about 2.2 times slower per stage, the bank signed off PASS
again with the same figures, and the top at the new RTL reached global
route with no overflow (setup -182.2 ps on the scan inputs into bank 0,
hold -21.6 ps); it has not been routed or signed off.

A tenth pass (runs/tenth-pass.rst) routed the top at the current RTL with
no violation (2 h 18 min of detailed route on this machine) and ran its ECO's
repair, which now also repairs the nets within 50 ps of the slew limit.
An incremental ECO route, meant to spare the two full reroutes that the
top's flow makes after its routing stage, stopped with DRT-1231 on a pin of
a net that the ECO had not changed, as on the third pass; the ECO routing
and the slew ECO still route every net again from their guides, now from the
database itself rather than from DEF. With the stopped net routed too, a second attempt stopped again with DRT-1231 on another untouched pin in the router's third pass.

An eleventh pass (runs/eleventh-pass.rst) ran the rest of the top's flow at
the current RTL: the ECO's repair gave the tenth pass's result again, its
routing of every net had no violation after 2 h 19 min, the post-route stage
swapped 5 cells, and the slew ECO repaired 43 nets within 50 ps of the slew
limit (25 resized drivers, 74 buffers) and routed every net again with no
violation after 2 h 9 min; finish and GDS followed. The flow's own figures
on the final database are setup -17.1 ps (the scan input into bank 0,
which sign-off times only in shift) and hold +3.4 ps at FF. Sign-off's slack
and electrical checks, run alone, pass (setup +15.7 ps at SS, hold +3.4 ps
at FF, worst slew 298.3 ps), as do flat timing (34 of 34, bank clock
residual -9.2 to +11.1 ps) and `make LEVEL=rjd_top checks`. The bank's ECO,
rebuilt at the current flow in a scratch clone, gave its `eco.odb` byte for
byte, so no later bank stage changed. The top's full sign-off (about
1 h 30 min here) was not run within the pass.

## Tools

The project needs the machine's `signoff` command (sign-off checks), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, jq, and
Debian's `rumur` for the protocol models. The ASAP7 platform is used in
place from `$FLOW_HOME/platforms/asap7`.

## Test

    make ci

runs what CI runs: the lock check, signoff's design, bench, coverage and
mutant checks at both levels, the bank flow through placement, signoff's
early constraint checks at both levels, the check of the registers that the
asynchronous resets reach and the floorplan and scan target check. `make model` runs the Murphi models (about four minutes, outside CI).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, top and bank testbenches, engine models |
| `model/` | Murphi models of the ordering protocol and the bank credit loop |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules |
| `flow/retired/` | hooks that the flow no longer runs, outside the build and CI: the top's ECO routing from the database read again as DEF (`eco_route_input.tcl`, `eco_def.tcl`, run at commit 88deec2), and its incremental ECO routing run again after a DRT-1231 stop (`eco_route_retry.sh`, `eco_route_incremental.tcl`, run at commit 02fbfa9) |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |
