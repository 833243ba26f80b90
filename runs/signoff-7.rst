signoff-7: the top's first whole sign-off run
=============================================

``signoff run signoff/ccu.toml -j 5`` on the top of route-5 (flow of
``8c2d796``, on the partitions' final views and layouts of route-4), with
the configuration of ``8c2d796`` and three tool time-outs (``patience = 3``),
took 84 minutes, 5,028 s of them in the layout rule deck, and ended::

   SIGNOFF FAIL ccu (not signed off): 7 passed; failed: equiv, rtl, placement,
   antenna, power, corners, parasitics, sdc, constrained, levels; open: gatesim,
   structure, crossings, macros, grid, routing, ir, drc, lvs, slack, clocks,
   electrical, exceptions, record; not applicable: frozen, rebuilt, faults

Every check in "failed" failed only on its pending row, which said that the
top had no routed database: each of them passes on this layout, and its row
is gone. The run was not recorded in ``runs/signoff.csv``. Its figures:
setup -92.1 ps, hold -2.2 ps, 22,996 cells at synthesis, 4,717.9 um2 of the
top's cells, 661,300 um of wire, 228.1 mW at the workload (each bank counted
with the 45.5 mW of its own run and the miss partition with 26.1 mW). The
bench passes (14 of 14 items), coverage passes, and the mutants pass, with
the survivor of the earlier runs (bit 7 of ``l2_req_data`` in idle cycles).

What failed, by class, with its diagnosis
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - The tool's finding
     - Diagnosis and what followed
   * - macros, lvs, routing
     - 12 differences a partition between the abstract the layout was made
       with and the routed one: the obstructions on the six implant layers
       and M1 to M6; in LVS, 8 shorts
     - The top's database keeps the abstract its floorplan read, which was
       the placed partitions' (obstructions from x = 2.16 um of a bank; the
       routed abstract's reach 0.23 um). The top's floorplan and placement
       now read the routed partitions' views (``0f24afb``).
   * - grid, ir
     - 369 pins and shapes cut off from VSS, all in the bottom row (filler,
       tap and end cells at y = 0); VSS not in one piece, so its drop was
       not computed
     - The bottom VSS rail lay half outside the die, and pdngen dropped its
       74 via stacks (PDN-0195 in the floorplan log). The rows now stop one
       row inside the south and north edges (``0f24afb``); a trial
       floorplan had no PDN-0195.
   * - routing, drc
     - 32 shorts of VSS to north pins on M5 at y = 188.448 um; 60 M5.AUX.3
       and 26 M5.S.1 markers at y = 188.43 to 188.45 um
     - The top row's VSS rail ran along the die's north edge, and its via
       stacks' M5 pads met the pins there; the same row change moves the
       rail 0.27 um inside.
   * - crossings
     - ``scan_out[3]`` takes ``u_apb_slave.address_q`` with no
       qualifier; the shift-mode entry for the resets matches nothing
     - Chain 3 of the top is its pclk chain, and its ports were timed on
       clk. They are now timed on pclk, placement stops if chain 3 is on
       another clock, and the shift-mode entry is gone (sign-off 1.6d does
       not search shift mode). Crossings then passed on this layout (run
       below).
   * - structure
     - 43 unread inputs not listed; 25 listed constant outputs that match
       nothing
     - The unread inputs are the ones the port definitions leave unused
       (``apb_paddr[1:0]``, ``apb_pwdata[31:2]``, ``upd_data[63:53]``) and
       are now listed with that reason; the constant request bits sit
       inside the miss partition, so the top's netlist has no constant
       output, and the entry is gone. Structure then passed on this layout
       (run below).
   * - exceptions
     - 2 of 10 exceptions without a reason (the second and third of the
       clock-crossing group)
     - Each exception now has a comment of its own. Exceptions then passed
       on this layout (run below).
   * - electrical
     - 119 pins over 320 ps of slew at SS (worst 412 ps); ``scan_in[3]``
       meets logic with no buffer
     - The top's chains are stitched after the ports are buffered; each of
       the top's four scan inputs now gets a buffer at its port. On the
       trial's layout (44 pins over, worst 359 ps) the worst pins are of
       two kinds: single nets from the south strip up a channel to the
       north strip, about 106 um, driven by an ``OA211x2``; and a net of
       100 loads on one ``BUFx10`` in the north strip (``net7560``), which
       no fanout limit splits. The top has no repair on its routed wires
       (no ECO stage); not yet changed.
   * - clocks
     - port registers up to 57.8 ps from their mean at SS (at most 50 ps;
       ``u_update.base_q[27]``); clock-pin slew up to 88.5 ps at TT (at
       most 60 ps, 90 of 6,560 pins)
     - The ordering loop's lead of 50 ps on placement estimates read 57.8
       ps; the lead is now 35 ps. The slow clock pins, such as
       ``gen_port[3].u_port.port_data[59]``, hang on a BUFx12 leaf with 8
       registers behind a port's clock gate, so the leaf's wire is long; on
       the trial's layout the worst, ``gen_port[3].u_port.buffer0[27]``
       (74.7 ps), sits on a BUFx12 leaf of 14 registers spread over 44 by
       16 um, about the tree's cluster diameter of 40 um. Not yet changed.
   * - slack
     - setup -92.1 ps at SS, 38 of 14,632 endpoints, worst a bank's
       response output into a response-crossbar clock gate's enable; hold
       -2.2 ps at FF, 6 endpoints
     - Route-5's global route had no slew limit at the partitions' pins and
       the ordering loop's channel registers on the wrong branch; the trial
       of ``2100fb5`` read -33.6 ps at its global route.
   * - ir
     - VDD 3.34% (23.4 mV, at most 2%) at ``u_bank2`` (273.9, 69.7 um),
       with the 32 bump points of each rail
     - From sign-off's node voltages: the worst node of each region is
       the partition's own node at its centre (bank 0 and bank 2 3.34%,
       bank 1 3.21%, bank 3 2.80%, miss 2.12%), and the strips' cells
       already drop 1.87% (north) and 2.11% (south). The top draws 228 mW
       on 0.074 mm2, about 3.1 W/mm2, each bank 45.5 mW through its M6
       pins, fed from one point a bump on the M9 straps; so the top's mesh
       (M7 0.544 um at 5.4 um, M8 and M9 1.6 um at 10.8 and 25 um) is too
       thin for the current. Not yet changed.
   * - lvs
     - 1,076 n-wells that reach no tap, the first listed at x = 200.61 um
       inside the miss partition's outline; 8 shorts, among them
       ``l2_req_data[39]`` to ``[42]``
     - The miss partition ties its constant request bits to one net, which
       joins the top's ports through it. The wells are not yet diagnosed:
       the miss partition's own run finds none.
   * - gatesim
     - the synthesized top's ten bench runs stop at 2 ns on the bank's
       assertion that a fill's line belongs to the bank
       (``ccu_bank.sv:432``); the routed netlist's ten pass
     - Not confirmed from a waveform. The likely cause: the synthesized
       top starts from random state, and the assertion is guarded only by
       the bank's own resets, so a fill from the top's registers before the
       top's reset reaches them can fire it. Not yet changed: the guard is
       RTL, whose content every level's synthesis stamp hashes.

``signoff run signoff/ccu.toml --only structure,crossings,exceptions -j 2``
on the same layout, with the configuration and constraints of the commit
that adds this record, failed each of the three only on its pending row
(read when the run started, before the rows were removed): 43 unread inputs
listed, no crossing left unlisted, no exception without a reason.

The own checks on the same layout (runs flat-3, scan-2 and targets-1 in
the runs table) are in route-5's record.
