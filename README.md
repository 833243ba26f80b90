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

The placed top (run place-6, made by `make pictures`): four banks and the
miss partition in one row, the north strip with the port registers and
crossbars above it, and the south strip with the update intake and the fill
bus below it.

![Routed bank partition](doc/images/ccu_bank_final.png)

The routed bank partition (run route-3, `make pictures`): the four data SRAMs
in two columns at the sides, the four tag SRAMs between them at the top, and
the logic in the middle column down to the south edge, where the miss queue,
fill bus and clock pins stand.

![Routed miss partition](doc/images/ccu_miss_final.png)

The routed miss partition (run route-3, `make pictures`): the waiting-warp
register file and the two fill-buffer register files in a column on the
west edge, the MSHRs and the L2 link's logic beside them.

## Status

The design is not signed off as a whole. The bank partition `ccu_bank` is:
`signoff` says SIGNOFF PASS on its final layout of route-3 (run signoff-2).
The miss partition passes every check but hold at its input ports (run
signoff-3).
All three levels are synthesized, floorplanned,
scan-inserted and placed. Both partitions are routed to GDS and have been
through a whole `signoff` run (runs route-1 and signoff-1). Run route-3 built
every level again from an empty build folder and reproduced route-2's
partitions exactly; its ECO stage now keeps the first route's guides for the
nets that the repair leaves alone, and repairs hold to a small margin
(see the rows of route-3 below). The top's clock stage balances the
registers' tree at its leaves and moves the common delay of each clock
gate's leaves ahead of the gate; on a trial this brought the registers
within 56 ps of each other at placement, but the global route reads the
south strip's registers about 90 ps later than the placement estimate (701 ps
at a spare flop), and the top has no detailed route or GDS yet. Every miss stands in `signoff/pending` with
its figure.

RTL freeze: the RTL of commit `868b8c2` (unchanged since) is frozen from the
commit that adds this paragraph. The results of route-3 call for no RTL
change: the top's misses come from its clock tree, the bank's setup miss of
route-2 came from the ECO stage's margins, and the miss partition's hold miss
at its input ports comes from the ports' constraints in the ECO stage. From here an RTL change needs a
reason from a report, a review finding or a failing test, and the coverage
check runs in CI. The die of the designed floorplan, 391.932 x 188.46 um
(73,863 um2), is derived in the plan's die section.

Figures below come from commit `bc1acc0` unless the row says otherwise; runs
route-1 and signoff-1 ran the back-end scripts of commit `868b8c2` on its
placed databases, run route-2 and mutants-5 the RTL, bench and scripts of
the commit that adds the route-2 record, run route-3 the flow of commit
`2328bab`, and runs signoff-2 and signoff-3 read route-3's layouts. Each names the run that made it, as listed in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained hits per cycle (workload) | at least 3.95 | 3.977 | function-4 |
| Hit latency, no bank conflict | at most 11 cycles | 11 | function-4 |
| Testbench | every run passes | 10 of 10 | function-4 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | mutants-4 |
| Mutants caught in the partitions' own draws | 26 of 30, 14 of 20 | 28/30, 19/20 bank (signoff-2); 26/30, 17/20 miss (signoff-3) | signoff-2, signoff-3 |
| Line and branch coverage | 90% each (from RTL freeze) | 100%, 100% | mutants-4 |
| Placed setup WNS at SS, `ccu_bank` | no worse than -50 ps | +10.6 ps | place-6 |
| Placed setup WNS at SS, `ccu_miss` | no worse than -50 ps | +33.7 ps | place-6 |
| Placed setup WNS at SS, `ccu` on the partitions' views | no worse than -50 ps | +4.6 ps (-98.4 ps at global route) | place-6 |
| Placed setup WNS at SS, flat across the hierarchy | no worse than -50 ps | -42.0 ps | flat-2 |
| Ordering loop, update register to in-range bit | met at SS | -41.2 ps flat, +4.6 ps at the top alone, +71.9 ps in the partition | flat-2, place-6 |
| Top global-route overflow | 0 | 0 | place-6 |
| Utilization, banks | 52% | 53.3% | place-6 |
| Utilization, miss partition | 54% | 54.5% | place-6 |
| Channels between partitions | at most 12 um | 11.99 um | place-6 |
| Spare cells, share of instances | at least 2% | 2.80% bank, 2.65% miss, 3.11% top | place-6 |
| Spare cells, farthest point from a type | at most 20 um | 19.26 um bank, 15.50 um miss, 16.48 um top | place-6 |
| Scan chains | 24, four a level | 24 stitched, every flop on a chain, shift passes | place-6, scan-1 |
| Control outputs after reset (four-state) | never unknown | 18 of 18 known | scan-1 |
| SLVT share of cells | at most 25% | 11.0% bank, 14.5% miss, 10.6% top (placement) | place-6 |
| Clock insertion delay in a partition, skew | at most 350 ps, 100 ps | 219 ps, 37 ps bank; 243 ps, 57 ps miss (flops, SS) | route-3 |
| Clock insertion delay at the top, skew | at most 595 ps, 100 ps | trial: registers 474 to 530 ps at placement, up to 701 ps at global route (missed); 792 ps, 436 ps on route-1 | route-3, route-1 |
| Routed setup and hold, `ccu_bank` (extracted) | no negative slack | +5.3 ps setup, +4.4 ps hold (sign-off's own timing) | signoff-2 |
| Routed setup and hold, `ccu_miss` (extracted) | no negative slack | +31.6 ps setup, -20.1 ps hold at FF on input ports (missed) | signoff-3 |
| Detailed-route violations | 0 | 0 bank, 0 miss (sign-off's routing check), top not routed | signoff-2, signoff-3 |
| Static IR drop inside a partition | 0.5% a rail | within the limit on the bank (signoff-2); 0.33% miss (signoff-3) | signoff-2, signoff-3 |
| Sign-off at every level | SIGNOFF PASS | `ccu_bank` SIGNOFF PASS; `ccu_miss` FAIL on hold at its input ports only; top not run | signoff-2, signoff-3 |

The die of place-6 is 389.232 x 187.11 um; with the partitions' origins on
the top's tracks (route-1) it is 387.936 x 188.46 um, and with the banks'
SRAM gap (route-2) 391.932 x 188.46 um, where the top places at +22.7 ps. The three levels hold 100,666 placed
instances with taps, spares and repair buffers. The top alone reads its
partitions through views written from their placed databases, whose clock
pins carry the delay of a clock net without a tree, so its own slack on paths
out of the partitions is optimistic; the flat figure is the one held to the
target.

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
| `make place` | floorplan and placement of both partitions, their views, and the top |
| `make global_route-ccu` | global route of the placed top |
| `make final-ccu_bank final-ccu_miss` | clock tree, routing, ECO stage, GDS and views of the partitions |
| `make signoff` | every level to GDS, `signoff` on each and the project's own checks |
| `make sim TEST=workload` | one testbench run outside `signoff` |
| `make scan-shift xcheck-ccu NETLIST_STAGE=place` | scan shift through every chain and the four-state reset check, on the placed netlists |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make doc` | the documents as HTML in `build/doc` |

Every stage saves a database under `build/LEVEL/` and runs again only when the
content of its inputs changes. Thread counts are pinned (`THREADS=4`), because
placement results depend on them.

## Open items

- The top's clock tree: the leaves are balanced on placement estimates, and
  the global route reads the south strip's registers about 90 ps later
  (701 ps at a spare flop, 656 ps at the update registers). Balancing on
  global-route parasitics, and a tree of its own for the south strip and
  the channels from the trunk that passes under them, are next.
- The top's global route: repair on its parasitics stopped with GRT-0229
  (edge usage 65534 at one gcell) on the trial of route-3, with setup at
  -142.7 ps on the ordering loop into the miss partition; no detailed route,
  GDS or whole sign-off run of the top yet.
- `ccu_miss` misses hold by 20.1 ps at FF and 11.1 ps at TT from the input
  ports `miss_line[*]` into its intake registers (signoff-3), where the
  flow's final report, with no typical corner and its own port constraints,
  read +4.3 ps; the ECO stage has to repair against sign-off's port budgets
  and the typical corner too. Its row of `runs/signoff.csv` waits for a
  passing run.
- Surviving partition mutants: bank 0 (the tag SRAM's enable held on, new in
  the draw of signoff-2; a test for it is open), bank 28 (a retry bit kept on a second miss)
  and miss 100 (a replay without its wait) need finer directed timing; miss
  23 is not understood. Bank 107 and miss 5, 6, 104 and 107 are argued
  equivalent at the ports, and miss 25 (round-robin restart after an idle
  cycle) rests on order that the specification leaves free.
- One mutant of the top's draw survives (bit 7 of `l2_req_data` in idle
  cycles, where the word is undefined).
- `make signoff` has not been run from a clean checkout in one piece; its
  parts ran as route-3.
