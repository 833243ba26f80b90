# Opaline-CCU

Opaline-CCU is the constant cache and miss path of a GPU shader cluster. The
cluster's four warp schedulers read constant buffers through it at up to four
256-bit hits per cycle, the command processor rebinds those buffers between
draws through an update port, and misses are fetched from the L2 fabric over a
credit-based link. An update advances the draw epoch and invalidates the lines
in its range, and a fill in flight that overlaps it is discarded and fetched
again, so a read after an update never returns old data.

The block is SystemVerilog, built on ASAP7 at 1.0 GHz as three hardened
levels: the top `ccu`, the bank partition `ccu_bank` placed four times, and the
miss partition `ccu_miss`. It holds 35 SRAM macros. The specification and the
port and register definitions are in `doc/`.

![Placed top level](doc/images/ccu_place.png)

The placed top (run route-9, scaled as `make pictures` does): four banks and the
miss partition in one row, the north strip with the port registers and
crossbars above it, and the south strip with the update intake and the fill
bus below it.

![Routed top level](doc/images/ccu_final.png)

The routed top (run route-12, scaled as `make pictures` does): the five
partitions as their abstracts, the north strip's port registers and
crossbars above them, the south strip below, and the straps over all.

![Routed bank partition](doc/images/ccu_bank_final.png)

The routed bank partition (run route-8, equal to route-4; scaled as `make pictures` does): the four data SRAMs
in two columns at the sides, the four tag SRAMs between them at the top, and
the logic in the middle column down to the south edge, where the miss queue,
fill bus and clock pins stand.

![Routed miss partition](doc/images/ccu_miss_final.png)

The routed miss partition (run route-8, equal to route-7; scaled as `make pictures` does): the waiting-warp
register file and the two fill-buffer register files in a column on the
west edge, the MSHRs and the L2 link's logic beside them.

## Status

Every level is signed off: `signoff` says SIGNOFF PASS on the top `ccu`
(signoff-16, on route-12) and on both partitions. For the partitions it
says SIGNOFF PASS on the final layouts of the bank partition `ccu_bank`
and the miss partition `ccu_miss`, on route-8's and again in release-1,
the `make signoff` of `91733a2` from a clean checkout, equal in every
figure to route-4's bank and route-7's miss partition (signoff-4,
signoff-11). Release-1 was stopped once, in the top's ECO stage, by the
out-of-memory killer while trials ran beside it, and was resumed from that
stage in the same folder; it then judged the top (SIGNOFF OPEN on slack,
clocks, electrical and record, route-9's figures, since that commit has
no swap stage) and ran every own check (see release-1).

The top's SIGNOFF PASS is signoff-16, on route-12: route-9's first route
with the ECO stage of `7ec8665`, which splits long nets whose slew is lost
in the wire and estimates its new nets from the routed wires of earlier
runs, and the swap stage of `db92e69`, which swaps cells on the routed
database for the same cells at another threshold voltage. Setup, hold,
slew, capacitance and the port window are met at every corner and mode
(+7.6 ps setup at SS, +1.9 ps hold, no pin over the slew limit, port
registers within 49.7 ps of the mean at SS and 49.99 ps at TT against
50), and every other check passes; the run wrote the top's figures to
`runs/signoff.csv`. Its margins are thin: the port window at TT, and a
worst slew of 320.0 ps at SS. Signoff-15 judged the same layout first and
said SIGNOFF FAIL only on a pending row with nothing left under it and on
three checks that found no synthesized netlist in that trial's folder.
These layouts come from separate runs (route-8's partitions, route-12's
top), not yet from one `make signoff` of the current flow. The own checks
on route-12 (scan-6, targets-5, flat-7) pass scan shift and the reset
check; the top's skew over all flops is 105.8 ps against 100, and flat
timing across the hierarchy meets setup and misses hold by 15.0 ps at FF
on the ports' data registers.

RTL freeze: the RTL of commit `868b8c2` (unchanged since) is frozen from the
commit that adds this paragraph. The results of route-3 and route-4 call for no
RTL change: the top's misses come from its clock tree and from the miss
partition's pin timing, and the partitions' misses from the ECO stage's
repair. From here an RTL change needs a
reason from a report, a review finding or a failing test, and the coverage
check runs in CI. Signoff-7 gave two such reasons. The first, the bank's
invariants stopping the synthesized top's bench runs before any reset had
reached the bank, is fixed in `881b7b3`: the invariants wait for three
cycles of `reset_n` high, and the three levels' synthesized netlists are
unchanged byte for byte. The second, the miss partition's tied request
bits, which join four of the top's `l2_req_data` ports in LVS, needed no RTL
change: the miss partition's ECO stage gives each tied port a tie cell of
its own (route-7). The miss partition's invariants had the bank's weak
guard, and `efd7d8e` gives them the bank's form, with the three synthesized
netlists unchanged byte for byte. The die of the designed floorplan, 391.932 x 188.46 um
(73,863 um2), is derived in the plan's die section.

Figures below come from commit `bc1acc0` unless the row says otherwise; runs
route-1 and signoff-1 ran the back-end scripts of commit `868b8c2` on its
placed databases, run route-2 and mutants-5 the RTL, bench and scripts of
the commit that adds the route-2 record, run route-3 the flow of commit
`2328bab`, runs signoff-2 and signoff-3 read route-3's layouts, run route-4
the flow of commits `3d4cd71` (bank, and the miss partition read by
signoff-5), `4e4315c` (the miss partition's last ECO stage) and `4f5f85e`
(top), and runs signoff-4 to signoff-6 read route-4's partition layouts. Run route-5 ran the flow of `8c2d796` on the top (its trial `2100fb5`), and signoff-7, scan-2, targets-1 and flat-3 read route-5's top with route-4's partitions. Run route-6 ran the flow of `a4ede08` on the top, and signoff-8, scan-3, targets-2 and flat-4 read route-6's top with route-4's partitions and the RTL of `881b7b3`; signoff-9 read route-4's partitions with that RTL. Signoff-10 read route-6's top with the bump feed of `ae2f53c`. Run route-7 ran the miss partition's ECO stage of `65ece8b`, read by signoff-11. Run route-8 rebuilt every level from an empty build folder with the flow of `deeaaa1` (partitions) and `7dfaee6` (top), and signoff-12, scan-4, targets-3 and flat-5 read route-8's layouts with the constraints of `f0192c3`. Run route-9 ran the flow of `51c1d76` on the top. Run release-1 is the `make signoff` of `91733a2` from a clean checkout, stopped once in the top's ECO stage and resumed from it, with its top equal to route-9's. Run route-10 ran the swap and final stages of `f1dc859` on route-9's routed top, and signoff-13, scan-5, targets-4 and flat-6 read route-10's top with route-8's partitions (scan-5 with the clock-gate model of the commit that adds its record). Run route-11 ran the ECO, swap and final stages of `5f75a8e` on route-9's first route of the top, and signoff-14 read it with route-8's partitions. Run route-12 ran the ECO stage of `7ec8665` and the swap stage of `db92e69` on the same first route, and signoff-15, signoff-16, scan-6, targets-5 and flat-7 read it with route-8's partitions. Each names the run that made it, as listed in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained hits per cycle (workload) | at least 3.95 | 3.977 | function-4 |
| Hit latency, no bank conflict | at most 11 cycles | 11 | function-4 |
| Testbench | every run passes | 10 of 10 | function-4 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | mutants-4 |
| Mutants caught in the partitions' own draws | 26 of 30, 14 of 20 | 29/30, 19/20 bank (signoff-4); 27/30, 17/20 miss (signoff-11) | signoff-4, signoff-11 |
| Line and branch coverage | 90% each (from RTL freeze) | 100%, 100% | mutants-4 |
| Placed setup WNS at SS, `ccu_bank` | no worse than -50 ps | +10.6 ps | place-6 |
| Placed setup WNS at SS, `ccu_miss` | no worse than -50 ps | +33.7 ps | place-6 |
| Placed setup WNS at SS, `ccu` on the partitions' views | no worse than -50 ps | +4.6 ps (-98.4 ps at global route) | place-6 |
| Placed setup WNS at SS, flat across the hierarchy | no worse than -50 ps | -42.0 ps | flat-2 |
| Ordering loop, update register to in-range bit | met at SS | -41.2 ps flat, +4.6 ps at the top alone, +71.9 ps in the partition | flat-2, place-6 |
| Top global-route overflow | 0 | 0 | place-6 |
| Top setup and hold at global route, after repair (SS, FF) | no negative slack | -20.0 ps setup, -2.0 ps hold, no overflow (route-8 -13.3 ps, -0.4 ps) (missed) | route-9 |
| Routed setup and hold, `ccu` (extracted) | no negative slack | +7.6 ps setup at SS, +1.9 ps hold (sign-off's own timing; signoff-14 on route-11 +5.5 ps, +2.0 ps) | signoff-16 |
| Routed setup and hold, flat across the hierarchy | no negative slack | setup met at SS in both modes; hold -0.9 ps at SS (a bank's fill-done into the fill stage) and -15.0 ps at FF on the ports' data registers from the schedulers' inputs, -17.2 ps at FF in shift mode (missed; flat-6 on route-10 -6.4 ps setup, -15.5 ps hold) | flat-7 |
| Utilization, banks | 52% | 53.3% | place-6 |
| Utilization, miss partition | 54% | 54.5% | place-6 |
| Channels between partitions | at most 12 um | 11.99 um | place-6 |
| Spare cells, share of instances | at least 2% | 2.45% bank, 2.62% miss, 2.70% top | targets-3, targets-5 |
| Spare cells, farthest point from a type | at most 20 um | 19.84 um bank, 16.72 um miss, 17.12 um top | targets-3 |
| Scan chains | 24, four a level | 24 stitched, every flop on a chain, shift passes on the final netlists | place-6, scan-6 |
| Control outputs after reset (four-state) | never unknown | 18 of 18 known on the final netlists | scan-6 |
| SLVT share of cells | at most 25% | 9.3% bank, 12.3% miss, 8.7% top | targets-3, targets-5 |
| Clock insertion delay in a partition, skew | at most 350 ps, 100 ps | 271.1 ps, 38.4 ps bank; 287.8 ps, 58.6 ps miss (flops, SS) | targets-3 |
| Clock insertion delay at the top, skew | at most 595 ps, 100 ps | 544.0 ps, 105.8 ps on the routed top (SS, no derates; skew missed, earliest `u_bank3`'s flops through its view at 438.2 ps, latest a spare flop at the south trunk's end; route-10 115.4 ps) | targets-5 |
| Routed setup and hold, `ccu_bank` (extracted) | no negative slack | +1.7 ps setup, +4.1 ps hold (sign-off's own timing) | signoff-4 |
| Routed setup and hold, `ccu_miss` (extracted) | no negative slack | +33.5 ps setup, +2.6 ps hold (sign-off's own timing) | signoff-11 |
| Detailed-route violations | 0 | 0 bank, 0 miss, 0 top (sign-off's routing check) | signoff-4, signoff-11, signoff-12 |
| Static IR drop inside a partition | 0.5% a rail | 0.34% bank, 0.33% miss | signoff-4, signoff-11 |
| Static IR drop at the top, bumps 50 um apart | 2.0% a rail | VDD 1.41%, VSS 1.43%, each bump at the straps under its 16 um pad, on route-8's layout (2.24% and 2.45% with one point a bump, signoff-8) | signoff-12 |
| Sign-off at every level | SIGNOFF PASS | `ccu_bank`, `ccu_miss` and `ccu` SIGNOFF PASS (partitions again in release-1, same figures) | signoff-4, signoff-11, signoff-16 |

The die of place-6 is 389.232 x 187.11 um; with the partitions' origins on
the top's tracks (route-1) it is 387.936 x 188.46 um, and with the banks'
SRAM gap (route-2) 391.932 x 188.46 um, where the top places at +22.7 ps. The three levels hold 100,666 placed
instances with taps, spares and repair buffers. The top alone reads its
partitions through views written from their placed databases, whose clock
pins carry the delay of a clock net without a tree, so its own slack on paths
out of the partitions is optimistic; the flat figure is the one held to the
target. From `0f24afb` on, the top's floorplan and placement read the routed
partitions' views instead.

Cell counts at the first synthesis of each level (`make synth`):

| Level | Planned | Synthesized | Flops | Macros |
|---|---|---|---|---|
| `ccu` | 12,000 | 22,443 | 6,412 | none (five partitions) |
| `ccu_bank` | 20,000 | 10,789 | 2,041 | 8 |
| `ccu_miss` | 19,000 | 19,433 (24 MSHRs) | 1,957 | 3 |

## Building

Tools: OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `rumur` for the protocol
models, `python3-docutils` for the documents, and the sign-off command
`signoff` (1.6d), which the project needs and which is the only sign-off:
only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI run: bench, placement of `ccu_bank`, early sign-off of every level, floorplan check |
| `make synth` | synthesis of every level into `build/LEVEL/synth.v` |
| `make place` | floorplan and placement of every level; the top's follows the partitions' final views |
| `make global_route-ccu` | global route of the placed top |
| `make final-ccu_bank final-ccu_miss` | clock tree, routing, ECO stage, GDS and views of the partitions |
| `make final-ccu` | clock tree, routing, ECO stage, threshold-voltage swap stage and GDS of the top |
| `make signoff` | every level to GDS, `signoff` on each as soon as its layout is done, and the project's own checks (release-1: both partitions judged in under two hours from a clean start; the top's detailed route and ECO stage need about 33 GB of memory to themselves) |
| `make sim TEST=workload` | one testbench run outside `signoff` |
| `make scan-shift xcheck-ccu NETLIST_STAGE=place` | scan shift through every chain and the four-state reset check, on the placed netlists |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make doc` | the documents as HTML in `build/doc` |

Every stage saves a database under `build/LEVEL/` and runs again only when the
content of its inputs changes. Thread counts are pinned (`THREADS=4`), because
placement results depend on them.

## Open items

- The ECO stage's estimate of its new nets errs on the safe side at the
  slow corner (-141.7 ps on the estimates, -75.6 ps once routed, on
  route-12), so its setup repair sizes more cells than the route needs; the
  swap stage takes up what is left on the routed wires (+7.6 ps).
- The ECO stage's slew-repair buffers can land on the tie nets of the
  partitions' `bank_id` pins, which never switch (their slew reads up to
  994 ps and sign-off does not count them); the stages' reports list them.
- The top's skew over all flops, 105.8 ps against 100 (targets-5,
  route-12; 115.4 ps on route-10). The swap stage clocks `u_bank0` and
  `u_miss` later and the latest top flops earlier; `u_bank3` can't be
  clocked later without a setup or hold loss on port 3's response path,
  and the latest flops are spare flops at the south trunk's far end, on a
  trunk shared with the earliest top flops. Next: balance the south trunk
  in the clock-tree stage.
- Flat timing of the routed levels (flat-7, route-12): setup met; hold
  misses by 15.0 ps at FF on the ports' data registers from the
  schedulers' inputs, which the top's own timing reads as met, and by
  0.9 ps at SS from a bank's fill-done outputs into the fill stage; shift
  mode -17.2 ps of hold at FF. Flat hold was met on route-8.
- The update registers placed at the miss partition's pins (route-9) stand
  45 ps early on the south trunk's leaves; the swap stage's slowest leaf
  buffers bring them to 49.7 ps of the mean at SS against 50 in the stage's
  own reading on route-12 (47.3 ps at sign-off on route-11), a thin margin that the clock-tree stage
  should take up instead.
- The spread between global routes of near-identical inputs (-13.3 to
  -39.9 ps on route-8 and its trials) is larger than most single changes.
- Surviving partition mutants: bank 28 and 107, miss 5, 6, 25, 100, 104 and
  107 (signoff-4, signoff-11). Each is argued equivalent at the ports or to
  change only an order or a replay time that the specification leaves free
  (see the records of signoff-4 and signoff-5); none has a test that
  catches it.
- One mutant of the top's draw survives (bit 7 of `l2_req_data` in idle
  cycles, where the word is undefined; signoff-7, signoff-12).
- `make signoff` has run once (release-1, `91733a2`), stopped by the
  out-of-memory killer in the top's ECO stage while trials ran beside it and
  resumed from that stage; it has not yet run to its end without a stop,
  nor with the ECO stage of `7ec8665` and the swap stage.
