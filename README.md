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

![Routed top level](doc/images/ccu_final.png)

The routed top (run route-5, `make pictures`): the five
partitions as their abstracts, the north strip's port registers and
crossbars above them, the south strip below, and the straps over all.

![Routed bank partition](doc/images/ccu_bank_final.png)

The routed bank partition (run route-4, `make pictures`): the four data SRAMs
in two columns at the sides, the four tag SRAMs between them at the top, and
the logic in the middle column down to the south edge, where the miss queue,
fill bus and clock pins stand.

![Routed miss partition](doc/images/ccu_miss_final.png)

The routed miss partition (run route-4, `make pictures`): the waiting-warp
register file and the two fill-buffer register files in a column on the
west edge, the MSHRs and the L2 link's logic beside them.

## Status

The design is not signed off as a whole. Both partitions are: `signoff`
says SIGNOFF PASS on the final layouts of route-4 of the bank partition
`ccu_bank` (run signoff-4) and of the miss partition `ccu_miss` (run
signoff-6). The top is now routed to GDS as well (route-5): its detailed
route ended with no violation after nine iterations in 1 h 36 min, where
route-4's had stalled at 72 markers on the via stacks under the top's
straps. Its first whole `signoff` run (signoff-7) says SIGNOFF FAIL: ten
checks that were pending for want of a layout pass (equivalence, RTL
equivalence, placement, antenna, power, corners, parasitics, SDC,
constrained endpoints, levels), structure and crossings pass on the same
layout with the configuration and constraints changed after it, and the
rest fail by class, each in `signoff/pending` with its figure and in the
record of signoff-7.

Route-5 changed the flow for the classes that signoff-7 found, and only a
trial has run them to a layout so far: the top is laid out on the
routed partitions' abstracts (it kept the placed ones, whose obstructions
stop 2.16 um short of the partitions' edges), its rows stop one row inside
the die (the bottom row was cut off VSS, and the top row's supply stacks met
the north pins), its scan inputs are buffered and its pclk chain is timed on
pclk, each timing exception has its own reason, and the ordering loop's
registers lead by 35 ps (50 ps read 57.8 ps from the port registers' mean,
over the 50 ps limit). Before sign-off, a trial of the flow of `2100fb5`
put the ordering loop's registers that stand in a channel on the loop's
branch and held the partitions' pins to 320 ps of slew, and read -33.6 ps
at global route, against -210.5 ps on route-5, and -50.4 ps once routed
(the flow's report), against -92.1 ps. A second trial of `0f24afb`, with all
of the above, read -15.1 ps at its global route (hold +2.3 ps, the ordering
loop +8.5 ps). Routed (clean, nine iterations), it passes sign-off's
macros, grid and routing checks, and LVS keeps one short (the miss
partition's tied request bits) and the wells; its setup is worse than at
global route (-57.1 ps, hold -19.9 ps on scan inputs), and the IR drop is
3.55% on VDD and 3.89% on VSS (route-5).

RTL freeze: the RTL of commit `868b8c2` (unchanged since) is frozen from the
commit that adds this paragraph. The results of route-3 and route-4 call for no
RTL change: the top's misses come from its clock tree and from the miss
partition's pin timing, and the partitions' misses from the ECO stage's
repair. From here an RTL change needs a
reason from a report, a review finding or a failing test, and the coverage
check runs in CI. Signoff-7 gives two such reasons, neither acted on yet,
because any RTL change runs every level's synthesis and layout again: the
bank's assertion that stops the synthesized top's bench runs, and the miss
partition's tied request bits, which join four of the top's `l2_req_data`
ports in LVS. The die of the designed floorplan, 391.932 x 188.46 um
(73,863 um2), is derived in the plan's die section.

Figures below come from commit `bc1acc0` unless the row says otherwise; runs
route-1 and signoff-1 ran the back-end scripts of commit `868b8c2` on its
placed databases, run route-2 and mutants-5 the RTL, bench and scripts of
the commit that adds the route-2 record, run route-3 the flow of commit
`2328bab`, runs signoff-2 and signoff-3 read route-3's layouts, run route-4
the flow of commits `3d4cd71` (bank, and the miss partition read by
signoff-5), `4e4315c` (the miss partition's last ECO stage) and `4f5f85e`
(top), and runs signoff-4 to signoff-6 read route-4's partition layouts. Run route-5 ran the flow of `8c2d796` on the top (its trial `2100fb5`), and signoff-7, scan-2, targets-1 and flat-3 read route-5's top with route-4's partitions. Each names the run that made it, as listed in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained hits per cycle (workload) | at least 3.95 | 3.977 | function-4 |
| Hit latency, no bank conflict | at most 11 cycles | 11 | function-4 |
| Testbench | every run passes | 10 of 10 | function-4 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | mutants-4 |
| Mutants caught in the partitions' own draws | 26 of 30, 14 of 20 | 29/30, 19/20 bank (signoff-4); 27/30, 17/20 miss (signoff-6) | signoff-4, signoff-6 |
| Line and branch coverage | 90% each (from RTL freeze) | 100%, 100% | mutants-4 |
| Placed setup WNS at SS, `ccu_bank` | no worse than -50 ps | +10.6 ps | place-6 |
| Placed setup WNS at SS, `ccu_miss` | no worse than -50 ps | +33.7 ps | place-6 |
| Placed setup WNS at SS, `ccu` on the partitions' views | no worse than -50 ps | +4.6 ps (-98.4 ps at global route) | place-6 |
| Placed setup WNS at SS, flat across the hierarchy | no worse than -50 ps | -42.0 ps | flat-2 |
| Ordering loop, update register to in-range bit | met at SS | -41.2 ps flat, +4.6 ps at the top alone, +71.9 ps in the partition | flat-2, place-6 |
| Top global-route overflow | 0 | 0 | place-6 |
| Top setup and hold at global route, after repair (SS, FF) | no negative slack | -210.5 ps setup (into `u_bank3/scan_in[0]`), +0.1 ps hold, no overflow; trial of `2100fb5` -33.6 ps, 0.0 ps; second trial of `0f24afb` -15.1 ps, +2.3 ps (missed) | route-5 |
| Routed setup and hold, `ccu` (extracted) | no negative slack | -92.1 ps setup, -2.2 ps hold (sign-off's own timing); trial of `2100fb5` -50.4 ps, -3.9 ps (missed) | signoff-7, route-5 |
| Routed setup and hold, flat across the hierarchy | no negative slack | -252.3 ps setup at SS, -7.8 ps hold at FF (missed) | flat-3 |
| Utilization, banks | 52% | 53.3% | place-6 |
| Utilization, miss partition | 54% | 54.5% | place-6 |
| Channels between partitions | at most 12 um | 11.99 um | place-6 |
| Spare cells, share of instances | at least 2% | 2.45% bank, 2.62% miss, 3.11% top (final) | targets-1 |
| Spare cells, farthest point from a type | at most 20 um | 19.84 um bank, 16.72 um miss, 17.13 um top (final) | targets-1 |
| Scan chains | 24, four a level | 24 stitched, every flop on a chain, shift passes on the final netlists | place-6, scan-2 |
| Control outputs after reset (four-state) | never unknown | 18 of 18 known on the final netlists | scan-2 |
| SLVT share of cells | at most 25% | 9.3% bank, 12.3% miss, 9.8% top (final) | targets-1 |
| Clock insertion delay in a partition, skew | at most 350 ps, 100 ps | 218 ps, 37 ps bank; 243 ps, 57 ps miss (flops, SS) | route-4 |
| Clock insertion delay at the top, skew | at most 595 ps, 100 ps | 472.8 ps, 101.5 ps on the routed top (SS, no derates; skew missed by 1.5 ps, the ordering loop's 50 ps lead) | targets-1 |
| Routed setup and hold, `ccu_bank` (extracted) | no negative slack | +1.7 ps setup, +4.1 ps hold (sign-off's own timing) | signoff-4 |
| Routed setup and hold, `ccu_miss` (extracted) | no negative slack | +17.1 ps setup, +1.9 ps hold (sign-off's own timing) | signoff-6 |
| Detailed-route violations | 0 | 0 bank, 0 miss (sign-off's routing check); top 0 in the router after nine iterations, 32 shorts of VSS to north pins in sign-off's check (missed) | signoff-4, signoff-6, route-5, signoff-7 |
| Static IR drop inside a partition | 0.5% a rail | 0.34% bank, 0.33% miss | signoff-4, signoff-6 |
| Static IR drop at the top, bumps 50 um apart | 2.0% a rail | VDD 3.34% at `u_bank2`; VSS not computed, the bottom row being cut off (missed) | signoff-7 |
| Sign-off at every level | SIGNOFF PASS | `ccu_bank` and `ccu_miss` SIGNOFF PASS; top SIGNOFF FAIL (missed) | signoff-4, signoff-6, signoff-7 |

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
| `make signoff` | every level to GDS, `signoff` on each and the project's own checks |
| `make sim TEST=workload` | one testbench run outside `signoff` |
| `make scan-shift xcheck-ccu NETLIST_STAGE=place` | scan shift through every chain and the four-state reset check, on the placed netlists |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make doc` | the documents as HTML in `build/doc` |

Every stage saves a database under `build/LEVEL/` and runs again only when the
content of its inputs changes. Thread counts are pinned (`THREADS=4`), because
placement results depend on them.

## Open items

- The top is not signed off (signoff-7). Open by class, each in
  `signoff/pending` with its figure: the abstracts the top was laid out on
  (macros, and with them LVS and routing shorts), the bottom row cut off VSS
  and the north rail against the pins (grid, routing, layout rules), IR drop
  (VDD 3.34% against 2.0%), n-wells without a tap in LVS, setup and hold,
  clock-pin slew at TT (88.5 ps against 60) and port-register spread (57.8
  ps against 50), slew on 119 of the top's pins, and the synthesized top's
  bench runs. The flow's changes for the first two classes hold on the
  second trial's layout (route-5), which still misses setup (-57.1 ps), hold
  (-19.9 ps), IR drop and clock-pin slew. The IR drop comes from the top's mesh
  (the strips' cells already drop 2.1% at about 3.1 W/mm2, the banks' own
  nodes 3.3%); the slow clock pins sit on leaves of the ports' gated clocks
  that span up to 44 um, about the tree's 40 um cluster diameter; the
  slowest data pins are on 106 um nets from the south strip up a channel,
  driven by small gates, and on a net of 100 loads, with no repair on the
  top's routed wires; the wells are not yet diagnosed.
- The synthesized top's bench runs stop on the bank's assertion
  `ccu_bank.sv:432` (a fill's line belongs to the bank) at 2 ns, while the
  routed netlist's runs pass; the likely cause, a guard that sees only the
  bank's resets while the top starts from random state, is not confirmed.
- The miss partition ties its constant request bits to one net, which joins
  `l2_req_data[39]` to `[42]` at the top in LVS; the fix touches the RTL or
  the partition's layout.
- Flat timing of the routed levels (flat-3): -252.3 ps setup from
  `scan_in[16]` (the unbuffered partition pin of route-5), the ordering loop
  -78.2 ps, hold -7.8 ps at FF; the top alone reads -92.1 ps.
- Surviving partition mutants: bank 28 and 107, miss 5, 6, 25, 100, 104 and
  107 (signoff-4, signoff-6). Each is argued equivalent at the ports or to
  change only an order or a replay time that the specification leaves free
  (see the records of signoff-4 and signoff-5); none has a test that
  catches it.
- One mutant of the top's draw survives (bit 7 of `l2_req_data` in idle
  cycles, where the word is undefined; signoff-7).
- The bank's ECO stamp was written anew over route-4's database, since the
  stage's new options are the miss partition's alone (route-5). A rebuild
  from a clean checkout matched route-4's databases byte for byte up to the
  partitions' global routes (the miss partition's placed database aside,
  whose clock-tree database matched) and was stopped there to free memory for the
  top; `make signoff` has not been run from a clean checkout in one piece.
