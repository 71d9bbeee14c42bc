Top clock tree and routing
==========================

The top was taken through clock tree, global and detailed routing, fill and GDS on the views of the partition's route-3 run (``PARTITION_VIEWS=build/flow/rfi_partition/views/base``). Each run below is a flow variant, started from synthesis of a committed RTL exported with ``git archive``.

Clock tree
----------

``clk_core`` enters at the west end of the strip. A chain of ``sg13g2_buf_16`` at most 700 um apart runs east to x = 2627.6 um, the middle of the four partition clock pins, and splits there into a balanced H whose four leaves sit above the channels east of each partition. The middle of the die (x = 2112 um) is not the balanced point, because every partition has its clock pin on its east edge. At each leaf a buffer drives the partition pin alone, 930 um down the channel, and further buffers feed the taps of the top's own registers. The top's flops are grouped by eighths of the strip, and each group gets a tap buffer at its centre, under which ``clock_tree_synthesis -clk_nets`` builds the leaf tree (clusters of 8, buffers at most 100 um apart). ``clk_ctrl`` has one tap, fed by its own chain from the west port. The SRAM's clock pin hangs on a buffer of its own beside the pin, fed like a tap.

Inside the partition the registers are clocked about 1.68 ns after its pin at the slow corner, so the partition pins must be reached that much earlier than the top's own flops. After the tree is built, ``clock_post.tcl`` pads each tap (and the SRAM and ``clk_ctrl`` buffers) with delay cells until its sinks' mean arrival is within 0.04 ns of the partition pins' arrival plus 1.68 ns. Every clock net above the leaf level, the partition pin nets included, gets a non-default rule of 0.4 um width and 0.42 um spacing on Metal4 and Metal5.

With ``sg13g2_buf_8`` every 300 um the partition pins were reached at 3.11 ns, which would have put the partition's latest registers (2.04 ns after the pin in route-1) at 5.15 ns, over the 5.1 ns limit. Each stage cost 0.16 ns, nearly all of it in the buffer, so the trunk now uses ``sg13g2_buf_16`` every 700 um.

.. code-block:: text

   Partition pin u_partition3/clk_core at 2.415 ns
   Target register latency 4.102 ns: partition pins 2.422 plus 1.680 inside
   clk_core_tap_7: 848 sinks, 3.904 to 4.052 ns, mean -0.068 ns from the target
   clk_ctrl_tap: 224 sinks, 4.100 to 4.113 ns, mean +0.005 ns from the target
   clk_core_sram_0: 1 sinks, 4.094 to 4.094 ns, mean -0.009 ns from the target

Global route
------------

Run t1 (RTL 57c5667) ended global routing with 82 overflows, all in the north-east corner of the strip, where the reciprocal SRAM sat under the cleaned-beam pins of partition 3 and beside the east-edge visibility pins:

.. code-block:: text

   Metal4          316612         42890           13.55%             0 /  1 /  8
   Metal5          362014        128487           35.49%             2 /  0 / 64
   TopMetal1        57319           565            0.99%             0 /  2 /  9
   [ERROR GRT-0116] Global routing finished with congestion.

The nets in the congested cells were ``vout_data``, ``bout3_beam``, ``bout3_chan`` and ``bout3_first``. The SRAM blocks Metal1 to Metal4, and its own Metal5 straps at 8.4 um pitch leave little of Metal5 over it. The SRAM now sits at the north edge 40 um west of partition 3's cleaned-beam pins, so those nets run straight north and the visibility nets pass east of it.

Routed run t2
-------------

Run t2 (RTL e042aaa) routed with no global-route overflow and no router violation after detailed routing (16 minutes on 6 threads). Setup at the global route was +0.08 ns with the flow's estimate. Sign-off was run on it without the drc check (``signoff run signoff/gastropod_rfi.toml -D variant=t2 -D partition=base --only ...``).

.. list-table:: Sign-off figures of t2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow
     - -0.058 ns (8 endpoints, -0.270 ns in all)
   * - Hold slack, ``func`` and ``shift``, fast
     - -0.011 ns (1 endpoint, ``scan_in[17]``)
   * - Hold slack, slow and typical
     - +0.122 ns and +0.042 ns
   * - Placed cells, cell area
     - 44,380 and 676,036 um2
   * - Wire length, vias
     - 2,995,666 um, 278,478
   * - Power on the workload
     - 158.1 mW, each partition counted at 26.98 mW
   * - Port skew
     - 0.080 ns

.. code-block:: text

   setup/func/slow_1p08V_125C | -0.057668 ns (at least 0), u_fetch_router.mem_req_write[1]$_SDFFE_PP0P_/Q to u_fetch_router.mem_req_wdata[19]$_SDFFCE_PP0P_/D
   capacitance/func/slow_1p08V_125C | 3 pins over; worst place18942/X 642.9 fF (at most 600)
   pins: 164 supply pins are on no net of their kind: clk_core_tap_7/VDD, clk_core_tap_7/VSS, ...

The setup miss starts at a ``sdfrbpq_1`` that drives 185 fF with a slew of 1.16 ns. The 164 loose supply pins are those of the 82 trunk and padding cells, which were marked dont_touch after the tree, and ``global_connect`` skips dont_touch cells. The grid and IR checks failed on them (IR could not be computed). The clock hook now connects the supplies before it holds the trunk.

The flat clock report (``make clock-report`` on the sign-off parasitics, without derates) gave these insertion delays:

.. code-block:: text

   CLOCK clk_core slow: sinks 13240, insertion min 2.939 mean 3.199 max 3.417 ns, skew 0.478 ns
     top           sinks  4244, insertion 3.160 to 3.404 ns
     u_partition0  sinks  2249, insertion 2.960 to 3.415 ns
   CLOCK clk_ctrl slow: sinks 224, insertion min 4.008 mean 4.016 max 4.025 ns, skew 0.017 ns
   CLOCK clk_core fast: sinks 13240, insertion min 1.393 mean 1.491 max 1.727 ns, skew 0.334 ns

``clk_core`` meets both limits, with the top's registers inside the partitions' spread. ``clk_ctrl`` came out 0.8 ns after ``clk_core``, because the padding was chosen on the platform's clock wire estimate (2.49 ohm/um), ten times the resistance of the double-width Metal4 and Metal5 that the trunk is routed on. The long ``clk_core`` runs therefore read 0.6 ns slower in the flow than extracted, and ``clk_ctrl``, which has almost no trunk wire, did not. The clock hook now estimates clock wires at 0.26 ohm/um and 0.093 fF/um while it pads.

The rule report (``scripts/rule_report.py``) found no padding violation and nothing on a reserved track, but 3,277 pieces of clock trunk wire off Metal4 and Metal5 (10.4 mm of Metal2, 12.4 mm of Metal3 and 45 um of TopMetal1 beyond pin access). The clock ports now sit on Metal5, the clock rule is restored after global routing, and the trunks are routed alone before the other nets.

Run t3
------

Run t3 (RTL b4e55a7) carries the fixes above. With the clock wires estimated as routed, the tree gave these arrivals at the slow corner (late, derated):

.. code-block:: text

   Partition pin u_partition0/clk_core at 1.577 ns
   Target register latency 3.248 ns: partition pins 1.568 plus 1.680 inside
   clk_core_tap_4: 373 sinks, 3.198 to 3.330 ns, mean +0.069 ns from the target
   clk_ctrl_tap: 224 sinks, 3.262 to 3.267 ns, mean +0.016 ns from the target

Its global routing stopped once on the flow's antenna repair, whose closing placement check failed on a diode beside a padded flop (``DPL-0011 Padding check failed (1)``). Antennas are now repaired in the global-route hook with diodes only (141 diodes, no violation left), and the detailed-route hook legalizes them with the padding. Global routing then had no overflow.

Detailed routing of t3 never cleared two violations, both between a clock port and the obstruction of the reserved Metal5 track beside it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: obstruction:  net:clk_core
   	bbox = (0.2000, 1704.0400) - (0.6000, 1704.1600) on Layer Metal5

The ports sat one track from a reserved track, and the port nets carry the clock rule, whose 0.4 um wire needs 0.42 um to the obstruction. The ports are now placed two tracks from a reserved track (``clock_pins.tcl``). The route was stopped when the flow's antenna round started a second full detailed route with the same two violations, and the run went no further. Its global routing had no overflow, and at that stage the only setup miss was the flow-only path into ``u_partition3/scan_en``, which sign-off holds by case analysis.

ECO on t2 (t2e)
---------------

``make top-eco ECO_FROM=t2 VARIANT=t2e``, with ``ECO_SPEF`` at the parasitics folder of t2's sign-off run, repaired t2 on sign-off's slow and fast parasitics, moved the clock ports to Metal5 two tracks from a reserved track, connected the held trunk cells' supplies, and rerouted. The first attempt stopped at ``global_route -end_incremental`` with ``GRT-0232 Routing congestion too high``, because the incremental global route counts every routed wire against the flow's derated capacity, so the ECO now gives it the layers' whole capacity. The second stopped on the placement check after fill (``DPL-0011 Padding check failed (5)``), which is now made once, after legalization and before routing.

.. code-block:: text

   Before the ECO:
   worst slack max -0.058
   worst slack min -0.016
   [INFO RSZ-0038] Inserted 64 buffers in 81 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Nets rerouted after the repair: 84

Detailed routing ended with no violation after three antenna rounds (20 minutes). Sign-off of t2e then passed slack at every mode and corner, and structure, crossings, equiv and grid with the new sign-off entries and the connected supplies. It failed parasitics and electrical, so t2 stays the best routed top.

.. code-block:: text

   fail slow_1p08V_125C: 25 of 43592 loaded nets have no or partial parasitics (unrouted or open?): clknet_4_3_0_clk_core_tap_5_net, ..., clk_core_trunk_1_net, clk_core_trunk_4_net and 20 more
   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst wire20536/X 421 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_recip_sram.u_macro/A_DIN[11] 0.8106 ns (at most 0.5952)

The routing check confirmed them as opens, with minimum-area violations on the same nets:

.. code-block:: text

   fail opens: 25 of 43608 signal nets open: clk_core_trunk_1_net (clk_core_trunk_2/A on Metal1 at 1330.850 1767.355 um does not reach clk_core_trunk_1/X), ...
   fail rules/Min_Area/Metal5: 29 in .../routing/violations.txt: clk_core_trunk_1_net at 1048.800 1766.100 um, ...

The 25 nets are clock nets with the double-width rule. ``clk_core_trunk_1_net``, a 700 um run, holds 214 um of wire in t2e. Detailed routing rerouted the whole design from the incremental global route's guides, and these nets came out partly routed without a router violation. The cause was not found. The capacitance misses are the wire buffers that ``repair_design`` inserted on the global route's estimate. The power and IR checks could not run on t2e, because the workload in the working tree now requires ``vout_last`` low without ``vout_valid``, which the RTL of e042aaa, from before 4fb7934, does not meet.

.. list-table:: Sign-off before and after the ECO
   :header-rows: 1

   * - Figure
     - t2
     - t2e
   * - Setup slack, slow
     - -0.058 ns
     - met
   * - Hold slack, fast
     - -0.011 ns
     - met
   * - Capacitance misses, slow
     - 3 (642.9 fF worst)
     - 16 (421 fF worst)
   * - Nets with partial parasitics
     - 0
     - 25
   * - Loose supply pins
     - 164
     - 0

Not checked on any run: the kit's DRC deck (left out, as the other checks do not pass yet), flat setup and hold across both levels, and the stricter antenna deck on the assembled GDS.

Run t4
------

Run t4 took the frozen RTL (56bc473) from synthesis to GDS with the committed flow (``make top-synth top-place top-cts top-route top-final VARIANT=t4 NUM_CORES=8``) on the views of route-3, with the clock wires estimated as routed, the trunk cells' supplies connected, the clock ports two tracks from a reserved track and the antennas repaired in the global-route hook. Global routing had no overflow, and detailed routing ended with no violation after two antenna rounds. The sign-off run left out mutants, which CI measures, and ran drc on its own (``signoff run signoff/gastropod_rfi.toml -D variant=t4 -D partition=base --out build/me/signoff_t4``).

.. code-block:: text

   FAIL  slack        34 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.07901 ns (at least 0), u_fetch_router.mem_req_write[2]$_SDFFE_PP0P_/Q to u_fetch_router.mem_req_addr[8]$_DFFE_PP_/D; 1 of 9685 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.069838 ns (at least 0), u_control_bridge.req_addr[12]$_DFFE_PN0P_/Q to u_control_bridge.core_req_addr[12]$_DFF_P_/D; 9 of 9673 endpoints miss
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _64527_/B1 2.674 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place18915/X 610.8 fF (at most 600)
   SIGNOFF FAIL gastropod_rfi (not signed off): 25 passed; failed: slack, electrical, levels, record

Grid, IR drop, LVS, routing, antenna, gatesim, power, equivalence, RTL, crossings, clocks and the SDC checks now pass on the top, where t2 had failed grid and IR on the loose trunk supplies. The remaining misses are a setup path from the fetch router's request register, whose flop drives the request fields of all four partitions, hold on the bridge's request address where ``clk_ctrl`` launches and ``clk_core`` captures, and four electrical pins. The levels check fails because the views are those of route-3, whose partition RTL predates the SRAM wrapper's read clock gate.

.. list-table:: t2 against t4 at sign-off
   :header-rows: 1

   * - Figure
     - t2
     - t4
   * - Setup slack, ``func``, slow
     - -0.058 ns (8 endpoints)
     - -0.079 ns (1 endpoint)
   * - Hold slack, fast
     - -0.011 ns (1 endpoint)
     - -0.070 ns (9 endpoints)
   * - Electrical pins over
     - 3
     - 4
   * - Supply pins on no net
     - 164
     - 0
   * - Static IR drop
     - not computed
     - 0.22% (2.63 mV, VDD)
   * - Power on the workload
     - 158.1 mW
     - 159.07 mW
   * - Cell area, wire length
     - 676,036 um2, 2,995,666 um
     - 678,380 um2, 3,133,400 um

The project's own checks ran on t4 over route-3 with the per-corner parasitics of this sign-off run. The flat clock report passes at both corners, with ``clk_ctrl`` now inside the spread of ``clk_core``:

.. code-block:: text

   CLOCK clk_core slow: sinks 13240, insertion min 2.904 mean 3.210 max 3.541 ns, skew 0.637 ns
   CLOCK clk_ctrl slow: sinks 224, insertion min 3.098 mean 3.108 max 3.125 ns, skew 0.028 ns
   BOTH slow: sinks 13464, insertion 2.904 to 3.541 ns, skew 0.637 ns
   BOTH fast: sinks 13464, insertion 1.336 to 1.659 ns, skew 0.324 ns

Flat timing fails on the partition's SRAM 1 read path of route-3 (-0.125 ns), the top's setup path (-0.079 ns) and hold at -0.051 ns (slow, ``vin_data[14]``) and -0.070 ns (fast, the bridge's request address). The rule report fails on 3,768 pieces of clock trunk below Metal4 (9,478 um of Metal2 and 14,525 um of Metal3 beyond pin access) and on 4 flops that abut antenna diodes of the global-route repair.


ECO on t4 (t4e, t4d)
--------------------

The ECO was taken up again on t4, with sign-off's parasitics of t4 (``make top-eco ECO_FROM=t4 VARIANT=t4e``), to find a form that can run unattended as the last stage of ``make signoff``. Four things had to change.

* A global hold margin of 0.2 ns put 3,308 hold buffers into the repair. The margin is back at 0.06 ns, and the flow's SDC alone (``RFI_FLOW``) gives the crossing from ``clk_ctrl`` into ``clk_core`` 0.15 ns of hold uncertainty, because t4 lost 0.13 ns of hold there from the global-route repair to sign-off. Sign-off reads the specification's 0.05 ns.
* Setup repair spent its rounds on ``scan_en``'s run to the partitions (-0.257 ns at ``u_partition1/scan_en``), a path that every sign-off mode holds constant. The flow's SDC now times no setup from ``scan_en`` and ``test_mode``, and their hold stays timed for the shift paths.
* Legalization stopped on the placement check (``DPL-0033``), on four cells of t4 that already sat beside antenna diodes. The ECO now legalizes once with the unchanged cells locked and once more with every cell free, which moved cells by 10 um in total.
* With every unchanged net held (guides cleared, so that the router keeps their wires), the router stayed at 137 markers. With every clock net held it stayed at 95 after three iterations: 93 were on the held clock nets' own shapes or against the supply rails, and two were a held leaf net shorted to a rerouted signal net (``u_control_bridge.req_addr[12]`` at 165.5, 1853.7 um on Metal2). Now only the double-width trunks are held, and the router stops after five iterations.

.. code-block:: text

   Before the ECO:
   worst slack max -0.079
   worst slack min -0.170
   Nets rerouted after the repair: 129
   Clock trunks kept with their wires: 708
   Nets to route: 247

The hold figure before the ECO includes the flow's extra 0.1 ns on the crossing.

ECO port nets (d1, d2)
----------------------

The ECO stage of s5 and the trial t4d stopped at the final report: its extraction warned ``RCX-0114 Net clk_core does not start from an iterm or a bterm`` (and the same for ``clk_ctrl``), after ``ODB-0395 cannot order clk_core``, and the SPEF that it wrote stopped the timing report with ``STA-1670``. In the DEF of t4 and of t4d the net reads:

.. code-block:: text

   t4   - clk_core ( PIN clk_core ) ( clk_core_root A ) + USE CLOCK + NONDEFAULTRULE clock_double_width
          + ROUTED Metal5 ( 400 1704780 0 ) ( 21600 * 200 )
          NEW Metal3 ( 21600 1767360 ) ( 22560 * )
   t4d  - clk_core ( PIN clk_core ) ( clk_core_root A ) + USE CLOCK + NONDEFAULTRULE clock_double_width
          + ROUTED Metal5 ( 400 1704780 0 )
          NEW Metal3 ( 21600 1767360 ) ( 22560 * )

The rest of the net was the same, so only the Metal5 run from the pin at the west edge was lost. Run d1 repeated the ECO of c317a6a on t4 (its database, sign-off's parasitics of t4, the views of base, 6 threads) with the net's first wire segments printed after each step. They were unchanged after the supply connection, the clock pins, the fill removal, the incremental global route, the pin buffers, the design and timing repair, both legalizations, the unrouting and the guide step, and lost after ``detailed_route``:

.. code-block:: text

   DUMP guides clk_core guides=6 ... {5:Metal5:400 1704780} {5:Metal5:21600 1704780} {0:Metal3:21600 1704780} ...
   DUMP drt    clk_core guides=6 ... {5:Metal5:400 1704780} {0:Metal3:400 1704780} ...

The router's 186 markers of d1 had none near the pin. The net kept its guides and its wire in d1 (c317a6a), and had no guides in t4d, with the same loss. Run d2 unrouted both port nets before the incremental global route's end, so that the router routed them from their guides as in the first detailed route: the Metal5 run came out whole (``{5:Metal5:400 1704780} {5:Metal5:21600 1704780}``), and the final report of d2 (``do-6_report``) ran to its end with no RCX-0114 or STA-1670. The ECO inserted 79 buffers in repair_design and 39 hold buffers, rerouted 131 nets, and the router stopped at 186 markers after the antenna round (93 before it), all of them spacing against a clock net: 86 on one trunk's own shapes, 58 between a trunk and a supply rail, the rest between two trunk or tap nets.

``flow/common/eco.tcl`` now does as d2 did (31eca2e), and checks after routing that every port's wire reaches its pin, with a segment of non-zero length or a via inside the pin's box on its layer. The check was run on the routed databases: it failed on d1 and on t4d (``clk_core clk_ctrl``) and passed on t4 (898 ports), on d2, and on the partition's ECO of s5 (338 ports).

ECO on s5's top (s5f)
---------------------

s5's top was routed again in its clone on c317a6a, and its ECO stage run by hand with the ECO of 31eca2e (``make top-eco-final VARIANT=s5``, 6 threads). The ports stayed whole (``Routed ports reaching their pins: 898 checked, none open``), the final report and GDS were written, and sign-off on the timing, layout and LVS groups (``signoff run ... --only timing,layout,lvs``) gave setup +0.047 ns and hold +0.062 ns. Two kinds of miss were left:

.. code-block:: text

   fail shorts: 2 shorts: clknet_leaf_53_clk_core_tap_3_net to net20262 on Metal2 at 1894.560 1904.280 um,
                clknet_leaf_103_clk_core_tap_6_net to net20278 on Metal2 at 3430.080 1796.760 um
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst wire20297/X 426.4 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 6 pins over; worst partition_diode_1315/A 2.721 ns (at most 2.507)

Both leaf nets carry the double-width rule and were held with their wires; net20262 and net20278 are outputs of buffers that the ECO placed under them (``fanout20263``, ``load_slew20279``). Every pin over its limit was on a net that the ECO's repair had made, and its log shows ``EST-0027 no estimated parasitics. Using wire load models`` ahead of both repairs: sign-off's SPEF has no entry for a new net. Estimating on placement before reading the SPEF stopped the repair with ``EST-0104 inconsistent parasitics state``; a second ``repair_design`` after ``estimate_parasitics -placement`` found 16 capacitance and 11 slew violations and inserted 26 buffers.

Run s5f took the same start database and parasitics with both changes (5185ec1): 10 held trunks that ran on Metal1 or Metal2 over changed cells were routed anew, 127 nets in all, and the router stopped at 146 markers after the antenna round (73 before it). Sign-off on the routing and timing groups:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   FAIL  slack        39 of 41 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail pending/hold/*: nothing fails under the pending row ...: remove the row
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row gastropod_rfi:electrical:*: remove the row
   figures: ... setup_slack_ns=0.028485 hold_slack_ns=0.061688 ...

The only failures are the pending rows, which the clone still carried from t4; nothing fails under them.

Second ECO round on s6's top (s6r2)
-----------------------------------

Run s6r2 took s6's final top, after its one ECO round, and ran the ECO of 5185ec1 on it once more, on sign-off's extraction of that final top (the parasitics of s6's sign-off run), with s6's partition views and 6 threads. Before it, the flow's constraints read setup -0.248 ns and hold +0.061 ns. The design repair resized 16 cells and inserted 7 buffers, the timing repair resized 2 cells, the repair on placement estimates inserted 4 buffers, 50 nets were rerouted and no trunk had to be. Sign-off on the routing and timing groups:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row gastropod_rfi:electrical:*: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row gastropod_rfi:routing:*: remove the row
   figures: wire_length_um=3.0247e+06 ... setup_slack_ns=0.31409 hold_slack_ns=0.057415 ...

Nothing failed but the pending rows that the clone carried from s5. The top's ECO stage in ``make signoff`` therefore runs two rounds (66c0322), the second on the extraction of the first.
