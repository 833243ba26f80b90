route-3: the ECO stage on kept guides, and the top's leaves balanced
====================================================================

The build folder was empty at the start of this run, so every level was
built again from synthesis with the flow of ``055dfb1`` at four threads. The
partitions came out as on route-2 to the last figure (bank routed: SS setup
+2.4 ps, FF hold -8.8 ps, 3,017.9 um2 of cells; top placed at +22.7 ps). The
miss partition's detailed route took 2 h 20 min at four threads (14:45 to
17:05) and ended with 3 markers, which the ECO stage's own route replaces.

ECO stage
---------

The stage now opens the global route for incremental changes before the
edits, so that only the nets that the edits touch get new guides, and the
detailed route that follows works from the first route's guides for every
other net. Its repair holds the macros' inputs to a hold uncertainty of their
own. Four settings were tried on the bank:

.. list-table::
   :header-rows: 1

   * - Macro hold uncertainty, hold margin
     - Hold buffers
     - Global route
     - Result
   * - 20 ps, 8 ps
     - 615
     - incremental, 1,221 nets; still congested after 29 of 30 rounds
       (40 min, one thread)
     - stopped
   * - 20 ps, 8 ps (copy, every net routed again as on route-2)
     - 615
     - ``[ERROR GRT-0116] Global routing finished with congestion``, 332
       gcells over (259 on M5, 63 on M3) at the tag SRAMs' pin edge
     - stopped
   * - 14 ps, 8 ps, congestion passed on to the detailed router
     - 419 (90 resized)
     - incremental, 824 nets, 108 gcells over
     - 3 markers at tag SRAM way 3 (M2 spacing); SS setup -409.9 ps, FF
       hold +0.3 ps, SS hold +16.5 ps
   * - 8 ps (the constraints' own), 4 ps
     - 99 (108 cells added, 90 resized)
     - incremental, 890 nets
     - 0 markers; SS setup +15.2 ps, SS hold +12.4 ps, FF setup +171.5 ps,
       FF hold +1.8 ps (the flow's final report, extracted)

On the third setting the worst path ran from a fill beat register to data
SRAM 2's write data through nine hold buffers, each driving 17 to 23 fF of
wire, 100 to 160 ps apiece at SS::

   hold3896/Y (BUFx2_ASAP7_75t_R)  126.4  510.3
   hold3052/Y (BUFx2_ASAP7_75t_R)  162.4  672.7
   ...
   u_data.g_piece[2].u_sram.u_macro/wd_in[57] (fakeram_256x64)  1581.6
   slack (VIOLATED)  -409.9

The repair placed the buffers at their drivers, the legaliser, with every
old cell locked, found room for them only along the crowded pin edge, and
the stage does not time setup again after legalising. The wider margin at
the macros is therefore dropped: the guides are kept now, so the macros'
clock wires move little in the second route, and the fourth setting repairs
hold to 4 ps above the constraints. The miss partition's ECO was stopped in
its detailed route with the third setting (752 hold buffers) and run again
with the fourth, at eight threads, because its whole-block route took over
two hours at four.

Top clock tree
--------------

On the placed top, with views of the partitions written from their routed
databases before the ECO stage, the clock stage balanced the registers' tree
at its leaves (see the plan's clock tree section):

.. list-table::
   :header-rows: 1

   * - Round
     - Registers' clock arrival at SS, placement estimate
   * - stock tree
     - 379.9 to 539.8 ps
   * - after round 0 (428 of 439 leaves delayed)
     - 471.0 to 529.6 ps
   * - after round 1
     - 474.0 to 529.6 ps

A first version put the stages between a leaf's driver and its registers,
so that the weak last stage drove the whole leaf, and a driver that fed both
registers and further buffers delayed every leaf below it; the registers
then moved 100 ps later as a whole each round. Stages now go ahead of a
pure leaf's driver, or between a mixed net and its registers alone.

Delaying the leaves below the clock gates cost their enables the same time:
the port gates' enables missed setup by 84.1 ps after the tree. With the
common delay of a gate's leaves moved ahead of its clock pin (41 gates),
setup after the tree was -15.5 ps and hold +5.3 ps.

The trunk then met each partition within 17 ps, but a partition 16.6 ps late
made the loop delay the registers' root by a 49 ps stage, and the registers
ended 40 ps later (a spare flop at 608 ps). The loop now delays the
registers only in its first round, and takes whole stages below the
deficit while the stage delay is an estimate.

The global route of the top then read the clock network quite differently
from the placement estimate: the spare flop at 701 ps, the update register
``u_update.base_q[14]`` in the south strip at 656 ps, and the path from it
into the miss partition's update pins at -142.7 ps (the partition's pin at
296 ps, 450 ps of setup inside it). Repair in the incremental global route
stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (275, 169) usage=65534 limit=3400

The leaves are balanced on placement estimates, and the south strip hangs
on long branches from a root among the north strip's sinks. The next step
is to balance on global-route parasitics and to give the south strip and
the channels a tree of their own from the trunk, which passes under them.
The top was not routed in this run.
