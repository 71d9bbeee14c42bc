Partition clock tree, routing and first sign-off run
====================================================

The partition was carried through clock tree, global and detailed routing, antenna repair, fill and GDS with the flow of commit 47884ab, and the installed sign-off was then run on it whole (``signoff run signoff/rfi_partition.toml``, report in ``build/flow/signoff/rfi_partition``). Global routing first overflowed at the mouths of the shared SRAM pin channel at 90.3 um. The channel was widened to 132.3 um, TopMetal1 was given its real routing capacity for the nets that cross the SRAM column, and the SRAM clock pins were hung on copies of leaf buffers near the flops' mean arrival (SRAM 1 from +0.235 ns to +0.066 ns).

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow
     - -0.080 ns (4 endpoints)
   * - Hold slack, worst of all corners
     - +0.002 ns
   * - Clock latency (mean) and skew
     - 1.715 ns and 0.375 ns
   * - Port skew
     - 0.164 ns
   * - Placed cells, cell area
     - 22,029 and 346,238 um2
   * - Utilization of the core
     - 55.7%
   * - Wire length, vias
     - 1,247,449 um, 136,937
   * - Router violations, DRC markers
     - 0, 0

Passed: lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions. Failed or not measured: bench, coverage, mutants, gatesim, power and ir (all through the testbench fault that was mended after this run), slack and electrical (the SRAM 1 read path), and record. Each stands in ``signoff/pending`` with its figure.

.. code-block:: text

   setup/func/slow_1p08V_125C | -0.080022 ns (at least 0), u_sram1.u_macro/A_DOUT[24] to u_sram1.rdata[24]$_DFFE_PP_/D; 4 of 4795 endpoints miss
   capacitance/func/slow_1p08V_125C | 2 pins over; worst u_sram1.u_macro/A_DOUT[21] 155.4 fF (at most 64)

The SRAM read access uses about 6.8 ns of the period, so the wrapper's read flops must sit at the macro's pins. The flow now moves them there after global placement; the next run checks that this closes both items.

Third run
---------

A later run (route-3, flow of 1637e78) measured power (26.98 mW on the workload) and static IR drop (0.10% against the partition's 1%), with setup at -0.125 ns on one endpoint of the same SRAM 1 read path, hold +0.0002 ns, clock latency 1.704 ns mean and skew 0.473 ns. Moving the wrapper's read flops beside the SRAM pins tripled the nets across the column (74 to 224) and global routing overflowed, so the fix is left to the RTL: the read-data register should take its data straight from the macro pin, with the hold done by a clock gate on ``read_pending`` rather than a multiplexer.
