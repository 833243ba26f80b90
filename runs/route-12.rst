route-12: long nets split half way in the top's ECO stage, and the skew steps of the swap stage
===============================================================================================

Route-12 runs the ECO stage of ``7ec8665`` and the swap stage of
``db92e69`` (the same files at ``7ec8665``), then the final stage, on
route-9's first detailed route of the top, in a build folder of its own
with route-8's partitions; the ECO stage at ten threads, the others at
four. Signoff-15 judges it; the own checks of the same folder are
scan-6, targets-5 and flat-7.

Why
---

Route-11 left two pins over the 320 ps slew limit, the far loads of 106
and 119 um nets that run from the south strip to the north strip. The ECO
stage's slew repair had given each a strong driver at the near end (a
BUFx4f and a BUFx16f), and the pins read over the limit at FF as at SS: the
slew was lost in the wire's own resistance and capacitance, which a
stronger driver does not mend.

Route-11's own target check read the skew over all flops at 117.2 ps
(``u_bank0``'s flops at 431.4 ps through its view, a spare flop at
548.6 ps); the partitions' clock pins stand 20 to 25 ps apart (``u_bank1``
and ``u_bank2`` late, ``u_bank0``, ``u_bank3`` and ``u_miss`` early), each
behind a chain of buffers of its own.

The changes
-----------

- ECO stage (``7ec8665``): before the slew repair, each net with a load
  over the limit less the 20% margin at the slow corner, on the extracted
  wires, whose wire adds more than 80 ps to its driver's slew and whose
  load lies more than 40 um from the driver, gets a BUFx4f half way
  between the driver and its loads' centre (moved out of a partition's
  outline into the channel beside it), driving all the loads. 56 nets
  were split.
- Swap stage (``db92e69``): a partition whose earliest flops stand more
  than 96 ps before the latest flop of the block gets the buffers that
  clock it alone at the slowest voltage, one at a time from its pin, each
  kept where setup and hold stay met; then the leaf buffers of the top's
  flops that stand more than 96 ps after the earliest flop of the block
  take the fastest voltage, with the buffers that drive them alone, under
  the same rule. On a trial on route-11's ECO database the two steps took
  the skew from 117.2 to 106.4 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - route-12
   * - ECO stage: nets split half way
     - none
     - 56
   * - ECO stage: cells added / resized
     - 183 / 82
     - 176 / 85 (the 56 splits counted)
   * - swap stage: setup at SS on the new route, before / after
     - -58.1 / +5.5 ps
     - -75.6 / +7.6 ps
   * - swap stage: cells swapped
     - 18
     - 72
   * - hold at SS / FF (final)
     - +4.7 / +1.9 ps
     - +9.9 / +2.0 ps
   * - signal pins over 320 ps of slew at SS (swap stage's report; the
       tie nets of the partitions' ``bank_id`` pins left out, which never
       switch and which sign-off does not count)
     - 2
     - 0
   * - partitions' earliest flops (SS, no derates, the swap stage's
       reading, before / after its partition step)
     - no such step
     - ``u_bank0`` 430.8 / 453.7 ps (3 buffers slowed), ``u_bank3``
       438.2 / 438.2 ps (kept), ``u_miss`` 437.5 / 454.3 ps (2 buffers)
   * - latest top flop, before / after the late-leaf step
     - no such step (548.6 ps in route-11's target check)
     - 547.9 / 544.0 ps (28 buffers of 23 leaves sped up)
   * - port registers' worst offset from the mean, stage's reading
     - 46.9 ps
     - 49.7 ps (57.1 before the port step)

``u_bank3`` keeps its clock: each buffer slowed on its chain left setup or
hold worse than the rule allows and was swapped back. Its responses feed
port 3's response crossbar, where the worst setup path ends; which of the
two limits held each swap back is not written in the stage's report.
The latest flops are spare flops at the south trunk's far end, whose leaf
buffers were already at the fastest voltage; the trunk above them is
shared with the update registers that stand earliest among the top's
flops.

Own checks (scan-6, targets-5, flat-7)
--------------------------------------

- Scan shift through the 24 chains of the final netlists (16,921 flops)
  passes (``SCAN SHIFT PASS: 24 chains, 2256 cycles``), and so does the
  four-state reset check (``XCHECK PASS: 18 control outputs known from 30
  to 530 clk cycles after reset release``).
- Targets on route-12's top: 11 of 12. SLVT 8.7%, spares 2.70%, insertion
  544.0 ps; skew 105.8 ps against 100 (earliest ``u_bank3``'s flops at
  438.2 ps through its view, latest ``spare_5_sdfh`` at 544.0 ps).
- Flat timing across the hierarchy (each level's final netlist and
  parasitics): setup met in both modes at the slow corner (flat-6 on
  route-10: -6.4 ps); hold -0.9 ps at SS (``u_bank2`` fill-done into the
  fill stage) and -15.0 ps at FF, the worst on the ports' data registers
  from the schedulers' inputs, as in flat-6 (-15.5 ps); shift mode -0.9 ps
  at SS and -17.2 ps at FF (flat-6: -10.8 and -17.9 ps).
