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
     - each level's ``.spef``; ``CORNER`` in the path stands for ``slow`` or ``fast``
   * - ``CONSTRAINTS``
     - ``constraints``
   * - ``CHECKS``
     - ``build/checks/$(VARIANT)``
   * - ``STA_THREADS``
     - 2

Each level needs ``.v``, ``.spef``, ``.odb`` and ``.gds`` under its stem, as the flow's final stage writes them. The flow's ``.v`` leaves out the antenna diodes, whose pins its SPEF still names, so the timing targets first write a netlist of each level from its database with ``scripts/final_netlist.tcl``, which keeps every cell that has a signal pin. To time the netlist and per-corner parasitics that ``signoff`` wrote, set the netlist and SPEF variables, for example ``TOP_SPEF=build/signoff/gastropod_rfi/parasitics/CORNER.spef``.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA at one corner and one mode a session. It reads the top's netlist and the partition's own netlist in place of its timing view, links ``gastropod_rfi``, annotates the top's SPEF and the partition's SPEF at each of ``u_partition0`` to ``u_partition3`` and reads the mode's SDC with the clocks propagated. The reading is shared with the clock report (``scripts/flat_read.tcl``).

The session fails when a netlist, SPEF or SDC gives any warning, or when a net with a load carries no parasitics. Unloaded input ports and the tree builder's dummy loads have no wire and are left out.

The flow extracts each level once, at nominal RC, so by default both corners read the same parasitics. ``signoff`` extracts the slow corner at maximum and the fast corner at minimum RC, and its SPEF, where you have it, makes the flat figures comparable with its own.

It prints the whole die's setup and hold WNS and TNS (``SUMMARY``), and the worst paths through a partition pin other than the clock (``BOUNDARY``), with the full report of the worst one. It fails on negative setup or hold slack anywhere. ``RFI_PATH_COUNT`` sets the number of boundary paths (default 5).

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``

To run one session by hand::

   RFI_MODE=func RFI_CORNER=slow RFI_SDC=constraints/gastropod_rfi.func.sdc \
   RFI_TOP_NETLIST=top.v RFI_TOP_SPEF=top.spef RFI_PARTITION_NETLIST=partition.v RFI_PARTITION_SPEF=partition.spef \
   sta -no_init -threads 2 -exit scripts/flat_timing.tcl

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` reads both levels as the flat timing does, with the functional SDC, and then removes the on-chip variation derates so that it measures the tree itself. The sinks are the clock pins of every edge-triggered flop and of every SRAM (``A_CLK``). Clock gates belong to the tree and are no sinks. The insertion delay of a sink is the arrival of the rising clock edge at its pin, measured from the clock port, through the top's tree and the partition's.

For each clock it prints the number of sinks, the least, mean and largest insertion delay, the skew (largest less least) and the earliest and latest pins, then the range of each level (``top``, ``u_partition0`` to ``u_partition3``). A last line (``BOTH``) gives the spread over the sinks of both clocks, which is shown but not judged. It fails when a clock's largest insertion exceeds 5.1 ns or its skew 0.7 ns, when a sink has no clock or two, or when a clock reaches no sink. The same environment variables as the flat timing select the inputs, without ``RFI_MODE``.

Manufacturability rules
-----------------------

``scripts/rule_report.py`` reads a final database (or a DEF with ``--lef`` files, technology first) in OpenROAD's Python and checks the three rules of the specification.

.. list-table::
   :header-rows: 1

   * - Rule
     - What is checked
   * - Clock trunks
     - Every clock net above the leaf level carries a non-default rule of at least 0.4 um on Metal4 and Metal5 and is routed, its wires on those layers are at least 0.4 um wide, and it has no wire on another layer except pin access, which is wire that lies within 2 um of one of the net's pins (``--access``). A net is above the leaf level when it feeds a clock buffer, inverter, clock gate or a partition's clock pin. The tree is traced from the clock ports (``--clocks``).
   * - Padding
     - Every scan flop, clock gate and cell with five or more signal pins has at least one site (0.48 um) to the next cell on each side in its row. Fill, decap and tap cells, which have no signal pin, count as free space.
   * - Reserved tracks
     - No signal wire, via, special wire or block pin on Metal4 or Metal5 overlaps a reserved track, taken as the 0.2 um wide strip that the flow obstructs: Metal4 at x = 0.96 + 2.4k um and Metal5 at y = 0.84 + 2.1k um from the die origin. Metal4 inside an SRAM belongs to the macro, which blocks that layer, and is counted apart. A partition's pins are its own block pins and are judged at its level.

The report gives a table of checked items and violations per rule, the first violations of each (``--examples``), and the clock lines of the clock reports named with ``--clock-report``. It passes only with no violation, with something checked under every rule and with every clock report read and passed. ``--report`` writes it to a file as well::

   python3 scripts/rule_report.py build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/base/6_final.odb \
     --clock-report build/checks/base/clock_report_slow.log --clock-report build/checks/base/clock_report_fast.log

TopMetal2
---------

``scripts/topmetal2_check.py`` reads a GDS with KLayout, or a database through OpenROAD, and flattens TopMetal2 (134/0, with its pin, fill and label datatypes). It fails when the block draws any TopMetal2, which the chip's own TopMetal2 needs. With ``--allowed`` only the spacing rule applies, for a layout that may carry TopMetal2.

The spacing rule is that of the kit for wide lines: where a TopMetal2 line wider than 5 um runs beside other TopMetal2 for more than 50 um, the two are at least 5 um apart. Wide parts are found by shrinking the merged metal by 2.5 um and growing it back, and the gap is measured by projection from every wide part to all TopMetal2, so a wide line beside a narrow one counts as well. Each close pair of wide lines is reported from both sides. ::

   python3 scripts/topmetal2_check.py build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.gds

Scan shift
----------

``scripts/scan_shift/scan_shift.py`` traces every chain of a netlist from ``scan_in[i]`` to ``scan_out[i]``: through buffers, delay cells and inverters from each scan flop's Q to the next scan data pin (SCD), and through the partition instances by their own chains. A chain that branches, stops or ends at another output fails, as does a scan flop that lies on no chain. The chain lengths for the simulation are those traced.

It then runs the netlist in Icarus Verilog with the kit's cell and SRAM models, with ``scan_en`` and ``test_mode`` at 1, the resets released and both clocks at 20 MHz from one source (``scan_shift_tb.v``). A random pattern is shifted into every chain for the longest chain plus 256 cycles. Each chain passes when every output bit from its length on equals the input of exactly that many cycles before, inverted where the chain holds an odd number of inverters.

The kit's models have no delay, and Icarus then loses bits where a clock tree delays one flop behind another by a few zero-time events (a chain of 562 flops arrived after 560 cycles). The script therefore simulates a copy of the cell models, written into the build folder, that delays every flop output by 0.1 ns. ::

   python3 scripts/scan_shift/scan_shift.py --top gastropod_rfi \
     --netlist build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.v \
     --netlist build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/base/6_final.v --build build/checks/base/scan_shift_top

A whole die of about 13,400 scan flops takes about 2 minutes on one thread, and the partition alone 11 seconds.
