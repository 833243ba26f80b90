Integration notes
=================

Opaline-CCU is delivered as one hard macro, ``ccu``, placed once in each
shader cluster. Its planned outline is 510.41 by 210.87 um. It routes signals
on M1 to M7 and carries its supply mesh on M7 to M9. The ports and registers
are specified in the Ports and registers document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Edge
     - Connection
   * - ``clk``
     - south centre
     - Cluster clock, 1.0 GHz, balanced as given in `Timing at the
       boundary`_.
   * - ``pclk``
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - west
     - Reset of the ``clk`` domain, active low.
   * - ``presetn``
     - west
     - Reset of the ``pclk`` domain, active low.

Both resets can be asserted and released at any time, because each is
synchronised inside the block. Each must be held low for at least 8 cycles of
its own clock, with both clocks running, and either domain can be reset
alone. In scan shift mode ``scan_en`` is high and both clocks run at 100 MHz.

L2 link reset
-------------

``l2_rst_n`` must reset the L2 fabric's port for this CCU and nothing else.
While it is low, that port drops the requests and fills in flight for this CCU
and sends no fill beat and no request credit. When it rises, the port holds 32
fill credits and the CCU 16 request credits, and no credit pulse is sent to
announce them. ``l2_rst_n`` comes from a register on ``clk``, so the fabric's
port samples it as a synchronous reset.

Supply
------

The block's mesh is on M7 to M9, with VDD and VSS straps on M9 under the
pads. It is fed at the chip's bump points, at most 50 um apart for each rail,
placed on the M9 straps. The static IR limit of 2.5% per rail covers the drop
inside the block from those points.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - north
     - ``sched0_`` to ``sched3_``, with port ``p`` above bank ``p`` and port 0
       at the west
   * - south
     - ``l2_`` and ``clk``, under the miss partition at the centre
   * - west
     - ``upd_``, ``apb_``, ``scan_``, ``pclk``, ``rst_n`` and ``presetn``
   * - east
     - none

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - View
     - Target
     - Content
   * - all views below
     - ``make views``
     -
   * - GDS
     - ``make gds``
     - Layout of the top with the partitions merged.
   * - LEF
     - ``make lef``
     - Abstract with pins and obstructions up to M9.
   * - Liberty
     - ``make lib``
     - Timing model at the slow and fast corners.
   * - netlist
     - ``make netlist``
     - Final Verilog netlist of every level.
   * - SPEF
     - ``make spef``
     - Extracted parasitics of every level.
   * - SDC
     - ``make sdc``
     - Constraints of the top, for ``func`` and ``shift``.

Every macro model in these views rests on typical-only SRAM data, so the
timing figures through the macros are estimates.

Timing at the boundary
----------------------

Input and output delays are given against a ``clk`` edge that reaches the
neighbour's registers at the same time as the block's own. The block's
insertion delay is at most 595 ps (planned about 500 ps), and the chip's clock
tree balances the cluster's schedulers and L1 to the same figure.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Interface
     - Input delay
     - Output delay
     - Clock
   * - scheduler ports
     - 350 ps
     - 350 ps
     - ``clk``
   * - update port
     - 450 ps
     - 450 ps
     - ``clk``
   * - L2 fabric
     - 550 ps
     - 550 ps
     - ``clk``
   * - APB
     - 4 ns
     - 4 ns
     - ``pclk``
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - 300 ps
     - ``clk``

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. Every minimum input and
output delay is 0. ``rst_n`` and ``presetn`` are asynchronous and have no
budget.

The scan budget is the same in both modes, so in shift mode, with ``clk`` at
100 MHz, ``scan_in`` and ``scan_out`` keep 300 ps each of the 10 ns period.
It is held at 300 ps in functional mode as well. There, setup through the
partitions' ``scan_in`` pins is not timed: each feeds scan flops' SI pins
alone, whose SE pins ``scan_en`` holds low, and the scan-chain trace checks
that structure on the netlists. Hold through them stays timed. ``scan_en`` is set by case
analysis, to 1 in shift mode and to 0 in functional mode, so it has no input
delay and is not timed in either mode.
