Whole sign-off runs
===================

``make signoff VARIANT=NAME`` rebuilds both levels from a clean checkout to GDS, ECOs included, writes the partition's timing views one corner a session, runs the installed sign-off on each level and then the project's own checks (``mk/signoff.mk``). The partition's sign-off runs beside the top's build. Each run below was started in a fresh ``git clone`` of the commit named, with an empty ``build/`` and ``NUM_CORES=8 SIGNOFF_JOBS=6``.

Run s1
------

Run s1 started from a clean clone of 1ab1316. The partition was built from synthesis to GDS in 28 minutes of stage time (13.7 of them in global routing and its repairs, 7.8 in detailed routing), with no global-route overflow and no router marker after detailed routing. Its sign-off then ran whole:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 57 s
   FAIL  electrical   13 of 19 items passed, 119 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_sram1.u_macro/A_ADDR[8] 1.149 ns (at most 0.5952), u_sram1.u_macro/A_DIN[63] 0.6387 ns (at most 0.5952)
   FAIL  slack        36 of 39 items passed, 120 s
           fail setup/func/slow_1p08V_125C: -0.06674 ns (at least 0), u_updater.update_write_only$_DFFE_PN0P_/Q to _27416_/D; 1 of 4799 endpoints miss, by 0.06674 ns in all
           fail hold/func/fast_1p32V_m40C: -0.022678 ns (at least 0), u_correlator.selected_beam_im[7]$_DFF_P_/Q to u_correlator.word[32]$_DFF_P_/D; 2 of 4799 endpoints miss, by 0.02349 ns in all
   PASS  power        3 of 3 items passed, 323 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 730 s
   SIGNOFF FAIL rfi_partition (not signed off): 20 passed; failed: gatesim, routing, antenna, drc, lvs, slack, electrical; open: record

Routing, antenna, DRC, LVS and gatesim failed only on their pending rows, which still named p2's shorts ("nothing fails under the pending row ... remove the row"): the layouts themselves passed. The partition on the frozen RTL thus routes clean with the TopMetal1 tracks of p5, and DRC passes with 0 markers (the SRAM is a black box to the deck, and density was not checked).

.. list-table:: Partition figures of s1
   :header-rows: 1

   * - Figure
     - s1
   * - Placed cells, utilization of the core
     - 21,433, 55.4%
   * - Setup slack, slow corner
     - -0.067 ns (1 endpoint)
   * - Hold slack, fast corner
     - -0.023 ns (2 endpoints)
   * - Clock latency (mean) and skew
     - 1.875 ns and 0.474 ns
   * - Power on the workload
     - 23.95 mW
   * - Static IR drop
     - 0.096% (1.16 mV)
   * - Wire length, vias
     - 1,222,257 um, 134,728

The remaining misses are electrical and timing on extracted parasitics, which the ECO stage is for, so s1 was stopped while the top was in detailed routing, and the ECO was made part of each level's build (``partition-eco-final``, ``top-eco-final``). s1's partition layout was kept as s1e to try the partition's ECO.

Runs s2 to s4
-------------

Runs s2 (bf30c09), s3 (7358277) and s4 (a5c04cd) were stopped during the partition's build, each when a fault of the ECO stage was found on a trial layout: the router iteration limit that the flow's own ``DETAILED_ROUTE_END_ITERATION`` (64) overrode, the clock port net without the double-width rule, and the SRAM pins that the ECO's repair left over the slew limit (s1e). A level's build digest covers every flow script, so a fix made during a run would have rebuilt the level from synthesis at the next step, and each fix started a new run instead.

Run s5
------

Run s5 started from a clean clone of 71d97c6 (``make signoff VARIANT=s5``). Before the partition's sign-off began, the clone was moved to b925ed8, which adds ``runs/signoff.csv`` and run records and changes no input of either level's build. The partition was built to GDS, its ECO buffered three SRAM pins, inserted 29 hold buffers and rerouted 83 nets, and its sign-off passed whole, the comparison with the recorded figures included:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 57 s
   PASS  slack        39 of 39 items passed, 58 s
   PASS  routing      6 of 6 items passed, 170 s
   PASS  lvs          10 of 10 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 631 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfi_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Its layout equals s1f's: every recorded figure is the same.

.. list-table:: Partition figures of s5
   :header-rows: 1

   * - Figure
     - s5
   * - Placed cells, cell area, utilization of the core
     - 21,476, 342,292 um2, 55.4%
   * - Setup slack (slow corner)
     - +0.199 ns
   * - Hold slack (fast corner)
     - +0.054 ns
   * - Clock latency (mean), skew, port skew
     - 1.872 ns, 0.474 ns, 0.178 ns
   * - Power on the workload
     - 23.95 mW
   * - Static IR drop
     - 0.096% (1.15 mV), against the partition's 1%
   * - Kit DRC deck, router markers
     - 0, 0
   * - Coverage, mutants
     - 100% lines and branches, 96.7%
   * - Wire length, vias
     - 1,224,128 um, 134,990

The top of s5 was synthesized, placed, given its clock tree and routed with no global-route overflow and no router marker. Its ECO then read sign-off's extraction (setup -0.956 ns and hold -0.119 ns with the flow's constraints, which add 0.1 ns of hold uncertainty on the control-to-core crossing), inserted 60 repair and 39 hold buffers, rerouted 214 nets and ran one antenna round, but the final report stopped on the extraction it writes:

.. code-block:: text

   [WARNING RCX-0114] Net 35835 clk_core does not start from an iterm or a bterm.
   [ERROR STA-1670] .../gastropod_rfi/s5/6_final.spef line 1361359, syntax error

The ECO had held ``clk_core`` and ``clk_ctrl`` with the other double-width trunks, and ``clk_core`` lost its Metal5 piece from the pin at the west edge to x = 21.6 um, so its SPEF entry had no connection. The same had happened on t4d, whose end was not read before s5 reached that stage. A failed top build left no layout stamp, so ``make signoff`` went on to build the top a second time, and was stopped. 50dba1f (ports left in place) did not cure it. c317a6a reroutes the nets of ports instead of holding them, and since that changes a common script, s5 was started again on it, with the partition rebuilt from synthesis.

On c317a6a (the clone moved on with ``git pull``, so ``build/`` kept only what the digests allow), ``make signoff VARIANT=s5`` rebuilt the partition from synthesis, since a common script had changed. Its ECO held 238 trunks (the port net is now rerouted) and its sign-off passed whole again, with the recorded figures within 2% (setup +0.199 ns, hold +0.054 ns, 23.95 mW, 1,224,092 um of wire).

The top was then built again on the new views. Before its ECO it missed setup by 0.029 ns and hold by 0.071 ns with the flow's constraints, and the ECO rerouted 204 nets with 664 trunks held and the port nets free. The final report stopped on the same fault:

.. code-block:: text

   [WARNING RCX-0114] Net 35835 clk_core does not start from an iterm or a bterm.
   [ERROR STA-1670] .../gastropod_rfi/s5/6_final.spef line 1362855, syntax error

Holding the port nets was therefore not the cause either. The ECO breaks the connection of both clock ports to their Metal5 pins at the west edge whether the nets are held or rerouted, and the cause is not yet found. The clone still had the older ``signoff`` target, which began the top's build a third time, and the run was stopped there. The top has no sign-off verdict from a ``make signoff`` run, and its layouts of s5 were removed by that restart.

.. list-table:: What s5 gave
   :header-rows: 1

   * - Level
     - Result
   * - Partition (twice: on 71d97c6 and on c317a6a)
     - GDS, ECO, SIGNOFF PASS, record within 2%
   * - Top
     - routed with no overflow and no router marker; the ECO stage stops at the final report (STA-1670), so no GDS after the ECO and no sign-off verdict
   * - Own checks
     - not run, since they need the top's final netlist and SPEF

s6: both levels to a verdict
----------------------------

Run s6 started from a clean clone of 31eca2e (``make signoff VARIANT=s6 NUM_CORES=8 SIGNOFF_JOBS=6``, 20:12 to 22:17). Before the top's sign-off began, the clone was moved to 76750b6, which changes no input of either level's build (the path of the partition's sign-off report in ``signoff/gastropod_rfi.toml``, ``signoff/pending``, run records). Each level was built once from synthesis; the clone's log is the source of every line below.

The partition's ECO buffered three SRAM pins, inserted 11 buffers and 29 hold buffers, rerouted 41 nets with 238 trunks held, and its ports all reached their pins. Its sign-off:

.. code-block:: text

   SIGNOFF PASS rfi_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=3.4229e+05 wire_length_um=1.2241e+06 power_mw=23.947 setup_slack_ns=0.19922 hold_slack_ns=0.053784 ...

The top, on s6's partition views, routed with no global-route overflow and no router marker. Before its ECO it missed setup by 0.472 ns with the flow's constraints; the ECO (one round, 31eca2e) inserted 72 buffers and 22 hold buffers, rerouted 103 nets, and stopped at 285 router markers, all on clock nets. Its ports reached their pins, and the final report and GDS were written. Sign-off of the top:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.24772 ns (at least 0), u_sequencer.done_valid$_DFFE_PN0P_/Q to
              u_vis_corrector.head[1]$_DFFE_PP_/D; 19 of 9686 endpoints miss, by 1.814 ns in all
   OPEN  electrical   11 of 19 items passed   (11 pins over the slew limit, worst partition_diode_1310/A 2.64 ns
                                               against 2.507; 16 over capacitance, worst wire20289/X 405.7 fF against 300)
   FAIL  routing      6 of 7 items passed     (only the pending row of s5's shorts, which s6 does not have)
   FAIL  drc          3 of 4 items passed, 2714 s   (only the pending row; the kit's deck found nothing)
   PASS  lvs, power, ir, levels, gatesim, equiv, rtl, crossings, clocks, sdc ...
   OPEN  mutants      80 % (at least 85), 24 of 30 caught
   OPEN  record       runs/signoff.csv has no row for gastropod_rfi
   SIGNOFF FAIL gastropod_rfi (not signed off): 24 passed; failed: routing, drc, slack; open: mutants, electrical, record

The setup path runs through ``fanout20258``, an ``sg13g2_buf_1`` that the ECO's design repair inserted: it drove 165 fF with a slew of 1.04 ns once routed. The repair had timed it by wire load (``EST-0027``), since sign-off's extraction has no entry for a net that the repair makes or changes; every pin over a limit was likewise on a net of the ECO. The same kind of miss, with other figures, is in s5's top (``runs/top_route.rst``).

The project's own checks ran on s6's routed layouts:

.. code-block:: text

   SUMMARY func slow: setup WNS -0.248 TNS -1.814 (19 endpoints), hold WNS 0.160 TNS 0.000 (0 endpoints)
   SUMMARY func fast: setup WNS 2.525 TNS 0.000 (0 endpoints), hold WNS 0.060 TNS 0.000 (0 endpoints)
   SUMMARY shift slow: setup WNS 5.491 ..., hold WNS 0.160 ...
   SUMMARY shift fast: setup WNS 7.259 ..., hold WNS 0.060 ...
   BOTH slow: sinks 13464, insertion 2.967 to 3.476 ns, skew 0.509 ns      PASS: clock insertion and skew at slow
   BOTH fast: sinks 13464, insertion 1.371 to 1.707 ns, skew 0.337 ns      PASS: clock insertion and skew at fast
   rfi_partition: clock trunks 641 violations (Metal2 427.7 um, Metal3 1890.7 um, TopMetal1 406.6 um beyond pin access), padding 0
   gastropod_rfi: clock trunks 3880 violations (Metal2 9503.1 um, Metal3 14504.2 um beyond pin access), padding 1
   PASS: TopMetal2 (both levels)
   PASS: scan shift through 4 chains of rfi_partition
   PASS: scan shift through 25 chains of gastropod_rfi
   XCHECK PASS (600 edges judged over 39 control bits, 0 unknown)

Flat timing fails only on the top's setup path above; every path across the partition boundary has at least 0.479 ns of setup and 0.483 ns of hold slack at the slow corner. The rule report fails at both levels on clock trunk wire below Metal4 (and, in the partition, on its ``clk_core`` port net, which has no double-width rule), and at the top on one flop beside an antenna diode of the router's repair.

.. list-table:: What s6 gave
   :header-rows: 1

   * - Level
     - Result
   * - Partition
     - GDS, ECO, SIGNOFF PASS, record within 2%
   * - Top
     - GDS after the ECO; SIGNOFF FAIL on setup (-0.248 ns) and, open, on electrical, mutants and the record; DRC, LVS, IR drop and power pass
   * - Own checks
     - all ran; flat timing (func slow setup) and the rule report fail, the rest pass

s7: two ECO rounds at the top
-----------------------------

Run s7 started from a clean clone of 98792ba (``make signoff VARIANT=s7 NUM_CORES=8 SIGNOFF_JOBS=6``, 21:33), which has the ECO of 5185ec1 (held trunks over changed cells routed anew, a second design repair on placement estimates). While the partition was being built, the clone was moved to 66c0322 (two ECO rounds at the top; ``mk/top.mk`` only, which the partition's digest does not read, so its digest stayed ``b89ef72e...``) and then to 28c419f (``signoff/pending`` only). The top's build began at 22:10, after the first move and before the second; its sign-off began at 23:18, after both.

The partition's ECO inserted 11 buffers and 29 hold buffers, and the second repair 6 buffers; no held trunk ran over a changed cell, 45 nets were rerouted, and the antenna round inserted 8 diodes. Its sign-off failed on two clock trunks that the router had left open:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail opens: 2 of 21668 signal nets open: delaynet_1_clk_core (delaybuf_2_clk_core/A on Metal1 at 479.330 682.085 um
              does not reach delaybuf_1_clk_core/X), delaynet_4_clk_core (delaybuf_1_clk_core/A on Metal1 at 426.530 689.645 um
              does not reach delaybuf_4_clk_core/X)
   FAIL  lvs          9 of 10 items passed   (the same two nets in 2 and 3 pieces)
   FAIL  parasitics   0 of 3 items passed    (the same two nets)
   SIGNOFF FAIL rfi_partition (not signed off): 25 passed; failed: routing, lvs, parasitics
   figures: ... setup_slack_ns=0.20325 hold_slack_ns=0.053699 power_mw=23.944 ...

Both nets were held trunks, with no guides, and their pins did not change. Four antenna diodes of the ECO's own repair (``ANTENNA_285`` to ``ANTENNA_288``) were placed on the row of ``delaybuf_1_clk_core``, 4 to 10 um west of it; no other cell within that area changed. The ECO run again by hand on s7's start with a check of the held trunks' wires (s7q, 35fda33) named exactly these two. Routed anew from a new global route (s7p), they stayed open with the same two breaks, so the ECO now names such trunks in its log and leaves the verdict to sign-off. s6, whose partition ECO had no second repair and put its diodes elsewhere, passed.

The top was built on s7's partition views. Before its ECO it met setup by 0.142 ns and missed hold by 0.044 ns with the flow's constraints. Round one inserted 67 buffers and 44 hold buffers, and its second repair 20; seven held trunks over changed cells were routed anew with 135 other nets, and the ports reached their pins. Round two, on sign-off's extraction of round one, began at +0.228 ns and +0.055 ns, inserted 3 buffers and 1 hold buffer, and rerouted 6 nets. Sign-off of the top:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics, clocks, sdc, constrained, exceptions, power, ir, gatesim, rtl, equiv, structure, crossings ...
   ERROR lvs          11 of 12 items passed
         error inside/rfi_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
               and sign that off first
   OPEN  mutants      80 % (at least 85), 24 of 30 caught

The kit's DRC deck was still running on the top's GDS an hour and a half into the top's sign-off, when this record was written, so the top's DRC result and its overall verdict of s7 are not in this record; with the LVS error and the open mutants above it cannot be a pass. The project's own checks were run on s7's layouts from a copy of the clone's files, beside the running sign-off (``make -k own-checks VARIANT=s7`` with its own ``CHECKS`` folder):

.. code-block:: text

   SUMMARY func slow: setup WNS 0.136 TNS 0.000 (0 endpoints), hold WNS 0.198 TNS 0.000 (0 endpoints)
   SUMMARY func fast: setup WNS 2.587 ..., hold WNS 0.065 ...
   SUMMARY shift slow: setup WNS 5.194 ..., hold WNS 0.198 ...
   SUMMARY shift fast: setup WNS 7.043 ..., hold WNS 0.065 ...
   FAIL: 8 driven nets without parasitics, 0 partly annotated        (each corner and mode)
   BOTH slow: sinks 13464, insertion 3.056 to 3.576 ns, skew 0.521 ns
   BOTH fast: sinks 13464, insertion 1.340 to 1.767 ns, skew 0.427 ns
   FAIL: 8 driven nets without parasitics, 0 partly annotated        (clock report, both corners)
   rfi_partition: clock trunks 641 violations (Metal2 424.7 um, Metal3 1882.0 um, TopMetal1 406.6 um), padding 0
   gastropod_rfi: clock trunks 3957 violations (Metal2 10576.6 um, Metal3 15075.2 um), padding 0
   PASS: TopMetal2 (both levels)
   PASS: scan shift through 4 chains of rfi_partition
   PASS: scan shift through 25 chains of gastropod_rfi
   XCHECK PASS

Flat timing and the clock report fail because the two open trunks of each of the four partitions (8 nets) have no parasitics; with those nets unannotated, every path met setup and hold, and insertion and skew were within 5.1 ns and 0.7 ns.

.. list-table:: What s7 gave
   :header-rows: 1

   * - Level
     - Result
   * - Partition
     - GDS, ECO; SIGNOFF FAIL on two clock trunks left open by the ECO's router (routing, LVS, parasitics)
   * - Top
     - GDS after two ECO rounds; slack, electrical, routing, parasitics, power, IR drop, clocks and LVS of its own wiring pass; LVS errs on the partition inside, mutants open; DRC not finished at this record
   * - Own checks
     - all ran; flat timing, clock report and rule report fail, the rest pass

Run s8
------

Run s8 started from a clean clone of e83305e (``make signoff VARIANT=s8 NUM_CORES=8 SIGNOFF_JOBS=6``, 03:20). It has this round's flow: the clock rule traced from the clock ports, the trees' cells held in place from the global-route stage, leaf buffers and no dummy loads in the top's tree, the partition's clock pin on Metal5 and the ECO that puts back held trunks' wires after its antenna repair (``runs/trunk_layers.rst``, ``runs/eco_opens.rst``). The clone was later moved to 295b31e and then 8113bf5, which change only ``runs/signoff.csv``, ``signoff/pending`` and run records; the top's sign-off step found both levels' inputs unchanged ("inputs unchanged since the last build of s8, layout kept"). The partition was built in 35 minutes (03:55) and the top in 51 (04:46).

The partition's ECO started at +0.016 ns setup and +0.003 ns hold with the flow's constraints, inserted 6 buffers, 74 hold buffers and 8 more from the second repair, routed two held trunks anew over changed cells and 91 nets in all, and its antenna round inserted 11 diodes. No held trunk's wire was removed or changed:

.. code-block:: text

   Held trunks whose wire the antenna repair removed or changed, put back: 0
   Held trunks whose wire the router changed: 0

Its sign-off passed every check but the record, whose setup slack had moved with the flow:

.. code-block:: text

   FAIL  record       18 of 19 items passed
         fail setup_slack_ns: 0.004518, recorded as 0.19931 (within 0.169)
   SIGNOFF FAIL rfi_partition (not signed off): 28 passed; failed: record

The worst setup path runs in the input stage, from ``u_input.block_chan[3]`` to ``u_input.smp_ready``, through a placement buffer of drive 1 on 126 fF (``place7141``), and meets the period by 0.0045 ns. The slack figures were renewed from this run (``signoff run ... --only slack --record``, 295b31e), and the same layout's sign-off was run again, outside ``make signoff``, into the same folder:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rfi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.004518 hold_slack_ns=0.061683 power_mw=23.91 ir_drop_pct=0.086 placed_cells=21538
            wire_length_um=1.211e+06 clock_latency_ns=1.790 clock_skew_ns=0.329 mutants_percent=96.7

The top's first ECO round started at +0.260 ns setup and -0.113 ns hold, inserted 76 buffers, 33 hold buffers and 26 more from the second repair, rerouted 123 nets and inserted 27 diodes in two antenna rounds. The second round started at +0.198 ns and +0.063 ns, inserted 7 buffers, rerouted 11 nets and 4 diodes. No held trunk was changed in either round.

The top's sign-off (04:47 to 05:39, the kit's DRC deck taking 2935 s) failed on routing alone, with its mutants and record open:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Short/Metal5: 8 in build/signoff/gastropod_rfi/routing/violations.txt: clk_core_partition_0_net
              and inst:u_partition0 at 1043.800 776.430 um, clk_core_partition_0_net and inst:u_partition0 at
              1043.800 776.730 um, clk_core_partition_1_net and inst:u_partition1 at 2099.800 776.430 um and 5 more
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2935 s
   PASS  levels       1 of 1 items passed
   OPEN  mutants      80 % (at least 85), 24 of 30 caught
   OPEN  record       runs/signoff.csv has no row for gastropod_rfi
   SIGNOFF FAIL gastropod_rfi (not signed off): 27 passed; failed: routing; open: mutants, record
   figures: setup_slack_ns=0.20032 hold_slack_ns=0.06325 power_mw=143.51 ir_drop_pct=0.194 placed_cells=43986
            wire_length_um=3.024e+06 drc_violations=0

The eight markers lie two at each partition's clock pin, 0.1 um above and below it. The partition's clock pin is 0.2 um wide, and the top's driver net enters it with the double-width Metal5 of the clock rule (0.4 um), which overlaps the Metal5 blockage that the partition's abstract draws beside the pin. The top's DRC and LVS take the partition as a black box that its own sign-off passed, so they did not judge that overlap. In the partition's own database the clock net's wire at the pin is itself 0.4 um of Metal5 (y 755.38 to 755.78 um, up to x = 1031.6 um), and no other Metal5 lies within 2 um of the pin, so in the assembled layout the two wires of the one net coincide. The flow now draws clock pins 0.4 um wide (9ce7dff), which no whole run has built yet, and the markers stand in ``signoff/pending``.

The project's own checks ran on s8's layouts as the last part of ``make signoff``:

.. code-block:: text

   SUMMARY func slow: setup WNS 0.005 TNS 0.000 (0 endpoints), hold WNS 0.156 TNS 0.000 (0 endpoints)
   SUMMARY func fast: setup WNS 2.716 TNS 0.000 (0 endpoints), hold WNS 0.050 TNS 0.000 (0 endpoints)
   SUMMARY shift slow: setup WNS 4.568 ..., hold WNS 0.156 ...
   SUMMARY shift fast: setup WNS 7.037 ..., hold WNS 0.050 ...
   BOTH slow: sinks 13464, insertion 3.051 to 3.728 ns, skew 0.677 ns
   BOTH fast: sinks 13464, insertion 1.401 to 1.867 ns, skew 0.466 ns
   Manufacturability rules of rfi_partition
   clock trunks on Metal4/Metal5 at 0.4 um          239         648
   one free site beside padded cells               2571           0
   reserved Metal4/Metal5 tracks free             51425           0
   Manufacturability rules of gastropod_rfi
   clock trunks on Metal4/Metal5 at 0.4 um          327         987
   one free site beside padded cells               6509           0
   reserved Metal4/Metal5 tracks free             58085           0
   PASS: TopMetal2 (both levels)
   PASS: scan shift through 4 chains of rfi_partition
   PASS: scan shift through 25 chains of gastropod_rfi
   XCHECK PASS

The whole run took 2 h 23 min. Its last lines read the partition's report as it stood then, which was that of the second sign-off:

.. code-block:: text

   rfi_partition: SIGNOFF PASS
   gastropod_rfi: SIGNOFF FAIL

``make handoff`` on the same build then wrote every view of both levels and passed its check ("PASS: hand-off views of both levels").

.. list-table:: What s8 gave
   :header-rows: 1

   * - Level
     - Result
   * - Partition
     - GDS, ECO; SIGNOFF FAIL on the record alone, then SIGNOFF PASS on the same layout with the slack figures renewed
   * - Top
     - GDS after two ECO rounds; SIGNOFF FAIL on 8 routing markers at the partitions' clock pins; slack, electrical, DRC, LVS, IR drop, power, clocks and levels pass; mutants and record open
   * - Own checks
     - all ran; flat timing, clock report, TopMetal2, scan shift and the four-state simulation pass; the rule report fails on the clock trunk rule at both levels

Run s9
------

Run s9 started from a clean clone of 1ca4509 (``make signoff VARIANT=s9 NUM_CORES=8 SIGNOFF_JOBS=6``, 05:47), which adds the 0.4 um clock pins of 9ce7dff to s8's flow, so that the top's double-width clock wire meets a pin of its own width at each partition. The partition's layout came out the same as s8's but for its clock pin (the same figures to the last digit, 1,211,235.73 um of wire), and its sign-off in ``make signoff`` passed whole, the record included:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.004518 hold_slack_ns=0.061683 power_mw=23.91 ir_drop_pct=0.086

The top was built by 07:18, and both ECO rounds changed no held trunk. Its sign-off found no routing marker: the only failing item of the routing check was the pending row of s8's eight markers, which the clone still carried.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 131 s
   FAIL  routing      6 of 7 items passed, 384 s
         fail pending/rules/Short/Metal5: nothing fails under the pending row gastropod_rfi:routing:rules/Short/Metal5: remove the row

The row was removed (0a4a470). The session that ran s9 ended before the top's DRC, LVS, mutants and the own checks finished, and those runs stopped with it. In the next session the same clone, moved to 0a4a470 (which changes no input of either level: run records, README and the removed pending row), ran ``make signoff-top signoff-own VARIANT=s9`` on s9's layouts, which the input digests kept (07:49 to 08:48):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 2937 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN gastropod_rfi (not signed off): 28 passed; open: mutants, record; not applicable: lock, frozen, rebuilt, faults

Every other check passed (routing, LVS, slack, electrical, clocks, IR drop, power among them), with setup +0.200 ns, hold +0.063 ns at the fast corner, 143.51 mW, IR drop 0.194% and 3,024,184.73 um of wire, as in s8. The own checks on the same layouts:

.. code-block:: text

   SUMMARY func slow: setup WNS 0.005 TNS 0.000 (0 endpoints), hold WNS 0.156 TNS 0.000 (0 endpoints)
   SUMMARY func fast: setup WNS 2.716 TNS 0.000 (0 endpoints), hold WNS 0.050 TNS 0.000 (0 endpoints)
   BOTH slow: sinks 13464, insertion 3.051 to 3.728 ns, skew 0.677 ns
   BOTH fast: sinks 13464, insertion 1.401 to 1.867 ns, skew 0.466 ns
   clock trunks on Metal4/Metal5 at 0.4 um          239         648   (partition)
   clock trunks on Metal4/Metal5 at 0.4 um          327         987   (top)
   PASS: scan shift through 25 chains of gastropod_rfi
   xcheck: passed

Flat timing, clock insertion and skew, TopMetal2, scan shift and the four-state check passed; the rule report failed on the trunks alone (padding and reserved tracks 0 at both levels), as in s8. s9 is the top's first run in which no check failed, so its row was recorded from it: ``signoff run signoff/gastropod_rfi.toml -D variant=s9 -D partition=s9 --record --only bench,structure,design,size,placement,exceptions,constrained,parasitics,slack,power,routing`` wrote 17 figures to ``runs/signoff.csv`` (9abc007), and the pending record row was removed. The same checks run again with the record check (``--only ...,record``, own ``--out``) then gave ``PASS  record  18 of 18 items passed``.

Whole sign-off at ca62210 on s9's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the trunk stage of s10 was taken out of the flow again (cc2aaca), the build inputs of the commit equal 1ca4509's: ``scripts/stage_inputs.py`` gives both levels the digests stamped on s9's build. The s9 clone was moved to ca62210 and both sign-offs were run whole on s9's layouts, each with its own ``--out`` (11:14 to 12:06):

.. code-block:: text

   SIGNOFF PASS rfi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 3104 s
   FAIL  record       18 of 19 items passed, 0 s
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): beam_latency_spread, die_aspect
   SIGNOFF FAIL gastropod_rfi (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, faults

The top's row had been recorded from the figure checks alone, without the goals check that computes the beam latency spread and the die's aspect, so the whole run's record check missed those two. They were recorded from s9 with ``--record --only size,bench,goals,levels`` and ``--only size,placement,goals`` (beam latency spread 0, aspect 2; the other figures unchanged). The figure checks with the record check then gave ``PASS  goals  7 of 7`` and ``PASS  record  20 of 20 items passed`` (``--only bench,structure,design,size,placement,exceptions,constrained,parasitics,slack,power,routing,goals,record``, own ``--out``). A second whole sign-off of the top on s9's layouts, at 9cd6a9d with those figures recorded (12:12 to 13:06, own ``--out``), then gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 3074 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN gastropod_rfi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

So the top's verdict on release 1.1's layouts is SIGNOFF OPEN on the mutant row alone, and the partition's SIGNOFF PASS.

``make handoff VARIANT=s9`` on the same build wrote the views of both levels and its check passed (``PASS: hand-off views of both levels``; clock insertion at the partition's ``clk_core`` at the slow corner 1.418 to 1.746 ns, registers' mean 1.545 ns).

Run s10
-------

Run s10 built the partition with the trunk stage of 0913a28 (``make signoff`` from a clean clone, 10:14) and its sign-off failed on routing, LVS and DRC: 35 trunks open and 71 Metal4 and Metal5 pieces under the minimum area (the run record Clock trunk layers). The run was stopped before the top's detailed route, and the stage was taken out of the flow (cc2aaca).

Release 1.2: run s11
--------------------

Run s11 started from a clean clone of 49ff409 (``make signoff VARIANT=s11 NUM_CORES=8 SIGNOFF_JOBS=6``, 19:32), the flow of ``RELEASE_FLOW=1.2``: clock trunks drawn on Metal4 and Metal5 after the tree, and the ECO's setup repair resizing first (``runs/trunk_layers.rst``). Two earlier starts on cfa0931 and b5bd66c were stopped in the partition's build when runs d5 and t5 found faults in the ECO's held cells and in the wire's pin marks at the partitions' clock pins. The partition was built in about 26 minutes, to about 19:58: the trunk stage drew all 239 trunks in 26 s (8 buffers mirrored), global route took 6.6 min without overflow, detailed route 6.2 min.

The partition's sign-off within ``make signoff`` failed on its record alone, since the drawn trunks moved its main figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 679 s
   FAIL  record       17 of 19 items passed, 0 s
         fail setup_slack_ns: 0.40073, recorded as 0.004518 (within 0.169)
         fail wire_length_um: 1.1966e+06, recorded as 1.2241e+06 (within 2.45e+04)
   SIGNOFF FAIL rfi_partition (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/rfi_partition.toml -D variant=s11 --record`` on the same clone, with an output folder of its own, then gave ``SIGNOFF PASS rfi_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` and renewed the row (setup +0.401 ns, hold +0.040 ns, 23.91 mW, 1,196,638 um of wire). A whole sign-off after it, again with its own output folder, gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That run's folder was put in place of the first run's as ``build/signoff/rfi_partition`` in the clone (the first kept beside it), before the top's sign-off began, because the top's levels check reads the partition's report there and needs it to say PASS. The partition's figures equal those of run d5 to the digits shown, which had the same tree and the flow of ebe843a, whose ECO ran without the resize-first pass (its log has no ``-sequence sizeup``); s11's ECO log has it.

The top's build began at 19:58: its trunk stage drew 321 of 322 trunks (``clk_core_tap_6_net`` left to the router after six attempts), global route 3.8 min without overflow, detailed route 8.5 min, and the rule report on its routed database read 3 trunk violations, all on that net. Its two ECO rounds ended at about 21:13 (the second round's detailed route took about 25 minutes), and the top's sign-off ran from 21:15 to 22:03:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 2805 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN gastropod_rfi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

Its figures (setup +0.172 ns, hold +0.063 ns, 143.33 mW, 2,977,219 um of wire) lie within 2% of release 1.1's row. A ``--record`` run of the top started beside it with its own output folder (SIGNOFF OPEN, 28 passed, open: mutants, the record not judged) renewed the row at 22:02, about a minute before the first run's record check, so which row that check read was not established; it passes against either. ``make own-checks VARIANT=s11`` was run beside the top's sign-off on the finished layouts (flat timing, clock report, rule report, TopMetal2, scan shift, four-state simulation; ``doc/rule_report.rst``), and ``make handoff VARIANT=s11`` passed at both levels (21:15 to 21:19). ``make signoff`` then ran the own checks again itself.

Release 1.3: run s12
--------------------

Run s12 started from a clean clone of 5b97369 (``make signoff VARIANT=s12``, ``NUM_CORES`` 8 and ``SIGNOFF_JOBS`` 6 by default, ``build/`` empty, 23:37), the flow of ``RELEASE_FLOW=1.3``: release 1.2's flow with the clock tree's cells kept apart for the trunk stage (``flow/README.rst``, Drawn clock trunks; ``runs/trunk_layers.rst``, Release 1.3). Experiments ran beside it on other cores, so its times are longer than s11's. The partition was built by 00:14: the trunk stage drew all 239 trunks at its first attempt (4 buffers mirrored), and the layout equals p1's (setup +0.393934 ns, hold +0.011225 ns, 1,202,780 um of wire), which had the same inputs on 6 threads.

The partition's sign-off within ``make signoff`` failed on one LVS item, its record passing:

.. code-block:: text

   FAIL  lvs          9 of 10 items passed, 422 s
         fail shorts: 1 shorts: net8094 [_17814_/B (288.48, 171.99)] with _01330_ [_20175_/Y (264.00, 119.07)]
   PASS  drc          3 of 3 items passed, 760 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rfi_partition (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, rebuilt, levels, faults

The two nets meet at one cell, ``_20192_`` (``sg13g2_nor3_1``), whose gate pins B (net8094) and C (``_01330_``) stand 0.2 um apart, each with a Via1 of its own net, under a Metal3 wire of ``_01330_``. In the layout they are apart: the database has no shape of one net touching the other; a trace of every metal and via layer of the GDS over the whole partition from ``_01330_``'s pins reaches only its own three pins; and the kit's own LVS deck (``run_lvs.py --net_only``, KLayout) on a cut of the window that holds every shape of ``_01330_``, with a label on each pin, extracts B and C as two nets. The kit's DRC deck passes. The item is therefore listed as a fault of the sign-off command's extraction (``signoff/pending``, ``rfi_partition:lvs:shorts``, reason beginning ``tool:``), with ``make net-pair-check`` (``scripts/net_pair_check.py``) standing in; on s12's partition it printed:

.. code-block:: text

   PASS: net8094 and _01330_ apart in the kit's extraction of the window around every shape of _01330_
   self-test: a Metal1 bridge between the two nets' first pins is reported joined (NETA3|NETB0|NETB1|NETB2|NETB3|NETB4)

The pending row was committed (7ceaca9) and copied into the clone's ``signoff/pending``, which no build digest reads, and the partition's whole sign-off was run again into ``make signoff``'s own folder (``signoff run signoff/rfi_partition.toml -D variant=s12 --out build/signoff/rfi_partition``, 00:37 to 00:51) before the top's sign-off began, so that the top's levels check reads a report of the same layouts and pending list:

.. code-block:: text

   OPEN  lvs          9 of 10 items passed, 290 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN rfi_partition (not signed off): 28 passed; open: lvs; not applicable: lock, frozen, rebuilt, levels, faults

The record passed against s11's row in both runs. Against s11, setup fell from +0.401 to +0.394 ns, hold from +0.040 to +0.011 ns (fast corner), and the wire grew from 1,196,638 to 1,202,780 um; power is 23.97 mW and the IR drop 0.086%.

The top's build ran from 00:14 to 01:07: its trunk stage drew all 327 trunks at the third attempt with no cell moved, and its final layout reads 0 in every rule of the rule report (``runs/trunk_layers.rst``). Its sign-off within ``make signoff`` began at 01:07. LVS passed 11 of its 12 items, the twelfth, ``inside/rfi_partition``, reading that nothing shows the partition clean, since the partition's run is open on its LVS item; that item was added to ``signoff/pending`` (and to the clone's copy) while the top's run went on, as following from the partition's tool row. ``make own-checks VARIANT=s12`` ran beside it on the finished layouts (01:26 to 01:34, all passed) and ``make handoff VARIANT=s12`` passed at both levels (01:35 to 01:39).

The top's DRC checked inside the partitions this time: with the partition's run not PASS, sign-off takes it as not shown clean, and its GDS (with the kit's SRAMs) is checked from the top (``signoff help decks``: a macro of your own needs a netlist or an earlier run in which DRC and LVS passed). Its main deck ran 2,443 s against release 1.2's 2,805 s for the whole DRC, with a resident memory near 9 GB, and reported 16,384 markers of one rule, ``metal1_pin_Offgrid``, all inside the kit's SRAMs of the partitions (4,096 under each partition): the kit's own GDS of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` holds 795 zero-size Metal1 pin shapes off the 5 nm grid (counted in the kit's file), which the partition's own run takes as a black box. Two of the six extra-rule runs were killed by the kernel for lack of memory (at 01:16 and 01:37, each near 22 GB resident), while the own checks, the hand-off and the pictures ran beside the sign-off; the others found no marker. The top's sign-off ended at 04:06:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 635 s
         error inside/rfi_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   OPEN  mutants      1 of 2 items passed, 1336 s
   ERROR drc          2 of 3 items passed, 10717 s
         error run: klayout exited with -9: no output; see build/signoff/gastropod_rfi/drc/extra4.log
   OPEN  levels       0 of 1 items passed, 0 s
         fail rfi_partition: build/signoff/rfi_partition/report.json says OPEN [open: listed at the block's level]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL gastropod_rfi (not signed off): 26 passed; failed: drc, lvs; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults

The pending row for ``inside/rfi_partition``, added while the run went on, was not applied by it. A pending row for ``metal1_pin_Offgrid`` was written too and then removed, since the DRC check ended on its error and named no rule item. The top's DRC needs a run with the partition passing (as in release 1.2) or with fewer extra-rule runs at once and nothing beside it; neither was made this session.

Cause of s12's partition LVS short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The short was read from sign-off's own extraction files of s12's partition (``build/signoff/rfi_partition/lvs``). In ``rfi_partition.ext`` the instance of ``_20192_`` is ``i6778``, and its pins C and B appear in one chain of ``merge`` lines, ending in the top-level Metal1 node ``m1_52395_25843#``, so Magic put them on one node in the partition's own geometry, not inside the cell (the cell's ``.ext`` lists A, B, C and Y as four nodes). Sign-off's GDS holds, over the two pins, a Metal1 landing, a Via1 cut and a Metal2 landing for each net: B's cut spans x = 266.34 to 266.53 um and C's 266.75 to 266.94 um at the same height, 0.22 um apart, which is the minimum Via1 spacing, and the landings keep 0.21 um (Metal2) and 0.20 um (Metal1) apart.

The kit's Magic technology, which sign-off's LVS uses (``ihp-sg13g2.magicrc``), reads Via1 from GDS with ``grow 5``, ``grow 105``, ``shrink 105``, ``shrink 95``, ``grow 95`` (its GDS input rules, layer ``m2c``; Via2 to Via4 alike, TopVia1 with ``grow 100``, ``grow 110``, ``shrink 110``). The grow and shrink by 0.105 um closes any gap of up to 0.21 um between cuts grown by 0.005 um, that is up to 0.22 um between drawn cuts, so that a via array becomes one contact area, and Magic's contact carries both metals over its area (taking the values as nanometres, which the run below bears out: joined at 0.22 um, apart at 0.23 um). Two cuts of two nets at the minimum spacing therefore become one contact and join the nets. Magic run alone with that technology on a GDS of two Metal1/Via1/Metal2 landings, each with its own label, gave one node (``NB``) with the cuts 0.22 um apart and two nodes (``NB``, ``NC``) with them 0.23 um apart.

``scripts/cut_pairs.py`` (``flow/README.rst``, Routing) lists every pair of cuts of two nets within that reach on a database. It found exactly the one pair of the short on s12's partition and p1's detailed route, and none on s11's partition or s12's top, whose LVS had no short:

.. code-block:: text

   Via1: 88925 cuts, 1 pairs of two nets within 0.22 um
     _01330_ at (266.750, 119.205) with net8094 at (266.340, 119.205): gap 0.220 x 0.000 um
   Via2: 79475 cuts, 0 pairs of two nets within 0.22 um
   Via3: 32607 cuts, 0 pairs of two nets within 0.22 um
   Via4: 232918 cuts, 0 pairs of two nets within 0.22 um
   TopVia1: 14897 cuts, 0 pairs of two nets within 0.42 um
   cut pairs: FAIL (1 found)

So the short was the extraction reading a legal layout as joined, and the pending row's account of it (no shape touching, the kit's KLayout deck extracting them apart) stands; what it lacked was the mechanism. The flow now keeps the cuts 0.01 um farther apart than the minimum (``flow/common/cut_spacing.tcl``, 513100d), and the pending rows ``rfi_partition:lvs:shorts`` and ``gastropod_rfi:lvs:inside/rfi_partition`` were removed. Run p2 took p1's trunk-drawn clock tree database (``4_cts.odb``, the same as s12's) through global and detailed routing with the rule on 8 threads: the detailed route ended with 0 violations in 8 min 55 s (p1: 8 min 45 s on 6), and ``cut_pairs.py`` on its ``5_2_route.odb`` found 0 pairs (``cut pairs: PASS (0 found)``).

Run s13
~~~~~~~

Run s13 started from a clean clone of 513100d (``make signoff VARIANT=s13``, ``NUM_CORES`` 8 and ``SIGNOFF_JOBS`` 6 by default, ``build/`` empty, 04:52:39), the flow of s12 with the cut spacing rule above. Runs p2 and a4 ran beside its first 25 minutes on 8 and 6 threads. The partition was built by 05:33 (views 05:33:33): the trunk stage drew all 239 trunks at its first attempt (4 buffers mirrored), and ``scripts/cut_pairs.py`` on its final database after the ECO read:

.. code-block:: text

   Via1: 89148 cuts, 0 pairs of two nets within 0.22 um
   Via2: 79773 cuts, 0 pairs of two nets within 0.22 um
   Via3: 32638 cuts, 0 pairs of two nets within 0.22 um
   Via4: 232912 cuts, 0 pairs of two nets within 0.22 um
   TopVia1: 14903 cuts, 0 pairs of two nets within 0.42 um
   cut pairs: PASS (0 found)

The partition's sign-off within ``make signoff`` ran from 05:33 to 05:49 and passed, the record included:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 338 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfi_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup +0.394 ns (slow), hold +0.011 ns (fast), 1,202,773 um of wire (s12: 1,202,780), 21,607 placed cells, 344,094 um2 of cells, 55.5% utilization, 23.97 mW, IR drop 0.086% (1.04 mV), clock latency 1.763 ns and skew 0.242 ns as sign-off measures them.

The top's build ran from 05:33 to 06:40, beside the partition's sign-off: its trunk stage drew all 327 trunks at the third attempt with no cell moved (the same lines as s12), and ``scripts/cut_pairs.py`` found 0 pairs on its final database (Via1 174,835 cuts, Via2 159,154, Via3 50,486, Via4 43,724, TopVia1 7,630). Its sign-off within ``make signoff`` ran from 06:40 to 07:50. With the partition's run passing, sign-off takes the partition as signed off: LVS compares the top alone and DRC checks the top with the partitions as black boxes, as in release 1.2:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 862 s
   OPEN  mutants      1 of 2 items passed, 1991 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 4208 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN gastropod_rfi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The open item is the mutant score, under its pending row (``runs/verification.rst``). Sign-off's figures for the top: setup +0.192 ns (slow), hold +0.065 ns (fast), 143.59 mW, IR drop 0.195%, 3,019,371 um of wire, 43,960 placed cells of its own; the record passed against release 1.2's row. Beside the top's sign-off ran only ``make pictures`` (11 s, near its end). Its DRC's decks ended between 06:58 and 07:29 but one, the first extra-rule deck, which ran on one thread from 06:48 to 07:50 with about 2.5 GB resident; no run was killed.

``make signoff`` then ran the own checks (07:50 to 08:00, all passed): flat timing in both modes at both corners (``func`` setup +0.192 ns slow, hold +0.011 ns fast), the clock report (3.112 to 3.577 ns, skew 0.465 ns slow; 1.389 to 1.629 ns, skew 0.240 ns fast), the rule report (0 / 0 / 0 at both levels), TopMetal2, scan shift (4 and 25 chains) and the four-state simulation; each figure equals s12's. It ended at 07:59:48 with::

   rfi_partition: SIGNOFF PASS
   gastropod_rfi: SIGNOFF OPEN
   make signoff exit 0

``make handoff VARIANT=s13`` then ran from the same build (08:05 to 08:09) and ended ``PASS: hand-off views of both levels``. The top's Liberty gives the same clock insertion as s12's (registers' mean ``clk_core`` 3.442 ns slow, 1.567 ns fast; ``clk_ctrl`` 3.140 and 1.370 ns). The partition clock pins, read in OpenSTA from sign-off's slow extraction with the partition's slow view, arrive at 1.699, 1.688, 1.683 and 1.667 ns, as in s12. ``make pictures`` on s13's databases wrote files identical to s12's in ``doc/images``.
