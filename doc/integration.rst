Gastropod-RFI integration notes
===============================

Gastropod-RFI is the reference-antenna RFI canceller of the correlator-beamformer chip, built in IHP SG13G2 for a 118 MHz core clock. The chip instantiates the top level ``gastropod_rfi`` once. It holds four copies of the hardened partition ``rfi_partition`` (``u_partition0`` to ``u_partition3``) side by side along its south edge, and its own logic with one 256 x 32 SRAM in a strip along the north edge. You place the top as one hard macro. The partition is a hard macro inside it, and you read its views together with the top's, since the top's netlist and layout refer to them. Ports and registers are given in the Gastropod-RFI interface document, and pin positions in the Gastropod-RFI pin order document.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/`` from the level's routed database and sign-off's extraction, the partition first. Each level has its routed GDS (with its SRAMs, and at the top the four partitions), a LEF abstract, Liberty timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), a Verilog netlist without and with supply pins, SPEF at slow (maximum RC) and fast (minimum RC), and SDC for the modes ``func`` and ``shift``. The Gastropod-RFI hand-off views document gives the file names and how each view is made.

Outline and keep-outs
---------------------

Four partitions of 1032 um with 24 um channels between them and 12 um margins need 4 x 1032 + 3 x 24 + 2 x 12 = 4224 um of width, and the specification's 2:1 outline makes the die 2112 um tall (the Gastropod-RFI specification, section Outline). The partitions sit 21 um above the south edge, which leaves a strip of 413.1 um above them.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or position (um)
   * - ``gastropod_rfi`` die, core
     - 4224 x 2112, core from (12.0, 7.56) to (4212.0, 2104.2)
   * - ``rfi_partition`` die, core
     - 1032 x 1677.9, core from (4.8, 7.56) to (1027.2, 1673.7)
   * - Origin of ``u_partition<p>`` in the top
     - (12 + 1056p, 21), orientation R0
   * - Channels between partitions
     - 24 wide, no cells
   * - North strip
     - 413.1 tall across the whole width, the top's logic and the reciprocal SRAM

The block owns Metal1 to TopMetal1 over its whole outline, except the reserved tracks below. TopMetal2 and TopVia2 are yours, and the block draws no shape on either. The SRAMs (four in a column on the west side of each partition, one at the north edge of the strip) use Metal1 to Metal4 themselves. Pins lie on the die edges. Sample links enter on the south edge under their partition, cleaned beams leave on the north edge above it, visibilities use the east edge of the strip, and clocks, resets, test and AXI4-Lite the west edge of the strip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 118 MHz (8.474 ns)
     - 20 MHz (50 ns)
     - partitions, and the top apart from its AXI4-Lite side
   * - ``clk_ctrl``
     - 59 MHz (16.948 ns), rising edges aligned with every other ``clk_core`` rising edge
     - 20 MHz (50 ns)
     - AXI4-Lite slave and the control half of the bridge

Both clocks must come from one source. The SDC creates each at its port with its rising edge at 0, and the crossings between them are timed as synchronous paths, so the block assumes that the edges reach its two ports aligned. Any offset that your tree leaves between the ports comes off the slack of those crossings.

Inside the block, ``clk_core`` runs from the west edge along the strip to an H that drives each partition's clock pin alone and the tap buffers of the top's registers. The top's register taps, its SRAM and the ``clk_ctrl`` tap are padded with delay cells until their registers' mean arrival is within 0.04 ns of the partition pins' arrival plus 1.713 ns, the flow's setting for the partition's mean register latency at the slow corner (``RFI_PARTITION_LATENCY_SLOW``; 1.68 ns up to release 1.5). The specification's limits are 5.1 ns of insertion to every flop and SRAM clock pin and 0.7 ns of skew over both levels, at the slow corner with on-chip variation. The clock report (``make clock-report``) measures both with the SDC's derates (0.95 early, 1.05 late on cell and net delays). Insertion is the late arrival at each sink. Skew is the worst late arrival at one sink less the early arrival at another, over every pair of sinks of one clock, with common-path pessimism removed: the two arrivals share the tree up to the last driver on both their paths, and the difference of that driver's late and early arrival is credited to the pair. Over both clocks nothing is credited, because their trees share no path inside the block. The figures under Measured figures are derated, and the ``clk_core`` skew, 0.764 ns at the slow corner, misses the 0.7 ns limit (the README, Open items). Plan your own budget for the block's clocks with that figure.

The port budgets count from the mean clock arrival at the block's registers (see Port budgets). Balance every register of yours that drives or receives a port of the block to that figure, so that its clock edge comes at the arrival at the block's clock port plus the mean insertion given under Measured figures, at each corner. Do not retime the paths through the ports, and do not skew those registers to borrow time across the boundary, because the budgets assume no offset.

Port budgets
------------

Every input and output delay in the SDC counts from the clock's arrival at a register, not at the port. The constraints source the installed sign-off's clock arrival procedures and call ``at_mean_arrival clk_core`` and ``at_mean_arrival clk_ctrl``. On a built tree that procedure measures the latency of every register clock pin of the clock, midway between its early and late arrival, at each corner that is loaded. Clock gates and macros (the SRAMs, and the partitions where they are read as timing views) are left out. It takes the mean at each corner, picks the register whose rising-edge arrival is nearest the mean by its largest deviation over the corners, and returns ``-clock CLOCK -reference_pin PIN``. Before a tree is built it returns ``-clock CLOCK`` alone. An input delay of 3.4 ns therefore means that the data reaches the port at most 3.4 ns after the clock edge reaches that register, and an output delay of 4.2 ns leaves you 4.2 ns from the port to a register clocked at the same arrival, its setup time included. The ``-min`` delay is 0.0 ns on every port that has a budget.

The same SDC sets a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns on both clocks, derates of 0.95 early and 1.05 late on cells and nets, an ``sg13g2_buf_4`` driving every input and 20 fF on every output. A weaker driver or a heavier load on your side is outside what was signed off.

.. list-table:: Functional budgets (``-max``, ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Top
     - Partition
   * - sample links in (``smp<p>_valid``, ``_ant``, ``_ref``, ``_beam``, ``_chan``, ``_first``, ``_intg``)
     - ``clk_core``
     - input 3.4
     - input 3.8
   * - ``smp<p>_ready``
     - ``clk_core``
     - output 4.2
     - output 4.6
   * - cleaned beams (``bout<p>_*``)
     - ``clk_core``
     - output 4.2
     - output 4.8
   * - ``vin_*`` and ``vout_ready``
     - ``clk_core``
     - input 3.8
     -
   * - ``vin_ready`` and ``vout_*``
     - ``clk_core``
     - output 4.2
     -
   * - AXI4-Lite inputs, outputs
     - ``clk_ctrl``
     - input 8.0, output 8.0
     -
   * - memory port, reports, release, configuration and status (partition only)
     - ``clk_core``
     -
     - input 4.5, output 4.5
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk_core``, ``clk_ctrl`` for ``scan_in[24]``
     - input 3.4
     - input 4.4
   * - ``scan_out``
     - ``clk_core``, ``clk_ctrl`` for ``scan_out[24]``
     - output 4.2
     - output 4.5
   * - ``rst_core_n``, ``rst_ctrl_n``
     - none
     - ``set_max_delay`` 8.474 to the synchronizers without clock latency, no hold check
     - the same for ``rst_core_n``

The partition's budgets are the top's plus the top's port buffers and wires. The flow reads the SDC with ``RFI_FLOW`` set, which leaves ``scan_en`` and ``test_mode`` free and, at the top, adds hold uncertainty from ``clk_ctrl`` to ``clk_core`` and drops the setup check from the test controls. The flow writes the partition's timing views for the top's build with ``RFI_VIEWS`` set, which drops the driving cell. Read the SDC with neither set, as sign-off does.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low, asserted asynchronously and released through two-flop synchronizers in their own clock, so you can drive them from any clock or none. Each must be held low for at least 8 ``clk_ctrl`` cycles (16 ``clk_core`` cycles) with both clocks running (the Gastropod-RFI interface document, section Resets, which also gives what each reset does). Hold both high during scan shift. ``test_mode`` keeps the synchronized resets released, but the synchronizers' flops lie on the chains, and a low reset pin clears them.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1, straps 4.0 um wide running north-south at a pitch of 52.8 um for each net. In the top, ``VDD`` straps are centred at x = 52.0 + 52.8k um and ``VSS`` straps 26.4 um east of them. The partition's straps lie at the same pitch and offset (``VDD`` at x = 40.0 + 52.8k um from its own origin), and the top continues each of them over the partition edge, north and south, so the TopMetal1 straps form one set of lines across the whole die. The top's pins are the pieces of those straps in the north strip, in the two rows under the partitions and in the channels.

The block draws nothing on TopMetal2. Your TopMetal2 grid connects to the TopMetal1 straps through TopVia2, and must reach every strap along its length, over the partitions as well as over the strip. The specification allows the block a static drop of 2% per rail, 1% in the partition and 1% in the top, because the drops of the two levels add. Sign-off measures each level's drop with its TopMetal1 pins held ideal, so the measured drops hold only if your grid holds every strap at the supply.

Reserved tracks
---------------

One Metal4 track and one Metal5 track in five are left to you for the chip's test and reset routing. Both levels block them with 0.2 um routing obstructions over their whole die once the grid is built (``flow/common/reserve_tracks.tcl``), and the rule report (``scripts/rule_report.py``) checks that no wire, via, pin or supply shape of the level lies on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved tracks, from the level's die origin
     - Partition
     - Top
   * - Metal4
     - north-south, 0.48 um pitch
     - x = 0.96 + 2.4k um (index 2 of every five)
     - 430
     - 1760
   * - Metal5
     - east-west, 0.42 um pitch
     - y = 0.84 + 2.1k um (index 2 of every five)
     - 799
     - 1006

Both sides of the partition and its origins in the top are multiples of five track pitches (2.4 um across, 2.1 um up), so the partitions' reserved tracks continue the top's. If your own reserved tracks follow the same rule from your die origin, place the top in R0 with its origin on a multiple of 2.4 um in x and 2.1 um in y from the origin of your Metal4 and Metal5 tracks. A mirrored top would not line up, because 4224 um puts the mirrored Metal4 tracks on index 3 and 2112 um is not a multiple of 2.1 um. Where a reserved Metal4 track crosses an SRAM, the macro blocks it, since its Metal4 is its own. The Metal5 tracks are free across the die.

Scan
----

The block has two modes, ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, and both clocks at 50 ns from the one source). Only these two are constrained and signed off. In ``shift`` the SDC budgets 20.0 ns in and 25.0 ns out of the 50 ns period at the top (21.0 ns and 26.0 ns at the partition), counted from the mean arrival as in ``func``. ``test_mode`` opens every clock gate and keeps every reset synchronizer released.

Every flop is a scan flop. The chains are stitched by location after global placement (``flow/common/scan_stitch.tcl``), one clock to a chain, with a synchronizer's stages kept consecutive so that no chain ends on a first stage. The top has 25 chains. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` carry partition p's four chains (its ``scan_in[3:0]`` and ``scan_out[3:0]``), bits 16 to 23 the top's ``clk_core`` chains and bit 24 its ``clk_ctrl`` chain. Shift at least as many cycles as the longest chain. The scan shift check (``scripts/scan_shift/``) shifts a pattern through every chain of the routed netlists of both levels at 50 ns with the two clocks tied, both test controls high and both resets high, and requires each chain to return it after as many cycles as it has flops. The chain lengths are given under Measured figures.

Measured figures
----------------

Release 1.8 is run s18 (built and signed off from a clean checkout, the README's section Release 1.8). Its partition is release 1.6's, rebuilt unchanged (its views equal ``views/rfi_partition_1.6``), and its top is laid out again from synthesis with the visibility corrector's larger output queue. The block's ports, pin order, pin places, outline, SDC and port budgets are unchanged. What changes for you is the GDS, the Liberty models (the clocks' insertion, below), the power and the scan chains. Balance your registers to the mean insertion at each corner below. The clock figures are derated (the Clocks section above); the partition's own latency is read without the derates, as its reference was.

.. list-table:: Release 1.8 clock, timing and power figures
   :header-rows: 1

   * - Level
     - Figure
     - Slow
     - Fast
     - Run
   * - both, flat
     - ``clk_core`` port to every flop and SRAM: min / mean / max, skew (ns)
     - 3.255 / 3.511 / 3.724, 0.764
     - 1.520 / 1.615 / 1.744, 0.362
     - s18, clock report
   * - both, flat
     - ``clk_ctrl`` port to every flop: min / mean / max, skew (ns)
     - 3.350 / 3.400 / 3.423, 0.377
     - 1.449 / 1.471 / 1.481, 0.163
     - s18, clock report
   * - both, flat
     - insertion over both clocks, skew (ns)
     - 3.255 to 3.724, 0.780
     - 1.449 to 1.744, 0.433
     - s18, clock report
   * - partition, in the chip
     - its sinks after its clock input: min / mean / max (ns, without derates)
     - 1.538 / 1.713 / 1.950
     - 0.704 / 0.779 / 0.899
     - s18, clock report
   * - top, hand-off Liberty
     - registers' mean insertion, ``clk_core`` and ``clk_ctrl`` (ns)
     - 3.381 and 3.170
     - 1.526 and 1.378
     - s18, ``make handoff``
   * - partition, hand-off Liberty
     - registers' mean insertion (ns)
     - 1.642
     - 0.746
     - s18, ``make handoff``
   * - both, flat
     - worst setup and hold slack, ``func`` (ns)
     - setup +0.257 (inside a partition; the top's own +0.403)
     - hold +0.051
     - s18, flat timing
   * - top
     - worst setup and hold slack at sign-off (ns)
     - setup +0.403
     - hold +0.060
     - s18, sign-off
   * - partition
     - worst setup and hold slack at sign-off (ns)
     - setup +0.257
     - hold +0.094
     - s18, sign-off
   * - both
     - power on the workload, typical corner
     - 97.36 mW (each partition 15.09 mW, the top's own cells 37.00 mW)
     -
     - s18, sign-off
   * - both
     - static IR drop, worst rail
     - partition 0.063%, top 0.122%
     -
     - s18, sign-off

Each partition's four chains hold 562, 561, 562 and 561 flops (2,246), the top's ``clk_core`` chains 16 to 23 hold 567, 557, 562, 564, 559, 562, 562 and 561 flops, and chain 24 (``clk_ctrl``) 224, 13,702 flops over both levels (s18, scan shift check). The figures of earlier releases are kept in the run record Measured figures of earlier releases.

What you must not change
------------------------

* Anything inside either level: cells, wires, supply straps and the partitions' places (R0 at (12 + 1056p, 21) um). The views and the sign-off belong to the layout as built.
* The clock definitions, modes and budgets of the SDC. If your side cannot meet a budget, the block must be constrained and signed off again.
* The edge alignment of ``clk_core`` and ``clk_ctrl`` at the ports, and the balance of your registers on the ports to the block's mean arrival.
* ``scan_en`` and ``test_mode`` at 0 in functional operation, since ``func`` is signed off with both held there.
* The block's layers from Metal1 to TopMetal1. Route over the block only on the reserved Metal4 and Metal5 tracks and on TopMetal2.
