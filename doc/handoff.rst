Gastropod-RFI hand-off views
============================

The chip places Gastropod-RFI as a hard macro, the top level ``gastropod_rfi`` with its four partitions inside. ``make handoff`` builds the views that chip integration reads, from the final routed database of each level and from sign-off's extraction of it, and then reads them back as integration does. The partition's views (``rfi_partition``) are built first, because the top's abstract and timing models contain them, and they are handed over with the top's for reference. The views are never committed, since each describes one layout.

Building the views
------------------

You build and check both levels with::

   make handoff

Each level needs its routed database and GDS (``6_final.odb`` and ``6_final.gds`` under ``$(BUILD)/<level>/results/ihp-sg13g2/<level>/$(VARIANT)/``) and sign-off's SPEF at the slow, typical and fast corners in ``$(SIGNOFF_OUT)/<level>/parasitics/``. The target stops with a ``FAIL:`` line if any of them is missing, so you run ``make signoff`` (or at least the parasitics of both levels) first. The top's views come from the top of ``$(VARIANT)``, which release 1.7 builds from the patched RTL (releases 1.4 to 1.6 took them from the ECO'd top, ``$(VARIANT)_eco``). To hand off another run, you set the variables below on the command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``BUILD``, ``VARIANT``
     - ``build/flow``, ``base``
     - the flow run whose final databases are read
   * - ``SIGNOFF_OUT``
     - ``build/signoff``
     - sign-off's folders, each with its ``parasitics/``
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - the views, one folder per level
   * - ``HANDOFF_WORK``
     - ``$(HANDOFF_OUT)/work``
     - the log of every session and the files between steps
   * - ``PIN_ORDER_LIST``
     - ``doc/pin_order_LEVEL.csv``
     - the written pin order, with ``LEVEL`` standing for the level
   * - ``HANDOFF_THREADS``
     - 4
     - threads of each OpenROAD session

``make handoff-partition`` and ``make handoff-top`` build one level (the top builds the partition first), and ``make handoff-check`` checks views that are already built. The build of both levels took about 3 minutes. For release 1.6, ``make handoff VARIANT=s16`` (run s16, f965b7d) built and checked the partition's views and the ECO'd top's in 3 minutes (04:54 to 04:57) and ended ``PASS: hand-off views of both levels``. The partition's abstract equals release 1.4's, and its Liberty gives a mean clock insertion of 1.642 ns slow, 1.066 ns typical and 0.746 ns fast; the ECO'd top's gives ``clk_core`` 3.390, 2.195 and 1.535 ns and ``clk_ctrl`` 3.032, 1.922 and 1.318 ns at the slow, typical and fast corners. For release 1.5, ``make handoff VARIANT=s15`` (run s15, 8d0e26b) built and checked the new partition's views and the ECO'd top's in 3 minutes and ended ``PASS: hand-off views of both levels``. The partition's abstract equals release 1.4's, and its Liberty gives a mean clock insertion of 1.569 ns slow, 1.025 ns typical and 0.727 ns fast (s14: 1.540, 1.015 and 0.727 ns). The top's Liberty is release 1.4's in its clocks (``clk_core`` 3.442 and 1.567 ns, ``clk_ctrl`` 3.140 and 1.370 ns), and its GDS holds the new partition. For release 1.4, ``make handoff VARIANT=s14`` (run s14, d79f82e) built and checked the partition's views and the ECO'd top's in 4 minutes and ended ``PASS: hand-off views of both levels``. The ECO'd top's Liberty gives release 1.3's clock insertion: registers' mean ``clk_core`` 3.442 ns slow and 1.567 ns fast, ``clk_ctrl`` 3.140 and 1.370 ns.

Views
-----

Every level's folder ``$(HANDOFF_OUT)/<level>/`` contains the files below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the final GDS, copied
   * - ``<level>.lef``
     - abstract: signal pins, TopMetal1 supply pins and obstructions
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing models at the three corners, with the clock insertion on each clock pin
   * - ``<level>.v``
     - final netlist without supply pins, for timing with the SPEF
   * - ``<level>_pg.v``
     - final netlist with supply pins and every cell, fill and taps included
   * - ``<level>_slow_1p08V_125C.spef``, ``<level>_fast_1p32V_m40C.spef``
     - sign-off's extraction of the final layout, copied
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - stand-alone constraints of each mode
   * - ``<level>_srams.csv``
     - the SRAM footprints in the level's coordinates, the top's including those inside the partitions

The top's SDC is the one that you read at the chip. The partition's SDC holds the budgets that the top was built against.

Abstract
~~~~~~~~

The abstract is written by OpenROAD's ``write_abstract_lef``. Each signal pin is one rectangle on its layer at the die edge, and ``VDD`` and ``VSS`` are the TopMetal1 straps of the grid. The flow's own partition abstract (``flow/common/abstract.tcl``) uses ``-bloat_occupied_layers``, which covers every used layer whole and therefore closes the reserved tracks. The hand-off abstract is written twice and merged instead. Metal1 to Metal3 come from the writer's default bloat, which merges them into a few thousand shapes. Metal4, Metal5 and TopMetal1 come from ``-bloat_factor 0``, which keeps the exact shapes, so the reserved tracks between them stay open.

One Metal4 and one Metal5 track in five is reserved for the chip's test and reset routing (the Gastropod-RFI specification, section Manufacturability rules). Counted from the level's origin, the reserved Metal4 tracks lie at x = 0.96 + 2.4 k um and the Metal5 tracks at y = 0.84 + 2.1 k um, and each is 0.2 um wide. The flow blocks them with routing obstructions on the block, which the writer would copy into the abstract, so they are removed in the session before the abstract is written. At the top, every partition instance is first given the partition's hand-off abstract, because the flow's partition abstract covers whole layers.

Note that the reserved Metal4 tracks are open across each level except over the SRAMs, whose own Metal4 (supply pins and obstructions) crosses them. In s7 each partition SRAM crosses 322 of the 327 reserved Metal4 tracks over the SRAM column, so a north-south route on a reserved Metal4 track passes a partition in its side channel, or on one of the five tracks left. The reserved Metal5 tracks are open everywhere. The SRAM footprints are listed in ``<level>_srams.csv``.

Timing models
~~~~~~~~~~~~~

The models are written by ``write_timing_model``, each corner in an OpenROAD session of its own, as the flow writes the partition's views. Each session reads the corner's libraries (the platform's ``LIB_FILES`` at the typical corner, the level's ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` otherwise, at the top with the partition's hand-off models) and sign-off's SPEF of the same corner. The constraints are the level's functional SDC as the flow reads it, so that the scan paths keep their arcs. At the top, ``scan_en`` and ``test_mode`` therefore have hold arcs only, since the flow takes setup from them and every mode holds them constant. The port driving cell is left out, as it would count into every arc. ``write_timing_model`` applies neither the derates nor the clock uncertainty of the constraints, so the arcs are underated and the integrator's own margins apply. ``VDD`` and ``VSS``, which the tool writes as signal inputs, are turned into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage.

``write_timing_model`` records the clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, the earliest and latest underated arrival at a register clock pin. In the partition these are the arrivals at its registers and SRAMs. At the top the tool takes each partition's clock pin for a register pin and stops there, so its minimum (1.515 ns at the slow corner in s7) is the arrival at the partition pins and reaches no register. The hand-off script therefore writes both arcs again with the arrival through the partitions' own trees, the arrival at each partition pin plus the partition model's own clock tree path, and the top's own registers and SRAM as they are. It also adds the mean arrival at the level's own registers, from which the port budgets count, as the attribute ``rfi_mean_clock_insertion``, declared with ``define`` in the library. This mean is the insertion that the chip's neighbours balance to. The top's slow model of s7 reads:

.. code-block:: text

   pin("clk_core") {
     direction : input;
     clock : true;
     rfi_mean_clock_insertion : 3.41100;
     timing() { timing_type : min_clock_tree_path;
       cell_rise(scalar) { values("2.90827"); } cell_fall(scalar) { values("2.93915"); } }
     timing() { timing_type : max_clock_tree_path;
       cell_rise(scalar) { values("3.50226"); } cell_fall(scalar) { values("3.63138"); } }
   }

``clk_ctrl`` carries the same groups (mean 3.179 ns, rise 3.060 to 3.191 ns at the slow corner). Every model states this in a comment at each clock pin.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

Both netlists are written with ``write_verilog`` from the routed database. The netlist without supply pins keeps the antenna diodes, whose pins the SPEF loads, and leaves out only the cells without a signal pin (fill and taps), so that it reads with the SPEF unchanged. The SPEF files are the ones that sign-off extracted from the final layout, at maximum RC for the slow corner and minimum RC for the fast corner.

Constraints
~~~~~~~~~~~

The SDC of each mode is written by reading the level's constraints (``constraints/<level>.<mode>.sdc``) as sign-off reads them, on the routed database with the slow and the fast extraction. Every constraint is written with the text of its source line, in which each Tcl variable is replaced by its value, and under the comment of its group. The file therefore sources nothing (the constraints themselves source sign-off's SDC helper) and reads no environment variable. A loop of the source becomes an explicit list of ports, and ``set_propagated_clock`` is added after the clocks, since the views describe the routed tree.

Port budgets count from the mean clock arrival at the level's own registers, not from the clock port. Each input and output delay refers to its clock at the register whose arrival is nearest that mean at both corners (``-reference_pin``), as sign-off's helper picks it with both corners loaded. An input budget of B ns lets data reach the port B ns after the clock edge reaches the registers, and an output budget of B ns leaves the receiver B ns before the next edge. The header of each file names the reference registers and gives the mean arrivals. Note that these include the file's driving cell (``sg13g2_buf_4``) on the clock port, so they are higher than ``rfi_mean_clock_insertion`` of the models (for the partition at the slow corner in s7, 1.875 ns against 1.654 ns).

Checking the views
------------------

``make handoff`` ends with ``make handoff-check``, which runs ``scripts/handoff/check_views.tcl`` in a fresh OpenROAD session for each level. The script reads the views as integration does: the netlist linked on the kit's LEF and Liberty files (the top's on the partition's hand-off views), the abstract, the three models, both SPEF files and both SDC files, each mode into an OpenSTA mode of its own. It fails on any of these:

* a view that is missing or empty;
* a port whose name, direction or width differs between the netlist, the supply netlist, the abstract and each model, a pin that is not one shape on one layer at one die edge, or supply pins other than ``VDD`` and ``VSS`` on TopMetal1 (and as ``pg_pin`` groups in the models);
* a clock pin of a model without its mean insertion and both clock tree path arcs, or model clock pins that differ from the ports that the SDC clocks;
* a pin that is missing from the written pin order, or listed with another direction, edge, layer or order, or more than 0.005 um from its position in the abstract, or a port whose number of listed bits differs from its width;
* a Metal4 or Metal5 obstruction or pin that covers part of a reserved track, except Metal4 obstructions that lie wholly inside an SRAM footprint;
* a net with a load that either SPEF leaves without parasitics (drivers without a load, such as unused inputs and the tree's dummy loads, have no wire and are counted apart);
* an SDC query (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``), or any one of its patterns, that matches nothing, or a constraint that stops with an error.

The written pin order is read from ``PIN_ORDER_LIST``, by default the per-pin tables of the Gastropod-RFI pin order document (``doc/pin_order_rfi_partition.csv`` and ``doc/pin_order_gastropod_rfi.csv``). A table has comment lines starting with ``#``, then the header ``pin,direction,width,edge,layer,order,position_um`` and one row per bit with width 1. Order counts from 1 along each edge, from west to east on the north and south edges and from south to north on the east and west edges, and the position is the pin centre along the edge in um. A missing table is a mismatch, not a skipped step.

The script prints each step with its counts and every mismatch (25 at most a step), and ends with a ``PASS:`` or ``FAIL:`` line and a nonzero exit on failure. Its log is ``$(HANDOFF_WORK)/<level>/check_views.log``.

As an example of a failure, a copy of the top's abstract of s7 with the pin ``vin_valid`` renamed to ``vin_valld`` gives these lines, among the steps that pass::

   gastropod_rfi: abstract
     896 signal pins, supplies VDD VSS
     mismatch: netlist port vin_valid has no pin in gastropod_rfi.lef
     mismatch: pin vin_valld of gastropod_rfi.lef is no port of gastropod_rfi.v
   gastropod_rfi: pin order in .../doc/pin_order_gastropod_rfi.csv
     mismatch: listed pin vin_valid is not in gastropod_rfi.lef
     mismatch: pin vin_valld of gastropod_rfi.lef is not in the table
     896 pins listed
   FAIL: gastropod_rfi hand-off views, 4 mismatches
