signoff-8: the whole sign-off of route-6's top
==============================================

``signoff run signoff/ccu.toml -j 5`` on the top of route-6 (flow of
``a4ede08``, RTL of ``881b7b3``, on the partitions' final views and layouts
of route-4) took 78 minutes, 4,430 s of them in the layout rule deck, and ended::

   SIGNOFF FAIL ccu (not signed off): 22 passed; failed: drc, levels; open:
   ir, lvs, slack, clocks, electrical, record; not applicable: frozen,
   antenna, rebuilt, faults

The layout rule deck found no marker in the 152 of 760 windows that it
reads, so drc failed only on its pending row, which is gone. Levels failed
because the partitions' own reports (signoff-4, signoff-6) were made before
the bank's RTL changed in ``881b7b3``, although their netlists did not
change; the partitions' whole runs are to be made again on that RTL.
The pending rows of macros, grid and routing were taken out before the run,
since route-5's second trial had passed them with the same flow for those
classes, and the three pass here. The gatesim row went with ``881b7b3``, and
gatesim passes 20 of 20 runs, the synthesized top's among them. The run was
not recorded in ``runs/signoff.csv``. Its figures: 22,996 cells at
synthesis, 5,029.3 um2 of the top's cells, 661,830 um of wire, 229.4 mW at
the workload. The bench passes (14 of 14 items), coverage passes, and the
mutants pass with one survivor, bit 7 of ``l2_req_data`` in idle cycles, as
in signoff-7.

Against signoff-7
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - signoff-7 (route-5)
     - signoff-8 (route-6)
   * - setup at SS
     - -92.1 ps, 38 endpoints
     - -38.7 ps, 6 of 14,633 endpoints, TNS -125.1 ps
   * - hold
     - -2.2 ps at FF
     - met at every corner
   * - IR drop, VDD / VSS
     - 3.34% / VSS not in one piece
     - 2.24% at ``u_bank2`` / 2.45% at ``u_bank0``
   * - LVS
     - 1,076 untapped wells, 8 shorts
     - wells tapped, 1 short (the miss partition's tied request bits)
   * - port-register spread at SS
     - 57.8 ps
     - 76.8 ps (``u_update.base_q[23]``, 46 of 1,567 over)
   * - clock-pin slew at TT
     - 88.5 ps, 90 pins
     - 84.4 ps, 71 of 6,560 pins
   * - pins over 320 ps of slew at SS
     - 119 (worst 412 ps)
     - 9 (worst 415 ps, ``u_fill_stage.line_q[8]/SI``)
   * - DRC
     - 86 markers at the die's top edge
     - no marker in 152 of 760 windows
   * - gatesim
     - synthesized top stopped at 2 ns
     - 20 of 20

Diagnosis of what stays open
----------------------------

Setup. The six endpoints are the enables of port 3's buffer0 and head clock
gates (-38.7 and -29.2 ps), two registers of ``u_replay.warp_q`` (-24.5 ps)
and the enables of two response-crossbar gates (-6.2 and -2.1 ps). Port 3's
gates stand at x = 237 um, while its registers stand as far east as 334 um,
so the gates' clock arrives early against the registers that launch into
their enables. The ECO stage had repaired these paths on the first route's
wires (+10.4 ps in its own reading); the second route laid the clock wires
again and moved the gates' arrivals. A repair that keeps the clock wires, or
a second round on the final wires, is the next step.

IR drop. The dense M8 and M9 straps took the drop from 3.55%/3.89% (route-5
trial 2) to 2.24%/2.45%. The worst nodes are the partitions' supply nodes,
and the channels' cells read 1.72% (VDD) and 1.97% (VSS). M7 still carries
0.544 um straps every 5.4 um, and the top's signals use 0.5% of M7's
tracks, so M7's straps can be made denser as the next step.

Clocks. The ordering loop's registers arrive 35 ps ahead of the branch's
target by design, but leaf balancing, with the 20 um leaves, raised the
other registers' mean from 434 ps, when the south branches were set, to
480 ps (route-5 trial 2: 456 to 460 ps), so the loop's registers now lead
by 77 ps. The south branches need setting again after the leaves. The slowest clock pins are
port 3's gated registers, whose leaf buffer stands 40 um from them
(route-6).

Slew. Nine pins, led by a scan input at 415 ps, were not traced in this
run.

LVS. The one short is the miss partition's: its netlist drives
``l2_req_data[63:39]`` and ``miss_spare_out`` from one tie net, so four of
the top's request-bit nets meet inside it.

Own checks on this layout
-------------------------

scan-3: ``make scan-shift xcheck-ccu`` on the final netlists of route-6's
top and route-4's partitions passes: 24 chains shift (2,256 cycles), and 18
of 18 control outputs are known from 30 to 530 cycles after reset.

targets-2: ``make check-targets`` passes every target of the bank and the
miss partition, and 11 of 12 of the top: SLVT 9.1%, spares 2.90% with every
type within 17.12 um, insertion 523.0 ps (at most 595); the skew over all
flops reads 136.3 ps against 100, from ``u_update.base_q[23]`` at 386.7 ps.

flat-4: ``make -k flat-timing`` on the final netlists and parasitics of all
levels reads -44.4 ps of setup at SS in func mode (TNS -264.6 ps), and meets
hold at SS (+4.3 ps) and FF (+1.1 ps) and both corners of shift mode.
