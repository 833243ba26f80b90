release-1: ``make signoff`` from a clean checkout, stopped once and resumed
===========================================================================

Release-1 is ``make signoff THREADS=4`` on a clean clone of ``91733a2`` in
an empty build folder, started at 05:59 on 2026-12-24; the top's ECO
stage was killed for lack of memory at 09:40 (below). From that commit
on, the target starts each level's ``signoff run`` as soon as that level's
layout is done, the partitions' two runs one after the other and beside
the top's build, and the own checks (``scan-shift``, ``scan-input-case``,
``xcheck-ccu``, ``flat-timing``, ``check-targets``) once the top is done.
The run has no ``../shared/lock`` beside it, so its ``lock`` item is not
applicable, as in CI.

Partitions
----------

Synthesis to the final views took 83 minutes for both partitions side by
side (the bank's route at four threads, the miss partition's first
detailed route at ten and its ECO stage at twelve). Both sign off::

   SIGNOFF PASS ccu_bank: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS ccu_miss: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults

Every figure equals ``runs/signoff.csv`` (route-4's bank and route-7's miss
partition): bank +1.7 ps setup, +4.1 ps hold, 1,838.1 um2 of cells; miss
partition +33.5 ps setup, +2.6 ps hold, 2,742.0 um2.

Top
---

The top's floorplan, placement, clock tree, global route and first
detailed route reports equal route-9's to the tenth of a picosecond
(global route -20.0 ps setup, -2.0 ps hold, no overflow; first route
-20.0 ps before extraction), as the commit's top flow is route-9's.

The top's ECO stage did not finish. At 09:40, in its detailed route's
sixth iteration at 30.2 GB, the kernel's out-of-memory killer stopped
it::

   Out of memory: Killed process 23621 (openroad.bin) total-vm:32120456kB,
   anon-rss:30867016kB

Trials of the swap stage and route-10's sign-off run were running beside
it on the same 47 GB machine; route-9's ECO stage had peaked at 32.6 GB
alone. ``make`` then reported ``signoff ccu: exit none`` and stopped with
exit 2, having judged both partitions. So ``make signoff`` has run in one
piece as far as the top's ECO stage, not to the end: the top was not
judged in this run, and its own checks did not run. The rest was started
again at 10:52 with ``make -k -j2 signoff-level-ccu own-checks`` in the
same folder, with nothing else on the machine; its result follows under
"Resumed".

Lesson for the flow's use: the top's detailed route and ECO stage need the
machine's memory to themselves; no second top run or trial of the routed
top goes beside them.

Resumed
-------

``make -k -j2 signoff-level-ccu own-checks THREADS=4`` in the same folder
(10:52 to 13:15) redid the top's ECO stage from the first detailed route,
which its stamp had kept, and went on to the final stage, the top's
``signoff run`` and the own checks. As the commit has no swap stage, the
top is route-9's layout again. Its ECO stage reported the same lines as
route-9's (routed -94.1 ps setup at the slow corner, repaired +22.3 ps by
the estimate, 180 cells added, 58 resized, no route violation), and the
final stage read -31.9 ps setup and +6.0/+2.8 ps hold at the slow and fast
corners, as route-9 did.

The top's ``signoff run``::

   SIGNOFF OPEN ccu (not signed off): 25 passed; open: slack, clocks,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt,
   faults

- slack: setup -31.9 ps at SS, ``u_replay.miss_valid_q[0]`` to
  ``u_replay.warp_q[2]``, 12 of 14,612 endpoints, TNS -168 ps.
- clocks: port registers 56.8 ps from their mean at SS (51 of 1,567 over
  the 50 ps window; earliest ``u_update.length_q[14]``).
- electrical: 26 pins over the 320 ps slew limit at SS (worst
  ``_23779_/B`` at 409.5 ps), one at TT (348.7 ps) and one at FF
  (321.4 ps).
- record: no row of ``runs/signoff.csv`` for the top yet.
- levels, goals, lvs, drc, ir, power, gatesim, equiv, mutants, coverage and
  the rest pass; the lines of the pending rows of ``91733a2`` that these
  items name are route-8's.

These are the figures that route-10's swap stage, added after ``91733a2``,
started from (setup -31.9 to +9.7 ps, port window 56.7 to 49.3 ps, slew
misses 26 to 9; see route-10 and signoff-13).

The own checks, on this run's final netlists and parasitics:

- scan shift: 2,083 flops on the bank's four chains, 2,029 on the miss
  partition's, and 16,921 on the 24 chains of the whole design, each
  chain's pattern back after its length (``SCAN SHIFT PASS: 24 chains,
  2256 cycles``); the four-state check after reset passes (``XCHECK PASS:
  18 control outputs known from 30 to 530 clk cycles after reset
  release``).
- targets: bank 12 of 12 (insertion 271.1 ps, skew 38.4 ps, SLVT 9.3%,
  spares 2.45%), miss partition 12 of 12 (287.8 ps, 58.6 ps, 12.3%,
  2.62%), top 11 of 12 (insertion 548.5 ps, skew 115.4 ps against 100,
  SLVT 8.5%, spares 2.70%).
- flat timing: func setup -36.5 ps at the slow corner, hold -10.8 ps
  (slow) and -15.5 ps (fast); shift setup +410.3 ps, hold -10.8 ps (slow)
  and -17.9 ps (fast).

So ``make signoff`` of ``91733a2`` has taken every level from a clean
checkout to GDS, judged each with ``signoff run`` and run the own checks,
in two parts: the first stopped by the out-of-memory killer because of
other work on the machine, the second resumed from the stage that was
killed. Partitions SIGNOFF PASS; top SIGNOFF OPEN on slack, clocks,
electrical and record, with route-9's figures.
