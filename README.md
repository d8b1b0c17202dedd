# hawkfish-rjd

hawkfish-rjd is the receive job dispatcher and soft-symbol buffer of a Wi-Fi 7
2x2 320 MHz station chip, in ASAP7 at 1.125 GHz. It parses the U-SIG and
EHT-SIG fields of each PPDU into equalize, demap and LDPC jobs, issues their
descriptors to the shared engines as the buffer fills and empties, and holds
the equalized soft symbols in eight bank partitions of two 256x128 SRAMs each,
between four equalizer write ports and four demap read ports. A 256-bit
transmit-path bus crosses the block through two pipeline stages.

![Placed top level: eight bank partitions in two rows, the centre spine and the band between the rows](doc/images/rjd_top_place.png)

**Status.** The bank partition is signed off: SIGNOFF PASS, 27 checks
passed and none pending (twelfth pass, `signoff run signoff/rjd_bank.toml
-j 6 --record`). The top at the current RTL is SIGNOFF OPEN (twelfth
pass, `signoff run signoff/rjd_top.toml -j 8 --record`, runs/twelfth-pass.rst).
28 checks pass; the one open item is DRC rule M4.W.3 over the SRAMs inside the banks, the `tool:` row in `signoff/pending` (below). Flat timing of the top with its eight banks meets setup,
hold and the bank clock residual at SS and FF in both modes, but fails its
slew check: 1,228 pins of the banks' first cells behind their inputs see an
edge over their 320 ps Liberty limit at SS (567 at FF), up to 654.1 ps. The
bank's Liberty views give its pins no slew limit, so the top's sign-off
cannot see these, and the top's flow left the nets into the banks out of its
slew repair. So the requirements' flat sign-off is not met, and the block is
not done. A repair of those nets in the top's slew ECO was tried in a scratch
build (flow/trials/, runs/twelfth-pass.rst). After its reroute 11 pins
were over the limit, three of them the top's own, the port skew stood at
46.0 ps on the flow's measure against 44.45, and the bank clock residual
at 23.7 ps at FF against 20, so it is not in the flow.

![Routed top level: the eight banks under the M8 and M9 mesh, the spine and the band (the finish stage's picture, reduced)](doc/images/rjd_top_routed.png)

![Routed bank partition, signed off: the two SRAMs at the sides, the logic between them and the 724 pins along the north edge (finish stage's picture)](doc/images/rjd_bank_routed.png)

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and
`runs/README.rst` lists every run that decided something.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | PASS: 27 checks pass, none pending; 18,405 cells, 11.49 mW | `signoff run signoff/rjd_bank.toml -j 6 --record`, twelfth pass |
| Top sign-off | SIGNOFF PASS | OPEN on drc M4.W.3 alone (the `tool:` row below); 28 checks pass, among them equiv, rtl, slack, clocks, electrical, LVS, routing, IR, power, levels and the 24 gate-level runs | `signoff run signoff/rjd_top.toml -j 8 --record`, twelfth pass |
| Setup at SS, hold at FF, extracted, both modes | >= 0 | bank +8.3 ps, +3.6 ps; top setup +15.7 ps at SS, hold +2.4 ps at FF (+5.5 ps at TT, +10.6 ps at SS) | sign-off slack, twelfth pass |
| Port skew at the port registers | within 44.45 ps of the mean | top 31.0 ps at SS, 41.2 ps at FF (`g_wr_port[3].u_wr_port.spare[76]_reg`), no port register over | sign-off clocks, twelfth pass |
| Slew, capacitance and fanout at each level | Liberty and SDC limits | bank pass; top pass, worst slew 298.3 ps at SS (`_35367_/B1`) (the banks' pins have no limit in their views, see the next row) | sign-off electrical, twelfth pass |
| Slew at every pin, flat across both levels | Liberty limit, 320 ps | **missed**: 1,228 pins inside the banks over it at SS (worst 654.1 ps at `g_bank[0].u_bank/hold4016/A`), 567 at FF (worst 609.0 ps); none in the top; capacitance met | `make THREADS=4 flat-timing FLAT_CORNERS="SS FF"`, twelfth pass |
| Flat timing, both levels, SS and FF | met | met in both modes: setup +11.9 ps at SS, hold +10.6 ps at SS and +2.4 ps at FF, across the bank boundary setup +89.5 ps and hold +28.4 ps; 38 of 42 checks pass, the four misses being the slew row above | `make THREADS=4 flat-timing FLAT_CORNERS="SS FF"`, twelfth pass |
| Bank clock residual at the bank pins | 20 ps or less | met in both modes: -5.8 to +0.5 ps at SS, +6.1 to +12.1 ps at FF; axi_clk +2.1 ps at SS, +12.0 ps at FF | flat timing, twelfth pass |
| Static IR drop | bank 1%, top 2% | bank 0.43% VDD and 0.24% VSS fed at the top's mesh landings; top 1.51% VDD and 1.50% VSS at the stated bump array | sign-off ir, twelfth pass |
| Power on the workload | reported | bank 11.49 mW (SRAMs 6.47 mW, an estimate from their typical-only Liberty); top 131.8 mW, 91.9 mW of it in the eight banks | sign-off power, twelfth pass |
| Routing and DRC | clean | bank: 0 router markers, sign-off routing and DRC pass; top: 0 router markers, sign-off routing passes, DRC open on M4.W.3 alone (976 markers, the `tool:` row below) | sign-off routing and drc, twelfth pass |
| LVS (metal traced to the cells' pins) | clean | bank pass; top pass | sign-off lvs, twelfth pass |
| Detailed route | no violation | top: 0 after the slew ECO's routing of every net (2 h 9 min, eleventh pass), as after the routing and the ECO's routing; bank 0 | runs/eleventh-pass.rst, runs/tenth-pass.rst |
| Read latency, every bank, uncontended | <= 13 cycles | 10 | bench `+test=latency`, in sign-off's bench, twelfth pass |
| Sizing-case symbol (7,840 soft symbols) | <= 520 cycles | 513 | bench `+test=workload`, in sign-off's bench, twelfth pass |
| Bench | all pass | top 16 of 16 items, bank 6 of 6; the top's `regs` run includes the `STATUS` reads over PPDU starts and ends | sign-off bench, twelfth pass |
| Coverage, lines and branches | 90% | top 100% and 99.7%, bank 100% and 100% | sign-off coverage, twelfth pass |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, bank 29 of 30 and 20 of 20; both survivors proved equivalent under legal stimulus | sign-off mutants, `make formal` (runs/mutants.rst, runs/ninth-pass.rst) |
| Protocol models | no error, deadlock or time-out | pass: 12,735,456 states for the ordering protocol, 286,277 for the bank credit loop | `make model`, twelfth pass |
| Outline | about 2:1, from 54% bank utilization | 479.52 x 239.76 um, 114,969.7 um2 (2.00:1); bank 88.128 x 91.26 um | `make LEVEL=rjd_top floorplan` |
| Utilization | bank 54% at floorplan | bank 52.8% placed, 58.0% after its ECO (ninth pass); top 15.3% of the core beside the banks (7,218.0 um2 of cells in 47,233.1 um2) | `make LEVEL=... check-targets`, runs/ninth-pass.rst, twelfth pass |
| Plain channels | <= 12 um | 9.936 um | `make LEVEL=rjd_top check-targets`, twelfth pass |
| Port sides | as the interface | all 2,000 top pins and 724 bank pins on their edges | `make LEVEL=... check-targets`, `ci-floorplan-check` |
| Vt mix | SLVT <= 32% of cells | bank 0.1% (21 of 18,405, ninth pass); top 0.5% (274 of 51,912) | `make LEVEL=... check-targets`, twelfth pass |
| Scan shift through every chain, final netlists | pattern out after the chain's length | bank 4 chains (675 and 676 flops, ninth pass); top 5 chains (7,542, 7,550, 7,542, 7,551 and 51 flops) | `make LEVEL=... check-scan`, twelfth pass |
| No unknown control output after reset (four-state, final netlists) | none | bank pass (ninth pass); top pass, 21 of 21 outputs | `make LEVEL=... check-reset`, twelfth pass |
| Registers that the asynchronous reset assertion reaches (functional mode) | the listed single-bit registers and reset stages only | 42 data pins and 4 clear pins, all listed, on the synthesized top | `make check-reset-reach` (runs/ninth-pass.rst; part of `make ci`) |

## Pending items and the checks that stand in

`signoff/pending` lists each item that sign-off leaves open, with its
reason. Its one row has a `tool:` reason: the top's DRC finds the rule
M4.W.3 broken only over the SRAMs inside the banks (976 markers on the twelfth
pass, every one of them over an SRAM). These are the bank's M4 via landings
on the SRAMs' supply rails. The SRAM has no layout, and sign-off draws a kit
macro's pins only at the level that places it, so the same landings pass at
the bank's level. Our `check-targets` stands in with the `sram-landings`
check, which finds every landing over an SRAM (1,314 in the bank) on an
SRAM supply pin of its own net.

The project's own checks cover what sign-off does not measure: scan shift
through every chain and four-state reset simulation on the final netlists
(`make LEVEL=... checks`), the floorplan, utilization, Vt mix and SRAM
landing targets (`check-targets`), the registers that the asynchronous
resets reach (`make check-reset-reach`), and flat timing of the top with
its eight banks (`make flat-timing`), which also holds every pin inside the
banks to its slew and capacitance limits. `make formal` proves the two
mutants that survive the benches equivalent under legal stimulus
(runs/mutants.rst).

## Known limits of the flow and the repository

- Flat slew into the banks, above: the fix needs the nets into the banks'
  pins repaired before the top's last full reroute, and the bank's views to
  carry an input slew limit. Repairing them in the slew ECO alone (the
  trial in `flow/trials/slew_eco_bank_pins.patch`, against
  `flow/rjd_top/slew_eco.tcl` at commit f2c3729) added 1,906 buffers and
  left the misses listed in runs/twelfth-pass.rst.
- One uninterrupted `make signoff` run of the current flow from an empty
  folder has not been made: on this machine the top's detailed routing alone
  takes over two hours each of its three times (routing, the ECO's routing,
  the slew ECO's), and the flow was run in steps (runs/ninth-pass.rst to
  runs/twelfth-pass.rst). Clean builds of the bank gave the same figures on the fifth, sixth,
  eighth and ninth passes; the top has had no second build at the current
  RTL.
- The flow does not repeat exactly at a fixed thread count: a second build of
  the bank from the same commit placed two scan flops with their
  orientations swapped and differed from there on; both builds signed off
  (runs/fifth-pass.rst).
- The duplicates tool lists `flow/rjd_top/port_skew.tcl` (the port register
  sets) against `flow/rjd_top/postroute.tcl`, and
  `flow/rjd_top/slew_nets.tcl` against `flow/eco.tcl`. Sharing either would
  change a stage's inputs and rerun it with its full reroute.
- The header of `flow/rjd_top/slew_nets.tcl` says the banks' pins have their
  own limits in the bank's views. They have none; the file is an input of
  the ECO stage, so it was left as it is until that stage runs again.

## Building

`make signoff` builds both levels from a clean checkout to GDS and runs
each level's sign-off and the project's checks, the bank first, since the
top reads its views. A FAIL stops it; OPEN goes on. Each level's flow runs at
8 threads, which its stage stamps record, and a stage runs again only when
the content of its inputs changes. On this machine (15 cores at 2.0 GHz, 47 GB) the top's three detailed
routes take 2 h 0 min to 2 h 19 min each at a peak of about 30 GB
(runs/tenth-pass.rst, runs/eleventh-pass.rst); the bank's flow to its
views took 1 h 42 min on the eighth pass's machine, about 2.2 times faster
per stage (runs/eighth-pass.rst, runs/ninth-pass.rst); sign-off takes
11 min for the bank and 80 min for the top, most of it DRC (twelfth pass).

## Tools

The project needs the machine's `signoff` command (sign-off checks), Yosys
with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, jq,
and Debian's `rumur` for the protocol models. The ASAP7 platform is used in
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
| `flow/trials/` | changes tried on a scratch build and not taken into the flow, each with its record: the slew ECO repairing the nets into the banks' pins (`slew_eco_bank_pins.patch`, runs/twelfth-pass.rst) |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |
