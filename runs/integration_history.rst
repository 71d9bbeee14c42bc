Measured figures of earlier releases
====================================

The integration notes gave these figures for releases 1.0 to 1.6, each from the run that it names. Their clock insertion and skew were measured without the constraints' derates. The notes now give the figures of the current release alone, derated (the Gastropod-RFI integration notes, section Measured figures).

Release 1.6 is run s16 (``make signoff`` from a clean checkout of f965b7d). Its partition has clock gates on five register groups and draws 15.09 mW on the workload, and its top is laid out again from placement on, with a smaller clock tree and the raw visibility ECO applied again; the whole block draws 95.85 mW (release 1.5: 122.65 mW). The block's ports, pin order, pin places, outline, SDC and port budgets are unchanged, and so are the partition's pins and abstract. What changes for you is the GDS, the Liberty models (the clocks' insertion moved, below), the power and the scan chains. Balance your registers to the new mean insertion at each corner: ``clk_ctrl``'s fell by about 0.1 ns at the slow corner.

.. list-table:: Release 1.6 clock, timing and power figures
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew (ns)
     - 3.110 / 3.353 / 3.558, 0.448
     - 1.457 / 1.548 / 1.670, 0.213
     - s16, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew (ns)
     - 3.058 / 3.100 / 3.131, 0.074
     - 1.324 / 1.341 / 1.354, 0.030
     - s16, clock report
   * - both, flat
     - insertion over both clocks, skew (ns)
     - 3.058 to 3.558, 0.501
     - 1.324 to 1.670, 0.346
     - s16, clock report
   * - partition, in the chip
     - its sinks after its clock input: min / mean / max (ns)
     - 1.538 / 1.713 / 1.950 (s15: 1.517 / 1.651 / 1.812)
     - 0.704 / 0.779 / 0.899 (s15: 0.705 / 0.762 / 0.840)
     - s16, clock report
   * - top, hand-off Liberty
     - registers' mean insertion, ``clk_core`` and ``clk_ctrl`` (ns)
     - 3.390 and 3.032 (s15: 3.442 and 3.140)
     - 1.535 and 1.318 (s15: 1.567 and 1.370)
     - s16, ``make handoff``
   * - partition, hand-off Liberty
     - registers' mean insertion (ns)
     - 1.642 (s15: 1.569)
     - 0.746 (s15: 0.727)
     - s16, ``make handoff``
   * - both, flat
     - worst setup and hold slack, ``func`` (ns)
     - setup +0.257
     - hold +0.062
     - s16, flat timing
   * - top
     - worst setup and hold slack at sign-off (ns)
     - setup +0.359
     - hold +0.062
     - s16, sign-off
   * - partition
     - worst setup and hold slack at sign-off (ns)
     - setup +0.257
     - hold +0.094
     - s16, sign-off
   * - both
     - power on the workload, typical corner
     - 95.85 mW (each partition 15.09 mW, the top's own cells 35.50 mW)
     -
     - s16, sign-off
   * - both
     - static IR drop, worst rail
     - partition 0.063%, top 0.123%
     -
     - s16, sign-off

The scan chains were stitched again with the new layouts: each partition's four chains hold 562, 561, 562 and 561 flops (2,246, one more than before, the correlator's ``product_idle``), the top's ``clk_core`` chains 16 to 23 hold 531, 531, 530, 531, 536, 526, 530 and 530 flops, and chain 24 (``clk_ctrl``) 224, 13,453 flops over both levels. The ECO's two registers are in chains 19 (``u_vis_corrector.dump_raw``) and 20 (``u_registers.raw``). ``make handoff VARIANT=s16`` wrote and checked the views of both levels (``PASS: hand-off views of both levels``).

Release 1.5 is run s15 (``make signoff`` from a clean checkout of 8d0e26b). Its top is release 1.4's layout, rebuilt unchanged, with a new partition that draws 18.73 mW on the workload in place of 23.97 mW. The partition's pins, outline, obstructions (its abstract equals release 1.4's), supply pins and port budgets are unchanged, and so are the block's ports, pin order and SDC. What changes for you is the partition's GDS and timing views, and therefore the block's GDS, its Liberty models and its power:

.. list-table:: Release 1.5 clock, timing and power figures
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew (ns)
     - 3.126 / 3.351 / 3.577, 0.452
     - 1.486 / 1.564 / 1.637, 0.151
     - s15, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew (ns)
     - 3.198 / 3.207 / 3.216, 0.018
     - 1.389 / 1.392 / 1.397, 0.009
     - s15, clock report
   * - partition, in the chip
     - its sinks after its clock input: min / mean / max (ns)
     - 1.517 / 1.651 / 1.812 (s14: 1.509 / 1.619 / 1.751)
     - 0.705 / 0.762 / 0.840 (s14: 0.715 / 0.760 / 0.835)
     - s15, clock report
   * - both, flat
     - worst setup and hold slack, ``func`` (ns)
     - setup +0.115
     - hold +0.055
     - s15, flat timing
   * - top
     - worst setup and hold slack at sign-off (ns)
     - setup +0.115
     - hold +0.065
     - s15, sign-off
   * - partition
     - worst setup and hold slack at sign-off (ns)
     - setup +0.301
     - hold +0.097
     - s15, sign-off
   * - both
     - power on the workload, typical corner
     - 122.65 mW (each partition 18.73 mW)
     -
     - s15, sign-off
   * - both
     - static IR drop, worst rail
     - partition 0.094%, top 0.152%
     -
     - s15, sign-off

The scan chains are release 1.4's (chains 0 to 15 of 562, 561, 563 and 559 flops in each partition, 13,449 flops over both levels).

Release 1.4 is run s14 (``make signoff`` from a clean checkout of d79f82e). Its partition is release 1.3's, rebuilt from unchanged inputs, and its top is release 1.3's with the raw visibility ECO, whose two new registers are clocked from existing leaves of the ``clk_core`` tree. The ECO adds no tree cell and changes no port, pin or clock trunk, so the figures at the ports are release 1.3's:

.. list-table:: Release 1.4 clock, timing and scan figures
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew (ns)
     - 3.112 / 3.325 / 3.577, 0.465
     - 1.491 / 1.560 / 1.629, 0.138
     - s14, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew (ns)
     - 3.198 / 3.207 / 3.216, 0.018
     - 1.389 / 1.392 / 1.397, 0.009
     - s14, clock report
   * - top
     - the ECO's registers ``u_registers.raw`` and ``u_vis_corrector.dump_raw`` (ns)
     - 3.558, 3.477
     - 1.608, 1.574
     - s14, clock report
   * - both, flat
     - worst setup and hold slack, ``func`` (ns)
     - setup +0.115
     - hold +0.011
     - s14, flat timing
   * - top
     - worst setup and hold slack at sign-off (ns)
     - setup +0.115
     - hold +0.065
     - s14, sign-off
   * - top
     - scan chains 16 to 23, flops
     - 531, 535, 527, 533, 528, 531, 530, 530; chain 24 of 224 (13,449 over both levels)
     -
     - s14, scan shift check

The ECO put ``u_vis_corrector.dump_raw`` into chain 17 and ``u_registers.raw`` into chain 19, each one flop longer than in release 1.3. ``CONTROL`` bit 1 is new (the Gastropod-RFI interface, section Registers). Software that writes it as 0 sees release 1.3's behaviour. Release 1.3 ignored writes to that bit, so software that wrote it as 1 must now write 0 unless it wants raw dumps.

Release 1.3 is run s13 (``make signoff`` from a clean checkout of 513100d), in which the clock trunks of both levels are drawn on Metal4 and Metal5 with every trunk drawn. Its flat clock report and flat timing, through both levels, equal those of release 1.3's first run, s12 (5b97369), to the last digit, since the two share placement and clock tree:

.. list-table:: Release 1.3 clock and timing figures (ns)
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew
     - 3.112 / 3.325 / 3.577, 0.465
     - 1.491 / 1.560 / 1.629, 0.138
     - s13, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew
     - 3.198 / 3.207 / 3.216, 0.017
     - 1.389 / 1.392 / 1.397, 0.009
     - s13, clock report
   * - both, flat
     - insertion over both clocks, skew
     - 3.112 to 3.577, 0.465
     - 1.389 to 1.629, 0.240
     - s13, clock report
   * - top
     - ``clk_core`` port to the partitions' clock pins (partitions 0 to 3)
     - 1.699, 1.688, 1.683, 1.667
     - not read
     - s13, sign-off's extraction read in OpenSTA with the partition's slow view
   * - partition
     - alone, mean at its registers, pin driven by ``sg13g2_buf_4``; skew
     - 1.763, 0.242
     - not read
     - s13, sign-off
   * - partition
     - worst setup and hold slack at sign-off
     - setup +0.394
     - hold +0.011
     - s13, sign-off
   * - both, flat
     - worst setup and hold slack, ``func``
     - setup +0.192
     - hold +0.011
     - s13, flat timing

The top's Liberty from ``make handoff VARIANT=s13`` (as from ``VARIANT=s12``) models the clocks to the top's own registers from its own extraction: registers' mean ``clk_core`` 3.442 ns slow and 1.567 ns fast, ``clk_ctrl`` 3.140 ns slow and 1.370 ns fast (release 1.2: 3.466, 1.566, 3.292 and 1.429 ns). Balance your registers at the block's ports to the mean insertion of the clock at each corner. Against release 1.2 (s11), ``clk_core``'s insertion is within 0.015 ns, and ``clk_ctrl``'s mean fell from 3.360 to 3.207 ns at the slow corner and from 1.452 to 1.392 ns at the fast corner; a block that balanced to release 1.2's ``clk_ctrl`` moves with it. The skew over both levels leaves 0.235 ns of the 0.7 ns limit at the slow corner. The four partition pins are within 0.033 ns of each other. Release 1.2's figures (s11) were ``clk_core`` 3.113 / 3.329 / 3.592 and ``clk_ctrl`` 3.347 / 3.360 / 3.368 ns at the slow corner, skew 0.479 and 0.181 ns. The per-partition figures below were computed on release 1.0 and were not computed again.

The figures come from run s8, release 1.0 (``make signoff`` from a clean checkout of e83305e, the run record Whole sign-off runs). Release 1.1 is run s9, whose layouts differ from s8's in the partition's clock pin, now 0.4 um wide; its flat clock report gave the same insertion and skew at both corners, and its sign-off figures equal s8's, but the per-partition figures computed below were not computed again on s9. The partition gave SIGNOFF PASS. The top met setup, hold, DRC, LVS and IR drop, and its sign-off failed only on eight routing markers at the partitions' clock pins, with its mutant score and record open (the README lists each open item).

.. list-table:: Clock and timing figures (ns, no derates for the clock rows)
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew
     - 3.051 / 3.332 / 3.728, 0.677
     - 1.423 / 1.554 / 1.867, 0.444
     - s8, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew
     - 3.218 / 3.233 / 3.239, 0.021
     - 1.401 / 1.408 / 1.411, 0.010
     - s8, clock report
   * - both, flat
     - insertion over both clocks, skew
     - 3.051 to 3.728, 0.677
     - 1.401 to 1.867, 0.466
     - s8, clock report
   * - top
     - ``clk_core`` port to the partitions' clock pins (partitions 0 to 3)
     - 1.574, 1.758, 1.555, 1.541
     - 0.748, 0.931, 0.739, 0.732
     - s8, computed (below)
   * - partition
     - clock pin to its flops and SRAMs in the chip: min to max over the four
     - 1.510 to 1.970
     - 0.691 to 0.936
     - s8, computed (below)
   * - partition
     - alone, mean at its registers, pin driven by ``sg13g2_buf_4``; skew
     - 1.790, 0.329
     - 0.804
     - s8, sign-off
   * - top
     - worst setup and hold slack at sign-off
     - setup +0.200
     - hold +0.063
     - s8, sign-off
   * - partition
     - worst setup and hold slack at sign-off
     - setup +0.0045
     - hold +0.062
     - s8, sign-off

Partition 1's clock pin is reached 0.2 ns after the other three, because the Metal4 run of its driver net steps aside to a second track and back about every 50 um down the channel. The skew over both levels stays within the specification's 0.7 ns, with 0.023 ns to spare at the slow corner.

No report gives the arrival at a partition's clock pin, so it was computed in OpenROAD on the top's routed database of the run with the Liberty of that corner (cells, the reciprocal SRAM and the partition's view), sign-off's extraction of the top and the functional SDC, with propagated clocks and no derates, as the latest rising arrival at ``u_partitionN/clk_core``. The partition's figures in the chip are the clock report's arrivals at each partition's sinks less that arrival.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - static IR drop, worst rail
     - 0.086% (1.03 mV)
     - 0.194% (2.33 mV)
     - s8, sign-off
   * - power on the workload
     - 23.91 mW
     - 143.51 mW, partitions included
     - s8, sign-off
   * - TopMetal1 supply pin shapes, ``VDD`` and ``VSS``
     - 19 and 19
     - 155 and 161
     - s8, sign-off IR drop
   * - scan chains, flops
     - 562, 561, 563, 559 (2,245)
     - chains 0 to 15 as the partitions', 16 to 23 of 535, 526, 531, 532, 528, 531, 530, 530, chain 24 of 224 (13,447 over both levels)
     - s8, scan stitching and the scan shift check
   * - shapes on reserved tracks
     - 0
     - 0
     - s8, rule report
   * - TopMetal2 and TopVia2 shapes
     - 0
     - 0
     - s8, TopMetal2 check
