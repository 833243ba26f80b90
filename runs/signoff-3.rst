signoff-3: the miss partition fails only hold at its input ports
================================================================

``signoff run signoff/ccu_miss.toml -j 6`` (output in
``build/signoff/ccu_miss``) on the final miss partition of route-3 (flow of
``2328bab``; its ECO stage, at eight threads, added 494 cells and resized 47,
and its detailed route ended with 4 "Recheck" markers of the router on the
pin of ``l2_fill_data[76]``) ended::

   SIGNOFF FAIL ccu_miss (not signed off): 25 passed; failed: ir; open: slack, record

IR drop read 0.326% on VDD and 0.313% on VSS (limit 0.5%) on the denser grid,
so the ``ir`` row left the pending list (its failure was only that the row
was stale). Routing read 0 violations and 0 open nets of 21,368, drc, lvs,
gate-level simulation and equivalence passed, and mutants caught 26 of 30
and 17 of 20 in control logic.

Slack is the one miss: setup +31.6 ps, but hold::

   fail hold/func/FF: -0.020112 ns (at least 0), miss_line[113] to u_intake.slot_line[45]$_DFFE_PP_/D; 124 of 4384 endpoints miss
   fail hold/func/TT: -0.011082 ns (at least 0), miss_line[111] to u_intake.slot_line[43]$_DFFE_PP_/D; 78 of 4384 endpoints miss

The flow's final report read FF hold +4.3 ps on the same layout. It has no
typical corner, and it times the input ports with the partition's own
constraints, while sign-off sets them from the port budgets and the tree's
mean arrival. The ECO stage has to repair these inputs against sign-off's
budgets; the next run of the miss partition does that.
