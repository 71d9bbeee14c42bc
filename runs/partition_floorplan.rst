Partition floorplan and first placements
========================================

The partition's floorplan was first built on a stand-in netlist with the partition's ports, the four SRAM wrappers and a few multiply-accumulates, so that the SRAM column, the grid, the reserved tracks, padding and pin placement could be proved before the RTL existed. Two flow faults came out of that run. The grid generator leaves out the SRAMs' macro grids where routing obstructions already exist, so the reserved tracks are now blocked after the grid is built. The flow's I/O placer also moved pins that the floorplan script had placed, so the pins are now placed FIXED.

The first synthesis of the partition RTL (``LANES`` = 2) gave 19,290 cells without ABC buffers and 298,404 um2 of cells, and its first placement 365,255 um2 (scan flops and repair add 23%). On the trial outline of 984 x 1,776.6 um that was 55.2%. The outline was then sized by the specification's rule, (cells at first placement + 4 x 150,102 um2) / 0.52, and the next placement (base-1) came out at 52.1%, which confirmed the rule.

``LANES`` was then set to 1 (see :doc:`lanes`). The partition was widened to 1,032 um so that the north strip of a 2:1 die has the area that the top needs, and its height follows from the area: 1,032 x 1,677.9 um, with a 233 um side channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Scan chains
   * - rtl0 (``LANES`` = 2)
     - 984.0 x 1,776.6
     - 55.2%
     - +0.09
     - not timed
     - 640, 640, 640, 639
   * - base-2 (``LANES`` = 2)
     - 1,032.0 x 1,799.7
     - 52.2%
     - +0.123
     - -0.569
     - 657, 657, 658, 656
   * - head (``LANES`` = 1)
     - 1,032.0 x 1,677.9
     - 52.3%
     - +0.334
     - -0.629
     - 562, 561, 562, 561

The worst setup path of the last run is the SRAM's own read access into the wrapper's flop (``u_sram1.u_macro`` to ``u_sram1.rdata[47]``). The hold misses are the SRAM's 0.87 ns data-input hold time, which is left to the hold repair after the clock tree. The floorplan check and the CI constraint check passed. The clock pin sits on the east edge at y = 830 um, where the farthest clock sink is 1,644 um away.

Not checked in these runs: clock tree, routing, and any figure that needs extracted parasitics.
