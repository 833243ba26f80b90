signoff-15: the whole sign-off of route-12's top
================================================

``signoff run signoff/ccu.toml -j 8 --out build/signoff/ccu`` on the top of
route-12 (ECO stage of ``7ec8665``, swap stage of ``db92e69``, constraints
of ``f0192c3``, on route-8's partition views and layouts, with route-8's
partition sign-off folders linked beside it) took 33 minutes and ended::

   SIGNOFF FAIL ccu (not signed off): 24 passed; failed: gatesim, size,
   equiv, electrical; open: record; not applicable: lock, frozen, antenna,
   rebuilt, faults

What failed, and why
--------------------

* ``electrical`` failed only on its pending row: "nothing fails under the
  pending row ccu:electrical: remove the row". No pin is over the slew or
  capacitance limit at any corner or mode; the worst slew is 320.0 ps at
  SS (``_20603_/B1``, at the limit), 288.6 ps at TT and 291.8 ps at FF. The
  row is gone from ``signoff/pending``.
* ``size``, ``equiv`` and the synthesized-netlist part of ``gatesim``
  could not run: "files.synth: there is no file build/ccu/synth.v". The
  run's build folder held only the copy of route-9's first route and what
  route-12 made from it, not the top's synthesized netlist. A check that
  can't run fails; the run is not a sign-off of those three. The ten
  gate-level runs of the final netlist pass.
* ``record``: no row of ``runs/signoff.csv`` for the top.

Everything else passes, among it: setup +7.6 ps at SS
(``u_bank3/rsp_port[0]`` into port 3's response crossbar), hold +9.9 ps at
SS and +2.0 ps at FF, the port registers within 49.7 ps of the mean clock
arrival at SS (49.99 ps at TT, against 50), LVS, parasitics (0 of 38,256
loaded nets without), routing (0 violations), layout rules (152 of 760
windows), static IR drop 1.41% on VDD and 1.43% on VSS, power 230.8 mW,
mutants 29 of 30 (the survivor of signoff-7), coverage 100% and the
partitions' runs under ``levels``.

The next whole run, in the same folder with the netlist in place, with
``--record`` and without the top's pending rows, is signoff-16: SIGNOFF
PASS.
