route-9: the top's clock-gate enables, update registers and clock nets
======================================================================

Route-9 lays out the top again from its floorplan on route-8's partitions,
with the flow of ``51c1d76``. Its changes answer route-8's global route and
final report, and were tried on route-8's placed top in trial folders at
four threads before the run.

Clock-gate enables
------------------

The tree builder moves each clock gate to the centre of its registers, up
to 80 um from the logic that drives its enable. The enable then arrives
with a slow edge, and the gate's setup time grows with it: port 3's head
gate read 71.7 ps of setup time at 105 ps of enable slew on route-8's
global route, and the repair found no move (``RSZ-0062``). The clock-tree
stage now puts a BUFx12f beside the driver of every enable driven from
more than 30 um (30 gates on route-8's placement, 32 on route-9's). On
route-8's placed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - trial, enable buffers
   * - clock tree, setup / hold at SS
     - -2.7 ps / +5.7 ps
     - +0.1 ps / +5.7 ps
   * - global route, setup / hold
     - -13.3 ps / -0.4 ps
     - -17.3 ps / -0.8 ps
   * - port 3's head gate at global route
     - -9.5 ps
     - -3.0 ps
   * - port 3's buffer0 gate at global route
     - -4.1 ps
     - +8.1 ps

The trial's worst path at global route is the ordering loop (-17.3 ps,
-10.2 ps on route-8), which the next change takes up.

Update registers
----------------

Each update register drives the same update pins in all five partitions,
so placement put it at the west end of their span, beside its input port:
``u_update.base_q[24]`` stood at x 42 um, and the ordering loop from it to
``u_miss/upd_base[24]`` crossed 170 um of the south strip. The placement
stage now holds the 51 registers that start the loop beside the miss
partition's update pins through global placement and legalises them with
the rest. A trial from route-8's floorplan with both changes read the loop
at +39.5 ps at global route (-10.2 ps on route-8), but -34.7 ps overall:
bank 3's scan input (-34.7 ps), a request-crossbar register into
``u_bank0/req_line[22]`` (-22.8 ps) and the L2 fabric's credit input into
the miss partition (-11.1 ps). The last two launch from the input ports'
reference register, which stood at 565.8 ps at SS against 522.0 ps on
route-8, since the global route's slew repair had split the registers'
trunk net between the clk buffer and the builder's root with a BUFx6f
(``load_slew10825``, 107 ps).

Clock nets and scan inputs
--------------------------

* The clock-tree stage now marks every net of both trees do-not-touch once
  it is built (1,567 on route-9), so that the repairs after it leave the
  tree as balanced.
* The top's functional constraints leave setup through the partitions'
  scan inputs to shift mode (``f0192c3``): each feeds scan flops' SI pins
  alone under ``scan_en``, which the scan trace now checks on the
  netlists, and bank 3's input crosses 480 um of the top from the west
  edge's scan pins.

A trial of the tree stage with the clock nets kept and the new
constraints, on the placed database of the trial above, read -39.9 ps at global
route on the update registers' inputs from ``upd_data`` (now 210 um from
their ports) and the L2 inputs, and a hold of -18.2 ps; route-9 itself
placed on the new constraints and read better, as below. The spread
between these global routes (-13.3 to -39.9 ps on near-identical inputs)
is larger than most of the changes, so the changes were judged by the
paths they aim at.

Route-9
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-9
   * - placement, setup / hold
     - +45.9 ps / -14.3 ps
     - +40.6 ps / -14.4 ps
   * - clock tree, setup / hold
     - -2.7 ps / +5.7 ps
     - +0.3 ps / +5.7 ps
   * - global route, setup / hold, overflow
     - -13.3 ps / -0.4 ps, 0
     - -20.0 ps / -2.0 ps, 0
   * - ordering loop at global route
     - -10.2 ps
     - +31.4 ps

Route-9's global route misses on the response crossbar's gate for port 3
(-20.0 ps, from ``u_bank3/rsp_port[1]`` through an AND5) and the L2 credit
input (-4.6 ps).

Its first detailed route (two passes, 23,013 and 6,480 markers) read
-94.1 ps of setup once extracted, on the response crossbar's gate enables
(port 0's at -94.1 ps) and three pins between 361 and 409 ps of slew. The
ECO stage's detailed route needed nine passes (22,932, 5,985, 5,337, 617,
109, 18, 1, 1, 0), and the stage took 93 minutes with a CI run beside it::

   routed   slow  setup wns   -94.1 ps, tns    -529.5 ps, hold wns   -28.6 ps, tns     -55.9 ps
   nets estimated after the slew repair: 212
   nets estimated after the hold repair: 339
   repaired slow  setup wns    22.3 ps, tns       0.0 ps, hold wns     6.0 ps, tns       0.0 ps
   edits: 180 cells added, 58 resized

The final stage's own report reads SS setup -31.9 ps (TNS -168.0 ps), hold
+6.0 ps at SS and +2.8 ps at FF, so route-9 is no better than route-8
(-27.9 ps, TNS -48.8 ps). The port clock gates and the ordering loop no
longer miss; the misses moved to the response crossbar for port 3 (its
gate enable -25.8 ps and nine of its data registers, -28.6 to -3.9 ps) and
``u_replay.warp_q[2]`` (-31.9 ps). The repair's own reading stood 54 ps
above the routed one, against 19 ps on route-8, so the estimated wires of
the changed nets are not yet a reliable guide. Route-9 has no sign-off
run.
