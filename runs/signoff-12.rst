signoff-12: the whole sign-off of route-8's top
===============================================

``signoff run signoff/ccu.toml -j 6`` on the top of route-8 (flow of
``7dfaee6``, constraints of ``f0192c3``, on the partitions' final views and
layouts of route-8) took 35 minutes, most of them in the mutants (26 min)
and the layout rule deck (34 min, running alongside), and ended::

   SIGNOFF FAIL ccu (not signed off): 25 passed; failed: lvs; open: slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

LVS failed only on its pending row: nothing fails under it any more, since
the miss partition's tie a port (route-7) no longer joins four of the
top's request bits. The row is gone. The run was not recorded in
``runs/signoff.csv``. Its figures: 22,996 cells at synthesis, 5,047.3 um2
of the top's cells, 658,451 um of wire, 229.4 mW at the workload, hold
+2.2 ps. The bench, coverage, gate-level simulation, equivalence, IR drop,
layout rules (152 of 760 windows), routing and macros pass; the mutants
pass with the one survivor of signoff-7 (bit 7 of ``l2_req_data`` in idle
cycles).

Against signoff-8
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - signoff-8 (route-6)
     - signoff-12 (route-8)
   * - setup at SS
     - -38.7 ps, 6 of 14,633 endpoints, TNS -125.1 ps
     - -27.9 ps, 6 of 14,613 endpoints, TNS -48.8 ps
   * - hold
     - met at every corner
     - met at every corner (+2.2 ps)
   * - LVS
     - 1 short (the miss partition's tied request bits)
     - clean
   * - port-register spread at SS
     - 76.8 ps, 46 of 1,567 over
     - 53.4 ps, 1 of 1,567 over (``u_update.slot_q[0]``)
   * - clock-pin slew at TT
     - 84.4 ps, 71 of 6,560 pins over 60
     - 35.3 ps, none over
   * - pins over 320 ps of slew at SS
     - 9 (worst 415 ps)
     - 1 (``_23734_/B``, 326.5 ps)

The six setup misses are the flow's own (see route-8): port 3's buffer0
and head gates, ports 0 and 2's head gates and two replay-table
registers, the worst from ``u_bank2/slot_want``. Sign-off's setup figure
equals the final stage's report to 0.1 ps.

Own checks on route-8
---------------------

``make -k scan-shift scan-input-case xcheck-ccu check-targets`` on the
final netlists and databases (scan-4, targets-3):

* Scan shift passes on all 24 chains of the top and the 4 of each
  partition; the partition scan-input trace checks 8 inputs, and
  scan-input-case fails as it should on the bank's scan_in[0] alone.
* The four-state reset check passes: 18 control outputs known.
* Targets: bank and miss partition 12 of 12 (insertion 271.1 ps and
  287.8 ps, skew 38.4 ps and 58.6 ps); top 11 of 12, skew over all flops
  106.3 ps against 100 (earliest 431.5 ps at a port register, latest
  537.8 ps at ``spare_4_sdfh``; 136.3 ps on route-6), insertion 537.8 ps
  against 595, SLVT 9.2%, spares 2.93%.

``make -k flat-timing`` on the same netlists and parasitics (flat-5):
setup at SS -44.0 ps (TNS -528.2 ps) on the ordering loop, from
``u_update.base_q[23]`` to ``u_miss/g_entry[1].u_entry.in_range``, and
-34.6 ps from ``u_bank2/output_reset`` into port 3's buffer0 gate enable;
hold +7.3 ps at SS and +1.8 ps at FF; shift mode met at both corners
(setup +420.4 ps, hold +2.2 ps). The top alone reads the loop as met,
through the miss partition's view.

A ``make pictures`` started after these runs found the top's placement
inputs changed by ``51c1d76`` and rebuilt the top's floorplan, placement
and clock tree in the build folder before it was stopped; route-8's routed
databases and final outputs were left as they were, and the pictures were
not taken.
