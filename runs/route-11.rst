route-11: the top's ECO stage with its new long nets estimated from route-10's wires
====================================================================================

Route-11 runs the ECO, swap and final stages of ``5f75a8e`` on route-9's
first detailed route of the top (the same ``route.odb``, copied into a
build folder of its own), the ECO stage at ten threads and the others at
four, with route-8's partitions. Signoff-14 judges it.

Why
---

Signoff-13 left nine pins over the 320 ps slew limit at SS on route-10, all
loads of three buffers that the ECO stage's slew repair had added
(``wire18144``, ``wire18190``, ``wire18211``, each a BUFx2 at the driver's
end of 92 to 110 um of new wire). Two causes, read in the ECO stage's log
and in route-10's parasitics:

- The slew repair reads the nets that it adds by the library's wire load
  (``EST-0027: no estimated parasitics. Using wire load models``): the
  routed top has no placement estimate, and one would replace the
  extracted wires. So it saw a bare pin behind each new buffer and took the
  smallest.
- Those nets routed at 1.7 to 2.0 times the wire capacitance that the
  stage's own estimate (``1.1 x HPWL + 0.5 um`` at the platform's
  0.173 fF/um) gave them: 40.5 fF on ``net18144`` against 21.0, 35.0
  against 17.7, 30.2 against 18.0.

The change
----------

- The two smallest buffers (BUFx2, BUFx3, each voltage) are kept from the
  slew repair, and it runs twice: the second round reads the first
  round's nets through their estimates.
- Estimates of new nets over 20 um are scaled by 2 at the slow corner,
  the largest routed-to-estimated ratio measured; the fast corner keeps
  the unscaled estimate, the pessimistic reading for hold.
- The estimated slew violators are written to
  ``reports/eco_estimated.txt`` after the second slew repair and after the
  hold repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
   * - ECO stage: routed before repair, setup at SS
     - -94.1 ps
     - -94.1 ps (same route)
   * - ECO stage: after repair, setup at SS on the estimates
     - +22.3 ps
     - -141.7 ps (the scaled estimates)
   * - ECO stage: cells added / resized
     - 180 / 58
     - 183 / 82
   * - swap stage: setup at SS on the new route, before / after
     - -31.9 / +9.7 ps
     - -58.1 / +5.5 ps
   * - swap stage: cells swapped
     - 37
     - 18
   * - hold at SS / FF (final)
     - +6.0 / +2.8 ps
     - +4.7 / +1.9 ps
   * - port registers' worst offset from the mean clock arrival, before /
       after the swap stage
     - 56.7 / 49.3 ps
     - 54.4 / 46.9 ps
   * - pins over 320 ps of slew at SS (swap stage's report, tie nets of
       the partitions' ``bank_id`` pins counted)
     - 32 -> 15
     - 7 -> 6
   * - signal pins over 320 ps of slew at SS (sign-off)
     - 9, worst 382.9 ps
     - 2, worst 363.6 ps

The estimate now errs the other way for setup: -141.7 ps on the estimates
against -58.1 ps once routed, so the setup repair sized more cells than
the route needed (82 resized against 58); the vt-swap stage then closed
setup as before.

What is left
------------

The two pins over the limit are loads of new buffers again, this time
strong ones: ``wire18161`` (BUFx4f) drives 37.2 fF over 119 um to
``_27629_/A`` (363.6 ps at SS), and ``wire18143`` (BUFx16f) drives 44.6 fF
over 106 um to ``_23636_/B`` (347.6 ps). Both sit at the driver's end of
the wire, which runs from the south strip to the north strip, and both
pins read over the limit at FF too (337.6 and 342.1 ps), so the slew is
lost in the wire's own resistance and capacitance, not in the driver:
a larger buffer at the same place mends little. The next change splits
such nets half way (route-12).
