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

Fourth run (p2)
---------------

Run p2 takes the RTL of 514b97b, in which each SRAM wrapper holds its read data in flops on a gated read clock, through the flow with the manufacturability rules applied at every stage. On route-3 the rule report had found 457 padding violations and clock trunk wire on Metal2 and Metal3 away from the pins:

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          386        1955
   one free site beside padded cells               2555         498
     Metal2 beyond pin access: 6439.9 um
     Metal3 beyond pin access: 6207.5 um
     violation: u_canceller.bout_beam\[22\]$_DFF_P_: 0.00 um from clkbuf_4_11_0_clk_core_regs

The padding was set only in the placement stages, so the clock tree's, the global-route repair's and the antenna repair's legalizations ignored it. The hooks of those stages now source ``rules.tcl`` as well. The trunk wire had two causes. The global router keeps a clock net to Metal4 and Metal5 only if no register clock pin hangs on it, and 208 of the 386 trunks carried one: 150 leaf nets that the tree builder had given a dummy load inverter, and 58 upper nets with flops left on them. The tree is now built with ``-dont_use_dummy_load``, and the flops on a trunk get a leaf buffer of their own. The other cause is the detailed router, which climbs from a trunk's pins to Metal4 over Metal2 and Metal3 pieces of 2 to 10 um.

The first global route of p2 did not converge and was stopped after 15 minutes. The gated read clocks of SRAM 1 and SRAM 3 had flops on both sides of the column, the placer had put the gates in the shared channel, and those trunks cannot cross an SRAM on Metal4:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_2_0_u_sram1.read_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_sram3.read_clk
   [INFO GRT-0102] Start extra iteration 13/30

After global placement each wrapper's read flops and clock gate are now moved beside the macro's pins (``read_flops.tcl``). Global routing then converged without overflow, with a worst slack of +0.11 ns and no padding violation until the antenna diodes:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (4).
    u_canceller.g_gain\[0\].u_gain_gate.u_gate
   violation: u_canceller.g_gain\[0\].u_gain_gate.u_gate: 0.00 um from ANTENNA_242

The flow's own antenna repair stops on that check, so the global-route hook repairs with diodes alone, and the diodes of the last round are legalized before detailed routing.

Routing the trunks alone ahead of the other nets was tried to shorten their pin access. Routed alone they still had 438 violations, with pieces of 3 to 8 um on Metal3, and held to Metal4 and above they kept 125 spacing markers after eight iterations. The pass was dropped.

Detailed routing of p2 stalled, with or without that pass, on Metal4 shorts over SRAM 0 and SRAM 1, where the read data of SRAM 1 (``sram_rdata[64]`` to ``[127]``), its write data and the scan-enable buffers of its read flops cross the column on TopMetal1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 740.
   Viol/Layer      Metal2 Metal4 Metal5 To..l1
   Metal Spacing        5    104      8     13
   Short                0    610      0      0

Two layouts were tried against it and stopped at global route. With SRAM 1's read flops in the shared channel under SRAM 0, the channel's east end overflowed. With TopMetal1 derated to 0.4, the east end of the column overflowed instead. To give the top a routed block, p2 was routed with the detailed router stopped after eight iterations.

.. list-table:: Rule report and routing, route-3 against p2
   :header-rows: 1

   * - Figure
     - route-3
     - p2
   * - Clock trunk violations (trunks checked)
     - 1955 (386)
     - 442 (239)
   * - Trunk wire on Metal2 / Metal3 beyond pin access
     - 6440 / 6208 um
     - 291 / 1954 um
   * - Trunk wire on TopMetal1
     - none
     - 416 um (two root nets of the read clock gates, see GRT-0273 above)
   * - Padding violations
     - 498
     - 1 (a diode of the antenna repair after detailed routing)
   * - Reserved-track violations
     - 0
     - 0
   * - Router violations at the end of detailed routing
     - 0
     - 1170 (920 Metal4 shorts over SRAM 0 and SRAM 1)
   * - Setup and hold slack, ``func``, one corner a session, extracted (``make partition-timing``)
     - -0.125 ns and +0.0002 ns at sign-off
     - +0.388 ns (slow) and +0.051 ns (fast)

The rule report was run without clock reports, which need the top's routed netlist, so its clock part fails as "no clock report given". Still open: the Metal4 shorts over SRAM 0 and SRAM 1, the trunks' pin access on Metal2 and Metal3, the two root nets on TopMetal1 and the diode beside ``u_input.sample_ant[27]``.

The whole sign-off was run on p2 (``signoff run signoff/rfi_partition.toml -D variant=p2``). Setup now passes at every corner (worst +0.247 ns at the slow corner), hold passes (worst +0.036 ns at the fast corner), and electrical, clocks, power (24.0 mW in the supply analysis) and static IR drop (0.08% on VDD) pass. Routing fails on the stalled shorts, LVS on one supply short among them, and antenna on one net:

.. code-block:: text

   FAIL  routing      4 of 14 items passed
           fail rules/Short/Metal4: 461 ... VDD and net2342 at 31.680 1522.920 um
   FAIL  lvs          9 of 10 items passed
           fail shorts: 1 shorts: VDD [clkbuf_leaf_55_clk_core_regs/VDD (810.00, 1419.39)] with VSS [...] with net8283 [place8283/A (113.52, 1173.69)]
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net7043 on Metal3 at place7033/A (ratio 235.82, at most 200.00)

Run p4: Metal4 blocked over the SRAMs
-------------------------------------

The SRAM's LEF obstructs Metal4 only in strips, with gaps at its Metal4 supply pins, so the global router counted Metal4 tracks over the column. Run p4 restarted p2 from its clock-tree database (``4_cts.odb``) with a hook before global routing that placed a Metal4 obstruction over the whole outline of each SRAM. Global routing had no overflow, with Metal4 at 23.8% and TopMetal1 at 17.2% of their capacity:

.. code-block:: text

   Metal4          187559         44639           23.80%             0 /  0 /  0
   TopMetal1        52261          8994           17.21%             0 /  0 /  0

Detailed routing converged faster than p2 but still stalled, with Metal4 shorts as before, so the cause is not only the gaps in the SRAM's obstruction. It was stopped after seven iterations, and the hook was not kept.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 514.
   [INFO DRT-0199]   Number of violations = 496.
   Viol/Layer      Metal2 Metal4 Metal5 To..a1 To..l1
   Metal Spacing       13     10     31      0     89
   Short                0    265     25      8     55

.. list-table::
   :header-rows: 1

   * - Iteration
     - p2 markers
     - p4 markers
   * - 2
     - 836
     - 599
   * - 4
     - 725
     - 531
   * - 6
     - 643
     - 496

The shorts of p2's sign-off run lie over SRAM 1 (for example VDD with ``net2342`` at 31.68, 1522.92 um), away from any SRAM pin, so the next step is to find which nets the global router sends down from TopMetal1 over the column, and to keep the crossing nets on TopMetal1 and Metal5 until they reach a channel.

Run p5: TopMetal1 on its own pitch
----------------------------------

The shorts had a plain cause. The platform's track file puts TopMetal1 tracks 2.28 um apart, but the technology LEF gives TopMetal1 a pitch of 3.28 um (1.64 um width and 1.64 um space). The detailed router could use only every other track, while the global router, with its derate of 0.3, counted one track in 3.26 um. The nets across the SRAM column were therefore given about a third more TopMetal1 than the detailed router could draw. Two nets then shared one track in turns (``net7711``, SRAM 1's ``A_DIN[7]``, ran on TopMetal1 at x = 104.06 um in four pieces and on Metal4 in between), and the Metal4 pieces lay on the SRAM's 2.81 um supply pins.

The tracks are now made on the LEF pitch (``tracks.tcl``: pitch 3.28 um, offset 1.64 um), and TopMetal1 has no derate, which leaves the global router's capacity as it was (52,289 against 52,261 edges). Run p5 took p2's global route, remade only its TopMetal1 tracks, and routed it again at six threads:

.. list-table:: Router markers by iteration
   :header-rows: 1

   * - Iteration
     - p2
     - p5
   * - 1
     - 1536
     - 983
   * - 3
     - 836
     - 40
   * - 6
     - 643
     - 5
   * - end of the first route
     - 1170 (stopped after 8)
     - 0 (32 iterations, 13 minutes)

The antenna rounds that follow (27 diodes) also ended with no marker. The partition of the clean ``make signoff`` run (s1), which takes the new tracks from the floorplan on, routed globally with no overflow and reached zero markers as well.

Partition ECO (s1e, s1f)
------------------------

s1's partition missed setup by 0.067 ns, hold by 0.023 ns and the slew limit at three SRAM pins on sign-off's parasitics. The routed ECO that had been written for the top now serves both levels (``flow/common/eco.tcl``, ``make partition-eco-final``): it reads sign-off's extraction of each corner, repairs, legalizes the new cells, reroutes the changed nets and keeps the double-width clock trunks as they are. Run s1e applied it to a copy of s1's layout:

.. code-block:: text

   Before the ECO:
   worst slack max -0.067
   worst slack min -0.023
   [INFO RSZ-0038] Inserted 13 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   Nets rerouted after the repair: 40
   Clock trunks kept with their wires: 239

The router stopped with 80 markers, every one on a held trunk's own shapes or between a trunk and a supply rail. Sign-off judged the layout itself: routing, antenna, LVS, the kit's DRC deck and slack (39 of 39 items) passed. Electrical still failed, and worse than before, at ``u_sram1.u_macro/A_ADDR[8]`` (1.357 ns against 0.595 ns). The net runs from the logic across SRAM 0 and SRAM 1 to the north pin channel, where no cell can be placed on the way, and the repair had buffered it at the driver only.

The ECO now first buffers every SRAM input over its slew limit with a ``sg13g2_buf_8`` placed at the pin, on the extracted nets, before the general repair. Run s1f, the same start with that step, inserted three such buffers and passed routing, antenna, LVS, electrical (19 of 19) and slack (39 of 39).

.. list-table:: Sign-off of s1's partition before and after the ECO
   :header-rows: 1

   * - Figure
     - s1
     - s1e
     - s1f
   * - Setup slack, slow
     - -0.067 ns
     - met
     - met
   * - Hold slack, fast
     - -0.023 ns
     - met
     - met
   * - Pins over the slew limit, slow
     - 3 (1.149 ns worst)
     - 3 (1.357 ns worst)
     - 0
   * - Routing, LVS, antenna
     - pass
     - pass
     - pass
   * - Kit DRC deck
     - pass
     - pass
     - not run on its own (see the whole run below)

The whole sign-off was then run on s1f and its figures recorded (``signoff run signoff/rfi_partition.toml -D variant=s1f --record``, which writes ``runs/signoff.csv``). Every check passed, the kit's DRC deck and the mutants among them:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        39 of 39 items passed, 123 s
   PASS  routing      6 of 6 items passed, 220 s
   PASS  lvs          10 of 10 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 677 s
   PASS  mutants      2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 839 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfi_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its recorded figures are setup slack +0.199 ns, hold slack +0.054 ns, 23.95 mW on the workload, 342,292 um2 of cells and 1,224,130 um of wire. s1f is s1's partition (flow of 1ab1316) with the ECO of 71d97c6 applied by hand, so it stands as the figures to compare against, and the partition of a whole ``make signoff`` run is judged against them.
