Design review
=============

The plan was reviewed before any design work by reviewers who had only the statement of work and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan later added three cases. Each fault below is closed in the specification, and each names the testbench run (``+test=NAME`` of ``tb/gastropod_rfi_tb.sv``), model test or flow run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``FRAMES`` = 2, the gains of integration 0 were written after integration 1 had started, into a bank that integration 1 did not read, so integration k was cleaned with the gains of k-2.
     - serious
     - Each channel's reciprocal and gains are computed during the last frame, as the partition reports the channel, into the bank that the canceller does not use. The canceller changes bank at the next integration's first sample, and a block whose gain is missing is held at the link.
     - ``workload`` (bit-exact cleaned blocks of k+1 against the gains of k), ``late_dump``
   * - 2
     - Flooring each beam block sum at the 8-bit shift biased every gain by about half a stored LSB per block, independent of the integration length.
     - serious
     - The block sum is rounded to nearest, (sum + 128) >>> 8, which still fits 32 bits at 65,535 frames.
     - ``tests/test_model.py`` (gain mean on uncorrelated stimulus), bit-exact checks of every run
   * - 3
     - The partitions and the X-engine started their integrations at independent frame boundaries, so every dump was corrected with a different window.
     - serious
     - The source numbers its integrations on every sample link and on the visibility link. Partitions start at a step of the number and check each later step against ``FRAMES``.
     - ``start_skew``, ``wrong_step``
   * - 4
     - A core reset in mid-dump held the rest of the dump for up to an integration and then paired every later dump one integration off.
     - serious
     - Dumps are paired by ``vin_intg``. A dump of a done integration is corrected, one of the running integration is held until it is done, and any other passes uncorrected with a sticky status bit.
     - ``core_reset``
   * - 5
     - A control reset during a table read of partition 3 let the stale answer return as the reply to the first read after the reset, and later reads stayed one access behind.
     - serious
     - The core half of the bridge drops an outstanding table read when it sees the control reset, and takes no new request until the read has returned.
     - ``ctrl_reset``
   * - 6
     - The side channel beside the SRAM column could not carry the 460 to 590 north-south nets with the updater placed by the correlator, and the clock detour raised the insertion estimate to about 4.6 ns.
     - serious
     - The updater and memory port sit in the SRAM pin channels, the correlator feeds the updater one shadow word per cycle, the north pins sit above the side channel, and the floorplan gives the channel's track budget. The clock pin faces the side channel on the east edge, where its mean distance to the clock sinks is within 3% of the least.
     - first global route of the partition (overflow per layer), first clock tree (insertion and skew at four pin heights), the floorplan check's clock pin rule in CI, flat clock report of the release run
   * - 7
     - With a registered ready and a skid entry, a sample transferred just before a bank hold waited for the release, so its latency grew by the length of the hold.
     - serious
     - Ready is computed one transfer ahead from the counters, and the skid entry is gone, so a transferred sample never waits.
     - ``late_dump`` (latency of every sample during the hold), ``workload`` latency figures

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - Partitions whose links step at slightly different times could start on different integration numbers when ``run`` was written near a step. The late partition's integration never ended, and the block hung.
     - serious
     - The sequencer chooses one start number two steps ahead of partition 0's link and arms all four with it. A partition that already carries that number reports a missed start, and the choice is made again.
     - ``start_skew``, ``missed``
   * - 9
     - An early step, or clearing ``run`` in mid-integration, left an integration with no gains and no release, which stopped the links two integrations later.
     - serious
     - An abort ends every integration that is not done, keeps the current gain bank, drops pending reports and gain writes, releases the banks, passes the aborted dump uncorrected and arms a new start.
     - ``wrong_step``, ``missed``
   * - 10
     - An asynchronous reset of one bridge half could change its toggle while the other half was still taking requests, so a partial payload could be written into ``run`` or ``FRAMES``.
     - serious
     - Each half sees the other's reset through a synchronizer and blocks first. The resetting half clears its toggle and payload on a later edge from a synchronously asserted reset, and each half waits a few cycles before acting on a transfer, dropping it if the other side's reset appears. These paths are timed.
     - ``resets``, ``ctrl_reset``; the bridge's paths in the ``func`` timing of the top

Clock trunk plan
----------------

The clock trunk plan (the Gastropod-RFI specification, section Clock trunk plan) was read against the statement of work and the kit's LEF and rule decks alone, with failing cases worked out in numbers. The fixes are in the trunk stage (``flow/common/draw_trunks.py``) and in the routing and ECO hooks that hold the drawn trunks (``flow/common/trunk_hold.tcl``). Runs d2, d5 (partition) and t5 (top) are recorded in the run record on clock trunk layers, and release 1.2 (run s11) in the record of whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A 0.4 um Metal4 run that joins a gate and reaches its driver only over Metal5 breaks the kit's antenna ratio of 200 at 724 um for a ``sg13g2_buf_16`` input, 198 um for a clock gate and 54 um for a delay cell. The kit's own deck passes such a net, because it finds the driver on the whole net.
     - serious
     - No trunk leaves a gate's entry on Metal4, so the Metal4 joined to a gate is its own stack. The stage reports the worst ratio of Metal4 joined to a gate without the driver, and for a net driven from a port the ratio of all its metal to its gates.
     - the drawing's logs of d5 and s11 (partition: worst 98.8, on the port net ``clk_core``; top: 25.4, on ``clk_ctrl``); sign-off's antenna check of d5 and s11's partition (pass)
   * - 12
     - Supply straps sit between reserved tracks, so around each Metal4 strap a band of 3.48 um has no legal place for a 0.4 um Metal4 piece. An input under a strap's middle cannot be reached within 1 um of the pin.
     - serious
     - The stack may step on Metal3 up to 0.85 um beyond the pin. A tree cell whose pins still cannot be reached is mirrored or moved along its row, and the cells it then overlaps are legalized with the placement rules.
     - d5 and s11: 8 partition buffers mirrored; t5: 26 top cells mirrored or moved
   * - 13
     - The ECO's resizing or legalization moves a tree cell's pin away from its frozen stack, and a new cell can be placed under a stack.
     - medium
     - The drawn nets and their buffers, inverters and delay cells are dont_touch and held in place from the drawing on, the ECO reroutes no drawn net, and every stage that returns the trunks to signal wire stops (FLW-0902) if a trunk cell's master, place or orientation changed. A clock gate stays free for its enable's repair and is held by that check. New cells under stacks are left to the router's pin access.
     - s11's ECO logs (``Cells of drawn clock trunks as drawn``: 876 at the partition, 1,332 at the top); sign-off's routing check of s11's partition (pass)
   * - 14
     - On ``sg13g2_buf_2`` the input and output pins are 0.52 um apart, so the two stacks can collide, and both tend to the same trunk row.
     - medium
     - A cell counts as reachable only if the stacks of all its trunk pins clear each other. Stacks are placed before any trunk is routed, each keeps a short way out of its entry, and pins that fail go first in the next of up to six attempts.
     - t5 and s11 (the drawing's attempts); at s11's top one trunk was still left to the router, among the tap padding cells that stood packed round their taps; release 1.3 keeps tree cells apart and lays the padding chains out in a line (s12: every trunk of both levels drawn)
   * - 15
     - Every stack has Metal2 and Metal3 pieces, which a literal reading of the rule would count.
     - medium
     - The rule report counts pieces below Metal4 within 1 um of a pin as the pin's stack, as the specification's section Manufacturability rules says; the stack's Metal3 step stays within 0.95 um of the pin.
     - the rule report of d5, t5 and s11
   * - 16
     - The plan's skew of about 0.5 ns did not follow from s9's spread of 0.68 ns.
     - medium
     - The estimate is replaced by the measured flat insertion and skew of the first whole run with drawn trunks.
     - closed by s11's measurement, the first whole run with drawn trunks: the flat clock report on its routed layouts read 0.479 ns of skew at the slow corner (insertion 3.113 to 3.592 ns) and 0.181 ns at the fast corner, against the plan's 0.5 ns and the limit of 0.7 ns
   * - 17
     - The shift mode's skew at the fast corner was not planned.
     - low
     - The shift mode runs on the same drawn tree, and sign-off times both modes at both corners.
     - sign-off's clocks and slack checks in the whole run
   * - 18
     - A 0.4 um trunk takes three routing tracks, which the side channel's budget did not count.
     - low
     - The global router routes the trunks in its own stage, so their tracks are counted, and the detailed route is judged for markers.
     - d5 and s11: global route without overflow, detailed route to 0 markers at both levels
   * - 19
     - A stack whose pin lies on a trunk row would leave a Metal4 piece under the minimum area.
     - low
     - Every Metal4 and Metal5 piece is at least a 0.4 um square (0.16 um2), and a Via4 landing that no wire covers gets such a square.
     - sign-off's routing and DRC checks of d5 and s11's partition (pass)
   * - 20
     - The route of partition 3's driver, with no channel east of it, was not stated.
     - open question
     - Partition 3's driver sits over the 12 um margin east of it (section Partition clock pin), which takes the Metal4 column down to the pin.
     - t5

Raw visibility mode
-------------------

Release 1.4 adds ``CONTROL.raw`` (the Gastropod-RFI specification, section Raw dumps). The cases below follow from the dump pairing table and from the order of a ``CONTROL`` write against a dump's first visibility. Each is checked by a testbench run on the patched copy of the sources (``make eco-source``), and every run named here fails on the RTL of release 1.3 (the record Testbench, coverage and mutants, section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Case
     - Required outcome
     - Covered by
   * - 21
     - A raw dump of a done integration, with a loud channel, offered 8,000 cycles after the next integration has ended while the links wait for its bank.
     - Every visibility leaves unchanged, ``vis_saturation`` and ``dump_uncorrected`` stay clear, ``DUMPS_PASSED`` counts it and ``DUMPS_CORRECTED`` does not, and its bank is released so that the next integration runs and its dump is corrected.
     - ``late_dump`` (against the model's dumps and final reads), ``stalls`` (the held dump of 2, whose bank the start on 0 then takes), ``test_raw_dumps`` of the model tests
   * - 22
     - ``raw`` written while a raw dump streams and while a corrected dump streams.
     - No effect until the next dump: the dump keeps its mode to its last visibility, and ``CONTROL`` reads back the new value of both bits.
     - ``late_dump`` (cleared during the raw dump of 2), ``wrong_step`` (set during the corrected dump of 2), ``stalls`` (cleared during the raw dump of 2, set during the corrected dump of 3), ``core_reset`` (set at channel 50 of the corrected dump of 2)
   * - 23
     - ``raw`` written while a dump's first visibility waits behind a stalled ``vout_ready``, and while a dump of a running integration is held.
     - The dump's mode is the value whose B response came before its first visibility was transferred: the dump of 3 waiting behind the stall is corrected after ``raw`` is cleared, and the held dump of 2 is raw after ``raw`` is set.
     - ``stalls`` (the bench requires the first visibility still waiting after the B response)
   * - 24
     - A raw dump of an integration that would pass anyway: one that was aborted, and one that has not started.
     - Passed as in release 1.3, counted once in ``DUMPS_PASSED``, with ``dump_uncorrected`` set.
     - ``wrong_step`` (the aborted integration 3, against the model), ``stalls`` (the dump of 1)
   * - 25
     - ``raw`` set before a core reset.
     - ``CONTROL`` reads 0 after the reset.
     - ``core_reset``

Partition power recovery
------------------------

Release 1.5 rebuilds the partition with smaller clock tree cells and drops it into release 1.4's top, whose layout stays as released (``runs/power_recovery.rst``). The cases below were worked through the clock and timing budgets across the boundary. Each is covered by a check that ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Case
     - Required outcome
     - Covered by
   * - 26
     - Smaller leaf and branch buffers slow the partition's tree, while the top's taps stay padded to release 1.4's partition latency (1.68 ns at the slow corner from the pin). A late partition shortens setup at its outputs into the top and hold at its inputs from the top.
     - Each partition's latency from its clock input, minimum, mean and maximum, within 0.1 ns of release 1.4's at both corners, flat insertion at most 5.1 ns and skew at most 0.7 ns.
     - Own clock report (``PARTITION`` and ``REFERENCE`` lines against run s14's figures; fails on a reference shifted by 0.2 ns), flat timing of both modes and corners
   * - 27
     - The top is laid out on release 1.4's views while sign-off reads the new ones. A pin, obstruction or outline that differs leaves the top's routing wrong against the new GDS.
     - The new abstract equals release 1.4's byte for byte.
     - ``make release-check`` (diff of the two LEFs), sign-off's macros check of the ECO'd top (LEF against the layout it was made with), DRC and LVS of the top's GDS with the new partition
   * - 28
     - The top's build reads the new partition by mistake (``PARTITION_VIEWS`` follows the variant), so the top's repair and ECO see other timing and the layout moves.
     - The ECO'd top's DEF from ``DIEAREA`` on and its netlist equal run s14's.
     - In release 1.5, ``make release-check`` against ``runs/s14_top_layout.sha256`` (fails on s14's top before the ECO); from release 1.6 the top is laid out again and row 37 applies
   * - 29
     - A ``sg13g2_buf_2`` leaf drives eight flops over up to 100 um of wire, so the clock slew at the flops triples and the flops' setup and clock-to-output times grow.
     - Setup at least +0.200 ns at the slow corner, every slew and capacitance limit met.
     - Partition sign-off (``goals`` row for ``setup_slack_ns``, ``electrical``)
   * - 30
     - Sign-off's fast-corner hold came out 0.049 ns below the flow's last repair round at an SRAM data pin in release 1.4, and a slower leaf edge moves the SRAMs' clock against their data.
     - Hold at least +0.030 ns at the fast corner.
     - Partition sign-off (``goals`` row for ``hold_slack_ns``)
   * - 31
     - The power target is judged on the workload with the activity of the new netlist, not release 1.4's.
     - ``power_mw`` at most 21.57 from the partition's own sign-off, with the same workload, mode and corner.
     - Partition sign-off (``goals`` row for ``power_mw``, ``power``)
   * - 32
     - A clock gate on a group's load condition stays open where that condition is true on most cycles (the request queue's head loaded whenever there was room, 99.98% of cycles).
     - Each gate's enable is the narrowed load condition or a proven superset of it, and the gated unit equals release 1.5's at its outputs in every cycle from reset.
     - ``make formal-units`` (unbounded proofs of the memory port and the correlator), ``make formal-units-selftest`` (five enables that miss a load each fail), ``make load-shares`` (the shares before the change)
   * - 33
     - The response word no longer loads between answers, so a reader that samples ``mem_rsp_data`` without its valid sees a stale word.
     - Every top reader takes the word only under ``mem_rsp_valid``.
     - The memory port's proof compares the word only under its valid, the three readers' lines are listed in ``tests/formal/README.rst``, and the locked testbench's twelve runs pass bit-exactly
   * - 34
     - With a gate forced open in test mode, a full queue's head takes the request inputs.
     - Requests are served only with ``scan_en`` and ``test_mode`` low.
     - The specification's memory port section, the memory port's proof in functional mode (its counterexample in test mode is recorded)
   * - 35
     - A gated subtree is built apart from the rest of the tree, so its root can exceed the kit's fanout limit and its flops' clock can move away from the mean.
     - No clock pin over 8 loads, the port registers near the mean.
     - Partition sign-off (``electrical`` fanout, ``clocks``); the flow splits a clock buffer over eight loads onto copies
   * - 36
     - The top's smaller leaves slow its own registers' clocks, while its taps are padded to the partition.
     - Flat insertion at most 5.1 ns and skew at most 0.7 ns on both clocks at both corners, and each partition within 0.1 ns of the latency that the taps are padded to.
     - ``make clock-report`` (``PARTITION_LATENCY`` is release 1.6's partition in the chip), sign-off's ``clocks`` check of the ECO'd top
   * - 37
     - The top is laid out again, so a macro, a pin or the grid can move.
     - The floorplan stage equals release 1.5's.
     - ``make floorplan-check`` (fails on a macro moved one site and ten other planted faults), run by ``make release-check``
   * - 38
     - The ECO's cones read released signals whose buffered copies near the source are full, so a new load can land on a copy far from its register, and loads put on a register's own net slow its released paths.
     - The ECO'd top's setup at least +0.100 ns at the slow corner, with no released cell resized or moved.
     - The ECO's netlist stage hangs each released signal's new loads behind a tap buffer of their own; the ECO's sign-off (``goals`` row for ``setup_slack_ns``, ``frozen``) and ``make eco-report``
   * - 39
     - The ECO's first repair times its new nets by placement estimate, which read 1.26 times less wire capacitance than sign-off's extraction on them, so a path it leaves with margin can miss once routed.
     - The same setup goal on sign-off's extraction of the ECO'd layout.
     - The ECO's repair estimates wires at 1.3 times the platform's capacitance (``ECO_WIRE_RC``), its timing round repairs on sign-off's extraction, and the ECO's sign-off judges the routed result
   * - 40
     - A mutant that holds a new clock gate open survives the locked bench, and an added bench does not count at a release.
     - Every surviving mutant changes no output, or needs an input outside the interface's rules, with its reason written down.
     - ``make formal-units`` (``correlator:sum_test_inverted``, unbounded); the survivors' table in ``runs/verification.rst``
   * - 41
     - An abort taken after the sequencer has the four channel-63 reports of n and before their updates are written leaves the reports' flags set, so the next arm completes the armed number at once.
     - An abort ends every integration that has not ended with its updates done, and no integration is done or counted that has not started.
     - The top's sign-off ``bench`` (``abort_last_update``, after ``missed``; it fails on the copy without the repair, sign-off's ``faults`` row)
   * - 42
     - The corrector pairs a dump at the boundary and again at its input queue's head, where the started mask has moved on, so a dump offered as its integration starts passes its first visibility and holds the rest.
     - One pairing for the whole dump, taken in the cycle before ``vin_ready`` rises, and an older integration that becomes done while the dump streams is kept.
     - ``dump_boundary`` (after ``ctrl_reset``), swept from 3 cycles before to 5 after partition 0's first sample
   * - 43
     - The dump's end follows its last visibility's advance, which waits for output room, so a stalled ``vout`` holds the bank, the count and the four sample links.
     - Bank release, count, ``STATE`` and the sequencer's resumption a few cycles after ``vin_last`` whatever ``vout_ready`` does, with the queued visibilities' operands kept until they leave.
     - ``dump_end_stall`` (after ``queues``), corrected and raw, with ``vout_ready`` low from before the dump to 3,000 cycles after ``vin_last``
   * - 44
     - The partition's grid joins its rails through Metal4 straps, which the requirements leave out of the partition grid and which take 32 to 36 of a 195 um side channel's Metal4 tracks that the budget had counted as free.
     - A grid of Metal5 and TopMetal1 alone, or the departure listed with its cause, and a track budget that counts the straps.
     - The specification's Power and floorplan sections; runs g1 to g3 (``runs/partition_grid.rst``), whose stacked grids did not finish global routing, so the departure stands in ``signoff/pending``
   * - 45
     - Insertion and skew measured without the constraints' derates read 0.501 ns of skew where the derated arrivals spread by about 0.8 ns.
     - Insertion and skew at the slow corner with the derates of 0.95 and 1.05, skew as late less early arrival with the shared path's derate difference credited, and the treatment stated.
     - ``make clock-report`` (``scripts/clock_report.tcl``); on release 1.7 it reads 0.757 ns on ``clk_core``, listed in ``signoff/pending``
   * - 46
     - A dump's end needs every queued visibility's channel cached, the cache holds one channel of each parity, and the head of the input queue waits for output credit while ``vin_ready`` admits on the input queue's room alone, so queued visibilities that need two channels of one parity make the end wait for ``vout_ready``.
     - Bank release, count, ``STATE`` and the sequencer's resumption a few cycles after ``vin_last`` whatever ``vout_ready`` does, for every channel order that the interface allows, with ``vin_ready`` set by the output queue's free space.
     - ``dump_end_parity`` (after ``resets``): three corrected 12-visibility dumps into a stalled ``vout`` that end 10 x c, c+1, c+2; 11 x c, c+2; and 9 x c, c+1, c+2, c+3; sign-off's ``faults`` row plants the copy without the repair
   * - 47
     - A done integration is dropped only in the first cycle of an offer, or for a dump held for its own started integration, so one that becomes done while a passed dump's first visibility waits at the closed boundary is kept, and the partitions hold until the X-engine offers another dump.
     - The drop whenever a first visibility of another number waits at the boundary, whatever holds it there.
     - ``dump_held_drop`` (after ``framing``): a dump of a number that has not started waits behind a dump whose queue a low ``vout_ready`` holds, while the next integration becomes done

Found sound
-----------

The SRAM maps and word counts, the separation of the two antenna banks, the per-block widths of 17, 25 and 16 bits, the 32-bit bound at 65,535 frames, the SRAM read path with its data registered at the macro's pins, and the area, pin, IR-drop and insertion budgets other than finding 6 were recomputed and hold.
