Own sign-off checks
===================

The installed ``signoff`` command judges each level on its own: it reads the top with the partition as a macro and its timing views, and it does not trace scan chains. The checks below cover what that leaves open. They read the final layouts of both levels, time and measure the die flat, check the manufacturability rules of the specification, keep TopMetal2 free and shift a pattern through every scan chain of the routed netlists.

Every check prints its progress, ends with a ``PASS:`` or ``FAIL:`` line and exits nonzero on a violation. A check that cannot run fails in the same way: a missing or empty file, a netlist that does not link, a constraint that names nothing, a net without parasitics or a report line that cannot be read.

Running the checks
------------------

The targets are in ``mk/signoff_scripts.mk``. By default they read the final results of the variant under ``build/flow`` and write their logs and reports to ``build/checks/<variant>/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Results
   * - ``flat-timing``
     - setup and hold of the whole die, each mode at each corner
     - ``flat_timing_<mode>_<corner>.log``, ``flat_timing_summary.txt``
   * - ``clock-report``
     - clock insertion and skew to every flop and SRAM
     - ``clock_report_<corner>.log``
   * - ``rule-report``
     - manufacturability rules of each level
     - ``rules_partition.txt``, ``rules_top.txt``
   * - ``topmetal2-check``
     - TopMetal2 in each level's GDS
     - printed
   * - ``scan-shift``
     - a shift through every chain of the partition and of the whole die
     - ``scan_shift_partition/``, ``scan_shift_top/``
   * - ``own-checks``
     - all of the above in this order; with ``make -k`` each runs even when an earlier one fails
     -

``rule-report`` copies the figures of the clock report, so you run ``clock-report`` first (``own-checks`` does). The variables below point the targets at other inputs.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``VARIANT``
     - ``base``
   * - ``FINAL_STAGE``
     - ``6_final``
   * - ``PARTITION_FINAL``, ``TOP_FINAL``
     - ``build/flow/<level>/results/ihp-sg13g2/<level>/$(VARIANT)/$(FINAL_STAGE)``, without the extension
   * - ``PARTITION_NETLIST``, ``TOP_NETLIST``
     - written from each level's ``.odb`` into ``$(CHECKS)``
   * - ``PARTITION_SPEF``, ``TOP_SPEF``
     - ``build/signoff/<level>/parasitics/CORNER.spef``, where ``CORNER`` stands for ``slow_1p08V_125C`` (maximum RC) or ``fast_1p32V_m40C`` (minimum RC)
   * - ``CONSTRAINTS``
     - ``constraints``
   * - ``CHECKS``
     - ``build/checks/$(VARIANT)``
   * - ``STA_THREADS``
     - 2
   * - ``CLOCK_NAMED``
     - empty; clock pins (``*`` allowed) whose insertion the clock report prints one by one on ``NAMED`` lines, and which must match a clocked sink
   * - ``XCHECK_DESIGN``
     - ``design.json``; the design file whose RTL the four-state simulation reads

Each level needs ``.v``, ``.odb`` and ``.gds`` under its stem, as the flow's final stage writes them. The flow's ``.v`` leaves out the antenna diodes, whose pins the SPEF still names, so the timing targets first write a netlist of each level from its database with ``scripts/final_netlist.tcl``, which keeps every cell that has a signal pin. The netlists are written afresh on every run (about 2 seconds each), so a check folder can serve another layout.

The flow extracts each level once, at nominal RC, so the timing targets read the per-corner SPEFs that ``signoff`` writes for the same database: the slow corner at maximum RC and the fast corner at minimum RC. The kit's extraction rules are nominal only, and sign-off's corner SPEFs are the nominal extraction with the capacitance unit scaled to 1.12 pF and 0.88 pF. A SPEF path without ``CORNER``, which would serve both corners, is refused. The defaults are the folders of ``make signoff``. For a layout that no sign-off run has judged yet, the extraction alone gives the SPEFs in about 1.5 minutes for the top (``signoff run signoff/gastropod_rfi.toml -D variant=t3 --only parasitics --out FOLDER``). If another sign-off run judged the layouts you time, point the variables at its folder, for example::

   make flat-timing clock-report STA_THREADS=3 \
     PARTITION_FINAL=$PWD/build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/base/6_final \
     TOP_FINAL=$PWD/build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/t2/6_final \
     PARTITION_SPEF=$PWD/build/flow/signoff/rfi_partition/parasitics/CORNER.spef \
     TOP_SPEF=$PWD/build/signoff/gastropod_rfi/parasitics/CORNER.spef

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA at one corner and one mode a session. It reads the top's netlist and the partition's own netlist in place of its timing view, links ``gastropod_rfi``, annotates the top's SPEF and the partition's SPEF at each of ``u_partition0`` to ``u_partition3`` and reads the mode's SDC with the clocks propagated. The reading is shared with the clock report (``scripts/flat_read.tcl``).

The standard cells are timed with the flow platform's Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), which the flow and ``signoff`` use. The kit's own copy (revision 0.1.4) has slower arcs. With it the top's worst setup path read -0.234 ns, against -0.089 ns with the platform's (t2 over base, slow corner). The SRAMs are the kit's views, which differ from the platform's copies only in the format of one capacitance limit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - SPEF
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - maximum RC (``C_UNIT`` above 1 pF)
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - minimum RC (``C_UNIT`` below 1 pF)

The session fails when a netlist, SPEF or SDC gives any warning, when a SPEF names another design or its capacitance unit does not match the corner, when ``check_setup`` finds an unclocked register, a register on two clocks, a generated clock without its master or a combinational loop, or when a net with a load carries no parasitics or only part of them. Unconstrained endpoints are not refused, because the first stages of the bridge's reset synchronizers have a setup bound and no hold check (four endpoints). Unloaded input ports and the tree builder's dummy loads have no wire and are left out. The port budgets count from the register nearest the mean clock arrival, and the log names that register for each clock. In a flat session the mean takes in the partitions' registers, so it differs from the one that ``signoff`` uses at the top.

The log gives these lines, which ``make flat-timing`` collects in ``flat_timing_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``SUMMARY``
     - setup and hold WNS, TNS and failing endpoints of the whole die
   * - ``WORST``
     - the worst setup and hold path of the die, followed by its full report
   * - ``LEVEL``
     - the worst setup and hold path ending in the top (its registers, SRAM and output ports) and in each partition, with the number of endpoints below zero, to set beside each level's sign-off
   * - ``BOUNDARY``
     - the worst paths through a partition input (top to partition) and through a partition output (partition to top), clock pins aside, once over any path and once from register to register, with the full report of the worst register path

It fails on negative setup or hold slack anywhere. ``make flat-timing`` also fails a session whose log lacks any of these lines (1 ``SUMMARY``, 2 ``WORST``, 10 ``LEVEL``, 8 ``BOUNDARY`` and a verdict). ``RFI_PATH_COUNT`` sets the number of paths in each list (default 5).

To run one session by hand::

   RFI_MODE=func RFI_CORNER=slow RFI_SDC=constraints/gastropod_rfi.func.sdc \
   RFI_TOP_NETLIST=top.v RFI_TOP_SPEF=top_slow.spef RFI_PARTITION_NETLIST=partition.v RFI_PARTITION_SPEF=partition_slow.spef \
   sta -no_init -threads 2 -exit scripts/flat_timing.tcl

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` reads both levels as the flat timing does, with the functional SDC and its on-chip variation derates (0.95 early, 1.05 late). The sinks are the clock pins of every edge-triggered flop and of every SRAM (``A_CLK``). Clock gates belong to the tree and are no sinks. The insertion delay of a sink is the late arrival of the rising clock edge at its pin, measured from the clock port, through the top's tree and the partition's. The skew of a clock is the worst late arrival at one sink less the early arrival at another, over every pair of its sinks, less the pair's common-path pessimism: the difference of the late and early arrival at the last driver that both their paths pass. The report finds it on the tree, pairing at each driver the latest sink of one branch with the earliest of another. The credit reads rising arrivals, so an inverting tree cell stops the report. Up to release 1.6 it removed the derates and took the skew as the latest less the least arrival.

For each clock it prints the number of sinks, the least, mean and largest insertion delay, the skew with the pessimism credited and without it, the latest and earliest pins and the pair that sets the skew, then the range of each level (``top``, ``u_partition0`` to ``u_partition3``). A last line (``BOTH``) gives the insertion and skew over the sinks of both clocks, whose trees share no path inside the block, so nothing is credited there. It fails when a clock's largest insertion exceeds 5.1 ns, when the skew of either clock or of both together exceeds 0.7 ns, when a sink has no clock or two, or when a clock reaches no sink. Both clocks are judged together because they leave one source with aligned edges, the ``clk_ctrl`` tree is padded to the insertion of ``clk_core``, and the chip balances its neighbours to one insertion figure for the block. For each partition a ``PARTITION`` line gives its own latency: the least, mean and largest insertion of its sinks less the arrival at the first cells that its clock pin drives, the nearest timed point to the pin, since OpenSTA times no hierarchical pin. With ``RFI_PARTITION_LATENCY`` set, as ``{slow {min mean max} fast {min mean max}}``, each of the three figures must lie within 0.1 ns of the reference, which a ``REFERENCE`` line repeats. ``make clock-report`` passes release 1.6's partition as measured by this report with build p16c's partition in release 1.5's top (``PARTITION_LATENCY``, slow 1.538 / 1.713 / 1.950 ns, fast 0.704 / 0.779 / 0.899 ns), since the top's taps are padded to its slow mean (``RFI_PARTITION_LATENCY_SLOW``), and set empty it leaves the comparison out. Release 1.5 passed release 1.4's figures from run s14 (slow 1.509 / 1.619 / 1.751 ns, fast 0.715 / 0.760 / 0.835 ns). The comparison failed, as it should, on s14's own layout with the slow maximum of the reference shifted by 0.2 ns. ``make clock-report`` fails a log without two ``CLOCK`` lines, four ``PARTITION`` lines, a ``REFERENCE`` line where a reference is given, a ``BOTH`` line and a verdict. The same environment variables as the flat timing select the inputs, without ``RFI_MODE``.

Manufacturability rules
-----------------------

``scripts/rule_report.py`` reads a final database (or a DEF with ``--lef`` files, technology first) in OpenROAD's Python and checks the three rules of the specification.

.. list-table::
   :header-rows: 1

   * - Rule
     - What is checked
   * - Clock trunks
     - Every clock net above the leaf level carries a non-default rule of at least 0.4 um on Metal4 and Metal5 and is routed, its wires on those layers are at least 0.4 um wide, and it has no wire on another layer except the via stack that reaches a pin, which is wire that lies within 1 um of one of the net's pins (``--access``). The stack's cuts land on the offset track grids of Metal2, Metal3 and Metal4, and the trunk's Metal4 track can lie two tracks from the pin's access point, so the stack can step by up to 0.96 um below Metal4. Any piece reaching farther from the pin is routing and a violation. A net is above the leaf level when it feeds a clock buffer, inverter, clock gate or a partition's clock pin. The tree is traced from the clock ports (``--clocks``).
   * - Padding
     - Every scan flop, clock gate and cell with five or more signal pins has at least one site (0.48 um) to the next cell on each side in its row. Fill, decap and tap cells, which have no signal pin, count as free space.
   * - Reserved tracks
     - No signal wire, via, special wire or block pin on Metal4 or Metal5 overlaps a reserved track, taken as the 0.2 um wide strip that the flow obstructs: Metal4 at x = 0.96 + 2.4k um and Metal5 at y = 0.84 + 2.1k um from the die origin. Metal4 inside an SRAM belongs to the macro, which blocks that layer, and is counted apart. A partition's pins are its own block pins and are judged at its level.

The report gives a table of checked items and violations per rule, the first violations of each (``--examples``), and the clock lines of the clock reports named with ``--clock-report``. It passes only with no violation, with something checked under every rule and with every clock report read and passed. ``--report`` writes it to a file as well::

   python3 scripts/rule_report.py build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/base/6_final.odb \
     --clock-report build/checks/base/clock_report_slow.log --clock-report build/checks/base/clock_report_fast.log

TopMetal2
---------

``scripts/topmetal2_check.py`` reads a GDS with KLayout, or a database through OpenROAD, and flattens every datatype of TopMetal2 (134) and TopVia2 (133). Drawing, pin and fill shapes (134/0, 134/2, 134/22) are the metal that the spacing rule measures. It fails when the block draws any shape on either layer, label or via alone included, because TopMetal2 belongs to the chip. A GDS must hold Metal1 and TopMetal1 shapes, which shows that its layers are the kit's and that the top metal was read. With ``--allowed`` only the spacing rule applies, for a layout that may carry TopMetal2.

The spacing rule is that of the kit for wide lines: where a TopMetal2 line wider than 5 um runs beside other TopMetal2 for more than 50 um, the two are at least 5 um apart. Wide parts are found by shrinking the merged metal by 2.5 um and growing it back, and the gap is measured by projection from every wide part to all TopMetal2, so a wide line beside a narrow one counts as well. Each close pair of wide lines is reported from both sides. ::

   python3 scripts/topmetal2_check.py build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.gds

Scan shift
----------

``scripts/scan_shift/scan_shift.py`` traces every chain of a netlist from ``scan_in[i]`` to ``scan_out[i]``: through buffers, delay cells and inverters from each scan flop's Q to the next scan data pin (SCD), and through the partition instances by their own chains. A chain that branches, stops or ends at another output fails, as does a scan flop that lies on no chain and any flop of the kit without a scan input. Each flop's clock pin is traced back through buffers, inverters and clock gates, and across the partition boundary, to a clock port of the level, and a chain whose flops reach more than one port, or none, fails. A chain also fails when it ends on a flop whose output, through buffers, feeds only other flops' data pins besides the scan path, because the stitching keeps such a flop right before the flop it feeds, so that no chain ends on a synchronizer's first stage. The chain lengths for the simulation are those traced.

It then runs the netlist in Icarus Verilog with the kit's cell and SRAM models, with ``scan_en`` and ``test_mode`` at 1, the resets released and both clocks at 20 MHz from one source (``scan_shift_tb.v``). A random pattern is shifted into every chain for the longest chain plus 256 cycles. Each chain passes when every output bit from its length on equals the input of exactly that many cycles before, inverted where the chain holds an odd number of inverters.

The kit's models have no delay, and Icarus then loses bits where a clock tree delays one flop behind another by a few zero-time events (a chain of 562 flops arrived after 560 cycles). The script therefore simulates a copy of the cell models, written into the build folder, that delays every flop output by 0.1 ns. ::

   python3 scripts/scan_shift/scan_shift.py --top gastropod_rfi \
     --netlist build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.v \
     --netlist build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/base/6_final.v --build build/checks/base/scan_shift_top

A whole die of about 13,400 scan flops takes about 2 minutes on one thread, and the partition alone 11 seconds.

On the patched top
------------------

``make signoff`` runs the own checks with ``XCHECK_DESIGN`` set to the patched copy's design file (``build/eco/src/design.json``), so that the four-state simulation reads the RTL that the top is built from. Releases 1.4 to 1.6 ran them on the ECO'd top instead (``VARIANT_eco``, with the ECO's extraction and its two new registers on ``NAMED`` lines).

``make release-check`` holds a release's top to the released floorplan. It compares the partition's new abstract with release 1.4's (``RELEASE_LEF``, ``views/rfi_partition_1.4/rfi_partition.lef``) with ``diff``, and runs ``make floorplan-check`` on the top of the variant. ``make signoff`` runs it after the own checks. ``make floorplan-check`` (``scripts/floorplan_compare.py``) writes a canonical text of a floorplan database, with its die, core, rows, tracks, block pins, macro places and orientations, blockages, obstructions, via definitions and supply grid (the obstructions and the grid as counts and SHA-256 digests by group), and compares it with release 1.5's (``runs/s15_top_floorplan.txt``, generated from s15's ``2_floorplan.odb``). It prints the first differing lines of each section and fails on any difference, on a missing or empty database or reference and on an empty section. It passes on s13, s14 and s15, whose floorplans are byte-identical, and fails on the older top floorplans t1 to t4. ``make floorplan-check-selftest`` moves a macro by one site and a pin by 1 um, adds a strap, removes a row, adds a blockage and corrupts the reference in five ways, and fails unless each is caught. Release 1.5's check of the ECO'd top's DEF and netlist against s14's (``runs/s14_top_layout.sha256``) is no longer run, since the top is laid out again.

Four scripts serve the power record and judge nothing. ``make power-breakdown`` (``scripts/power_breakdown.py``) splits a sign-off run's power (``POWER_SIGNOFF``, its ``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json``) by cell class, by unit through each cell's output cone in the final netlist (``POWER_NETLIST``), and by register group with its clock activity and the share of edges at which it holds its value. ``POWER_LEVEL=gastropod_rfi_eco`` breaks down the ECO'd top: each partition counts with its own run's figures (``POWER_PARTITION_SIGNOFF``), the script stops unless the top's report lists that report's SHA-256, and the scripted trunk and H are a class of their own. It stops on a missing, empty or unparsed file, on instances that the netlist and the power table do not share, and on classes that miss sign-off's total by more than 0.5%, and ``make power-breakdown-selftest`` shows it stopping on 12 broken inputs of the partition and 17 of the top. ``make power-estimate`` reads a database before routing (``POWER_ODB``, default the clock tree stage), times it on placement parasitics and prints the latency from the clock pin at each corner and the power on a sign-off run's activity, matched by pin name. ``POWER_TRY_LEAF`` and ``POWER_TRY_BRANCH`` size the tree's leaves and branches in the session first (``flow/common/clock_sizes.tcl``), and ``POWER_ESTIMATE_LEVEL=gastropod_rfi`` estimates the top on the partition views that its flow reads, with each tap's padding. ``make load-shares`` (``scripts/load_shares.py``) runs the workload on an RTL folder or revision with ``scripts/load_shares_monitor.sv`` bound into every partition and tables each register group's load condition, how often it is true and how often the value changes. It stops on a missing or empty log, a missing counter or a run that did not reach the workload's end, and ``make load-shares-selftest`` refuses nine broken logs. ``make formal-units`` proves the gated memory port and correlator equal to release 1.5's with SymbiYosys (``tests/formal/README.rst``), and ``make formal-units-selftest`` fails unless each of five enables that miss a load gives a counterexample.

``scripts/odb_wires.py`` holds the wire walk that the rule report, the net pair check and the TopMetal2 check share: the shapes of a net's routed and special wiring, vias with their cuts, and block pins. Each script's output on s15's layouts is byte-identical to that of the code it replaced.

Two scripts serve the ECO's record and judge nothing. ``scripts/eco_paths.tcl`` reads one layout with sign-off's SPEF of one corner, the corner's libraries and the functional constraints, and prints on a ``PATH`` line the worst setup (slow corner) or hold (fast corner) slack to the D pin of each register in ``RFI_REGISTERS``, with its startpoint, or that the layout has no such register. ``scripts/eco_picture.py`` draws the ECO's added cells, the removed cells' places and the wires of the new cells' nets around one cell, from the ECO report's cell list.

Cuts of two nets
----------------

``scripts/cut_pairs.py`` lists every pair of Via1 to Via4 cuts of two different nets whose gaps in x and in y are both 0.22 um or less (TopVia1: 0.42 um), counting the routed wires and the supply grid, and fails if it finds one. The kit's Magic technology, which sign-off's LVS extracts with, reads such a pair as one contact and so joins the two nets (``flow/README.rst``, Routing). It is not one of the own checks above: the flow runs it on each level's final database at the end of the ECO (``6_cut_pairs.txt`` in the level's logs) and stops the build on a pair. It failed on s12's partition with the one pair of that run's LVS short, and ``tests/test_cut_pairs.py`` checks its pairing rule on cuts placed by hand. ::

   openroad -python -exit scripts/cut_pairs.py build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/s13/6_final.odb

``make net-pair-check NET_PAIR="NET_A NET_B" NET_PAIR_LEVEL=rfi_partition`` (``scripts/net_pair_check.py``) cuts the window around every shape of ``NET_B`` from a level's GDS, labels both nets' pins and extracts it with the kit's KLayout LVS deck, and fails unless the two nets come out apart; with ``--self-test`` (always given by the target) it also draws a Metal1 bridge between the nets and must report them joined. It was written to examine s12's LVS short, which it found apart in the kit's KLayout extraction, and it stays as a means of looking at such a report; it is no part of ``make signoff``.

Results on the routed layouts
-----------------------------

The figures below come from the top of variant ``t2``, built on the partition views of variant ``base`` (the route-3 partition), with the sign-off SPEFs of those two databases. Every check ran through its ``make`` target.

Flat timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (endpoints)
     - Hold WNS / TNS (endpoints)
     - Worst path
   * - func, slow
     - -0.125 / -1.093 ns (19: 15 in the top, 1 in each partition)
     - +0.036 ns
     - ``u_partitionN/u_sram1.u_macro/A_DOUT[44]`` to ``u_sram1.rdata[44]``, in all four partitions
   * - func, fast
     - +2.549 ns
     - -0.017 / -0.017 ns (1)
     - hold: ``scan_in[17]`` to ``u_registers.frames[6]`` (SCD)
   * - shift, slow
     - +5.876 ns
     - +0.036 ns
     - setup: ``rst_core_n`` to partition 3's reset synchronizer
   * - shift, fast
     - +7.149 ns
     - -0.017 / -0.017 ns (1)
     - hold: ``scan_in[17]`` to ``u_registers.frames[6]`` (SCD)

So the flat die fails in three of the four sessions, on the partition's SRAM 1 read path at the slow corner and on one scan input's hold at the fast corner.

The worst paths across the partition boundary, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Top to partition (any / register to register)
     - Partition to top (any / register to register)
   * - setup, slow
     - +0.580 ns (``smp3_valid``) / +1.848 ns (``u_sequencer.report_ready[2]`` to partition 2's ``reports_pending[6]``)
     - +0.481 ns (to ``scan_out[13]``) / +0.913 ns (partition 3's ``mem_req_ready`` to ``u_sequencer.writes_pending[3]``)
   * - hold, slow
     - +0.708 ns (``smp0_ant[36]``) / +1.099 ns (``u_fetch_router.mem_req_addr[12]`` to partition 1's ``entry_addr[30]``)
     - +0.295 ns (partition 0's ``stat_missed`` to ``missed_q[0]``)
   * - setup, fast
     - +3.190 ns / +5.917 ns
     - +2.549 ns / +5.519 ns
   * - hold, fast
     - +0.226 ns (``smp0_intg[1]``) / +0.314 ns (``u_fetch_router.mem_req_addr[16]`` to partition 1's ``entry_addr[34]``)
     - +0.142 ns (partition 0's ``stat_missed`` to ``missed_q[0]``)

Every path that crosses the boundary meets setup and hold with at least 0.14 ns. In shift mode the boundary hold figures equal the functional ones, and setup has more than 21 ns to spare, except the reset release into partition 3's synchronizer, which keeps its bound of one functional period (+5.876 ns at the slow corner).

Against sign-off
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (t2 over base)
     - Flat
     - ``signoff``
   * - top setup, func, slow
     - -0.089 ns (15 endpoints)
     - -0.058 ns (8 endpoints)
   * - partition setup, func, slow
     - -0.125 ns
     - -0.125 ns (the partition's own run)
   * - top hold, func and shift, slow
     - +0.036 ns
     - +0.122 ns
   * - top hold, func and shift, fast
     - -0.017 ns
     - -0.011 ns
   * - setup, shift, slow
     - +5.876 ns
     - +6.653 ns

Both runs find the same top path, ``u_fetch_router.mem_req_write[1]`` to ``u_fetch_router.mem_req_wdata[19]``, with the same clock arrivals to 0.1 ps. Its first net also reaches partition 1's ``mem_req_write``, which the flat session loads with the partition's own wire and input buffer (189.3 fF in all) instead of the view's pin capacitance (185.4 fF), so the path is 31 ps later. All 15 top endpoints that fail flat start at ``mem_req_write[1]`` and end on bits of ``mem_req_wdata``, and the 31 ps take 7 more of them below zero than sign-off counts. The hold figures are those of one port path, ``scan_in[17]``, whose input delay counts from the register nearest the mean clock arrival. In the flat session that mean takes in the partitions' registers, which the tree clocks earlier than the top's, so the reference moves earlier and the hold slack falls by 86 ps at the slow corner and 6 ps at the fast one. The shift-mode setup figure of ``signoff`` ends at the partition's ``rst_core_n`` pin, while the flat path runs on to the synchronizer inside it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock, corner (t2 over base)
     - Sinks
     - Insertion min / mean / max
     - Skew
   * - ``clk_core``, slow
     - 13,240 (16 SRAMs in the partitions, 1 at the top)
     - 2.929 / 3.184 / 3.425 ns
     - 0.496 ns
   * - ``clk_ctrl``, slow
     - 224
     - 3.989 / 3.997 / 4.006 ns
     - 0.017 ns
   * - both, slow
     - 13,464
     - 2.929 to 4.006 ns
     - 1.077 ns, fails
   * - ``clk_core``, fast
     - 13,240
     - 1.363 / 1.460 / 1.671 ns
     - 0.308 ns
   * - ``clk_ctrl``, fast
     - 224
     - 1.719 / 1.726 / 1.731 ns
     - 0.012 ns
   * - both, fast
     - 13,464
     - 1.363 to 1.731 ns
     - 0.368 ns

Every insertion lies under 5.1 ns and each clock alone keeps within 0.7 ns. The ``clk_ctrl`` tree, however, reaches its registers 0.81 ns after the mean of ``clk_core`` at the slow corner, so the skew over both clocks is 1.077 ns and the slow corner fails. At the slow corner the top's ``clk_core`` registers see 3.134 to 3.374 ns and each partition's 2.93 to 3.42 ns.

TopMetal2 and scan
~~~~~~~~~~~~~~~~~~

Neither GDS draws TopMetal2 or TopVia2 (partition ``base``, top ``t2``), so the spacing rule has nothing to measure, and both pass.

The scan shift passes on both netlists. The partition (``base``) has 2,245 scan flops on four chains of 563, 560, 561 and 561. The whole die (``t2`` over ``base``) has 13,447 scan flops on 25 chains: chains 0 to 15 run through the partitions with the partition's lengths, chains 16 to 23 hold the top's ``clk_core`` flops (529 to 532 each) and chain 24 its 224 ``clk_ctrl`` flops. Every chain is clocked from one port, chains 0 to 23 from ``clk_core`` and chain 24 from ``clk_ctrl``, and every chain delivered the pattern after exactly its length, with no inversion.

The ECO top ``t2e``
~~~~~~~~~~~~~~~~~~~

The top of variant ``t2e``, a metal ECO of ``t2`` on the same partition views, was run through every check with SPEFs extracted by ``signoff run --only parasitics``. The flat timing and the clock report fail in every session, whatever the slack, because 25 loaded nets of the top, among them ``clk_core_trunk_1_net``, ``clk_core_trunk_4_net`` and leaf nets under ``clk_core_tap_5``, carry only part of their parasitics. The extraction of ``signoff`` reports the same 25 nets as unrouted or open, so the ECO's routing of the clock trunks must be mended first. The figures read with that gap are these, and they are not a result:

.. list-table::
   :header-rows: 1

   * - Figure (t2e over base)
     - Slow
     - Fast
   * - top setup / hold, func
     - +0.206 / +0.192 ns
     - +2.537 / +0.049 ns
   * - die setup, func
     - -0.125 ns (the partitions' SRAM 1 read path, 4 endpoints)
     - +2.537 ns
   * - ``clk_core`` insertion, skew
     - 2.812 to 3.301 ns, 0.489 ns
     - 1.301 to 1.612 ns, 0.311 ns
   * - ``clk_ctrl`` insertion, skew
     - 3.985 to 4.002 ns, 0.017 ns
     - 1.718 to 1.730 ns, 0.012 ns
   * - skew over both clocks
     - 1.190 ns
     - 0.429 ns

Neither GDS draws TopMetal2, and the scan shift passes through all 25 chains of ``t2e``.
