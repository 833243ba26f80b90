signoff-16: the top signed off, on route-12
===========================================

``signoff run signoff/ccu.toml -j 12 --record --out build/signoff/ccu_rec``
on the same layout as signoff-15 (route-12: ECO stage of ``7ec8665``,
swap stage of ``db92e69``, constraints of ``f0192c3``, route-8's partition
views and layouts, their sign-off folders linked beside it), with the
top's synthesized netlist of route-9 now in the build folder (the top's
synthesis is the same in every run since route-9) and ``signoff/pending``
empty, took 26 minutes and ended::

   SIGNOFF PASS ccu: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

``record`` is not applicable in a recording run: "16 figures were written
to runs/signoff.csv, not compared". Those rows are committed with this
record, so later whole runs of the top are compared with them. ``lock``
is not applicable because the run's checkout has no locked limits beside
it, as in CI.

The three checks that could not run in signoff-15 pass here: ``size``,
``equiv`` (the final netlist proved equal to the RTL with scan enable
low) and ``gatesim`` (the synthesized and the final netlists). Every other
item passes as in signoff-15.

Figures (the run's own line): setup +7.6 ps (``setup_slack_ns=0.007557``),
hold +1.9 ps (``hold_slack_ns=0.001897``), 31,934 timed endpoints, 11
exceptions over 700 endpoints, 5,341.9 um2 of the top's cells, 692,226 um
of wire, 230.8 mW with the macros, 22,996 cells at synthesis, die
73,863.5 um2.

With the partitions' SIGNOFF PASS (signoff-4, signoff-11, and again in
release-1), every level of the design is signed off on route-8's
partitions and route-12's top. The own targets that ``signoff`` does not
measure are not all met: the top's skew over all flops is 105.8 ps
against 100 (targets-5), and flat timing across the hierarchy misses hold
(flat-7); see the README's open items.
