route-2: partitions on a denser grid, the ECO stage, and a trunk for the top
============================================================================

Both partitions were built again from the RTL of ``1a0282e`` with the flow of
the same session (four threads): the data SRAMs of a bank column 2.16 um
apart, M5 and M6 straps at 2.7 um in place of 5.4 um, M5 straps at 1.08 um
over every SRAM, and a new ECO stage between detailed route and final.

ECO stage
---------

The stage extracts the routed block, repairs slew, setup (sizing only) and
hold with the level's margins, legalises only new and resized cells, and
routes the block again on fresh guides, because the incremental route of
eco-1 stopped. On a copy of the route-1 bank it added 122 cells and routed
with 2 markers (the old SRAM stacking) in 28 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed, before the ECO
     - Edits
     - Final (extracted)
   * - ``ccu_bank``
     - SS +2.4 ps, FF hold -8.8 ps
     - 287 added, 17 resized
     - SS -3.9 ps, FF hold -14.9 ps, 0 markers
   * - ``ccu_miss``
     - SS -14.1 ps, FF hold -34.7 ps
     - 641 added, 1 resized
     - SS -24.8 ps, FF hold +2.8 ps, 0 markers

The second route also moves the clock wires to the SRAMs, so the hold that
the repair had met at the tag SRAM inputs of way 1 moved by 23 ps. A second
bank ECO with a hold margin of 25 ps stopped in global route::

   [ERROR GRT-0116] Global routing finished with congestion.

The stage keeps its first margins, and the remaining slack stays open. The fix
is to keep the clock nets' wires through the second route.

Sign-off of the bank
--------------------

``signoff run signoff/ccu_bank.toml --only ir,routing,electrical,slack,grid``
on the final bank of this run passed IR drop, routing, electrical and grid;
the two SRAM stacking markers of route-1 are gone and the rows for IR,
routing and electrical left the pending list. Setup reads -15.2 ps at SS
(miss_ready into the miss queue) and hold -14.9 ps at FF, both open. The miss
partition was not read by ``signoff`` in this run.

Top trunk trial
---------------

On the placed top of route-1 and the route-1 partition views, the clock stage
took the partition pins off the net, built the registers' tree, and drove each
pin by a trunk of BUFx12 repeaters along the south strip with delay stages
(26.8 ps each at SS) added until each partition's mean flop latency met the
registers' mean (456 ps). Every pin came within 11 ps of its target in one
round. The registers' own tree, though, spread from 366 to 621 ps; with the
builder kept off the partitions and its levels balanced it spread from 358 to
530 ps, still 172 ps against 100 ps. The top was not routed in this run.
