Gastropod-RFI manufacturability rule report
===========================================

The fab's yield review adds three rules to the kit's own (the Gastropod-RFI specification, section Manufacturability rules). The flow applies them from its setup scripts at both levels, and ``scripts/rule_report.py`` measures them on the final layout of each level. Release 1.2 (run s11) draws the clock trunks by script, and its figures come first below. The rest of this report gives the figures of run s8 (``make signoff`` from a clean checkout of e83305e, ``make rule-report``), with the clock insertion delay and skew measured through both levels in the same run. Run s9 (release 1.1, from 1ca4509, the partition's clock pin 0.4 um wide) gave the same figures for every rule at both levels and the same insertion and skew (``runs/make_signoff.rst``).

The rules and how they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - How the flow applies it
     - How the report measures it
   * - Clock trunks above the leaf level run on Metal4 or Metal5 only, at double width
     - A non-default rule of 0.4 um width and 0.42 um spacing on Metal4 and Metal5 for every trunk, the clock port nets included, and the global router's clock layer range of Metal4 to Metal5
     - The tree is traced from ``clk_core`` and ``clk_ctrl`` through buffers, inverters, delay cells and clock gates. A net that feeds one of them, or a partition's clock pin, is a trunk. Each trunk must carry the rule, be routed, have every Metal4 and Metal5 wire at least 0.4 um wide, and have no wire on another layer except its via stack at a pin: pieces that lie within 1 um of one of the net's pins
   * - Scan flops, clock gates and cells with five or more signal pins get one site of padding on each side
     - Placement padding of one site on those masters before every legalization
     - Every such cell has at least one site (0.48 um) to the next cell on each side in its row. Fill, decap and tap cells count as free space
   * - One track in five on Metal4 and Metal5 is reserved across the block for the chip's test and reset routing
     - Routing obstructions 0.2 um wide on Metal4 at x = 0.96 + 2.4k um and on Metal5 at y = 0.84 + 2.1k um, and no supply strap on those tracks
     - No signal wire, via, supply wire or block pin on Metal4 or Metal5 overlaps a reserved track. Over an SRAM, Metal4 is the macro's own and is counted apart

The via stack is limited to 1 um because its cuts land on the track grids of Metal2, Metal3 and Metal4 (0.48, 0.42 and 0.48 um), which are offset from each other and from the pin's access point, and the trunk's Metal4 track can lie two tracks over, past a reserved track or the trunk's own spacing. Any piece below Metal4 that reaches farther from the pin is routing.

Results of run s15 (release 1.5)
--------------------------------

Run s15 is ``make signoff`` from a clean checkout of 8d0e26b. Its partition is rebuilt with smaller leaf and branch buffers in its clock tree, and its top is release 1.4's ECO'd layout. The report reads 0 on every rule at both levels. In the partition 239 trunks are drawn with 0 violations and a pin access below Metal4 of 311.7 um, every piece within 1 um of a pin, 2,571 padded cells are checked (as in s14) and 53,629 shapes against the reserved tracks (s14: 53,538), all with 0 violations. The top's figures equal s14's (327 trunks, 6,523 padded cells, 64,684 shapes, 0 violations each). The clock lines that both reports copy give 3.126 to 3.577 ns with 0.452 ns of skew at the slow corner and 1.389 to 1.637 ns with 0.249 ns at the fast corner.

Results of run s14 (release 1.4)
--------------------------------

Run s14 is ``make signoff`` from a clean checkout of d79f82e. It rebuilt release 1.3's layouts, whose partition is s13's, and applied the raw visibility ECO to the top. On the ECO'd top the report reads 0 on every rule: 327 trunks with 0 violations (4,470 sink pins, the ECO's two registers on existing leaves), 6,523 padded cells checked (s13: 6,509, the ECO's new scan flops and cells of five or more pins included) with 0 violations, and 64,684 shapes checked against the reserved tracks (s13: 63,860) with 0 violations. The partition's rule figures equal s13's, and the clock figures that both reports copy count the ECO's two new sinks (13,466 against 13,464).

Results of run s13 (release 1.3)
--------------------------------

Run s13 is ``make signoff`` from a clean checkout of 513100d, whose clock stage keeps the tree's cells apart for the trunk stage (``flow/README.rst``, section Drawn clock trunks, release 1.3) and whose router keeps the cuts of two nets beyond the kit's minimum spacing (section Routing). The figures are ``scripts/rule_report.py`` on each level's ``6_final.odb``, with the clock reports of the same run (the own checks of ``make signoff``). The first run of release 1.3, s12 (5b97369), gave the same table and clock lines to the last digit; its placement and clock tree are the same.

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition: checked, violations
     - Top: checked, violations
   * - Clock trunks
     - 239 trunks, 0
     - 327 trunks, 0
   * - Padding
     - 2,571 cells, 0
     - 6,509 cells, 0
   * - Reserved tracks
     - 53,538 shapes, 0
     - 63,860 shapes, 0

Every trunk of both levels is drawn on Metal4 and Metal5 at 0.4 um. The pin stacks below Metal4 come to 199.2 um at the partition and 326.6 um at the top, every piece within 1 um of its pin.

.. code-block:: text

   CLOCK clk_core slow: sinks 13240, insertion min 3.112 mean 3.325 max 3.577 ns, skew 0.465 ns
   CLOCK clk_ctrl slow: sinks 224, insertion min 3.198 mean 3.207 max 3.216 ns, skew 0.017 ns
   BOTH slow: sinks 13464, insertion 3.112 to 3.577 ns, skew 0.465 ns
   CLOCK clk_core fast: sinks 13240, insertion min 1.491 mean 1.560 max 1.629 ns, skew 0.138 ns
   CLOCK clk_ctrl fast: sinks 224, insertion min 1.389 mean 1.392 max 1.397 ns, skew 0.009 ns
   BOTH fast: sinks 13464, insertion 1.389 to 1.629 ns, skew 0.240 ns

Insertion stays within the specification's 5.1 ns, and the skew over both levels is 0.465 ns at the slow corner and 0.240 ns at the fast corner, within the 0.7 ns limit. At the fast corner ``clk_ctrl`` arrives before ``clk_core``'s earliest register, which sets the skew over both clocks (release 1.2: 0.181 ns).

Results of run s11 (release 1.2)
--------------------------------

Run s11 is ``make signoff`` from a clean checkout of 49ff409, whose trunk stage draws every trunk on Metal4 and Metal5 after the tree (``flow/README.rst``, section Drawn clock trunks). The figures are ``scripts/rule_report.py`` on each level's ``6_final.odb``, with the clock reports of the same run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition: checked, violations
     - Top: checked, violations
   * - Clock trunks
     - 239 trunks, 0
     - 322 trunks, 3
   * - Padding
     - 2,571 cells, 0
     - 6,509 cells, 0
   * - Reserved tracks
     - 53,245 shapes, 0
     - 63,984 shapes, 0

At the partition the pin stacks below Metal4 come to 197.9 um, every piece within 1 um of its pin. At the top all three trunk violations are on ``clk_core_tap_6_net`` (Metal2 2.5 um and Metal3 8.2 um beyond the stacks), the one trunk of 322 that the stage could not draw and left to the router: among the delay cells that pad the top's register taps its driver is shut in by its neighbours' stacks.

.. code-block:: text

   CLOCK clk_core slow: sinks 13240, insertion min 3.113 mean 3.329 max 3.592 ns, skew 0.479 ns
   CLOCK clk_ctrl slow: sinks 224, insertion min 3.347 mean 3.360 max 3.368 ns, skew 0.021 ns
   BOTH slow: sinks 13464, insertion 3.113 to 3.592 ns, skew 0.479 ns
   CLOCK clk_core fast: sinks 13240, insertion min 1.492 mean 1.557 max 1.625 ns, skew 0.133 ns
   CLOCK clk_ctrl fast: sinks 224, insertion min 1.444 mean 1.452 max 1.459 ns, skew 0.015 ns
   BOTH fast: sinks 13464, insertion 1.444 to 1.625 ns, skew 0.181 ns

Insertion stays within the specification's 5.1 ns, and the skew over both levels fell from 0.677 to 0.479 ns at the slow corner (0.466 to 0.181 ns at the fast corner), which leaves 0.221 ns of the 0.7 ns limit.

Results of run s8
-----------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition: checked, violations
     - Top: checked, violations
   * - Clock trunks
     - 239 trunks, 648
     - 327 trunks, 987
   * - Padding
     - 2,571 cells, 0
     - 6,509 cells, 0
   * - Reserved tracks
     - 51,425 shapes, 0
     - 58,085 shapes, 0

The clock trunk rule is not met at either level (the attempts at it are in ``runs/trunk_layers.rst``; the best, trunks routed first with the lower layers blocked, left trunks open and is not in the flow). Every trunk carries the double-width rule and every Metal4 and Metal5 wire of a trunk is 0.4 um wide, but the detailed router runs pieces of trunks on lower layers beside their pins and their guides:

.. list-table::
   :header-rows: 1

   * - Level
     - Via stack within 1 um of pins (um)
     - Metal2 beyond it (um)
     - Metal3 beyond it (um)
     - TopMetal1 (um)
   * - Partition
     - 307.4
     - 522.2
     - 2,171.9
     - 446.9
   * - Top
     - 462.6
     - 848.0
     - 2,537.6
     - 0

Most pieces are short: after the partition's detailed route, 282 of the 644 pieces beyond the stack were under 2 um and 353 from 2 to 20 um, and two trunks whose rule the global router dropped to clear congestion (``clknet_1_0_1_clk_core`` and ``clknet_1_1_1_clk_core``, 653 um and 428 um) carry a third of the partition's length. The causes, the fixes made and the attempts that did not close the rule are in the run record on clock trunk layers (``runs/trunk_layers.rst``). The rule stands open in ``signoff/pending``.

Clock insertion delay and skew
------------------------------

Measured from each clock port to every flop and SRAM clock pin of both levels, flat, with sign-off's extraction of each level (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: insertion, skew (ns)
     - Fast: insertion, skew (ns)
   * - ``clk_core`` (13,240 sinks)
     - 3.051 to 3.728, 0.677
     - 1.423 to 1.867, 0.444
   * - ``clk_ctrl`` (224 sinks)
     - 3.218 to 3.239, 0.021
     - 1.401 to 1.411, 0.010
   * - both clocks
     - 3.051 to 3.728, 0.677
     - 1.401 to 1.867, 0.466

Both are within the specification's limits of 5.1 ns of insertion and 0.7 ns of skew. The latest sinks are those of partition 1, whose clock pin is reached 0.2 ns after the other partitions' in this run.
