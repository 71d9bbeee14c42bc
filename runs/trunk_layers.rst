Clock trunk layers
==================

The specification keeps every clock net above the leaf level, and the clock port nets, on Metal4 and Metal5 at double width, with lower layers only in the via stack that reaches a pin. Run s7 broke that rule on 641 trunk pieces in the partition and 3,957 at the top (``scripts/rule_report.py`` on the final layouts). The partition's figures below are from s7's ``5_route.odb`` before its ECO (639 violations there), read with ``--examples 5000`` so that every piece is listed.

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          239         639
     Metal2 beyond pin access: 427.7 um
     Metal3 beyond pin access: 1890.7 um
     TopMetal1 beyond pin access: 406.6 um
     violation: clk_core: no rule of 0.4 um on Metal4 and Metal5

Causes
------

Five causes were found, from the nets' rules, their global-route guides in the databases and the routed wire.

* **The tree builder's own rules.** 34 trunks had no double-width rule. 33 of them carried ``CTS_NDR_0`` to ``CTS_NDR_6``, which the tree builder gives its root nets without the width, and the clock rule script gave its rule only to nets that had none. ``clk_core_regs`` ran 81 um on Metal2 under such a rule.
* **Incremental global routes.** The global-route stage repairs and legalizes, then reroutes the changed nets incrementally, and those reroutes ignore the clock layer range. Run grt_exp routed s7's ``4_cts.odb`` from scratch: ``clknet_6_35_0_clk_core_regs`` got guides on Metal4 and Metal5 only, with Metal1 to Metal3 in its five pin cells. After one of its leaf buffers was moved by four rows and the net rerouted incrementally, it had 19 Metal3 guides. In s7 the legalizer had moved that buffer 4 um, and the routed net carried 417 um of Metal3.
* **Rules dropped under congestion.** Where the side channel is crowded, the global router drops the rule from a few trunks (``GRT-0273``) and then routes them off the clock layers. In s7, ``clknet_1_0_1_clk_core`` crossed the SRAM column on 392 um of TopMetal1.
* **The detailed router off its guides.** ``clknet_4_10_0_clk_core_regs`` had guides on Metal4 and Metal5 only, away from its pins, yet its wire ran 30 um of Metal3 one gcell row beside its Metal5 guide, and it stepped between Metal4 tracks over 4 um pieces of Metal3.
* **The top's tree.** The tree builder hung dummy-load inverters on leaf nets, which makes them trunks by the rule, and left flops on trunk nets, which the global router treats as leaves (370 such nets in s7's ``4_cts.odb``). The partitions' clock pins were on Metal3, so the four nets that drive them ran down the channels on Metal2 (928 um each for partitions 0 and 1).

Fixes
-----

* ``flow/common/clock_rule.tcl`` finds the trunks from the clock ports through buffers, inverters, delay cells and clock gates at both levels, and gives every one of them the double-width rule, replacing the tree builder's.
* ``flow/common/hold_tree.tcl`` fixes the tree's cells in place (FIRM) before the global-route stage's repairs, so that no trunk is rerouted incrementally.
* The top's tree is built without dummy loads, and flops left on trunks get leaf buffers, as in the partition.
* The partition's clock pin is on Metal5 (the pin order document).
* The rule report's pin access is the via stack, within 1 um of the pin (the specification, section Manufacturability rules), where it was any wire within 2 um.

A full second global route after the repairs was tried first (run x3) and dropped. It ended with 105 overflows (81 on Metal4, 22 on Metal5) and stopped the stage with ``GRT-0116``.

At global route of s7's own tree (runs on ``4_cts.odb``, guides that leave Metal4 and Metal5 away from the net's pins):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Trunks with such guides
     - Metal3 guides
     - TopMetal1 guides
   * - s7
     - as in s7
     - 2
     - 17 (389 um)
     - 1 (396 um)
   * - x3b
     - clock rule from the ports, tree held in place
     - 2
     - 0
     - 2 (799 um, ``clk_core_regs`` and ``clknet_1_0_1_clk_core``, both with their rule dropped)

Run x4 then tried to keep the detailed router off the lower layers: it gave the trunks' rule 1.0 um width and 0.5 um spacing on Metal2 and Metal3 as well, on x3b's global route, and routed the partition in full. The router converged to 0 violations, but it still ran the trunks on those layers, now 1 um wide, so the rule report barely moved (``--access 1``):

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          239         687
     Metal2 beyond pin access: 394.3 um
     Metal3 beyond pin access: 1515.8 um
     TopMetal1 beyond pin access: 1307.0 um

That rule was not kept.

Run x5 routed the trunks alone, with every other net's guides removed, on x3b's global route, so that Metal4 and Metal5 were empty. The router converged (798 violations, then 1, then 0) and still left 594 trunk violations:

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          239         594
     Metal2 beyond pin access: 583.1 um
     Metal3 beyond pin access: 1337.7 um
     TopMetal1 beyond pin access: 1270.5 um

So the detours are the detailed router's own choice and not a result of congestion: within a pin's gcell, where the guides hold Metal1 to Metal3, it runs a few um of Metal2 or Metal3 rather than climbing to Metal5, and it follows the TopMetal1 guides of the two trunks whose rule the global router dropped. Holding those trunks (guides removed, wires kept) while the other nets were routed did not converge either: the markers fell from 6,551 to 59 by the fourth iteration and stayed there, the held trunks' own spacing marks that the ECO also meets, and the run was stopped after the sixth. The two TopMetal1 trunks and the detailed router's own detours are not fixed by these changes: the router has no layer range of its own for a net, and it takes Metal3 for short horizontal runs and track changes beside its guides. Release run s8 built both levels with these fixes. Its final layouts, read with the old 2 um pin access and with the via-stack definition of 1 um:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Trunks
     - Violations, 2 um
     - Violations, 1 um
     - Metal2, Metal3, TopMetal1 beyond 1 um (um)
   * - partition
     - s7
     - 239
     - 641
     - not read
     - 424.7, 1,882.0, 406.6 (beyond 2 um)
   * - partition
     - s8
     - 239
     - 435
     - 648
     - 522.2, 2,171.9, 446.9
   * - top
     - s7
     - 727
     - 3,957
     - not read
     - 10,576.6, 15,075.2, 0 (beyond 2 um)
   * - top
     - s8
     - 327
     - 633
     - 987
     - 848.0, 2,537.6, 0

Every trunk now has the double-width rule, the top's trunks are fewer by the dummy loads that are gone, and the top's lower-layer wire fell by about a factor of ten, mostly because the partition drivers' nets now run down the channels on Metal4 to a Metal5 pin instead of on Metal2. The partition kept its detours: the rule at zero needs a router that keeps a net's wire to its layers, or trunks drawn on Metal4 and Metal5 by script with their pin stacks, which the next round takes up. In s8 the Metal4 run of partition 1's driver net also stepped aside to a second track and back about every 50 um down the channel, over 19 short loops through Metal3 and Metal5 of four vias each, which made its pin 0.2 ns later than the other three (1.758 ns against 1.541 to 1.574 ns at the slow corner, slew 0.555 ns against 0.17 ns). No wire or via of another net lies at those points in the final database. The steps fall every seven gcells (50.4 um, at y = 792.0 + 50.4k um within a few tenths of a um), which points at the detailed router's own partitioning of the die rather than at the layout, but the cause was not found.

Trunks routed first, with the lower layers blocked
--------------------------------------------------

Runs x6 to x11 started from the partition's global route of run s9 (``5_1_grt.odb``, the flow of s8 and s9) and looked for a way to keep the detailed router on Metal4 and Metal5. The rule report was read on each result with ``--examples 3000``.

* **x6, guides only at the pins on a fine gcell grid.** The trunks alone, every lower-layer guide replaced by Metal4 and Metal5 except a box round each pin, on a gcell grid of 1.44 um so that those boxes stay small. The router ignored the guides where it liked: 745 violations (Metal2 838.7 um, Metal3 2,718.9 um), ``clk_core`` running 30 um at a time on Metal3 with no Metal3 guide near it. Guides do not bind the router's layer.
* **x7, obstructions.** The trunks alone, with Metal2 and Metal3 covered by routing obstructions everywhere but in a window of 1 um round each trunk pin, and TopMetal1 and TopMetal2 covered whole. After ten iterations (x7b) the rule report fell to 86 violations (Metal2 67.3 um, Metal3 83.5 um). Most of what was left ran inside two joined windows: the input pin of a tree buffer and its own output pin, a few tenths of a um apart, belong to a net and its child, and the parent net ran from one window into the other. The net whose rule the global router had dropped tried to cross the SRAM column upward on Metal4 over the macros and the straps (27 shorts), since its TopMetal1 guide had become a Metal4 and Metal5 guide of the same box.
* **x8, two phases by depth.** The trunks of even depth from the clock port first, then those of odd depth, each phase with only its own nets' windows open, and a TopMetal1 guide that runs up across the SRAMs led round their column on the first gcell column east of them. The first phase ended at 48 markers after 12 iterations (30 with a window of 1.2 um, x8b; 32 after 10 iterations, x8c and x10), most of them a via's Metal4 pad beside a reserved track. The second phase did not converge (1,500 markers), because the router reads the database once a session and did not see the second phase's obstructions, only the first phase's (x8c, where the first phase's wires also kept holes in the second phase's obstructions). Each phase then became a session of its own (x9, x10).
* **x10, the other nets around held trunks.** With both phases in their own sessions and every trunk held (no guides) while the stage's detailed route ran, the router stopped at 152 markers: trunks' Metal4 pads beside reserved tracks and trunk-to-trunk spacing left by the phases, which a held net cannot mend, and a few signal nets beside them. The stage script's check that global routes exist also fails when a routed net has no guides.
* **x11, the guides given back.** The same phases, then every trunk given its global-route guides back (lower-layer and TopMetal boxes also on Metal4 and Metal5) before the other nets were routed. The router kept most of the trunk wire, mended what the phases had left, and ended with 0 violations of its own after four iterations (whether every trunk was still connected was not checked on x11, nor on x12 and t13 below):

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          239         225
     pin access below Metal4: 492.1 um, each piece within 1.0 um of a pin
     Metal2 beyond pin access: 455.0 um
     Metal3 beyond pin access: 1212.5 um

73 of the 239 trunks keep some lower-layer wire, and none has TopMetal1. x11's flow went into ``flow/common/trunk_route.tcl`` (78d8985), run between global and detailed route at both levels. x12 ran that script and then the flow's own route step on the same global route: the router reached 0 violations after 21 iterations, its antenna round (12 antennas) routed clean again, and the rule report on ``5_2_route.odb`` read 235 violations (Metal2 487.7 um, Metal3 1,538.9 um) on 76 trunks. 48 of those 76 are nets that the phases had left with a marker the router could only mend on the lower layers (a via's Metal4 pad beside a reserved track, or two trunks' pads side by side at a buffer's input and output); the other 28 were moved by the router while it routed the other nets. At the top (s9's global route), the same script and route step stopped with ``DRT-0206`` (t12): the router had written the pre-routed port net ``clk_ctrl`` from its west-edge pin back in pieces, as it did to the port nets in the ECO, so the port nets were left out of the phases and are routed by the stage's detailed route from their own guides (0913a28). With that, the top's route step (t13) reached 0 violations after four iterations and its antenna round routed clean again; the rule report on its ``5_2_route.odb`` read 420 violations (Metal2 819.6 um, Metal3 1,888.1 um) on 118 of 327 trunks, against 991 on s9's ``5_2_route.odb``. Run s10 built both levels with this flow (``make signoff`` from a clean clone of 0913a28; a first start from 78d8985 was stopped during the partition's ECO once t12 had shown the top's failure).

s10's partition, after its ECO, read 263 trunk violations in the rule report (Metal2 532.9 um, Metal3 1,300.3 um; s9: 648), and its setup slack at sign-off rose to +0.129 ns. But its sign-off failed, on what the router's own markers had not shown:

.. code-block:: text

   FAIL  routing      4 of 7 items passed, 181 s
         fail opens: 35 of 21967 signal nets open: clknet_1_0_1_clk_core (clkbuf_1_0_1_clk_core/X on Metal1 at 389.220 1098.085 um does not reach delaybuf_4_clk_core/A), ...
         fail rules/Min_Area/Metal4: 21 in build/signoff/rfi_partition/routing/violations.txt: ...
         fail rules/Min_Area/Metal5: 50 in build/signoff/rfi_partition/routing/violations.txt: ...
   FAIL  lvs          9 of 10 items passed, 319 s
         fail opens: 35 opens: clknet_6_59_0_clk_core_regs is in 2 pieces, the smallest with clkbuf_leaf_61_clk_core_regs/A (832.56, 1581.93), ...
   FAIL  drc          3 of 5 items passed, 687 s
         fail rule/M4.d: 21 of 'Min. Metal4 area (µm²) = 0.144' ...
         fail rule/M5.d: 50 of 'Min. Metal5 area (µm²) = 0.144' ...

The ECO's extraction before its repair already found 37 nets with partial parasitics, so the opens come from the route stage: where the router mended a pre-routed trunk it left pieces of the old wire behind, some of them short stubs on Metal4 and Metal5 under the minimum area, and parts of the net unjoined, and its final connectivity check did not stop on them. The padding rule also read one violation (a flop beside a diode of the ECO's last antenna round; s9: 0). s10 was stopped before the top's detailed route, and the stage was taken out of the flow again (cc2aaca), so the flow is that of s8 and s9. This is the fifth attempt at the rule, and the best that held up is still s9's (partition 648, top 987). Run x13 then asked where the opens come from. On x12's second-phase database it unrouted the 49 trunks that the phases had left with a marker of their own (and the port net), held the other 190 without guides, and routed the rest: the router reached 0 markers in its sixteenth iteration, the rule report read 393 violations (Metal2 914.9 um, Metal3 1,524.2 um, TopMetal1 64.7 um), and sign-off's routing check (``--only routing,lvs`` on that database) still found 30 open nets and 66 Metal4 and Metal5 pieces under the minimum area. Of the five open nets that the check names, three are trunks of the first phase that the last route held and did not touch, so the opens are made in the phases themselves, where the router works with the temporary obstructions, and not only where it mends. What would be needed next: a connectivity check of each phase's own result, to find how the router leaves a trunk open among the obstructions, then the phases' leftover markers mended inside the phases so that the trunks can stay held; or the trunks drawn on Metal4 and Metal5 by script.

Trunks drawn by script
----------------------

The sixth attempt does not ask the router for the trunk layers: a stage after the clock tree draws every trunk itself (``flow/common/draw_trunks.py``, the Gastropod-RFI specification, section Clock trunk plan), and the routers treat the drawn wire as fixed (``flow/common/trunk_hold.tcl``). It is the flow of ``RELEASE_FLOW=1.2``. Each step below was judged before the next.

**d2: the drawing alone.** On s9's partition tree (``4_cts.odb``) the stage drew all 239 trunks in 25 s: 877 pin stacks, 19,029 um of Metal4 and 24,426 um of Metal5 (the final version of the script), with 8 buffers mirrored because their inputs lay under a Metal4 strap with no legal column within reach. The rule report read 0 trunk violations, and sign-off's routing check on that database (``--only routing``, the other nets unrouted) passed its rule items; its open count, 21,144 of 21,383 signal nets, is exactly the nets that were not drawn. Its first version had left 225 Via4 cuts of one net touching, 92 Via4 cut spacings, 42 Metal5 pieces under minimum area and 22 Metal4 notches, where a stack's Metal4 piece sat beside a trunk column; the stage now keeps the grid clear beside each stack and covers every Via4 landing that no wire covers with a 0.4 um square.

Four problems were found on the way from the drawing to a routed partition and fixed in the hooks:

.. list-table::
   :header-rows: 1

   * - Where
     - What happened
     - Fix
   * - global route
     - With the drawn wire present, the global router skipped the trunks and overflowed 30 times (Metal5 21, Metal3 9) over the SRAMs' east end.
     - The global route stage routes the trunks as ordinary nets; the drawn wire is written back after its repairs.
   * - global-route antenna repair
     - With any signal wire present, the repair took the design for detail-routed and left its global routes as wire on 18,515 nets; the detailed router then stopped on pins without access points (DRT-1231).
     - The drawn trunks are special nets through the repair.
   * - detailed route
     - With guides, a special net crashed the check of global routes (GlobalRouter::mergeSegments); with cell pins, the router crashed when it wrote access points (dbITerm::setAccessPoint).
     - Guides are cleared and the cell pins disconnected while the nets are special.
   * - extraction
     - Written as separate paths that only touch, three trunks came out with partial parasitics in sign-off's extraction, and the ECO stopped on them.
     - Each wire is written as one tree of branches with its pins marked; sign-off's extraction then joined all 239.

**d5: the partition routed with drawn trunks.** From s9's ``4_1_cts.odb`` (the same tree), with the flow of ebe843a: drawing 26 s, global route 5.4 min without overflow, detailed route 5.5 min to 0 markers (s9: 8.4 min), and the ECO (without the resize-first pass, since the experiment's ``make partition-eco-final`` ran with release 1.1's default). On the routed database before the ECO the rule report read 0 trunk violations (s9's at the same stage: 644) and one padding violation beside a diode, which the ECO's legalization cleared. On the final layout:

.. code-block:: text

   clock trunks on Metal4/Metal5 at 0.4 um          239           0
   one free site beside padded cells               2571           0
   reserved Metal4/Metal5 tracks free             53245           0

   PASS  antenna      1 of 1 items passed, 14 s
   PASS  parasitics   3 of 3 items passed, 41 s
   PASS  electrical   19 of 19 items passed, 42 s
   PASS  slack        39 of 39 items passed, 50 s
   PASS  clocks       10 of 10 items passed, 104 s
   PASS  routing      6 of 6 items passed, 120 s
   PASS  lvs          10 of 10 items passed, 317 s
   PASS  drc          3 of 3 items passed, 670 s
   figures: wire_length_um=1.1966e+06 period_ns=8.474 setup_slack_ns=0.40073 hold_slack_ns=0.039518

Those are sign-off's own lines (``signoff run --only routing,lvs,antenna,parasitics,slack,clocks,electrical,drc`` with an output folder of its own); the other checks were not run on d5. Setup rose from s9's +0.0045 ns to +0.401 ns and hold fell from +0.062 ns to +0.040 ns. The registers' clock arrival from the partition pin, extracted at the slow corner before the ECO, had a mean of 1.825 ns and a spread of 1.715 to 1.953 ns (s9: 1.840 ns, 1.714 to 2.017 ns), so the top's padding target (``RFI_PARTITION_LATENCY_SLOW``, 1.68 ns) was left as it is.

.. list-table::
   :header-rows: 1

   * - Partition
     - s9
     - d5
   * - Trunk violations at route / final
     - 644 / 648
     - 0 / 0
   * - Detailed route
     - 8.4 min, 0 markers
     - 5.5 min, 0 markers
   * - Setup / hold at sign-off (ns)
     - +0.0045 / +0.062
     - +0.401 / +0.040
   * - Wire (um)
     - 1,211,236
     - 1,196,600

.. image:: ../doc/images/partition_trunks.png
   :width: 300
   :alt: the partition's drawn clock trunks, Metal4 in blue and Metal5 in red, around the SRAM column

The picture was drawn from release 1.2's partition (run s11, whose trunk lengths of 19,029.0 um on Metal4 and 24,426.3 um on Metal5 equal d5's) by ``scripts/trunk_picture.py`` from its ``6_final.odb``, and drawn again from release 1.3's (run s12) with ``make pictures``.

**t5: the top with drawn trunks.** From s9's top ``4_1_cts.odb``, on s9's partition views. The stage drew 324 of 327 trunks in 305 s (24,107 um of Metal4, 33,555 um of Metal5; 26 tree cells mirrored or moved, five of them with the cells around them legalized). Three nets among the delay cells that pad the top's taps were left to the router: ``clk_pad_31/X`` (a ``sg13g2_buf_2``) found no stack that kept a way out of its entry, and ``clk_core_feed_0_run_2_net`` and ``clk_core_feed_2_run_1_net`` could not reach a driver shut in by its neighbours' stacks, in six attempts that put the failed pins first. Global route had no overflow (4 min), detailed route reached 0 markers (9 min; s9: 10.5 min), and the rule report on the routed database read 11 trunk violations, all on those three nets (Metal2 21.8 um, Metal3 22.6 um), against 420 at the same stage in t13 and 987 in s9's final layout. The first ECO stopped on RSZ-3006, because it held the partitions as cells of the drawn trunks; it now holds only the buffers, inverters and delay cells (b5bd66c). Run again, the first ECO round finished with no drawn trunk or cell changed (``Cells of drawn clock trunks as drawn: 1348``), but the extraction before it had found the four partition driver nets only partly joined: their wire marked no pin at the partitions' Metal5 clock pins. With the pin marked on its own layer (49ff409), an extraction of t5's routed top joined every net. The second ECO round was stopped, and t5 was not signed off.

**s11: release 1.2.** ``make signoff`` from a clean checkout of 49ff409 drew all 239 trunks of the partition and 321 of the top's 322. On the final layouts the rule report reads 0 trunk violations at the partition and 3 at the top, all on ``clk_core_tap_6_net``, the trunk that the stage left to the router; padding and reserved tracks are at zero at both levels. The partition's sign-off passed whole (``runs/make_signoff.rst``). The flat clock skew fell from 0.677 to 0.479 ns at the slow corner, and the four partition clock pins are reached within 0.030 ns of each other (1.656 to 1.686 ns from ``clk_core``), where partition 1's was 0.2 ns late in release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (s9)
     - Release 1.2 (s11)
   * - Trunk violations, partition / top
     - 648 / 987
     - 0 / 3
   * - Flat skew, slow / fast (ns)
     - 0.677 / 0.466
     - 0.479 / 0.181
   * - Flat insertion at the slow corner (ns)
     - 3.051 to 3.728
     - 3.113 to 3.592
   * - Partition setup / hold at sign-off (ns)
     - +0.0045 / +0.062
     - +0.401 / +0.040

What was left after release 1.2: the top's padding delay cells sat close together beside their taps, and the stacks of neighbouring pins could shut a driver in. Release 1.3 below takes that up.

Release 1.3: tree cells kept apart
----------------------------------

**The cause, read from s11's layout.** The picture shows s11's top around ``clk_core_tap_6``, the driver of the one trunk that the stage left to the router (``scripts/cluster_picture.py`` on s11's ``4_cts.odb``, the trunk stage's output, whose cells stand where ``4_1_cts.odb`` has them; 28 x 20 um, 40 pixels a micron). Tree cells are light yellow and the driver orange, with their clock pins' Metal1 in brown; the drawn pieces are Metal3 green, Metal4 blue, Metal5 red and vias black; the pale bands are a Metal4 supply strap (blue) and reserved Metal5 tracks (red), and the grey dots the trunk grid.

.. image:: ../doc/images/tap6_cluster_s11.png
   :width: 560
   :alt: s11's top around clk_core_tap_6: six clock tree cells over four rows, with the pin stacks and trunk pieces of the nets around the tap's output

Six tree cells stand within 20 um over four rows, with twelve trunk pins on seven trunks: the tap (``sg13g2_buf_16``, 12 um wide, row at y = 1905.12 um), two padding cells abutting its west side in the same row (``clk_pad_13``, ``sg13g2_dlygate4sd1_1``, and ``clk_pad_23``, ``sg13g2_buf_2``), a third above it (``clk_pad_3``, ``sg13g2_dlygate4sd3_1``), the tree builder's first buffer directly under it (``clkbuf_0_clk_core_tap_6_net``, another ``sg13g2_buf_16``, overlapping the tap by 11.5 um) and the fourth padding cell a row further down (``clk_pad_31``). The stage placed every stack (1,340 at the top, none missing) and then found no way on the grid between the two stacks of ``clk_core_tap_6_net``. Its debug lines (``RFI_TRUNK_DEBUG=1``, rerun on s11's ``4_1_cts.odb``) give the two ends: the tap's output enters the grid at (3426.72, 1906.38) um, on the Metal5 row through the tap, with its Metal5 edge to the west and its Metal4 edge to the north closed by other nets' stacks and the space kept clear beside them; the input of the buffer below, a gate, enters at (3431.52, 1904.28) um and leaves on Metal5 only. Within 5 um of them run the stacks and trunk pieces of five other trunks (the drawn pieces in s11's ``4_cts.odb``): ``clk_pad_13_net`` on Metal5 along y = 1906.38 um west of the tap (3419.52 to 3424.32 um), ``clk_pad_3_net`` on Metal4 at x = 3426.72 um above it (1908.48 to 1912.68 um), ``clk_core_feed_6_run_1_net`` on a Metal4 column at x = 3429.12 um from its feed buffer 166 um south straight through the tap to ``clk_pad_3``'s input, ``clknet_0_clk_core_tap_6_net`` on Metal5 along y = 1904.28 um under the tap (3402.72 to 3431.52 um), and ``clk_pad_31_net`` on Metal5 along y = 1906.38 um east of the tap's output (3435.90 to 3438.72 um). The search found no path between the two ends through what these leave free, in any of the six attempts.

Why so many tree cells side by side, read from the clock stage's scripts: the top's clock stage inserted every padding cell at its head's own place (``clock_post.tcl`` before release 1.3), and one legalization then packed the chain round the head in the nearest free sites of its row and the rows above and below; the tap needed four cells to reach its latency target; and the tap stands at its flops' centre, where the tree builder also puts its first buffer. Every tap and the SRAM buffer had such a cluster (4 to 6 tree cells), and the three feeds of one H leaf stood on one point beside the partition's pin driver. Over the whole tree of s11's top (``4_1_cts.odb``, 1,014 tree cells) 41 pairs of tree cells stood less than two sites apart in a row and 88 pairs overlapped in adjacent rows, 63 of those pairs with a padding cell, tap or feed in them. In t5 (s9's top tree) the same count gave 37 and 92, 64 with such cells, and its three failed nets were among them.

**The fix.** The reasons are in ``flow/README.rst`` (Drawn clock trunks, release 1.3). Placement padding of two sites for every tree cell (``common/tree_padding.tcl``) keeps tree cells apart in a row; it was not enough alone, because the legalizer still scattered a chain into the rows above and below (a1: one trunk not drawn). The top's chains are therefore laid out along their heads' rows on free sites one trunk column (2.4 um) apart and held there (a3), with each cell's input facing the chain, since the kit's buffers have their input on the far side unmirrored and a chain of ``sg13g2_buf_2`` crossed its own nets (a2 before that change: one trunk not drawn). Two faults of the layout code were found on the way and fixed before the release: a cell mirrored after it was placed moved a row, because ``setOrient`` keeps the origin (a1: 17 cells mirrored against their rows' supply rails, which stopped the final report with PSM-0069), and the head, left free, was moved a row off its chain by the legalizer (a3). Where pins are still trapped after six attempts, the stage moves their cells to free places with no other tree cell within a column and tries again.

**Judged before the release run.** Each step on its own database, in a scratch checkout of the release flow (the stage's own lines below):

- s11's top placement (``3_place.odb``, on s11's partition views) through release 1.3's tree stage and drawing (a3). Six attempts left one trunk, ``clk_pad_4_net``, whose driver's column a feed's trunk took on its way round the isolated entry of ``clk_pad_4``'s input beside a supply strap; the stage then moved two delay cells apart and drew every trunk:

  .. code-block:: text

     Attempt 6: 0 pins without a stack, 1 trunks not drawn
       moved apart: clk_pad_14 from (2886.72, 1908.90) to (2883.36, 1901.34) um, 10.92 um; its clock nets' half-perimeter +13.09 um
       moved apart: clk_pad_4 from (2880.00, 1908.90) to (2882.40, 1908.90) um, 2.40 um; its clock nets' half-perimeter +4.62 um
     Tree cells of trapped pins moved apart to free places: 2
     Attempt 7: 0 pins without a stack, 0 trunks not drawn
     Trunks drawn: 322 of 322; Metal4 24306.0 um, Metal5 32407.9 um
     PASS: every trunk drawn

  The rule report on the drawn database (``scripts/rule_report.py`` on ``4_cts.odb``; its clock section fails there, as no clock report exists before routing) read:

  .. code-block:: text

     clock trunks on Metal4/Metal5 at 0.4 um          322           0
     one free site beside padded cells               6509           0
     reserved Metal4/Metal5 tracks free             28653           0

  Global route then had no overflow (174 s) and detailed route ended at 0 violations (838 s on 4 threads). On the routed layout before any ECO the rule report read 0 trunk violations, 8 padding violations beside the diodes of the last antenna round (which the ECO's legalization clears, as in d5) and 0 reserved-track violations. ``signoff run --only routing,lvs`` with an output folder of its own: routing passed (6 of 6: 0 of 43,323 signal nets open, 0 violations, 0 shorts), and LVS passed 11 of its 12 items (no open, no short, 145,556 instances and 43,325 nets compared); the twelfth, ``inside/rfi_partition``, could not be judged there, because that scratch checkout held no whole sign-off of the partition's GDS (a run of its LVS alone passed 10 of 10).
- s9's top placement (t5's input, where three trunks failed) through the same stage (a2): ``Attempt 2: 0 pins without a stack, 0 trunks not drawn``, ``Trunks drawn: 327 of 327; Metal4 24057.7 um, Metal5 33366.5 um``, without moving a cell.
- s11's own tree (``4_1_cts.odb``), the trunk stage alone with the move of trapped cells: 321 of 322, ``clk_core_tap_6_net`` still left; no free place with no tree cell within a column was found within reach of the 12 um tap buffer. The fix therefore rests on the tree stage; the move is the stage's last resort.
- The partition with two sites of tree padding (p1, s11's partition placement, 6 threads): ``Attempt 1: 0 pins without a stack, 0 trunks not drawn``, ``Trunks drawn: 239 of 239; Metal4 18903.8 um, Metal5 24633.6 um``. Routed and through its ECO: rule report 0 / 0 / 0; sign-off's parasitics, slack, clocks and routing pass with setup +0.394 ns (s11: +0.401 ns) and hold +0.011 ns (s11: +0.040 ns) at the fast corner; its registers' clock arrival from the pin at the slow corner is 1.736 to 1.990 ns, mean 1.851 ns (s11's extraction read the same way: 1.754 to 2.005 ns, mean 1.865 ns), so the partition's spread stayed at 0.25 ns. Sign-off's LVS on p1, run later, reported the same short as s12's (below).

.. list-table:: Tree cells side by side, before and after (``4_1_cts.odb``; pairs of clock tree cells)
   :header-rows: 1

   * - Tree
     - Tree cells
     - Less than two sites apart in a row
     - Overlapping in adjacent rows
     - Of those, with a padding cell, tap or feed
     - Trunks drawn
   * - s11's top (release 1.2)
     - 1,014
     - 41
     - 88
     - 63
     - 321 of 322
   * - a3: s11's placement, release 1.3's tree stage
     - 1,014
     - 0
     - 62
     - 8
     - 322 of 322 (two cells moved apart)
   * - t5's top (s9's tree, release 1.2's drawing)
     - 1,029
     - 37
     - 92
     - 64
     - 324 of 327
   * - a2: s9's placement, release 1.3's tree stage
     - 1,029
     - 0
     - 65
     - 14
     - 327 of 327
   * - s11's partition
     - 638
     - 27
     - 108
     - 0
     - 239 of 239
   * - p1: s11's partition placement, release 1.3
     - 638
     - 0
     - 107
     - 0
     - 239 of 239

Padding acts along a row only, so pairs one above the other remain; 54 of a3's 62 such pairs have no padding cell, tap or feed in them.

**s12: release 1.3.** ``make signoff`` from a clean checkout of 5b97369 (``runs/make_signoff.rst``). The trunk stage drew all 239 trunks of the partition at its first attempt (4 buffers mirrored) and all 327 of the top at its third, with no cell moved apart:

.. code-block:: text

   Attempt 1: 2 pins without a stack, 3 trunks not drawn
   Attempt 2: 0 pins without a stack, 1 trunks not drawn
   Attempt 3: 0 pins without a stack, 0 trunks not drawn
   Trunks drawn: 327 of 327; Metal4 23979.4 um, Metal5 33651.7 um
   PASS: every trunk drawn

The top's tree had 327 trunks (s11: 322), since the partition's new views changed its padding (40 padding cells, 35 in s11). On the final layouts the rule report reads zero at both levels:

.. code-block:: text

   partition: clock trunks on Metal4/Metal5 at 0.4 um          239           0
   partition: one free site beside padded cells               2571           0
   partition: reserved Metal4/Metal5 tracks free             53538           0
   top:       clock trunks on Metal4/Metal5 at 0.4 um          327           0
   top:       one free site beside padded cells               6509           0
   top:       reserved Metal4/Metal5 tracks free             63860           0

.. image:: ../doc/images/tap6_cluster.png
   :width: 560
   :alt: s12's top around clk_core_tap_6: the padding chain in a line west of the tap, a gap between cells, every pin with its stack

The close-up of tap 6 in s12 (the same script and scale as s11's above, on s12's ``6_final.odb``) shows the chain in a line west of the tap, the tap's input facing it, and the tree builder's first buffer in the row above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s11)
     - Release 1.3 (s12, s13)
   * - Trunks drawn, partition / top
     - 239 of 239 / 321 of 322
     - 239 of 239 / 327 of 327
   * - Trunk violations, partition / top
     - 0 / 3
     - 0 / 0
   * - Flat skew, slow / fast (ns)
     - 0.479 / 0.181
     - 0.465 / 0.240
   * - Flat insertion at the slow corner (ns)
     - 3.113 to 3.592
     - 3.112 to 3.577
   * - Partition clock pins from ``clk_core``, slow (ns)
     - 1.656 to 1.686
     - 1.667 to 1.699
   * - Partition setup / hold at sign-off (ns)
     - +0.401 / +0.040
     - +0.394 / +0.011

The fast corner's skew over both clocks rose because ``clk_ctrl`` now arrives 0.15 ns earlier (mean 3.207 ns at the slow corner against 3.360 ns), below ``clk_core``'s earliest register; at the tree stage its tap was already estimated 0.048 ns lower against the padding target than in s11 (-0.012 against +0.036 ns). The cause of the rest was not traced. Both skews stay within the specification's 0.7 ns.

**s13: release 1.3, the release run.** ``make signoff`` from a clean checkout of 513100d, s12's flow with the router's cut spacing rule (``runs/make_signoff.rst``, run s13), which acts from global routing on. Placement and clock tree are s12's, and the trunk stage printed the same lines at both levels: all 239 trunks of the partition at the first attempt (the same 4 buffers mirrored) and all 327 of the top at the third, with no cell moved. The rule report on the final layouts and the flat clock reports equal s12's to the last digit, and the layout pictures drawn from s13's databases are identical to s12's files.
