route-5: the top's first detailed route to GDS
==============================================

The top ran from its floorplan on the partitions' final views of route-4
(the miss partition's from its last ECO stage), with the flow of ``8c2d796``:
clock tree, global route, detailed route at ten threads, and the final stage.
A trial of the flow of ``2100fb5`` ran beside it from the floorplan to the
global route.

The bank partition's ECO stamp
------------------------------

The ECO stage's script gained two options in route-4 (a setup margin in the
hold repair, and gate enables kept out of it) that only the miss partition
sets, so the bank's stage runs the same commands as before; its stamp was
written anew over the route-4 database instead of running the stage again.

A rebuild from a clean checkout of ``8c2d796`` in a folder of its own, at
the pinned thread counts, was stopped in the partitions' detailed routes to
free memory for the top. Up to there, its databases equal the ones of
route-4 byte for byte (synthesis, floorplan, placement, clock tree and
global route of ``ccu_bank``; synthesis, clock tree and global route of
``ccu_miss``). The miss partition's placed database differs in its bytes,
and its clock-tree database, made from it, does not.

Stacked vias under the top's straps
-----------------------------------

Route-4's detailed route of the top stalled at 72 markers. Of those in its
report after the tenth iteration, 70 were M3 shorts (49) and spacing faults
(21) against VDD or VSS, and all of those stood within the via stacks that
join the M2 rails to the M7 straps, or at their edges: the markers' x,
measured from the start of the VDD strap of each 5.4 um pitch, fell at 0.008
to 0.224 um (inside the VDD strap's stack), 0.840 to 1.336 um (the VSS
strap's) and 5.138 to 5.372 um (the edge of the next one). At the straps'
full width the stacks had seven cuts a layer and M3 pads 0.508 um wide, 14
M3 tracks under each strap, so a cell below a strap reached its pins
through a column of pads every 0.54 um. The top's grid now limits the
stacks to two cuts a layer (``-max_columns 2``): the M3 pads are 0.118 um
wide. The via from M6 to the strap is unchanged.

The ordering loop's registers in a channel
------------------------------------------

At route-5's global route the loop read -120.7 ps into
``u_miss/upd_length[7]``, as on route-4. Its launching register had a clock
latency of 568 ps at SS with placement parasitics, where the loop's branch
of the south tree stood at 369 ps: five of the 51 registers that start the
loop (``length_q[3]``, ``[5]``, ``[7]``, ``[10]`` and ``base_q[29]``) stood
at y = 19.44 to 19.71 um, in the channel west of bank 1 just above the
strip's edge at 19.44 um, and so hung on the latest leaf of the register
tree (``clknet_leaf_115_clk_regs``, 463 ps in the tree's own estimate).
They were the loop's five worst paths. The tree step now moves every
register of the loop onto the loop's branch, wherever it stands, and leaves
them out of the other registers' mean.

The partitions' pins had no slew limit
--------------------------------------

After the last global route, which has no repair after it, the worst path
was ``scan_in[16]`` into ``u_bank3/scan_in[0]`` at -210.5 ps: one BUFx24
drove 66 fF across the die, and the pin saw 914 ps of slew. The partitions'
timing views give their input pins no limit, so the repair never saw it;
with the cells' own 320 ps set on the design, 519 partition pins read over
the limit with placement parasitics, most of them on the fill and update
buses (``fill_data`` 329, ``fill_line`` 75, ``upd_base`` 46). The top's
placement, clock-tree and global-route repairs now hold them to 320 ps.

.. list-table::
   :header-rows: 1

   * - Top, SS, the flow's reports
     - route-5 (``8c2d796``)
     - trial (``2100fb5``)
   * - placement: instances, standard-cell area
     - 33,454, 4,429.1 um2
     - 33,901, 4,569.4 um2
   * - clock tree: setup WNS, TNS, hold WNS
     - -24.0 ps, -41.4 ps, +5.8 ps
     - -20.6 ps, -38.5 ps, +6.0 ps
   * - clock tree: the ordering loop
     - -24.0 ps
     - +2.8 ps
   * - global route: setup WNS, TNS, hold WNS
     - -210.5 ps, -670.3 ps, +0.1 ps
     - -33.6 ps, -218.3 ps, 0.0 ps
   * - global route: worst path
     - ``u_bank3/scan_in[0]``
     - ``u_miss/l2_fill_valid``
   * - global route: the ordering loop
     - -120.7 ps
     - -25.1 ps
   * - global route: instances, standard-cell area
     - 38,267, 4,895.3 um2
     - 38,807, 5,058.6 um2

The trial's other misses at its global route are the L2 fill-valid input
into the miss partition (-33.6 ps), the enables of clock gates in the
response crossbar and the ports, fed from the banks' outputs (-29.6 to
-6.2 ps), and two request-crossbar registers (-10.6 and -6.2 ps).

The top's detailed route
------------------------

Route-5's detailed route ran on the global route above (``8c2d796``, ten
threads) and ended clean after nine iterations, in 1 h 36 min with a peak
of 30.1 GB, where route-4's stalled at 72 markers::

   iteration   0       1      2      3     4    5 to 8
   markers     20,844  4,858  3,507  311   14   7, 6, 6, 0
   minutes     26      29     22     12    6    under 1 each

The final stage's own report of the routed top (extracted, the partitions'
views of route-4): SS setup -92.1 ps, TNS -846.8 ps, hold +9.8 ps; FF setup
+67.1 ps, hold -2.2 ps (TNS -8.2 ps). The worst setup path is a bank's
response-valid output into the enable of a response-crossbar clock gate;
``u_bank3/scan_in[0]`` reads -64.8 ps and the ordering loop -49.6 ps.

A second trial
--------------

A second trial ran the flow of ``0f24afb`` from the floorplan to the global
route: the top laid out on the routed partitions' abstracts, rows one row
inside the die, scan inputs buffered, the pclk chain timed on pclk, and the
ordering loop's lead at 35 ps. Its floorplan had no PDN-0195, and the
partitions' obstructions in its database reach 0.23 um from their edges.

.. list-table::
   :header-rows: 1

   * - Top, SS, the flow's reports
     - second trial (``0f24afb``)
   * - placement: setup WNS, hold WNS, instances, area
     - +7.2 ps, -15.5 ps, 33,889, 4,564.8 um2
   * - clock tree: setup WNS, hold WNS, the ordering loop
     - +0.5 ps, +5.8 ps, +13.6 ps
   * - clock tree: registers' mean, the partitions' trunk target
     - 459.6 ps
   * - global route: setup WNS, TNS, hold WNS
     - -15.1 ps, -71.9 ps, +2.3 ps
   * - global route: the ordering loop
     - +8.5 ps
   * - global route: instances, standard-cell area
     - 39,092, 5,082.5 um2

The second repair round on its global route ended at +9.5 ps, and the last
route, which has no repair after it, left -15.1 ps on a response-crossbar
gate's enable, two response-crossbar registers (-12.8 and -11.2 ps) and
``u_bank3/scan_in[3]`` (-6.4 ps). The comments added to the exceptions
afterwards change no constraint.

Its detailed route (ten threads, while signoff-7's checks and a rebuild of
the partitions ran beside it) ended clean after nine iterations in
1 h 33 min (peak 29.8 GB)::

   iteration   0       1      2      3     4    5 to 8
   markers     20,770  4,708  3,765  269   32   4, 4, 4, 0

Its final stage reads SS setup -57.1 ps with TNS -1,890.3 ps and hold
-19.9 ps; FF hold -6.1 ps (TNS -22.5 ps): worse than its global route
(-15.1 ps), where route-5's first trial gained 17 ps from its global route
to its routed layout. The worst setup paths end at a response-crossbar
gate's enable (-57.1 ps), port 3's request registers (``buffer0[0]`` and
``head[0]``, -49 ps), response-crossbar and request-crossbar registers
(-40 to -32 ps); the worst hold is a scan input,
``u_fill_stage.done_mshr_q[10]/SI`` (-19.9 ps at SS). The top has no repair
after its detailed route.

The project's own checks on the routed top
------------------------------------------

On route-5's final netlists and parasitics of all three levels:

- scan-2, ``make scan-shift xcheck-ccu``: all 24 chains shift at 100 MHz on
  the final netlists (the top's four with 2,167, 2,168, 2,168 and 57 flops,
  the partitions' twenty with 507 to 521), and the 18 control outputs are
  known from 30 to 530 ``clk`` cycles after reset in the four-state run.
- targets-1, ``make check-targets``: SLVT 9.8% of the top's 32,177 cells,
  spares 3.11% with every type within 17.13 um; the partitions as in
  route-4. Insertion delay 472.8 ps (at most 595) and skew 101.5 ps (at
  most 100, missed), the earliest register the ordering loop's
  ``u_update.base_q[27]`` at 371.4 ps. The check first read the top with
  the placed partitions' views, whose clock pin carries the load of all of
  a partition's flops (654 fF), and reported 796.8 ps of insertion; it now
  reads the routed views, as the top's layout does.
- flat-3, ``make flat-timing``: setup at SS -252.3 ps (TNS -2,035.5 ps)
  from ``scan_in[16]`` into the first scan flop of ``u_bank3``, the path
  with the 914 ps slew above, then -186.3 ps from ``scan_in[17]``, -98.3 ps
  from a bank's response output into a response-crossbar gate, and the
  ordering loop at -78.2 ps; hold -1.1 ps at SS and -7.8 ps at FF in
  functional mode, -3.5 ps at FF in shift mode; shift setup +459.5 ps.

The trial's detailed route
--------------------------

The trial of ``2100fb5`` was routed as well, at ten threads from its
global route above, while signoff-7 ran beside it, and ended clean after
nine iterations in 1 h 36 min (peak 30.3 GB)::

   iteration   0       1      2      3     4    5 to 8
   markers     20,775  4,620  3,529  229   13   2, 1, 1, 0

Its final stage reads SS setup -50.4 ps (TNS -244.1 ps), hold +3.9 ps; FF
hold -3.9 ps (TNS -5.8 ps), against -92.1 ps and -2.2 ps on route-5. The
worst paths end at the replay scheduler's ``warp_q`` registers (-50.4 to
-4.8 ps) and at the response crossbar's and the ports' clock-gate enables
(-37.8 to -5.8 ps); the ordering loop reads -6.3 ps. Its layout keeps the
placed partitions' abstracts and the rows down to the die's edges, as
route-5's does, so only its timing was read by sign-off (below).

``signoff run --only timing -j 4`` on the trial's layout, through a copy of
the top's configuration that names the trial's database and GDS, with the
constraints of the commit that adds this record, ended SIGNOFF FAIL
(partial): setup -50.4 ps at SS (12 of 14,632 endpoints, TNS -244.1 ps),
as in the flow's own report; hold -3.9 ps at FF (4 endpoints); 44 pins over
320 ps of slew at SS (worst 359 ps, against 119 pins and 412 ps on
signoff-7) and ``scan_in[3]`` unbuffered; port registers up to 51.5 ps
from their mean (at most 50, the ordering loop's 50 ps lead of that flow)
and clock pins up to 74.7 ps of slew at TT (at most 60, 103 pins);
parasitics, corners, exceptions, constrained endpoints and SDC passed.

``signoff run --only timing,macros,grid,routing,ir,lvs -j 5`` on the second
trial's layout (a copy of the top's configuration naming its database and
GDS, the constraints of ``ebbc4d9``) ended SIGNOFF FAIL (partial):

- passed: macros (the abstracts now agree), grid (VSS in one piece),
  routing (no short), parasitics, corners, constrained endpoints,
  exceptions, SDC; the unbuffered scan input is gone from electrical;
- lvs: 1 short left, the miss partition's tied ``l2_req_data[39]`` to
  ``[42]``, and the same 1,076 n-wells without a tap as on signoff-7;
- ir: VDD 3.55% at ``u_bank2``, VSS 3.89% at ``u_bank3`` (at most 2%);
- slack: setup -57.1 ps at SS (119 endpoints, TNS -1.89 ns), hold -19.9 ps
  at SS and -6.1 ps at FF, both on scan inputs fed by spare flops;
- clocks: one port register 51.9 ps late from the mean
  (``u_update.slot_q[0]``; the loop's lead no longer shows), clock-pin slew
  91.8 ps at TT (109 pins);
- electrical: 15 pins over 320 ps at SS, worst the update registers' scan
  enable and scan inputs (411 ps).
