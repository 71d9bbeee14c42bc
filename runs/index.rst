Runs
====

One row per run of the flow. Slack figures are for the ``func`` mode at the slow corner unless a row says otherwise, timed one corner a session with estimated parasitics and ideal clocks after placement. Hold is the worst hold slack at the slow corner before any clock tree. Area is the standard-cell area at that stage. "RTL" is the commit whose RTL the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - standin
     - partition (stand-in netlist)
     - none
     - detailed placement
     - -0.45
     - -6.69
     - not timed
     - not routed
     - not routed
     - not recorded
     - 47%
     - :doc:`partition_floorplan`
   * - rtl0
     - partition, ``LANES`` = 2
     - working tree before 660f8bb
     - detailed placement
     - +0.09 (both corners in one session)
     - 0.00
     - not timed
     - not routed
     - not routed
     - 365,255
     - 55.2%
     - :doc:`partition_floorplan`
   * - base-2
     - partition, ``LANES`` = 2
     - 4026eb2
     - detailed placement
     - +0.123
     - 0.000
     - -0.569
     - not routed
     - not routed
     - 368,218
     - 52.2%
     - :doc:`partition_floorplan`
   * - top-1
     - top on ``LANES`` = 2 views
     - 4026eb2
     - failed in detailed placement (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`top_placement`
   * - head (partition)
     - partition, ``LANES`` = 1
     - a71966f
     - detailed placement
     - +0.334
     - 0.000
     - -0.629
     - not routed
     - not routed
     - 304,875
     - 52.3%
     - :doc:`partition_floorplan`
   * - head (top)
     - top on ``LANES`` = 1 views
     - a71966f
     - detailed placement
     - -1.400
     - -54.839
     - +0.121
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`top_placement`
   * - top-repair
     - top on ``LANES`` = 1 views
     - a71966f
     - placement with setup repair
     - -0.365
     - -11.699
     - +0.121
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`top_placement`
   * - route-1
     - partition, ``LANES`` = 1
     - 47884ab
     - GDS, whole sign-off run
     - -0.080
     - -0.263
     - +0.002 (worst corner)
     - 0
     - 0
     - 346,238
     - 55.7% (core, after the tree and repair)
     - :doc:`partition_route`
   * - route-3
     - partition, ``LANES`` = 1
     - 1637e78
     - GDS, whole sign-off run
     - -0.125
     - -0.125
     - +0.0002 (worst corner)
     - 0
     - 0
     - not recorded
     - 55.6% (core, after the tree and repair)
     - :doc:`partition_route`
   * - t1
     - top on route-3 views
     - 57c5667
     - failed in global routing (GRT-0116)
     - not timed
     - not timed
     - not timed
     - 82
     - not routed
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - t2
     - top on route-3 views
     - e042aaa
     - GDS, sign-off without drc
     - -0.058
     - -0.270
     - -0.011 (fast)
     - 0
     - 0 router violations, deck not run
     - 676,036
     - 87.0% (core, partitions included)
     - :doc:`top_route`
   * - t3
     - top on route-3 views
     - b4e55a7
     - stopped in detailed routing (2 violations that never cleared)
     - -0.33 (global route, flow-only ``scan_en`` path)
     - -0.64 (global route)
     - +0.061 (global route repair)
     - 0
     - 2 router violations
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - p2
     - partition, ``LANES`` = 1
     - 514b97b
     - GDS, detailed routing stopped after eight iterations with 1170 router markers
     - +0.388 (extracted, flow timing)
     - 0.000
     - +0.051 (fast corner)
     - 0
     - 1170 router markers, not run through DRC
     - 340,145
     - 55% (core, after the tree and repair)
     - :doc:`partition_route`
   * - t2e
     - top on route-3 views, ECO of t2
     - e042aaa
     - GDS, sign-off without drc
     - met
     - 0.000
     - met (all corners)
     - 0
     - 25 opens and 58 minimum-area markers on clock nets (sign-off routing check)
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - p4
     - partition, ``LANES`` = 1, from p2's clock tree
     - 514b97b
     - stopped in detailed routing after seven iterations (496 markers)
     - not timed
     - not timed
     - not timed
     - 0
     - 496 router markers
     - not recorded
     - not recorded
     - :doc:`partition_route`
   * - t4
     - top on route-3 views
     - 56bc473
     - GDS, sign-off without mutants (drc run apart)
     - -0.079
     - -0.079
     - -0.070 (fast)
     - 0
     - 0 router violations
     - 678,380
     - not recorded
     - :doc:`top_route`
   * - p5
     - partition, ``LANES`` = 1, p2's global route on TopMetal1 tracks of 3.28 um
     - 514b97b
     - detailed routing and antenna rounds
     - not timed
     - not timed
     - not timed
     - 0 (p2's global route)
     - 0 router markers (32 iterations)
     - not recorded
     - not recorded
     - :doc:`partition_route`
   * - s1
     - partition of ``make signoff`` (clean clone of 1ab1316), stopped in the top's detailed routing
     - 56bc473
     - partition GDS and whole sign-off
     - -0.067
     - -0.067
     - -0.023 (fast)
     - 0
     - 0 (kit deck), 0 router markers
     - 341,668
     - 55.4%
     - :doc:`make_signoff`
   * - s1e
     - partition, ECO of s1's layout without the SRAM pin buffers
     - 56bc473
     - GDS, sign-off of routing, antenna, LVS, DRC, slack and electrical
     - met
     - 0.000
     - met
     - 0
     - 0 (kit deck); 80 router markers, all on held clock trunks
     - not recorded
     - not recorded
     - :doc:`partition_route`
   * - s1f
     - partition, ECO of s1's layout with the SRAM pin buffers
     - 56bc473
     - GDS, whole sign-off: SIGNOFF PASS, figures recorded
     - +0.199
     - 0.000
     - +0.054 (fast)
     - 0
     - 0 (kit deck)
     - 342,292
     - 55.4%
     - :doc:`partition_route`
   * - s5 (partition)
     - partition of ``make signoff`` (clean clone of 71d97c6)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF PASS
     - +0.199
     - 0.000
     - +0.054 (fast)
     - 0
     - 0 (kit deck)
     - 342,292
     - 55.4%
     - :doc:`make_signoff`
   * - s5 (top)
     - top of ``make signoff`` on s5's partition views (c317a6a)
     - 56bc473
     - routed; the ECO stage stopped at the final report (STA-1670)
     - -0.029 (before the ECO, flow constraints)
     - not recorded
     - -0.071 (before the ECO, flow constraints)
     - 0
     - 0 router markers before the ECO
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - d1
     - ECO of c317a6a on t4, with the port nets' wires printed after each step
     - 56bc473
     - the router dropped clk_core's and clk_ctrl's Metal5 run from the pin
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 186 router markers
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - d2
     - the same with the port nets routed anew (31eca2e)
     - 56bc473
     - ports whole, final report ran to its end
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 186 router markers (clock nets only)
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - s5 (top, hand ECO)
     - s5's top with the ECO of 31eca2e
     - 56bc473
     - ECO, GDS; sign-off on timing, layout and LVS
     - +0.047 (sign-off)
     - not recorded
     - +0.062 (sign-off)
     - 0
     - 2 Metal2 shorts (sign-off routing)
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - s5f
     - the same start with the ECO of 5185ec1
     - 56bc473
     - ECO, GDS; sign-off routing, slack and electrical pass
     - +0.028 (sign-off)
     - not recorded
     - +0.062 (sign-off)
     - 0
     - 0 shorts (sign-off routing), 146 router markers
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - s6 (partition)
     - partition of ``make signoff`` (clean clone of 31eca2e)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF PASS
     - +0.199
     - 0.000
     - +0.054 (fast)
     - 0
     - 0 (kit deck)
     - 342,292
     - 55.4%
     - :doc:`make_signoff`
   * - s6 (top)
     - top of ``make signoff`` on s6's partition views
     - 56bc473
     - GDS, one ECO round, whole sign-off: SIGNOFF FAIL (setup; open: electrical, mutants, record)
     - -0.248
     - -1.814
     - +0.057 (fast)
     - 0
     - 0 (kit deck)
     - 677,472
     - 87.0% (SRAM and partitions included)
     - :doc:`make_signoff`
   * - s6r2
     - s6's final top with a second ECO round (5185ec1)
     - 56bc473
     - ECO, GDS; sign-off routing, slack and electrical pass
     - +0.314 (sign-off)
     - not recorded
     - +0.057 (sign-off)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - s7 (partition)
     - partition of ``make signoff`` (clean clone of 98792ba)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF FAIL (two clock trunks open after the ECO)
     - +0.203
     - 0.000
     - +0.054 (fast)
     - 0
     - 2 opens (sign-off routing and LVS)
     - 342,480
     - not recorded
     - :doc:`make_signoff`
   * - s7 (top)
     - top of ``make signoff`` on s7's partition views, two ECO rounds (66c0322)
     - 56bc473
     - GDS; slack, electrical and routing pass, LVS of the partition inside errs, mutants open, DRC not finished at this record
     - +0.228
     - 0.000
     - +0.067 (fast)
     - 0
     - 0 router markers in sign-off routing
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - s7p
     - s7's partition ECO with the held trunks that the router changed routed anew
     - 56bc473
     - the same two trunks open (sign-off routing, LVS, parasitics)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 2 opens
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - s7q
     - s7's partition ECO with the check of held trunks' wires (35fda33)
     - 56bc473
     - names the two trunks (``delaynet_1_clk_core``, ``delaynet_4_clk_core``)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - grt_exp
     - s7's partition tree, global route from scratch, then one leaf buffer moved and its trunk rerouted incrementally
     - 56bc473
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x3
     - s7's placed partition: clock rule from the ports, then a second global route from scratch after the repairs
     - 56bc473
     - stopped at global route (GRT-0116)
     - not recorded
     - not recorded
     - not recorded
     - 105
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x3b
     - s7's placed partition: clock rule from the ports, tree cells held in place
     - 56bc473
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x2a
     - s7's partition ECO repeated, held trunks beside new diodes routed anew
     - 56bc473
     - GDS; the same two trunks open
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2c
     - s7's partition ECO with the trunks' wires printed at each antenna step
     - 56bc473
     - GDS; wires gone after repair_antennas
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2d
     - antenna repair and detailed route on x2c's first routed database, in a new session
     - 56bc473
     - detailed route; no held trunk changed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2e
     - s7's partition ECO, trunks changed by the antenna repair routed anew
     - 56bc473
     - GDS; the same two trunks open (no guides)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2f, x2h
     - incremental global route of the two trunks on x2c's first routed database
     - 56bc473
     - no guides for either net
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2g
     - s7's partition ECO with the tree cells held in place
     - 56bc473
     - stopped after the antenna repair: the same two wires removed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x2i
     - s7's partition ECO with the trunks' wires put back after the antenna repair (e83305e)
     - 56bc473
     - GDS; sign-off routing, LVS and parasitics pass
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`eco_opens`
   * - x4
     - x3b's global route, trunks' rule also 1.0 um wide on Metal2 and Metal3, detailed route
     - 56bc473
     - detailed route, 0 violations; 687 trunk violations in the rule report
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x5
     - x3b's global route, trunks detail-routed alone with every other net's guides removed
     - 56bc473
     - detailed route of the trunks, 0 violations; 594 trunk violations in the rule report
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x6
     - s9's partition global route, trunks alone, lower-layer guides only at the pins on a 1.44 um gcell grid
     - 56bc473
     - detailed route of the trunks, 0 violations; 745 trunk violations in the rule report
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x7b
     - s9's partition global route, trunks alone, Metal2/Metal3 obstructed but at 1 um windows round the trunk pins, TopMetal obstructed
     - 56bc473
     - detailed route of the trunks, 101 violations after 10 iterations; 86 trunk violations
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x8, x8b, x8c
     - as x7, in two phases by tree depth in one session (window 1 um, then 1.2 um; x8c with holes for the first phase's wires)
     - 56bc473
     - first phase 48 (x8, 12 iterations), 30 (x8b, 12) and 32 (x8c, 10) router violations; second phase did not converge (about 1,500): the router kept the first phase's obstructions
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x10
     - as x8c, each phase a session of its own, the other nets routed round held trunks
     - 56bc473
     - detailed route stopped at 152 violations (held trunks' own)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x11
     - x10's two phases, then every trunk's guides given back before the other nets were routed
     - 56bc473
     - detailed route, 0 router violations (connectivity not checked); 225 trunk violations in the rule report (Metal2 455.0 um, Metal3 1,212.5 um)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - x12
     - s9's partition global route, ``flow/common/trunk_route.tcl`` (78d8985) and the flow's route step
     - 56bc473
     - detailed route with an antenna round, 0 router violations (connectivity not checked); 235 trunk violations in the rule report (Metal2 487.7 um, Metal3 1,538.9 um)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - t12
     - s9's top global route, ``flow/common/trunk_route.tcl`` of 78d8985 and the flow's route step
     - 56bc473
     - stopped with DRT-0206: the pre-routed port net ``clk_ctrl`` written back in pieces
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - t13
     - as t12 with the port nets left to the detailed route (0913a28)
     - 56bc473
     - detailed route with an antenna round, 0 router violations (connectivity not checked); 420 trunk violations in the rule report (Metal2 819.6 um, Metal3 1,888.1 um), against 991 on s9's route stage
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - s10 (partition)
     - partition of ``make signoff`` (clean clone of 0913a28, with the trunk stage)
     - 56bc473
     - GDS, ECO, sign-off: SIGNOFF FAIL on routing (35 trunks open, 71 Metal4/Metal5 pieces under the minimum area), LVS (the same opens) and DRC; 263 trunk violations in the rule report; the run stopped before the top's detailed route and the stage was taken out
     - +0.129
     - 0.000
     - +0.051 (fast)
     - 0
     - 71 (sign-off routing and the kit's DRC deck, minimum area)
     - 346,901
     - 55.7%
     - :doc:`trunk_layers`
   * - x13
     - x12's second-phase database, the 49 trunks with phase markers and the port net unrouted, the other trunks held, the rest routed
     - 56bc473
     - detailed route, 0 router violations; sign-off routing: 30 open nets and 66 Metal4/Metal5 pieces under the minimum area; 393 trunk violations in the rule report
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 66 (sign-off routing, minimum area)
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - s11 (partition)
     - partition of ``make signoff`` (clean clone of 49ff409, release 1.2: drawn trunks, ECO resizing first)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF FAIL on the record alone (figures moved), then ``--record`` SIGNOFF PASS, then a whole sign-off SIGNOFF PASS, 29 passed; rule report 0 / 0 / 0
     - +0.401
     - 0.000
     - +0.040 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 342,328
     - 55.4%
     - :doc:`make_signoff`
   * - s11 (top)
     - top of ``make signoff`` on s11's partition views, drawn trunks (321 of 322), two ECO rounds
     - 56bc473
     - GDS, whole sign-off: SIGNOFF OPEN on mutants alone, 29 passed, record 21 of 21; DRC 0 (2805 s); rule report 3 / 0 / 0
     - +0.172
     - 0.000
     - +0.063 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 666,832
     - not recorded
     - :doc:`make_signoff`
   * - d2
     - s9's partition tree with every trunk drawn by the trunk stage, no other net routed
     - 56bc473
     - drawing: 239 of 239 trunks; rule report 0 trunk violations; sign-off routing's rule items pass, and no drawn trunk is open
     - not timed
     - not timed
     - not timed
     - not routed
     - 0 (sign-off routing)
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - d5
     - s9's partition tree (``4_1_cts.odb``), flow of ebe843a: drawn trunks, global and detailed route, ECO
     - 56bc473
     - GDS, ECO; rule report 0 / 0 / 0; sign-off antenna, parasitics, electrical, slack, clocks, routing, LVS and DRC pass (other checks not run)
     - +0.401
     - 0.000
     - +0.040 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - t5
     - s9's top tree on s9's partition views, drawn trunks (324 of 327; three left to the router), global and detailed route, first ECO round
     - 56bc473
     - detailed route to 0 markers; 11 trunk violations at the route stage, all on the three nets left to the router; the ECO stopped on held partitions (RSZ-3006, fixed in b5bd66c); run again, its first round finished, but the extraction before it had found the four partition driver nets partly joined (fixed in 49ff409), and the second round was stopped; not signed off
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - a1
     - s11's top placement (``3_place.odb``) on s11's partition views, tree stage with two sites of tree padding and the padding chains laid along their heads' rows but not held
     - 56bc473
     - tree and drawing: 321 of 322 trunks (``clk_pad_22_net`` left; the legalizer had scattered the chains into the rows above and below)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - a1b
     - as a1 with the chains held; a cell mirrored after it was placed moved a row (fixed before a3)
     - 56bc473
     - drawing 322 of 322 at the first attempt, rule report on the drawn database 0 / 0 / 0; global and detailed route; the final report stopped with PSM-0069: 17 padding cells mirrored against their rows' supply rails
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not checked
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - a2 (four versions)
     - s9's top placement (t5's input) with the tree stage of a1, a1b, a1b with each chain cell's input facing its chain, and release 1.3's (5b97369)
     - 56bc473
     - drawing: 327 of 327 (third attempt), 326 of 327 (``clk_pad_13_net``, a chain of ``sg13g2_buf_2`` crossing its own nets), 327 of 327 (second attempt), 327 of 327 (second attempt, no cell moved)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - a3 (three versions)
     - s11's top placement with the chains' inputs facing them: with the mirroring fault of a1b, with it fixed, and with the head held too
     - 56bc473
     - drawing: 322 of 322 (first attempt); 321 of 322 (``clk_pad_4_net``; the head ``clk_core_tap_5`` moved a row off its chain); 321 of 322 (``clk_pad_4_net``; a feed's trunk routed round a gate's isolated entry beside a supply strap took the driver's column)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - a3
     - s11's top placement on s11's partition views, release 1.3's tree stage and drawing (5b97369), global and detailed route, final database without ECO
     - 56bc473
     - drawing 322 of 322 after two delay cells were moved apart (attempt 7); rule report on the drawn database 0 / 0 / 0, on the routed one 0 / 8 / 0 (padding beside antenna diodes, before any ECO); global route without overflow; detailed route 0 violations; sign-off routing pass, LVS 11 of 12 items (no open, no short; the partition's own sign-off was not in that checkout)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (sign-off routing)
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - s11 redrawn
     - s11's own top tree (``4_1_cts.odb``), the trunk stage alone: once with ``RFI_TRUNK_DEBUG=1``, then twice with the move of trapped cells (its first version, which asked only that the moved cell's pins have stacks, and its final one)
     - 56bc473
     - 321 of 322 each time: ``clk_core_tap_6`` moved 0.96 um and stayed shut in; the final version found no free place for the 12 um buffer within reach
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - p1
     - s11's partition placement with release 1.3's tree stage (two sites of tree padding), drawn trunks, global and detailed route, ECO (6 threads)
     - 56bc473
     - GDS, ECO; drawing 239 of 239 at the first attempt; rule report 0 / 0 / 0; sign-off parasitics, slack, clocks and routing pass (other checks not run); registers' clock arrival from the pin at the slow corner 1.736 to 1.990 ns, mean 1.851 ns (s11: 1.754 to 2.005, 1.865)
     - +0.394 (sign-off)
     - 0.000
     - +0.011 (sign-off, fast)
     - 0
     - 0 (sign-off routing)
     - not recorded
     - not recorded
     - :doc:`trunk_layers`
   * - s12 (partition)
     - partition of ``make signoff`` (clean clone of 5b97369, release 1.3: tree cells kept apart)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF FAIL on LVS ``shorts`` alone (net8094 with _01330_, apart in the layout by the kit's own extraction; cause found after the run: their Via1 cuts 0.22 um apart, which sign-off's Magic extraction reads as one contact), record passing; with that item listed as a tool fault, a whole sign-off again into make signoff's folder: SIGNOFF OPEN, 28 passed; rule report 0 / 0 / 0; the same layout as p1
     - +0.394
     - 0.000
     - +0.011 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 344,094
     - 55.5%
     - :doc:`make_signoff`
   * - s12 (top)
     - top of ``make signoff`` on s12's partition views, drawn trunks (327 of 327), two ECO rounds
     - 56bc473
     - GDS; rule report 0 / 0 / 0; sign-off: every check printed PASS but LVS (11 of 12, the partition not shown clean), mutants (open) and DRC, which checked inside the partitions (16,384 ``metal1_pin_Offgrid`` markers inside the kit's SRAMs; two extra-rule runs killed for lack of memory, the check in error); SIGNOFF FAIL, 26 passed, failed drc and lvs, open mutants and levels; record 21 of 21
     - not recorded
     - 0.000
     - not recorded
     - 0
     - 0 (sign-off routing); DRC see the stage column
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - s13 (partition)
     - partition of ``make signoff`` (clean clone of 513100d, release 1.3: tree cells kept apart, cuts of two nets 0.01 um beyond the minimum spacing)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF PASS, 29 passed, the record included (19 of 19); LVS 10 of 10; cut pairs 0; rule report 0 / 0 / 0; drawing 239 of 239 at the first attempt
     - +0.394
     - 0.000
     - +0.011 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 344,094
     - 55.5%
     - :doc:`make_signoff`
   * - s13 (top)
     - top of ``make signoff`` on s13's partition views, drawn trunks (327 of 327), two ECO rounds
     - 56bc473
     - GDS, whole sign-off: SIGNOFF OPEN on mutants alone (80%, its pending row), 29 passed; LVS 11 of 11, DRC 3 of 3 (4,208 s), levels, goals and record (21 of 21) pass; cut pairs 0; rule report 0 / 0 / 0; own checks and ``make handoff`` pass
     - +0.192
     - 0.000
     - +0.065 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 666,616
     - 86.9% (partitions counted as macros)
     - :doc:`make_signoff`
   * - p2
     - p1's trunk-drawn tree database (the same as s12's partition) routed again with the cut spacing rule of 513100d (Via1 to Via4 0.23 um, TopVia1 0.43 um; 8 threads)
     - 56bc473
     - detailed route: 0 violations (8 min 55 s; per iteration 5402, 965, 885, 22, 12 against p1's 5393, 964, 884, 22, 12); ``scripts/cut_pairs.py``: 0 pairs (p1's detailed route: 1, the pair of s12's LVS short)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (detailed router)
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - a4
     - a3's trunk-drawn top tree database (s11's placement, release 1.3's tree stage) routed again with the cut spacing rule (6 threads)
     - 56bc473
     - detailed route: 0 violations (13 min 57 s); the router's markers at every iteration (9956 down to 0) and the cut counts equal a3's (the rule made no difference that these figures show); ``scripts/cut_pairs.py``: 0 pairs, as on a3
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (detailed router)
     - not recorded
     - not recorded
     - :doc:`make_signoff`
   * - s8 (partition)
     - partition of ``make signoff`` (clean clone of e83305e)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF FAIL on the record alone (setup moved), then SIGNOFF PASS with the slack figures renewed
     - +0.0045
     - 0.000
     - +0.062 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 343,283
     - 55.5%
     - :doc:`make_signoff`
   * - s8 (top)
     - top of ``make signoff`` on s8's partition views, two ECO rounds
     - 56bc473
     - GDS, whole sign-off: SIGNOFF FAIL on 8 routing markers at the partitions' clock pins; mutants and record open; DRC, LVS, slack, IR drop pass
     - +0.200
     - 0.000
     - +0.063 (fast)
     - 0
     - 8 (sign-off routing), 0 (the kit's DRC deck)
     - 666,460
     - 86.9% (partitions counted as macros)
     - :doc:`make_signoff`
   * - s9 (partition)
     - partition of ``make signoff`` (clean clone of 1ca4509, 0.4 um clock pins)
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF PASS, the record included; s8's figures to the last digit
     - +0.0045
     - 0.000
     - +0.062 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 343,283
     - 55.5%
     - :doc:`make_signoff`
   * - s9 (top)
     - top of ``make signoff`` on s9's partition views, two ECO rounds; its sign-off finished in the next session on the same clone at 0a4a470 (no input changed)
     - 56bc473
     - GDS, whole sign-off: SIGNOFF OPEN on mutants and record; the top's row recorded; a whole sign-off at 9cd6a9d then SIGNOFF OPEN on mutants alone; no routing marker; DRC 0 (2937 s, 3074 s); LVS, slack, IR drop pass
     - +0.200
     - 0.000
     - +0.063 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 666,460
     - 86.9% (partitions counted as macros)
     - :doc:`make_signoff`
   * - b1
     - bench patch of release 1.4 on release 1.3's RTL (copy ``build/h_eco_bench/old``)
     - 4598cf4 with ``eco/raw_dumps_bench.patch``
     - ``signoff run --only design,bench``: 4 of 12 runs fail (``late_dump``, ``wrong_step``, ``stalls``, ``core_reset``), each at its first ``CONTROL`` read-back
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
     - :doc:`functional_eco`
   * - eco1
     - raw visibility ECO on s13's top into ``s13_eco``, placement at the mean of all connected pins, repair on placement estimates; sign-off e1
     - 4598cf4 with both patches in ``eco/``
     - ECO'd GDS; sign-off e1 SIGNOFF FAIL on slack (30 passed): equiv, rtl, frozen, LVS 11 of 11 and DRC 3 of 3 (3,772 s) pass; gatesim and mutants void (the patched copy was rebuilt while they ran)
     - -1.402
     - not read
     - +0.064 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 667,990
     - 86.9% (partitions counted as macros)
     - :doc:`functional_eco`
   * - eco2
     - eco1 with each new gate placed at the mean of its fan-in drivers, into ``s13_eco2``; sign-off e2 (quick checks); two timing rounds on e2's extraction stopped (DPL-0033 padding, RSZ-0074)
     - 4598cf4 with both patches in ``eco/``
     - ECO'd GDS; e2 FAIL on slack (bench void: the copy's cases were not yet regenerated by ``make eco-source``)
     - -0.913
     - not read
     - +0.065 (fast)
     - 0
     - not run
     - 668,080
     - 86.9% (partitions counted as macros)
     - :doc:`functional_eco`
   * - eco3
     - eco2 with the antenna diodes legalized beside padded cells and a timing round on sign-off's extraction that sizes the ECO's gates, into ``s13_eco3``; sign-off e3 (every check but coverage, mutants, gatesim, rtl, DRC and LVS, with ``--record``) and e3f (faults)
     - 4598cf4 with both patches in ``eco/``
     - ECO'd GDS; e3: 24 passed, goals failed on eco1's figures (then set to this run's), faults failed (build on the wrong variant, then fixed); e3f: fault caught; own checks pass
     - +0.115
     - 0.000
     - +0.065 (fast)
     - 0
     - not run
     - 668,107
     - 86.9% (partitions counted as macros)
     - :doc:`functional_eco`
   * - eco4
     - eco3's flow with the shared procedures of ``procs.tcl``, into ``s13_eco4``
     - 4598cf4 with both patches in ``eco/``
     - ECO'd GDS, DEF, netlist and ECO lists identical to eco3's
     - +0.115 (eco3's layout)
     - 0.000
     - +0.065 (fast)
     - 0
     - not run
     - 668,107
     - 86.9% (partitions counted as macros)
     - :doc:`functional_eco`
   * - s14 (partition)
     - partition of ``make signoff`` (clean clone of d79f82e, release 1.4), rebuilt from inputs unchanged since 513100d
     - 56bc473
     - GDS, ECO, whole sign-off: SIGNOFF PASS (29 passed), the record included; DEF and netlist equal s13's
     - +0.394
     - 0.000
     - +0.011 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 344,094
     - 55.5%
     - :doc:`make_signoff`
   * - s14 (top)
     - top of ``make signoff`` rebuilt as release 1.3 (DEF and netlist equal s13's), then the raw visibility ECO into ``s14_eco`` and the ECO'd top's sign-off (``signoff/gastropod_rfi_eco.toml``)
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS, whole sign-off: SIGNOFF OPEN on mutants alone (76.7%, its pending row), 31 passed; equiv, frozen, LVS 11 of 11, DRC 3 of 3 (3,834 s), goals 14 of 14, fault and record 21 of 21 pass; own checks and ``make handoff`` pass
     - +0.115
     - 0.000
     - +0.065 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 668,107
     - 86.9% (partitions counted as macros)
     - :doc:`functional_eco`
   * - p15a
     - partition, leaves ``sg13g2_buf_4``, branches ``sg13g2_buf_8``, hold margin 0.1 ns (working tree of 72eae08 before the sizing moved to ``clock_sizes.tcl``)
     - 514b97b
     - GDS and views; database deleted by a rebuild before its sign-off (``runs/power_recovery.rst``)
     - +0.324 before the last ECO round (sign-off's extraction)
     - not recorded
     - -0.003 (fast) before the last round
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`power_recovery`
   * - p15b
     - partition, leaves ``sg13g2_buf_2``, branches ``sg13g2_buf_8``, hold margin 0.1 ns (same working tree as p15a)
     - 514b97b
     - GDS, ECO, whole sign-off: FAIL on record alone (``power_mw`` 18.73, ``cell_area_um2``), goals 4 of 4; DEF and netlist equal s15's
     - +0.301
     - 0.000
     - +0.097 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 329,230
     - 54.7%
     - :doc:`power_recovery`
   * - p15c
     - partition, p15a's settings again with the committed files of 8d0e26b
     - 514b97b
     - GDS, ECO, whole sign-off: FAIL on record alone (``power_mw`` 19.37, ``cell_area_um2``), goals 4 of 4
     - +0.263
     - 0.000
     - +0.102 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 332,975
     - 54.9%
     - :doc:`power_recovery`
   * - s15 (partition)
     - partition of ``make signoff`` (clean clone of 8d0e26b, release 1.5)
     - 514b97b
     - GDS, ECO, whole sign-off: FAIL on record alone, then the row renewed with ``--record`` and SIGNOFF PASS (29 passed) on the whole sign-off again; DEF and netlist equal p15b's, abstract equal s14's
     - +0.301
     - 0.000
     - +0.097 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 329,230
     - 54.7%
     - :doc:`power_recovery`
   * - s15 (top)
     - top of ``make signoff`` on release 1.4's partition views (DEF and netlist equal s14's before and after the ECO), GDS with the new partition, the raw visibility ECO into ``s15_eco`` and the ECO'd top's sign-off
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS, whole sign-off: SIGNOFF OPEN on mutants alone (80%, its pending row), 31 passed, record against the row renewed by a ``--record`` run beside it (122.65 mW); the whole sign-off again after ``make signoff``: the same verdict; own checks, ``release-check`` and ``make handoff`` pass
     - +0.115
     - 0.000
     - +0.065 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 668,107
     - 86.9% (partitions counted as macros)
     - :doc:`make_signoff`
   * - p16a
     - partition with release 1.6's clock gates
     - uncommitted: 9eae0c3's units with the queue's free entry written on ``push`` only
     - global route: stopped by FLW-0902 (``u_sram3.u_read_gate`` found unmirrored after the drawing) with one trunk left to the router (``clknet_3_3_0_clk_core_regs`` walled in for 15 attempts)
     - +0.124 (global route)
     - 0.000
     - n/a
     - 0
     - not run
     - n/a
     - 54%
     - :doc:`power_recovery`
   * - p16b
     - partition, p16a's RTL, trunk drawing that routes a failed trunk first, gate turned back after the global route stage
     - as p16a
     - GDS, sign-off: FAIL on routing, DRC, LVS and parasitics at ``u_sram3.u_read_gate`` (its enable pins misrouted after the turn-back), fanout (16 and 9 loads on two clock buffers of the new gates) and the setup goal (+0.133 from ``mem_req_valid`` into the queue's entry select); 15.69 mW, hold +0.079
     - +0.133
     - 0.000
     - +0.079 (fast)
     - 0
     - M1.b at the gate (kit's deck)
     - 326,660
     - 55%
     - :doc:`power_recovery`
   * - p16c
     - partition of release 1.6: the queue writes the free entry on every edge of its gated clock, clock buffers over eight loads split, gates never mirrored by the trunk drawing
     - 9eae0c3
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS (30 passed), 15.09 mW, mutants 96.7%, coverage 100/100; views copied to ``views/rfi_partition_1.6``
     - +0.257
     - 0.000
     - +0.094 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 324,304
     - 54%
     - :doc:`power_recovery`
   * - p16c (top)
     - top laid out again on ``views/rfi_partition_1.6`` (sized tree, taps at 1.713 ns), two final rounds, the ECO into ``p16c_eco``
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS; first ECO stopped (ODB-0372, a pin swap on a held net), then DPL-0033 (a resized released buffer), then through; sign-off subset (frozen, parasitics, slack, power, goals, clocks, electrical): FAIL on setup (-0.423 ns at ``u_vis_corrector.s1_b_im[8]``, behind the final rounds' ``sg13g2_buf_1`` fanout buffers), frozen and the ECO goals (release 1.5's names and counts); 95.83 mW, the top's own cells 35.48 mW; a third final round gave -0.252 ns at extraction and the ECO's timing round an estimate of -0.240 ns (not signed off)
     - -0.423
     - -0.590
     - +0.061 (fast)
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`power_recovery`
   * - p16c (top, second try)
     - the same placement and tree, finished again with three final rounds that bar ``sg13g2_buf_1``, the ECO again
     - as above
     - ECO'd GDS; the rounds started at -0.053, -0.121 and -0.252 ns on sign-off's extraction, and the ECO's timing round estimated -0.240 ns on ``u_vis_corrector.head[9]``; not signed off
     - -0.240 (flow's estimate)
     - n/a
     - +0.061 (flow's estimate)
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`power_recovery`
   * - p16d (top)
     - p16c's top placement, tree built and routed again with the top's setup margin of 0.4 ns, three final rounds without ``sg13g2_buf_1``, the ECO into ``p16d_eco`` (on p16c's partition)
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS; the rounds started at +0.154, +0.119 and +0.536 ns on sign-off's extraction; sign-off subset: FAIL on setup (-0.943 ns, the ECO's cone from ``u_vis_corrector.head[64]`` to ``dump_passed``, 11 endpoints), frozen and the ECO goals (release 1.5's names and counts: 206 added, 15 removed, 474 nets rerouted); 95.86 mW, the top's own cells 35.51 mW, hold +0.063 ns, clocks and electrical pass
     - -0.943
     - -1.805
     - +0.063 (fast)
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`power_recovery`
   * - p17a (ECO)
     - ECO on p16d's top: a released signal's new loads on one copy within one buffer of its source with room for all, else behind a tap buffer (7 taps)
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS; sign-off subset (frozen, parasitics, slack, power, goals, clocks, electrical): FAIL on setup (-0.102 ns, the released path ``u_vis_corrector.head[78]`` to ``head[9]`` behind four new loads on the register's own net; ``dump_passed`` -0.02 ns), frozen and the ECO goals; 95.85 mW, the top's own cells 35.50 mW, hold +0.063
     - -0.102
     - -0.561
     - +0.063 (fast)
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`power_recovery`
   * - p17b (ECO)
     - ECO on p16d's top: every released signal's new loads behind a tap buffer of their own (95 taps), the first round's repair estimating wires at 1.3 times the platform's capacitance
     - 56bc473 with both patches in ``eco/``
     - ECO'd GDS; sign-off subset: setup, hold, power, clocks, electrical pass (+0.359 ns, +0.062 ns, 95.85 mW, the top's own cells 35.50 mW); the ECO's goals and frozen names then taken from this run (278 added, 15 removed, 542 nets rerouted)
     - +0.359
     - 0.000
     - +0.062 (fast)
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`power_recovery`
   * - p17t (top)
     - the top built from synthesis on ``views/rfi_partition_1.6`` with HEAD's top flow (p16c's partition beneath it), to see whether a clean build repeats p16d
     - 56bc473
     - GDS after three final rounds (starts +0.154, +0.119, +0.536 ns on sign-off's extraction); its route and final databases equal p16d's (instances, places and wires by digest; DEF from ``DIEAREA`` on and netlist by SHA-256)
     - +0.154 (first round's start)
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - 87%
     - :doc:`make_signoff`
   * - t1 (top)
     - the top synthesized from the patched copy with the raw visibility patches alone, on ``views/rfi_partition_1.6``, 6 threads, to try the build from the patched RTL
     - 9d97694 with ``eco/raw_dumps_*.patch``
     - global route (stopped for t2): setup +0.253 ns after the tree at the repair's 0.4 ns margin, every trunk drawn
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - n/a
     - :doc:`make_signoff`
   * - t2 (top)
     - the same with the repair's patches (``eco/dump_abort_rtl.patch``), 8 threads
     - 571aa41's patches
     - detailed route (stopped): 329 of 330 trunks drawn, ``clk_pad_4_net`` left to the router after nine attempts
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - n/a
     - :doc:`make_signoff`
   * - t3 (top)
     - t2's database to the tree, then the trunk stage that gives a pin at either end of a failed connection another entry, global and detailed route, final, three final rounds, on release 1.6's partition rebuilt as t3 (views equal ``views/rfi_partition_1.6``)
     - 571aa41's patches, 2fd278f's flow
     - every trunk drawn (attempt 7); partition SIGNOFF PASS (31 passed, record 19 of 19); top ``signoff run --record`` on every check but drc, coverage and mutants: 28 passed, 95.02 mW (the top's own cells 34.66 mW), setup +0.506, hold +0.065, LVS 11 of 11, goals 11 of 11; clock report: clk_core skew 0.757 ns at the slow corner with derates
     - +0.506
     - 0.000
     - +0.065 (fast)
     - 0
     - not run (drc left out)
     - 639,894 (top)
     - n/a
     - :doc:`make_signoff`
   * - g1, g2, g3 (partition)
     - partition grid of Metal5 and TopMetal1, the rails joined to TopMetal1 by via stacks (``RFI_PARTITION_GRID=stacks``): every crossing (g1), without the pin channels' mouths (g2), every second strap with smaller pads (g3, 4 threads)
     - 9d97694's partition RTL
     - global route, stopped with overflow 180 (g1, over 360 iterations), 170 (g2, iteration 25), 191 (g3, iteration 45)
     - n/a
     - n/a
     - n/a
     - 170 to 191
     - not run
     - n/a
     - n/a
     - :doc:`partition_grid`
   * - s16
     - release 1.6: ``make signoff VARIANT=s16`` from a clean clone of f965b7d, both levels, the ECO, both sign-offs, own checks, then ``make handoff``
     - f965b7d (the ECO'd top: both patches in ``eco/``)
     - partition SIGNOFF PASS (30 passed, 15.09 mW); ECO'd top SIGNOFF OPEN on its mutant row alone (31 passed, 95.85 mW, the top's own cells 35.50 mW, setup +0.359, hold +0.062); own checks, release-check and hand-off pass; layouts equal p16c, p16d and p17b
     - +0.257 (partition), +0.359 (ECO'd top)
     - 0.000
     - +0.094 / +0.062 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 324,304 / 647,868
     - 54% / 87%
     - :doc:`make_signoff`
   * - s17
     - release 1.7: ``make signoff VARIANT=s17`` from a clean clone of db3d5d7 (fast-forwarded to 9de720a before its sign-off), both levels, both sign-offs, own checks
     - db3d5d7 (the top from the four patches in ``eco/``)
     - partition SIGNOFF PASS (30 passed, 15.09 mW); top SIGNOFF OPEN on its mutant row alone (30 passed, 95.02 mW, the top's own cells 34.66 mW, setup +0.506, hold +0.065, DRC 3 of 3 in 5,737 s); flat timing and release-check pass; the clock report fails on skew with derates (0.757 ns); layouts equal t3's
     - +0.257 (partition), +0.506 (top)
     - 0.000
     - +0.094 / +0.065 (fast)
     - 0
     - 0 (sign-off routing and the kit's DRC deck)
     - 324,304 / 639,894
     - 54% / 87%
     - :doc:`make_signoff`
   * - verif18
     - top, ``signoff run --only lock,design,bench,coverage,mutants`` on the patched copy with ``dump_hold_rtl`` and ``dump_hold_bench``
     - f72e863's patches
     - bench 16 of 16, coverage 99.3% and 97.5%, mutants 23 of 30 (release 1.7's draw and survivors); the copy without the mend failed the two new runs (14 of 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`verification`
   * - s18
     - release 1.8: both levels built from a clean clone of f72e863 (``make -j 2 signoff-build-top``), the partition signed off, the top's record row renewed by ``signoff run --record`` on that build, then the clone at ba7a059 (``top-route-gaps``) and the rest of ``make signoff`` as its steps
     - f72e863 (the top from the six patches in ``eco/``)
     - partition SIGNOFF PASS (30 passed, 15.09 mW); top SIGNOFF OPEN on its mutant row alone (30 passed, DRC 3 of 3 in 7,125 s, record 22 of 22, faults 2 of 2, 97.36 mW, the top's own cells 37.00 mW, setup +0.403, hold +0.060); the record run before the gap fill failed routing on one Metal4 gap of ``clk_pad_16_net``, which ``top-route-gaps`` fills; flat timing and release-check pass; the clock report fails on skew with derates (0.764 ns)
     - +0.257 (partition), +0.403 (top)
     - 0.000
     - +0.094 / +0.060 (fast)
     - 0
     - 0 (sign-off routing after the gap fill, and the kit's DRC deck)
     - 324,304 / 674,764
     - 54% / 87%
     - :doc:`make_signoff`
