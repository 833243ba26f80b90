route-6: the top with a dense upper mesh, the partitions' taps and an ECO stage
================================================================================

The top ran from its floorplan with the flow of ``a4ede08`` on route-4's
partitions, at the pinned thread counts: floorplan and placement (4 threads),
clock tree and global route (4), the first detailed route and the ECO stage
(10), and the final stage (4). The synthesized netlists of the three levels
were made again for the bank's new invariants (``881b7b3``) and came out the
same byte for byte, so no partition stage ran.

Changes from route-5 trial 2
----------------------------

The upper mesh. The top routes no signal above M7, so M8 and M9 now carry
straps of 1.4 um every 5 um for each rail, where route-5 had 1.6 um every
10.8 um (M8) and 25 um (M9). The kit's M7 to M9 have 0.4 ohm a square, and
each bump point feeds about 10 mA at the top's 230 mW, which spread through
about 2.6 ohm a square of mesh; the new straps give about 1.3. The kit draws
M8 and M9 at most 2 um wide, with 1 um between wide edges. The vias from M8
to M9 are held to four by four cuts, so that the crossings, 16 times as many
as before, do not swell the GDS. The bump points moved onto the new straps,
still 50 um apart for each rail.

The taps. Sign-off's well check counts as taps only the masters that the top
places itself, and the partitions are tapped with ``TAPCELL_ASAP7_75t_R``
while the top used its own flavour, so all 1,076 wells inside the partitions
read as untapped on trial 2 (224 in each bank, 180 in the miss partition).
The top now places the partitions' master.

The clock leaves. The builder's cluster diameter is 20 um (was 40), the
south tree splits until its leaves span at most 20 um, and the registers
that leaf balancing moves behind delay stages get one last buffer for each
group within 20 um. On trial 2 one such buffer drove 17 registers over
115 um (92 ps of slew at TT).

Global route. The repair keeps 25 ps of setup margin (was 10) and leaves the
scan enable free, which hid the enable's own nets (411 ps of slew on
trial 2).

Detailed route and ECO. The detailed route stops after its first pass, and
the new ECO stage extracts that route, repairs slew, setup and hold on the
extracted wires, and routes every net again on the kept guides. A trial of
an ECO that kept the untouched nets' wires routed every net anyway, at the
same 29 GB, so the stage removes them all.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - route-5 trial 2 (``0f24afb``)
     - route-6 (``a4ede08``)
   * - clock tree, setup / hold at SS
     - +0.5 ps / +5.8 ps
     - -8.5 ps / +5.6 ps
   * - global route, setup / hold, overflow
     - -15.1 ps / +2.3 ps, 0
     - +1.5 ps / -2.2 ps, 0
   * - first detailed route
     - 0 markers after 9 passes, 93 min
     - 5,025 markers after its pass, 47 min
   * - extracted, before the ECO's repair (SS)
     -
     - -23.2 ps setup, -18.9 ps hold (FF -6.4 ps)
   * - ECO edits
     -
     - 196 cells added, 31 resized; 0 markers after 10 passes, 110 min, 31.3 GB
   * - final, flow's report (SS / FF)
     - -57.1 ps setup, -19.9 ps hold / -6.1 ps hold
     - -38.7 ps setup (6 endpoints, TNS -125.1 ps), +4.3 ps hold / +1.1 ps hold

The ECO repaired every setup and hold miss on the first route's wires
(+10.4 ps setup and +5.0 ps hold in its own reading), but setup fell again
once every net was routed afresh: the worst paths end at the enables of
port 3's clock gates (-38.7 ps into ``gen_port[3].u_port.u_buffer0_gate``,
-29.2 ps into ``u_head_gate``) and at ``u_replay.warp_q`` (-24.5 ps). The
same gate enable read +1.5 ps at global route and -23.2 ps on the first
route's wires, so its slack follows the clock wires, which the second route
lays again too.

Port 3's gated clocks
---------------------

Port 3's gated registers keep the slowest clock pins. The worst of them,
``gen_port[3].u_port.buffer1[43]``, read 110 ps of slew at TT with global
route parasitics on route-6, no better than on trial 2, although its leaf
net now spans only 10 um: its 17 registers stand at x = 324 to 334 um near
the die's north edge, while the builder's buffer that drives them stands at
(290.5, 171.5) um, 40 um away, so the leaf's wire is 83 um long with 72
vias (first route of route-6). The clock gate itself stands at x = 237 um.
A trial that split every leaf wider than 20 um (235 buffers) left that pin
at 113 ps, since the leaf is narrow and only its driver is far; it was not
routed. The fix is to count a leaf's driver in its span, or to move such a
driver to its registers.

What was not run
----------------

The first detailed route's markers were not cleared by design. Sign-off's
whole run on this layout is signoff-8.
