Functional ECO: raw visibility dumps
====================================

Release 1.4 adds ``CONTROL.raw`` (the Gastropod-RFI specification, section Raw dumps) to the top as an ECO on release 1.3's routed layout. The partitions, ports, pin order and outline are release 1.3's. The frozen RTL, testbench, model and flow stay as they are, so ``make`` still rebuilds release 1.3's database, and the change is the two patches in ``eco/`` (``raw_dumps_rtl.patch`` for the top's registers, corrector, sequencer and wiring, ``raw_dumps_bench.patch`` for the model, cases and testbench) with the ECO stages of ``flow/gastropod_rfi/eco/`` (``flow/README.rst``, Functional ECO).

Reason for the RTL change
-------------------------

The bench patch was written first and run on release 1.3's RTL (run b1, ``build/h_eco_bench/signoff_old``). Four of the twelve runs fail, each at its first read-back of ``CONTROL``:

.. code-block:: text

   late_dump   BENCH FAIL: [cycle 180] CONTROL after its write (00000) reads 00000001, expected 00000003
   wrong_step  BENCH FAIL: [cycle 33640] CONTROL after its write (00000) reads 00000001, expected 00000003
   stalls      BENCH FAIL: [cycle 166720] CONTROL with raw set while the dump of 2 is held (00000) reads 00000001, expected 00000003
   core_reset  BENCH FAIL: [cycle 35720] CONTROL with raw set at channel 50 of the dump of 2 (00000) reads 00000001, expected 00000003

Run past that read, ``late_dump`` corrects 9,207 of the raw dump's 9,216 visibilities and ends with ``DUMPS_CORRECTED`` 3 and ``DUMPS_PASSED`` 0 against the model's 2 and 1 (``runs/verification.rst``, Release 1.4). With the RTL patch all twelve runs pass.

The RTL change
--------------

The change adds two registers and changes the next state of four:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_registers.raw``
     - new, ``CONTROL`` bit 1, written with ``run``
   * - ``u_vis_corrector.dump_raw``
     - new, takes ``raw`` at the transfer of a dump's first visibility
   * - ``u_registers.rsp_rdata[1]``
     - a read of ``CONTROL`` returns ``raw``
   * - ``u_vis_corrector.s1_correct``
     - no correction in a raw dump
   * - ``u_vis_corrector.dump_passed``
     - a raw dump counts as passed
   * - ``u_sequencer.dumps_corrected_inc``
     - a raw dump is not counted as corrected

The patched copy's synthesis (``1_2_yosys.v`` of the ECO's variant) has 40,832 cells against release 1.3's 40,717. Synthesis maps the whole top anew, so the counts differ by more than the change, and only the cones of these six registers are taken from it.

The ECO runs
------------

Every run before the release started from the top of run s13 (release 1.3, ``make signoff`` from 513100d), whose ``6_final.odb`` the release run rebuilds unchanged. Each run wrote its own variant, and each sign-off run its own folder under ``build/h_eco``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
   * - eco1 (``s13_eco``), sign-off e1
     - netlist, placement at the mean of all connected pins, scan and clock, repair on placement estimates, route
     - 172 cells added, 17 removed, 0 moved, trunks unchanged. Sign-off: equiv, rtl, frozen, LVS (11 of 11) and DRC (3 of 3, 3,772 s) pass, setup -1.402 ns at the slow corner (``u_vis_corrector.head[78]`` to ``dump_passed``). Its gatesim and mutant results are void: ``make eco-source`` of the next run rebuilt the patched copy while they ran, so every simulation stopped on an unreadable case (all 30 mutants "caught").
   * - eco2 (``s13_eco2``), sign-off e2
     - new gates placed at the mean of their fan-in drivers
     - setup -0.913 ns on the same path, 0.441 ns estimated by the repair on placement parasitics. Two timing rounds on sign-off's extraction stopped: with released cells on the ECO's nets left free the repair resized them in place and legalization failed the padding check, and with them held the buffering stopped with RSZ-0074 (no global route for a net that the first round had routed in detail). The padding failure came from the first round's antenna diodes, placed against padded cells.
   * - eco3 (``s13_eco3``), sign-off e3
     - antenna diodes legalized with every other cell locked, timing round sizing the ECO's own gates
     - setup +0.115 ns, hold +0.065 ns, every quick check and the fault pass (below); goals failed on the first run's figures (172 and 448), which were then set to this flow's (174 and 464)
   * - eco4 (``s13_eco4``)
     - eco3's flow with the repeated code moved into ``procs.tcl``
     - the same layout: DEF, netlist and both ECO lists identical to eco3's
   * - s14 (release 1.4)
     - ``make signoff VARIANT=s14`` from a clean clone of d79f82e: both levels rebuilt as release 1.3, then eco4's flow
     - the rebuilt layouts equal s13's and the ECO'd top equals eco3's (DEF and netlist); partition SIGNOFF PASS, ECO'd top SIGNOFF OPEN on its mutant row alone (31 passed, equiv, frozen, LVS, DRC, goals, fault and record pass); own checks and ``make handoff`` pass (``runs/make_signoff.rst``, Run s14)

Cells and nets
--------------

``eco-report`` compares the ECO'd layout with the released one. In the release run s14 it lists exactly what it listed on eco3, whose layout s14's equals (DEF and netlist): 187 cells added (the 174 that sign-off counts and 13 antenna diodes), 17 removed and 0 released cells moved or resized. Of the 464 nets that sign-off counts as rerouted, 174 are new, 131 had their pins changed, 17 went with their driver, and 142 kept their pins but got a different wire from the detailed router, the farthest changed piece 103.4 um from the nearest new cell. No drawn trunk changed. The full lists, with each cell's master and place and each net's reason, are ``runs/functional_eco_cells.csv`` and ``runs/functional_eco_nets.csv``, written by the report of s14.

.. list-table:: Cells added and removed, by master (s14)
   :header-rows: 1

   * - Part
     - Added
     - Removed
   * - registers
     - 2 ``sg13g2_sdfrbpq_1``
     -
   * - cone gates
     - 160: 50 ``inv_1``, 25 ``nand2_1``, 17 ``nor2_1``, 12 ``o21ai_1``, 6 each of ``a21oi_1``, ``nand4_1``, ``nor4_1``, ``xnor2_1``, and 32 others, some sized up by the timing round
     - 17 gates that drove only the old D inputs
   * - fanout buffers
     - 7 ``buf_2``, each taking the new loads of a released net that would pass 8
     -
   * - repair
     - 4 ``buf_8``, 1 ``dlygate4sd3_1``
     -
   * - antenna diodes
     - 13 ``antennanp``
     -

The two registers went into chain 19 after ``u_vis_corrector.cache_im[97]`` (now 533 flops) and into chain 17 after ``_71804_``, the fetch router's ``tag_owner[35]`` (now 535), and were clocked from ``clknet_leaf_7_clk_core_tap_2_net`` (now 8 loads, its driver 21.6 um away) and ``clknet_leaf_1_clk_core_tap_4_net`` (5 loads, 101 um away), the nearest leaves with room under no clock gate.

.. image:: ../doc/images/eco_cells.png
   :width: 800
   :alt: close-up of new cells in place: released cells outlined in grey, new cells in orange, the new nets' wires in green

The picture (``scripts/eco_picture.py`` on s14's ECO'd top, 80 x 28 um around ``eco_raw_3``) shows the control bridge's address decode of the new ``raw`` register and ``rsp_rdata[1]``: 22 new cells, among them the three fanout buffers of ``core_req_addr[4:2]``.

Timing of the changed paths
---------------------------

``scripts/eco_paths.tcl`` reports the worst path to each changed register with sign-off's parasitics, the libraries of the corner and the functional constraints (slow corner setup, fast corner hold). Release 1.3 is s13 with its sign-off's extraction (s14 rebuilt the same layout and did not sign off the released top), the ECO is s14's ECO'd top with its sign-off's extraction, which gave eco3's figures with e3's to the last digit.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup, release 1.3 (ns)
     - Setup, ECO (ns)
     - Hold, release 1.3 (ns)
     - Hold, ECO (ns)
   * - ``u_registers.raw``
     - none
     - +1.891
     - none
     - +0.797
   * - ``u_vis_corrector.dump_raw``
     - none
     - +0.787 (from ``vin_valid``)
     - none
     - +0.529
   * - ``u_registers.rsp_rdata[1]``
     - +1.307
     - +0.952
     - +0.347
     - +0.642
   * - ``u_vis_corrector.s1_correct``
     - +4.092
     - +1.753
     - +0.206
     - +0.343
   * - ``u_vis_corrector.dump_passed``
     - +2.240
     - +0.115
     - +0.490
     - +0.628
   * - ``u_sequencer.dumps_corrected_inc``
     - +3.436
     - +3.116
     - +0.406
     - +0.456

``dump_passed`` is the top's worst setup path after the ECO. Its new cone sits beside the corrector's input queue and drives the released register 1.7 mm away through a ``buf_8`` of the repair, where release 1.3's own cone had been sized and buffered by the whole flow.

Sign-off's frozen figures of s14's ECO'd top are ``cells_added`` 174, ``cells_removed`` 17, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 464, with the 17 removed cells and the two added registers under ``except`` (``PASS frozen 7 of 7 items``).

The ECO's own checks
--------------------

The fault ``tests/faults/eco_corrector_reverted.patch`` drops the corrector's part of the RTL patch (``dump_raw`` tied low, ``s1_correct`` and ``dump_passed`` as released), and its build synthesizes the copy again. Sign-off's ``equiv`` then fails on the ECO'd layout (e3f: ``PASS faults 1 of 1``, the fault caught). The faulty copy's run printed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 41 s
           fail registers: 203 of 4468 registers' next states differ from the synthesised netlist: u_fetch_router.tag_owner[1], u_fetch_router.tag_owner[3], u_fetch_router.tag_owner[5], u_fetch_router.tag_owner[7], u_fetch_router.tag_owner[9] and 198 more

Its ``points.txt`` lists 226 points: the three changed registers ``s1_correct``, ``dump_passed`` and ``dumps_corrected_inc`` unmatched, ``dump_raw`` only in the layout, 22 of the fetch router's ``tag_owner`` bits that the faulty synthesis does not have by name, and 200 registers whose next state differs with them. In e3 the same fault was not caught, because its build synthesized into the default variant while the configuration named ``s13_eco3``; the build now names the variant (``ECO_VARIANT=$eco``).

``eco-report`` was seen to fail on a bad input: with one released cell (``_64400_``) moved by a site in a copy of eco3's database, it printed ``FAIL: released cell _64400_ moved`` and exited 1. ``tests/test_eco_cones.py`` (in ``make ci``) checks the cone extraction on a small netlist, including its stop on a register that the synthesis lacks.
