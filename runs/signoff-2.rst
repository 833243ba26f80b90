signoff-2: the bank partition passes sign-off
=============================================

``signoff run signoff/ccu_bank.toml -j 4`` on the final bank of route-3
(flow of ``2328bab``, ECO stage with a 4 ps hold margin and the
constraints' uncertainty at the SRAMs) passed every check that judges the
design: slack (setup +5.3 ps, hold +4.4 ps), gate-level simulation, drc,
lvs, routing, IR drop, electrical, clocks, equivalence, mutants (28 of 30,
19 of 20 in control logic) and coverage. Only the list failed, because it
still named two misses of route-2::

   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row ccu_bank:slack: remove the row
   FAIL  gatesim      20 of 21 items passed
         fail pending/*: nothing fails under the pending row ccu_bank:gatesim: remove the row
   OPEN  record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ccu_bank: run once with --record, and commit it

The three rows left the pending list, and a second whole run with
``--record`` (output in ``build/signoff/ccu_bank``) wrote the bank's row of
``runs/signoff.csv`` and ended::

   SIGNOFF PASS ccu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run: 10,619 cells at synthesis, die 7,203.5 um2, 1,838.8 um2
of cells, 107,170 um of wire, 45.5 mW at the workload, 3.977 hits per cycle.

Mutants that survived the run's draw: 0 (``grant_used`` stuck at 1 in the
tag SRAM's enable, which reads the SRAM in cycles whose result may go
unused; not shown equal at the ports, and a test for it is open), 28 (a retry bit kept on a second
miss, as on mutants-5) and 107 (``output_reset`` stuck at 0, as on
mutants-5).
