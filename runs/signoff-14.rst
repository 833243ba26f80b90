signoff-14: the whole sign-off of route-11's top
================================================

``signoff run signoff/ccu.toml -j 6 --out build/signoff/ccu`` on the top of
route-11 (route-9's first route with the ECO, swap and final stages of
``5f75a8e``, constraints of ``f0192c3``, on route-8's partition views and
layouts), with the partitions' own sign-off folders of route-8 linked
beside it so that ``levels`` could read them, took 44 minutes and ended::

   SIGNOFF OPEN ccu (not signed off): 27 passed; open: electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, faults

What is open
------------

* ``electrical``: 2 pins over the 320 ps slew limit at every corner, in
  both modes::

     fail slew/func/SS: 2 pins over; worst _27629_/A 0.3636 ns (at most
     0.32), _23636_/B 0.3476 ns (at most 0.32)
     fail slew/func/FF: 2 pins over; worst _23636_/B 0.3421 ns (at most
     0.32), _27629_/A 0.3376 ns (at most 0.32)

  Both are the far loads of 106 to 119 um nets that the ECO stage's slew
  repair gave a new, strong driver at the wire's near end (``wire18161``,
  a BUFx4f; ``wire18143``, a BUFx16f). That the slew stands at FF as at SS
  shows it is lost in the wire (route-11). The pending row carries these
  figures.
* ``record`` stays open until a whole run passes.

Everything else passes: setup +5.5 ps at SS, hold +4.7 ps at SS and
+2.0 ps at FF in both modes, the port registers within 47.3 ps of the mean
clock arrival (``clocks``), layout rules, LVS, parasitics, static IR drop
(worst 9.9 mV on VDD and 10.0 mV on VSS, 1.43%, at the bump points), gate-
level simulation, equivalence, mutants (29 of 30, the survivor of
signoff-7), coverage, power (230.8 mW with the macros, 22.6 mW of the
top's own cells and clock) and ``levels`` on route-8's partition runs.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - signoff-13 (route-10)
     - signoff-14 (route-11)
   * - verdict
     - SIGNOFF FAIL (slack and clocks on stale pending rows, levels
       unjudged, electrical open)
     - SIGNOFF OPEN (electrical, record)
   * - setup at SS
     - +9.7 ps
     - +5.5 ps
   * - hold at SS / FF
     - +6.0 / +2.75 ps
     - +4.7 / +2.0 ps
   * - port-register spread at SS
     - within 50 ps
     - 47.3 ps
   * - pins over 320 ps of slew
     - 9 at SS (382.9 ps), 1 at TT (338.1 ps)
     - 2 at SS (363.6 ps), TT (346.5 ps) and FF (342.1 ps)
   * - top's cell area
     - 5,338.6 um2
     - 5,344.4 um2
   * - wire
     - 692,530 um
     - 692,602 um
