Runs
====

Each run is named in the documents and the README by the name below. A run
that decided something has a record of its own in this folder. WNS and TNS are
setup slack at the slow corner with 5% OCV and 30 ps uncertainty, before any
clock tree, so hold is shown only where a clock tree exists. Area is the
standard-cell area of the level, macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 14 8 8 8 8 6 10

   * - Run
     - Date
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 2026-12-21
     - before ``b795711``
     - ``ccu_miss``
     - synthesis, 32 MSHRs
     - 
     - 
     - 
     - 
     - 
     - 24,924 cells
   * - place-1
     - 2026-12-21
     - before ``b795711``
     - ``ccu``
     - global route, stand-in views
     - -607
     - 
     - 
     - 7,705
     - 
     - 
   * - function-1
     - 2026-12-22
     - ``a9dceb0``
     - ``ccu``
     - bench, 13 of 13
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-1
     - 2026-12-22
     - ``a9dceb0``
     - ``ccu``
     - mutants, 22 of 30 (fail)
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-2
     - 2026-12-22
     - ``aed84e8``
     - ``ccu``
     - placement (fail)
     - +15.9
     - 
     - 
     - 
     - 
     - 
   * - place-3
     - 2026-12-22
     - ``9cec554``
     - ``ccu_bank``
     - placement
     - +2.9
     - 0
     - 
     - 
     - 
     - 1,657.7
   * - place-3
     - 2026-12-22
     - ``9cec554``
     - ``ccu_miss``
     - placement
     - +14.4
     - 0
     - 
     - 
     - 
     - 2,569.0
   * - place-3
     - 2026-12-22
     - ``9cec554``
     - ``ccu``
     - global route
     - -0.5 (placed), -83.5 (routed)
     - -0.8, -507.1
     - 
     - 0
     - 
     - 4,398.5
   * - mutants-2
     - 2026-12-22
     - ``a653eb1``
     - ``ccu``
     - mutants, 29 of 30
     - 
     - 
     - 
     - 
     - 
     - 

   * - function-2
     - 2026-12-22
     - ``b5cf79f``
     - ``ccu``
     - bench, 14 of 14
     - 
     - 
     - 
     - 
     - 
     - 
   * - coverage-1
     - 2026-12-22
     - ``b5cf79f``
     - ``ccu``
     - coverage, 100% lines and branches
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-4
     - 2026-12-22
     - ``b5cf79f``
     - ``ccu_bank``
     - placement
     - +2.9
     - 0
     - 
     - 
     - 
     - 1,657.7
   * - place-4
     - 2026-12-22
     - ``b5cf79f``
     - ``ccu_miss``
     - placement
     - +14.4
     - 0
     - 
     - 
     - 
     - 2,569.0
   * - place-4
     - 2026-12-22
     - ``b5cf79f``
     - ``ccu``
     - global route
     - +10.6 (placed), -16.8 (routed)
     - 0, -89.4
     - 
     - 0
     - 
     - 4,411.0

   * - place-5
     - 2026-12-22
     - ``9e7337e``
     - ``ccu``
     - global route (partitions as place-4)
     - +18.1 (placed), -17.1 (routed)
     - 0, -90.8
     - 
     - 0
     - 
     - 4,413.2
   * - scan-1
     - 2026-12-22
     - ``b5cf79f``
     - all
     - scan shift and reset X check on placed netlists, 24 of 24 chains, 18 of 18 outputs
     - 
     - 
     - 
     - 
     - 
     - 

   * - flat-1
     - 2026-12-22
     - ``9e7337e``
     - flat
     - placement, flat timing
     - -184.3
     - -9,938
     - 
     - 
     - 
     - 
   * - function-4
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu``
     - bench, 14 of 14
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutants-4
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu``
     - mutants 29 of 30 and 20 of 20, coverage 100%
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-6
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu_bank``
     - placement
     - +10.6
     - 0
     - 
     - 
     - 
     - 1,639.8
   * - place-6
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu_miss``
     - placement
     - +33.7
     - 0
     - 
     - 
     - 
     - 2,543.5
   * - place-6
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu``
     - global route
     - +4.6 (placed), -98.4 (routed)
     - 0, -406.0
     - 
     - 0
     - 
     - 4,416.3
   * - flat-2
     - 2026-12-22
     - ``bc1acc0``
     - flat
     - placement, flat timing
     - -42.0
     - -1,534
     - 
     - 
     - 
     - 

   * - route-1
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu_bank``
     - GDS
     - -11.7
     - -39.8
     - -11.8 (FF)
     - 0
     - 2
     - 1,823.6
   * - route-1
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu_miss``
     - GDS
     - +6.6
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 2,654.9
   * - route-1
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu``
     - clock tree
     - -68.8
     - -782.3
     - +5.8
     - 
     - 
     - 
   * - signoff-1
     - 2026-12-22
     - ``bc1acc0``
     - ``ccu_bank``, ``ccu_miss``
     - whole sign-off run, FAIL
     - -4.4, pass
     - 
     - -11.8, pass
     - 
     - 2, 0
     - 

   * - gatesim-2
     - 2026-12-22
     - ``868b8c2``
     - ``ccu_miss``
     - gate-level runs on the synthesized and routed netlists, 18 of 18
     - 
     - 
     - 
     - 
     - 
     - 

   * - eco-1
     - 2026-12-22
     - ``b55a59e``
     - ``ccu_bank``
     - ECO trial on the routed bank, router stopped (fail)
     - 
     - 
     - 
     - 
     - 482,837
     - 

   * - mutants-5
     - 2026-12-22
     - ``1a0282e``
     - ``ccu_bank``, ``ccu_miss``
     - partition mutant draws: bank 29/30 and 19/20, miss 27/30 and 17/20
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-2
     - 2026-12-22
     - ``1a0282e``
     - ``ccu_bank``
     - final after the ECO stage
     - -3.9
     - -8.6
     - -14.9
     - 0
     - 0
     - 3,017.9
   * - route-2
     - 2026-12-22
     - ``1a0282e``
     - ``ccu_miss``
     - final after the ECO stage
     - -24.8
     - -24.8
     - +2.8
     - 0
     - 0
     - 4,660.9

   * - route-3
     - 2026-12-22
     - ``2328bab``
     - ``ccu_bank``
     - final after the ECO stage
     - +15.2
     - 0
     - +1.8
     - 0
     - 0
     - 3,017.9
   * - route-3
     - 2026-12-22
     - ``2328bab``
     - ``ccu``
     - clock tree (trial on views from before the partitions' ECO)
     - -15.5
     - -76.5
     - +5.3
     - 
     - 
     - 5,011.6
   * - route-3
     - 2026-12-22
     - ``2328bab``
     - ``ccu``
     - global route of the trial (fail, GRT-0229 in repair)
     - -142.7
     - -6,541
     - 
     - 0
     - 
     - 
   * - signoff-2
     - 2026-12-22
     - ``2328bab``
     - ``ccu_bank``
     - sign-off, SIGNOFF PASS
     - +5.3
     - 0
     - +4.4
     - 
     - 0
     - 
   * - route-3
     - 2026-12-22
     - ``2328bab``
     - ``ccu_miss``
     - final after the ECO stage
     - +0.6
     - 0
     - +4.3
     - 0
     - 4
     - 4,660.9
   * - signoff-3
     - 2026-12-22
     - ``2328bab``
     - ``ccu_miss``
     - sign-off, FAIL (hold at input ports)
     - +31.6
     - 0
     - -20.1
     - 
     - 0
     - 
   * - route-4
     - 2026-12-22
     - ``3d4cd71``
     - ``ccu_bank``
     - final after the ECO stage
     - +2.9
     - 0
     - +4.1
     - 0
     - 0
     - 3,017.9
   * - signoff-4
     - 2026-12-22
     - ``3d4cd71``
     - ``ccu_bank``
     - sign-off, SIGNOFF PASS
     - +1.7
     - 0
     - +4.1
     - 
     - 0
     - 
   * - route-4
     - 2026-12-22
     - ``3d4cd71``
     - ``ccu_miss``
     - final after the ECO stage
     - -79.7
     - -325.4
     - +2.2
     - 0
     - 0
     - 4,660.9
   * - signoff-5
     - 2026-12-22
     - ``3d4cd71``
     - ``ccu_miss``
     - sign-off, open (setup)
     - -79.7
     - -325.4
     - +2.9
     - 
     - 0
     - 
   * - route-4
     - 2026-12-22
     - ``4f5f85e``
     - ``ccu``
     - clock tree, south strip on its own tree
     - -80.4
     - -120.3
     - +5.8
     - 
     - 
     - 4,816.7
   * - route-4
     - 2026-12-22
     - ``4f5f85e``
     - ``ccu``
     - global route after two repairs
     - -136.3
     - -472.4
     - +0.9
     - 0
     - 
     - 4,890.4
   * - route-4
     - 2026-12-23
     - ``4e4315c``
     - ``ccu_miss``
     - final after the ECO stage, gate enables kept out of the hold repair
     - +13.2
     - 0
     - +1.9
     - 0
     - 0
     - 4,660.9
   * - signoff-6
     - 2026-12-23
     - ``4e4315c``
     - ``ccu_miss``
     - sign-off, SIGNOFF PASS
     - +17.1
     - 0
     - +1.9
     - 
     - 0
     - 
   * - route-5
     - 2026-12-23
     - ``8c2d796``
     - ``ccu``
     - clock tree, on the final views of route-4
     - -24.0
     - -41.4
     - +5.8
     - 
     - 
     - 4,816.8
   * - route-5
     - 2026-12-23
     - ``8c2d796``
     - ``ccu``
     - global route after two repairs
     - -210.5
     - -670.3
     - +0.1
     - 0
     - 
     - 4,895.3
   * - route-5
     - 2026-12-23
     - ``8c2d796``
     - ``ccu``
     - detailed route (9 iterations) and final, the flow's report
     - -92.1
     - -846.8
     - -2.2
     - 
     - 0
     - 
   * - route-5 trial
     - 2026-12-23
     - ``2100fb5``
     - ``ccu``
     - clock tree
     - -20.6
     - -38.5
     - +6.0
     - 
     - 
     - 4,947.2
   * - route-5 trial
     - 2026-12-23
     - ``2100fb5``
     - ``ccu``
     - global route after two repairs
     - -33.6
     - -218.3
     - 0.0
     - 0
     - 
     - 5,058.6
   * - route-5 trial
     - 2026-12-23
     - ``2100fb5``
     - ``ccu``
     - detailed route (9 iterations), final; sign-off's timing
     - -50.4
     - -244.1
     - -3.9
     - 
     - 0
     - 
   * - route-5 trial 2
     - 2026-12-23
     - ``0f24afb``
     - ``ccu``
     - clock tree
     - +0.5
     - 0
     - +5.8
     - 
     - 
     - 4,993.7
   * - route-5 trial 2
     - 2026-12-23
     - ``0f24afb``
     - ``ccu``
     - global route after two repairs
     - -15.1
     - -71.9
     - +2.3
     - 0
     - 
     - 5,082.5
   * - signoff-7
     - 2026-12-23
     - ``8c2d796``
     - ``ccu``
     - sign-off, SIGNOFF FAIL
     - -92.1
     - 
     - -2.2
     - 
     - 86 markers
     - 4,717.9
   * - flat-3
     - 2026-12-23
     - ``8c2d796``
     - all levels, flat
     - flat timing of route-5's final netlists
     - -252.3
     - -2,035.5
     - -7.8
     - 
     - 
     - 
   * - route-6
     - 2026-12-23
     - ``a4ede08``
     - ``ccu``
     - clock tree, 20 um leaves
     - -8.5
     - -17.2
     - +5.6
     - 
     - 
     - 5,095.9
   * - route-6
     - 2026-12-23
     - ``a4ede08``
     - ``ccu``
     - global route after two repairs
     - +1.5
     - 0.0
     - -2.2
     - 0
     - 
     - 5,189.2
   * - route-6
     - 2026-12-23
     - ``a4ede08``
     - ``ccu``
     - first detailed route (one pass), extracted
     - -23.2
     - -217.5
     - -18.9
     - 
     - 5,025
     - 
   * - route-6
     - 2026-12-23
     - ``a4ede08``
     - ``ccu``
     - ECO (repair, full route, 10 iterations) and final, the flow's report
     - -38.7
     - -125.1
     - +1.1 (FF)
     - 
     - 0
     - 
   * - signoff-8
     - 2026-12-23
     - ``a4ede08``
     - ``ccu``
     - sign-off, SIGNOFF FAIL
     - -38.7
     - -125.1
     - +1.1
     - 
     - 0 markers
     - 5,029.3
   * - flat-4
     - 2026-12-23
     - ``a4ede08``
     - all levels, flat
     - flat timing of route-6's final netlists
     - -44.4
     - -264.6
     - +1.1
     - 
     - 
     - 
   * - signoff-9
     - 2026-12-23
     - ``6ad4c30``
     - ``ccu_bank``
     - sign-off on route-4, SIGNOFF PASS
     - +1.7
     - 
     - +4.1
     - 
     - 0
     - 1,838.1
   * - signoff-9
     - 2026-12-23
     - ``6ad4c30``
     - ``ccu_miss``
     - sign-off on route-4, SIGNOFF PASS
     - +17.1
     - 
     - +1.9
     - 
     - 0
     - 2,740.9
   * - signoff-10
     - 2026-12-23
     - the commit of its record
     - ``ccu``
     - IR check on route-6, each bump at its pad
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-7
     - 2026-12-23
     - ``65ece8b``
     - ``ccu_miss``
     - ECO stage with a tie a port, GDS
     - +36.8
     - 0.0
     - -0.4 (FF)
     - 0
     - 0
     - 
   * - signoff-11
     - 2026-12-23
     - ``65ece8b``
     - ``ccu_miss``
     - sign-off on route-7, SIGNOFF PASS
     - +33.5
     - 
     - +2.6
     - 
     - 0
     - 2,742.0
   * - route-8
     - 2026-12-24
     - ``deeaaa1``, ``7dfaee6``
     - every level
     - rebuilt from an empty build folder, GDS
     - -27.9
     - -48.8
     - +2.2 (FF)
     - 0
     - 0
     - 5,047.3
   * - signoff-12
     - 2026-12-24
     - ``f0192c3``
     - ``ccu``
     - sign-off on route-8, SIGNOFF FAIL (slack, clocks, electrical open)
     - -27.9
     - -48.8
     - +2.2
     - 
     - 0
     - 5,047.3
   * - route-9
     - 2026-12-24
     - ``51c1d76``
     - ``ccu``
     - GDS, no sign-off run
     - -31.9
     - -168.0
     - +2.8 (FF)
     - 0
     - 0
     - 
   * - route-10
     - 2026-12-24
     - ``f1dc859``
     - ``ccu``
     - swap stage and GDS on route-9's routed top
     - +9.7
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 
   * - signoff-13
     - 2026-12-24
     - ``f1dc859``
     - ``ccu``
     - sign-off on route-10, SIGNOFF FAIL (electrical open; slack and clocks met)
     - +9.7
     - 0
     - +2.75
     - 
     - 0
     - 5,338.6
   * - release-1
     - 2026-12-24
     - ``91733a2``
     - every level
     - ``make signoff`` from a clean checkout: both partitions SIGNOFF PASS; the top's ECO stage killed for lack of memory, resumed, top SIGNOFF OPEN (slack, clocks, electrical, record)
     - -31.9
     - -168.0
     - +2.8 (FF)
     - 0
     - 0
     - 5,338.6
   * - route-11
     - 2026-12-24
     - ``5f75a8e``
     - ``ccu``
     - ECO, swap and final stages on route-9's first route
     - +5.5
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 
   * - signoff-14
     - 2026-12-24
     - ``5f75a8e``
     - ``ccu``
     - sign-off on route-11, SIGNOFF OPEN (electrical: 2 pins over the slew limit; record)
     - +5.5
     - 0
     - +2.0
     - 
     - 0
     - 5,344.4
   * - route-12
     - 2026-12-24
     - ``7ec8665``
     - ``ccu``
     - ECO (long nets split), swap (skew steps) and final stages on route-9's first route
     - +7.6
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 
   * - signoff-15
     - 2026-12-24
     - ``7ec8665``
     - ``ccu``
     - sign-off on route-12: no slew miss; SIGNOFF FAIL on a stale pending row and a missing synthesized netlist in the folder
     - +7.6
     - 0
     - +2.0
     - 
     - 0
     - 5,341.9
   * - signoff-16
     - 2026-12-24
     - ``7ec8665``
     - ``ccu``
     - sign-off on route-12 with ``--record``: SIGNOFF PASS
     - +7.6
     - 0
     - +1.9
     - 
     - 0
     - 5,341.9

Records: function-1, mutants-1 (with mutants-2), place-2, place-3, place-4
(with place-5), flat-1 (with flat-2), route-1, signoff-1, eco-1, route-2, route-3, signoff-2, signoff-3, route-4, signoff-4, signoff-5, signoff-6, route-5, signoff-7 (scan-2, targets-1 and flat-3 are in route-5's), route-6, signoff-8 (scan-3, targets-2 and flat-4 are in signoff-8's), signoff-9, signoff-10, route-7, signoff-11, route-8, signoff-12 (scan-4, targets-3 and flat-5 are in signoff-12's), route-9, route-10, signoff-13 (scan-5, targets-4 and flat-6 are in signoff-13's), release-1, route-11, signoff-14, route-12, signoff-15 (scan-6, targets-5 and flat-7 are in route-12's), signoff-16. place-6 repeats place-5 on the RTL of
flat-2. The logs of synth-1 and place-1 were not kept, so their figures can't be read again.
synth-1 set ``MSHR_ENTRIES`` to 24 (19,433 cells against 24,924 at 32).
place-1 placed the top on stand-in abstracts of the partitions, before their
first placement, and its worst path was the fan-out of the ``clk`` reset
synchronizer to ``l2_rst_n``.
