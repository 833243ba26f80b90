route-8: every level rebuilt from an empty build folder
=======================================================

The build folder was empty at the start of this run, so every level was
built again from synthesis at the pinned thread counts: the bank partition
and the miss partition with the flow of ``deeaaa1`` and the top with the
flow of ``7dfaee6``. Three flow changes came first:

* The miss partition's first detailed route runs at ten threads (it took
  2 h 20 min at four on route-3). Its ECO stage routes the whole partition
  again from the first route's guides, so its layout did not change.
* The top's global-route repair holds slew and load to the ECO stage's 20%
  margin (it repaired to the limit before, and route-7's ECO stage found
  157 nets within 20% of it once extracted).
* The top's ECO stage estimates a wire for every net that its slew and
  hold repairs change, a pi model and Elmore delays from the pins'
  positions in both corners' scenes, before the repairs that follow read
  them. Route-7's setup repair read those nets as bare pins.

Partitions
----------

Both partitions came out as before. The bank partition's flow report
equals route-4's (SS setup +2.9 ps, FF hold +4.1 ps), and the miss
partition's equals route-7's (SS setup +36.8 ps and hold +20.7 ps, FF hold
-0.4 ps in the flow's report; its ECO stage added the same 803 cells). The
miss partition's first detailed route took 45 minutes at ten threads, and
both partitions were routed, repaired and viewed within 85 minutes of the
start. Sign-off's whole runs on both (not recorded, since the figures and
the layouts' checks equal signoff-4's and signoff-11's)::

   SIGNOFF PASS ccu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.001684 hold_slack_ns=0.004056 wire_length_um=1.0711e+05
   SIGNOFF PASS ccu_miss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.033484 hold_slack_ns=0.002596 wire_length_um=1.6743e+05

Top: placement, clock tree and global route
-------------------------------------------

Placement and the clock tree equal route-7's (clock tree: SS setup
-2.7 ps, hold +5.7 ps). The global route with the new slew margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - setup at SS, TNS
     - -22.3 ps, -66.6 ps
     - -13.3 ps, -37.1 ps
   * - hold
     - +3.5 ps
     - -0.4 ps
   * - overflow
     - 0
     - 0
   * - standard-cell area
     -
     - 5,212.6 um2, 40,050 instances

The status path from ``u_bank3/sweep_busy`` into ``u_apb_bridge.rdata_q``
that led route-7's list is gone from it. Four endpoints miss::

   u_bank3/scan_in[0] (ccu_bank)        1259.81 1273.16  -13.35 (VIOLATED)
   u_miss/upd_base[24] (ccu_miss)        713.03  723.26  -10.23 (VIOLATED)
   gen_port[3].u_port.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1188.95 1198.41   -9.46 (VIOLATED)
   gen_port[3].u_port.u_buffer0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1193.81 1197.90   -4.09 (VIOLATED)

The first is bank 3's scan input, which the top's constraints time at the
functional period with 300 ps for the tester (a partition's scan input
feeds live scan pins while ``scan_en`` is 0). Its port stands on the west
edge and bank 3 at the east end, so five buffers carry it 390 um; the last
drives the bank's pin at 263 ps of slew. Each repair round is followed by
a new global route, and the last one is reported without repair after it,
so paths repaired to the 25 ps margin can come out below zero.

Top: detailed route, ECO stage and final
----------------------------------------

The first detailed route ran two passes at ten threads in 35 minutes
(21,410 and 5,041 markers), for the ECO stage's extraction. The ECO stage
took 55 minutes, its detailed route eight passes to no marker (31.4 GB at
its peak)::

   routed   slow  setup wns   -17.8 ps, tns     -29.2 ps, hold wns   -10.7 ps, tns     -22.6 ps
   routed   fast  setup wns   211.1 ps, tns       0.0 ps, hold wns   -10.8 ps, tns     -53.4 ps
   nets estimated after the slew repair: 109
   nets estimated after the hold repair: 251
   repaired slow  setup wns    -8.9 ps, tns      -8.9 ps, hold wns    10.2 ps, tns       0.0 ps
   repaired fast  setup wns   211.1 ps, tns       0.0 ps, hold wns     4.0 ps, tns       0.0 ps
   edits: 137 cells added, 13 resized
   detailed route violations 0

The slew repair added far fewer buffers than route-7's (220), since the
global route now repairs to the same margin. The final stage's own report
on the routed wires reads SS setup -27.9 ps (TNS -48.8 ps), hold +10.3 ps
at SS and +2.2 ps at FF. The estimates of the changed nets left the
repair's own reading 19 ps above the routed one, against 36 ps on route-7
(+7.0 against -29.1 ps at the ECO's input, and more after it). Every
failing endpoint is a clock-gate enable of the ports or a replay-table
register::

   gen_port[3].u_port.u_buffer0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1158.74 1186.66  -27.92 (VIOLATED)
   u_replay.warp_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1334.96 1343.41   -8.45 (VIOLATED)
   gen_port[3].u_port.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1161.13 1166.71   -5.58 (VIOLATED)
   u_replay.warp_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1337.30 1341.18   -3.88 (VIOLATED)
   gen_port[0].u_port.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1190.09 1192.74   -2.66 (VIOLATED)
   gen_port[2].u_port.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1173.60 1173.86   -0.26 (VIOLATED)

The ordering loop met timing. One pin exceeds the slew limit in the flow's
report (``_23734_/B``, 326.6 ps against 320). The ECO stage read the
constraints of ``7dfaee6``, and the setup file with the placement settings
of ``51c1d76`` added, which it does not read; the sign-off run below reads those of
``f0192c3``, which leave setup through the partitions' scan inputs to shift
mode.
