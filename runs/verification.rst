Testbench, coverage and mutants
===============================

The testbench has twelve runs. Each level's coverage and mutants come from the sign-off command on the RTL and testbench of commit 1251fb2, with the same groups that CI runs:

.. code-block:: text

   signoff run signoff/gastropod_rfi.toml --only lock,design,bench,coverage,mutants --out build/h_verif2/verif -j 3
   signoff run signoff/rfi_partition.toml --only lock,design,bench,coverage,mutants --out build/h_verif2/verif_part -j 3

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (all)
     - Mutants caught (control)
   * - top
     - 99.2% (1482 of 1494)
     - 97.3% (546 of 561)
     - 24 of 30 (80%, bar 85%)
     - 20 of 20
   * - partition
     - 100%
     - 100%
     - 29 of 30 (96.7%)
     - 19 of 20

The twelve runs simulate for 19.6 s together, and the longest (``missed``) for 4.1 s. The bench step of a sign-off run takes about 97 s with the Verilator build and coverage, and 17 to 23 s without coverage at four jobs.

Changes that decided the figures
--------------------------------

Verilator unrolled the plan and reference loops of the testbench at every call, so the testbench's main process was 22 MB of C++ and most of the old 64 s bench step was compilation. Bounded loops brought it to 2.4 MB and the step to 17 s (e5ac41c).

The surviving mutants of the first measurement (top 23 of 30) were answered by new checks in ``core_reset``, ``resets`` and ``ctrl_reset`` and by two new runs. ``missed`` makes a partition miss the start and aborts in each state of the sequencer's updates. ``queues`` stalls the memory ports behind the updaters while the corrector and the sequencer fill their queues. Each of the following mutants now fails a run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - top 2 (gain flag from a stale request at partition 2's memory port)
     - ``missed``: a core reset while partition 2's last request is a gain write, after which channel 63 must pass uncleaned
   * - top 98 and 101 (router and memory-port queues)
     - ``queues``: a visibility of partition 0 and a table read of partition 2 come out wrong
   * - partition 19 (third queue entry)
     - ``queues``: a cleaned beam uses a gain from a corrupted SRAM 2 read
   * - partition 23 (``gain_clear`` stuck at 0)
     - integration 0's channel 0 is cleaned with old gains while its start must be held
   * - partition 106 (missed-start branch)
     - ``queues``: link 2 is held for 9 cycles where no hold is allowed

Survivors
---------

Each of the top's survivors needs an input that the interface's rules exclude, and mutants 11 and 17 change no output under any input, so no test can kill them. The top's bar of 85% is therefore not met on this draw, and the item stands in ``signoff/pending``. The draw was run again on the testbench of this round. A mutants run alone gave 24 of 30 with survivors 9 to 14, and the run of CI's groups gave 23 of 30, because the sign-off command's analysis that sets mutant 17 aside ran into its CPU limit of 23 s on a loaded machine (it had finished in 14.4 s in the first run). Every survivor passed all twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - top 9
     - The extra block end needs a discarded block (``block_good`` low) that reaches its 256th sample while the partition is started. A partition starts only on a first sample without a framing error, which makes its block good, and a framing error while started aborts it in the same cycle. This holds for every input of the input stage, not only legal ones, and ``tb/rfi_input_props.sby`` proves it by k-induction (below). The runs ``errors``, ``framing`` and ``missed`` do bring discarded blocks to their 256th sample, always while idle or armed.
   * - top 10
     - Bit 6 needs 64 waiting reports in one partition, or 63 and another written in the same cycle. A last frame writes 64 reports, and the first goes straight into the empty output register, so at most 63 wait. The register is empty then, because an integration that follows a normal end holds each block until that channel's gains of the previous integration are written, so every report of the previous one has been taken before the next last frame begins (``FRAMES`` is at least 2). An integration that follows an abort or a core reset starts with no report left, because both drop them. The late dumps of ``late_dump`` and ``queues`` hold all 63.
   * - top 11
     - No input reaches it. The SRAM changes its read data only at a read, which the wrapper never combines with a write, and every read sets ``read_pending`` for the next edge. A read flop clocked on every edge therefore loads the word that it already holds, and before the SRAM's first read no output uses the flop.
   * - top 12
     - It needs the AXI4-Lite engine to change its request word between a write's handover and the core side acting on it 4 core cycles later. The engine loads the word only when it starts an access, and it starts one only after the previous response has been taken or after a control reset. A control reset lasts at least 8 control cycles and the core side drops the request when it sees the reset, so every write that the registers act on carries the same word with and without the mutant. ``ctrl_reset`` and ``resets`` sweep minimum control resets across every cycle of writes over the bridge.
   * - top 13
     - It needs a core reset that ends before ``clk_core`` has ticked, with ``frame_error_q`` set. The interface requires at least 16 core cycles with both clocks running, and the same reset clears the partitions' ``stat_frame_error`` at once, so the first edge of the reset clears ``frame_error_q`` long before the registers leave reset. ``resets`` applies a minimum core reset in each of the eight cycles after a framing error and reads ``STATUS`` clear each time.
   * - top 14
     - It needs ``scan_en`` at 1 with ``test_mode`` at 0. The specification defines two modes, functional (both 0) and shift (both 1), and in shift mode ``test_mode`` opens every clock gate by itself. With ``scan_en`` at 1 alone the unmutated RTL misses the specification too, because every gated register loads on every edge: the ``workload`` run with ``scan_en`` tied to 1 fails on a visibility of its first dump. No specified outcome exists for a test to check.
   * - top 17
     - It needs ``scan_en`` or ``test_mode`` at 1, since it holds the test pin of partition 2's SRAM 2 read gate at 0, and even then it changes no output. The gate then follows ``read_pending`` as in functional mode, which loads the same words as a gate held open (see top 11).
   * - partition 6
     - a test enable stuck at 1 on the SRAM read clock gate loads the read flop on every edge, and the SRAM holds its read data
   * - partition 97
     - ``intg_report_bank`` is loaded before ``intg_report_valid`` rises, and the top reads it only while valid is high

The proof for top 9 binds two assertions into the input stage, that a started partition has a good block and is never armed, with every input of the stage free. You run it from the repository's root with Yosys's ``read_slang`` and SymbiYosys::

   sby -f -d build/rfi_input_props tb/rfi_input_props.sby

It ends in ``DONE (PASS)`` after k-induction at depth 12, in under a second. With the framing error removed from the started partition's abort condition it fails in the base case on the first assertion.

Weaknesses
----------

The queue stalls rest on measured latencies (a table read reaches the memory port about 6 cycles after it starts), and the abort offsets on the measured lengths of the sequencer's states (read 7, reciprocal 21, gain 6 and write 1 cycle). The testbench cannot see inside the design, so if these latencies change, mutants 98, 101 and partition 19 can survive again with no run failing, and only a mutant run shows it. Some top branches stay uncovered: a gain write that is not taken at once (sequencer), normalization and gain-clamp arms, the corrector's saturation arms, and two bridge and one register branch.

Release 1.8
-----------

Release 1.8 mends two faults of the visibility corrector's dump logic that release 1.7 left (the Gastropod-RFI specification, sections Dump pairing and Visibility corrector). The top's RTL and testbench stay frozen, and the mend is two more patches under ``eco/``, applied after release 1.7's: ``dump_hold_rtl.patch`` for ``rfi_vis_corrector`` and ``dump_hold_bench.patch`` for two tests, each after an existing test of its run, since the bench may hold at most twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it drives and checks
   * - ``+test=resets +then=dump_end_parity``
     - dump end with queued visibilities of two channels of one parity
     - With ``FRAMES`` = 2, ``run`` set and ``vout_ready`` low from before each dump, three corrected 12-visibility dumps of done integrations while the links wait for the dumped bank, each ending with three queued visibilities that the two-slot operand cache cannot hold at once: 10 x 40, 41, 42; 11 x 101, 103; 9 x 190, 191, 192, 193. ``STATE`` and ``DUMPS_CORRECTED`` within 64 cycles of ``vin_last`` for each operand fetch that the ending still needs (2, 2 and 3), all four ``smp<p>_ready`` within 400 cycles and the next integration counted within 16,000, while ``vout_ready`` stays low; then exactly the 12 expected visibilities once it rises.
   * - ``+test=framing +then=dump_held_drop``
     - drop while a passed dump waits at the boundary
     - Integration 2 is done and awaits its dump, 3 has ended in all four partitions, and ``vout_ready`` is low. A 12-visibility dump of 2 is taken, and a dump of 1, a number that has not started, is offered right behind it. Once ``INTEGRATIONS`` reads 2 (3 is done), 64 cycles later the dump of 1 must still wait at the boundary with no visibility out of ``vout``, ``STATE`` bit 11 must be clear and ``STATUS.dump_skipped`` set. Once ``vout_ready`` rises, 24 visibilities leave ``vout`` (the 12 of 2, then the 12 of 1 unchanged), the counters read 2 integrations, 1 corrected and 1 passed dump, and the links go on into integration 1 in the released bank.

Both tests fail on the copy without ``dump_hold_rtl.patch`` and pass with it. On the copy without it (``tests/faults/dump_hold_unmended.patch`` applied to a scratch checkout of f72e863, then ``make eco-source`` and ``signoff run signoff/gastropod_rfi.toml --only design,bench -j 2``) 14 of 16 bench items pass, only these two runs failing:

.. code-block:: text

   BENCH FAIL: [cycle 139888] corrected dump of 2 ending 10 x 40, 41, 42 with vout_ready low: STATE reads 0000044f 154 cycles after vin_last, still showing 2 awaiting its dump
   BENCH FAIL: [cycle 179274] dump of 1 held at the boundary behind the dump of 2: STATE reads 0000084f 90 cycles after 3 was done, so 3 still awaits its dump and was not dropped

With the mend (dev run verif18, ``signoff run signoff/gastropod_rfi.toml --only lock,design,bench,coverage,mutants -j 3`` on f72e863) all 16 bench items pass. In ``dump_end_parity`` the links resumed 63 to 177 cycles after ``vin_last`` for the first two endings and 79 to 193 cycles for the third, and the next integration was counted within 9,814 to 9,878 cycles. In ``dump_held_drop`` the bench saw 3 done at cycle 179184, then ``STATE`` bit 11 clear and ``STATUS.dump_skipped`` set by cycle 179326 with the dump of 1 still waiting, and the dump of 1 passed once ``vout_ready`` rose. Release 1.7's limit on an end that waits for ``vout_ready`` when the queued visibilities need two channels of one parity (below) is the fault that ``dump_end_parity`` now drives, and it is mended. The top's sign-off plants the fault as its second ``[[fault]]`` (``tests/faults/dump_hold_unmended.patch``, the patch order without the mend), whose bench must fail, and the first fault's patch (``tests/faults/dump_abort_unmended.patch``) now applies every patch but ``dump_abort_rtl``.

The patched top's coverage is 99.3% of lines and 97.5% of branches (1,503 of 1,513 and 550 of 564, verif18), against release 1.7's 1,503 of 1,513 and 548 of 562. Fourteen branches stay uncovered, as in release 1.7. The corrector's six among them are in lines that no patch changes: the tail's load from the input register while the head advances, which cannot occur because ``in_move`` needs the head or the tail free and a tail is valid only behind a valid head (read from the RTL, not proved), one arm of the operand spread, and four saturation arms. Its mutant draw is release 1.7's: 23 of 30 caught (76.7%, bar 85%), survivors 9 to 15 of the table below with the same sites, none of them in the corrector (verif18, 1,114 s).

The tests' known limits:

* The end check of ``dump_end_parity`` reads ``STATE`` through the control bridge, so the read returns about 26 cycles after the bound that it checks.
* ``dump_held_drop`` takes the cycle at which 3 is done from a poll of ``INTEGRATIONS`` every 20 cycles, so its 64-cycle bound counts from up to about 46 cycles after the integration's end.
* The corrector offers the drop in every cycle in which a first visibility of another number waits at the port, not once. A repeat has no effect because the sequencer takes a drop only while an integration is done (``skip_hit`` needs ``done_valid``); no test can see a repeat at the ports, and the bench does not check it.
* The whole bench's twelve runs took 56 to 64 s of simulation in ``signoff`` on a loaded machine (release 1.7's bench: 59 to 61 s), over the command's 40 s note, which slows gatesim and mutants.

Release 1.7
-----------

Release 1.7 repairs three faults of the top's sequencer and visibility corrector (the Gastropod-RFI specification, sections Abort, Sequencer, Dump pairing and Visibility corrector) and builds the top from the patched RTL. The top's RTL and testbench stay frozen, and the repair is two more patches under ``eco/``, applied after release 1.4's: ``dump_abort_rtl.patch`` for ``rfi_sequencer`` and ``rfi_vis_corrector``, and ``dump_abort_bench.patch`` for three tests. The bench may hold at most twelve runs, so each test runs after an existing test of the same run (``+then=NAME``), and each also runs alone with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it drives and checks
   * - ``+test=missed +then=abort_last_update``
     - abort during the last updates
     - With ``FRAMES`` = 2 and the links stopped after integration n, an abort at swept offsets after the last sample: ``CONTROL`` = 0 at 110 to 190 cycles (steps of 10), then a step or framing error on one link with ``run`` still 1 at 131 to 191 cycles (links and error kinds in turn). After the next arm, ``STATE`` must not show the armed number done, ``INTEGRATIONS`` must not count, and a dump of the armed number before it starts must pass unchanged with ``STATUS.dump_uncorrected`` and ``DUMPS_PASSED``.
   * - ``+test=ctrl_reset +then=dump_boundary``
     - dump at its integration's start
     - Back-to-back integrations with ``vout_ready`` high. A 40-visibility dump of m is offered with ``vin_valid`` held from 3 cycles before to 5 cycles after partition 0's first sample of m. Either the whole dump streams within 48 cycles of its first visibility, unchanged, and the older integration n is not dropped (its own dump later corrected), or no visibility is taken before m is done and the dump is then corrected with m's operands. The test fails unless the offsets cover -1 to +3.
   * - ``+test=queues +then=dump_end_stall``
     - dump end with ``vout`` stalled
     - With n done, the links held for its late dump and ``vout_ready`` low, a 12-visibility dump of n, corrected and then raw. ``STATE`` and ``DUMPS_CORRECTED`` (``DUMPS_PASSED`` for the raw dump) within 64 cycles of ``vin_last``, all four ``smp<p>_ready`` within 400 and the next integration counted within 16,000, while ``vout_ready`` stays low; then exactly the 12 expected visibilities once it rises.

Each test fails on the copy without ``dump_abort_rtl.patch`` and passes with it (``signoff run --only design,bench`` on each copy: 13 of 16 bench items without the repair, only the three runs above failing, 16 of 16 with it). The failures name the faults:

.. code-block:: text

   BENCH FAIL: [cycle 394060] run cleared 140 cycles after the last sample of 3: once 2 is armed, STATE reads 00000450 and shows it done and awaiting its dump before it started
   BENCH FAIL: [cycle 101114] step error on link 2 141 cycles after the last sample of 1: once 3 is armed, STATE reads 00000870 and shows it done and awaiting its dump before it started
   BENCH FAIL: [cycle 165249] dump of 2 offered 0 cycles from its first sample on link 0: 3 of its 40 visibilities passed, then the next waited 45 cycles inside the dump
   BENCH FAIL: [cycle 211890] corrected dump of 2 with vout_ready low: STATE reads 0000044f 90 cycles after vin_last, still showing 2 awaiting its dump

The second line comes from the abort sweep on its own, with the first sweep skipped in a scratch copy, since a run stops at its first failure. Without the repair the fault shows for aborts 141 to 181 cycles after the last sample (132 to 170 for the ``CONTROL`` write, which passes through ``clk_ctrl``); the sweeps reach past both ends. With the repair the dump of m is passed whole when its first visibility is taken up to the 4th core cycle after m's first sample is transferred on a link, and held until m is done from the 5th on (offsets -2 to +2 and +3 to +6 of the sweep, counted from partition 0's sample). A dump's end comes 2 to 4 cycles after ``vin_last`` once its queued visibilities are cached, and the links resumed 45 to 159 cycles after ``vin_last`` in ``dump_end_stall``. The top's sign-off plants the fault (``tests/faults/dump_abort_unmended.patch``, the patch order without the repair), whose bench must fail.

The tests' known limits:

* A dump held at the boundary drops an integration that becomes done while it waits, because the sequencer could not otherwise finish the held dump's integration. ``dump_boundary`` allows that drop in the held case only.
* The end of a dump still waits for ``vout_ready`` when its queued visibilities (at most three) need two channels of one parity, which the two-slot cache cannot hold at once (the specification, section Visibility corrector). No test drives that case.
* ``abort_last_update`` judges from ``STATE`` alone whether n was done before a link's error, since the sequencer arms again within a few tens of cycles, so a design that marked n done on an abort would pass there. It faults one link a round, and no test checks the cleaned beams of the faulted blocks.
* The whole bench's twelve runs took 59 to 61 s of simulation in ``signoff`` (up to 39 s on an idle machine), over the command's 40 s note, which slows gatesim and mutants.

The patched top's coverage is 99.3% of lines and 97.5% of branches (1,503 of 1,513 and 548 of 562, dev run of ``--only lock,design,bench,coverage,mutants`` on 571aa41's patches), and its mutant draw is release 1.6's ECO'd top's: 23 of 30 caught, survivors 9 to 15 of the table below, none of them in the raw visibility logic or the repaired units.

Release 1.6
-----------

Release 1.6 puts five clock gates into the partition's RTL (the Gastropod-RFI specification, partition units) and changes no testbench, model or case; the ECO's bench patch is the locked one. Each changed unit is proved equal to release 1.5's at its outputs by ``make formal-units`` (``tests/formal/README.rst``), and every mutated enable of ``make formal-units-selftest`` gives a counterexample.

On the partition (dev build p16c, whole sign-off) coverage is 100% of lines and branches and 29 of 30 mutants are caught (96.7%). The survivor, 5, inverts the test enable at pin ``SCE`` of ``u_correlator.u_sum_gate.u_gate``, which holds the sum gate open in functional mode. The bench is locked and an added bench does not count at a release, so ``correlator:sum_test_inverted`` in ``make formal-units`` proves, unbounded, that the correlator with that pin inverted gives release 1.5's outputs in every cycle from reset, with ``scan_en`` free and ``test_mode`` low (PASS, 40 s). The command's count stays at 29 of 30, since it does not read the project's proofs.

The partition's RTL change gives the ECO'd top a new draw of 30 mutants (dev run p17b, whole sign-off of the ECO'd top on p16d's layout). 23 are caught (76.7%, bar 85%), and the seven survivors are release 1.3's 9 to 14 under new numbers, less release 1.3's 17, plus one in a new gate:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason
   * - 9
     - ``u_partition3.u_input.block_good`` stuck at 1 in the block end
     - release 1.3's top 9 (above, proved by ``tb/rfi_input_props.sby``)
   * - 10
     - bit 6 of ``u_partition2.u_updater.reports_pending``'s sum stuck at 0
     - release 1.3's top 10
   * - 11
     - pin ``SCE`` of ``u_partition2.u_correlator.u_sum_gate.u_gate`` stuck at 1
     - the sum gate held open: with the test enable high the gate is open anyway, and in functional mode the pin then acts as the partition's survivor 5 above, which ``correlator:sum_test_inverted`` proves changes no output
   * - 12
     - ``u_partition1.u_sram2.read_pending`` stuck at 1
     - release 1.3's top 11 (no output changes under any input)
   * - 13
     - ``u_control_bridge.ctrl_req_valid`` stuck at 1 in the request word's load
     - release 1.3's top 12
   * - 14
     - ``frame_error_q`` without its reset
     - release 1.3's top 13
   * - 15
     - ``u_partition0.scan_en`` stuck at 0 in ``scan_en | test_mode``
     - release 1.3's top 14 (needs ``scan_en`` at 1 with ``test_mode`` at 0)

No input within the interface's rules reaches any survivor, and 11 and 12 change no output under any input, so the bar is not met on this draw and the item stays in ``signoff/pending``.

The top without the ECO (``signoff/gastropod_rfi.toml``, CI's ``ci-verif``) draws the same 30 mutants. In CI's run on c0f185d the command set mutant 12 aside by its rule (a change that reaches only a RAM's idle pins or unused reads), so the score there was 24 of 30 (80%) with survivors 9 to 11 and 13 to 15.

Release 1.5
-----------

Release 1.5 changes no RTL, testbench, model or case: the partition is rebuilt by the flow alone, and the top is release 1.4's layout (``runs/power_recovery.rst``). The testbench, its workload and the cases are the locked ones of release 1.4. In run s15 the partition's sign-off gave 100% of lines and branches (451 and 126) and 29 of 30 mutants with 19 of 20 control mutants, the same draw and survivors as release 1.4 (survivor 6, a clock gate's test enable stuck at 1, and control survivor 97, ``u_updater.intg_report_bank`` without its reset). No new line, branch or survivor needs a test. The ECO'd top's coverage is release 1.4's (99.2% and 97.3%). On its mutant draw, release 1.3's, the command set mutant 11 aside by its rule (it changes only a RAM's idle pins, unused reads or order of words, or scan mode) and redrew, and mutant 17 survived, so the score is 24 of 30 (80%); in s14 neither was set aside and the score was 23 of 30. Mutants 11 and 17 change no output under any input (the survivor table above), and the other survivors are release 1.3's 9, 10, 12, 13 and 14.

Release 1.4
-----------

Release 1.4 adds the raw visibility mode (the Gastropod-RFI specification, section Raw dumps) as an ECO. The RTL, testbench, model and cases of release 1.3 stay frozen, and the change lives in two patches under ``eco/``: ``raw_dumps_rtl.patch`` for the registers, corrector and sequencer, and ``raw_dumps_bench.patch`` for the testbench, the model, the case generator, the model tests and the cases' guide. ``make eco-source`` applies both to a copy in ``build/eco/src``. The copy's generator then writes the copy's cases, because every visibility of the raw dump in ``late_dump`` changes and that file is too large for the patch:

.. code-block:: text

   make eco-source
   signoff run signoff/gastropod_rfi_eco.toml --only lock,design,bench,coverage,mutants --out build/h_eco_bench/verif -j 4

The testbench keeps its twelve runs. Each dump of a case now has a ``raw`` field, and the bench writes ``CONTROL`` before the dumps whose mode changes. ``late_dump`` has a loud raw dump of a done integration and ``wrong_step`` a raw dump of the aborted integration, both against the model. ``stalls`` follows the workload with a sequence of its own under the same stalls, and ``core_reset`` sets ``raw`` before its core reset (the design review, rows 21 to 25). The testbench reads the cases that lie beside its own source file, so the copy's bench reads the copy's cases. The model test ``test_raw_dumps`` runs the new mode under all three timings.

On the RTL of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch alone was applied to a copy (``make eco-source ECO_PATCHES=eco/raw_dumps_bench.patch ECO_SRC=build/h_eco_bench/old``, given as absolute paths), its cases were written by its generator, and sign-off's design and bench groups ran on a scratch configuration that names that copy (``build/h_eco_bench/signoff_old``). Four of the twelve runs fail, each on its first read-back of ``CONTROL``, because release 1.3 has no ``raw`` bit:

.. code-block:: text

   late_dump   BENCH FAIL: [cycle 180] CONTROL after its write (00000) reads 00000001, expected 00000003 under mask ffffffff
   wrong_step  BENCH FAIL: [cycle 33640] CONTROL after its write (00000) reads 00000001, expected 00000003 under mask ffffffff
   stalls      BENCH FAIL: [cycle 166720] CONTROL with raw set while the dump of 2 is held (00000) reads 00000001, expected 00000003 under mask ffffffff
   core_reset  BENCH FAIL: [cycle 35720] CONTROL with raw set at channel 50 of the dump of 2 (00000) reads 00000001, expected 00000003 under mask ffffffff

The same bench run by hand with ``+max_errors=100000`` shows what follows. In ``late_dump`` 9,207 of the raw dump's 9,216 visibilities come out corrected where the model leaves them unchanged (the first at cycle 74165, channel 0, pair (1,3)), and the final reads give ``STATUS`` 0x010 from the loud channel (model 0), ``DUMPS_CORRECTED`` 3 (model 2) and ``DUMPS_PASSED`` 0 (model 1). In ``stalls`` 9,208 visibilities of the held raw dump come out corrected, and after it ``STATUS`` reads 0x010, ``DUMPS_CORRECTED`` 1 and ``DUMPS_PASSED`` 0 against 0, 0 and 1. ``wrong_step`` and ``core_reset`` fail on ``CONTROL`` alone, because the raw dump of ``wrong_step`` passes anyway and ``core_reset`` sets ``raw`` only in mid-dump before its reset. These lines are the reason for the RTL change after the freeze.

On the patched RTL
~~~~~~~~~~~~~~~~~~

Both patches with the command above (``build/h_eco_bench/verif``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``build/h_verif2/verif``)
     - Release 1.4 (``build/h_eco_bench/verif``)
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Lines
     - 99.2% (1482 of 1494)
     - 99.2% (1489 of 1501)
   * - Branches
     - 97.3% (546 of 561)
     - 97.3% (549 of 564)
   * - Mutants caught (all)
     - 24 of 30 (80%)
     - 23 of 30 (76.7%)
   * - Mutants caught (control)
     - 20 of 20
     - 20 of 20
   * - Core cycles simulated, all runs
     - 1,490,060
     - 1,592,094 (``stalls`` 140,358 to 242,262)

Every line and branch that the raw mode adds is covered, and the 12 lines and 15 branches left uncovered are release 1.3's. The twelve runs simulated for 18.8 s on a loaded machine, against 11.0 s for release 1.3's bench on the patched RTL on a quieter one (``build/h_eco_bench/signoff_base``), and the longest run was ``core_reset`` at 2.5 s.

Survivors of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The draw is release 1.3's: the same thirty mutants by place and change, none of them in the raw mode's logic, and every survivor passed all twelve runs. Release 1.3's mutants run set mutant 17 aside by sign-off's rule for a change that reaches only a RAM's idle pins or unused reads, after an analysis of 16.9 s. In all three release 1.4 runs that analysis ran into its CPU limit of 23 s without a verdict (``build/h_eco_bench/verif_first``, whose bench patch differed only in the cases' guide, ``build/h_eco_bench/verif``, and a mutants run alone in ``build/h_eco_bench/mutants_again``), so mutant 17 counts as a survivor and the score is 23 of 30 each time. No input within the interface's rules reaches any survivor, for the reasons given in section Survivors above:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason, in short
   * - top 9
     - a started partition never has a discarded block (proved by k-induction)
   * - top 10
     - at most 63 reports ever wait in one partition
   * - top 11
     - the SRAM's read data changes only at a read, so the read flop loads what it holds
   * - top 12
     - the AXI4-Lite engine never changes its request word while the core side acts on it
   * - top 13
     - needs a core reset shorter than the interface's minimum
   * - top 14
     - needs ``scan_en`` at 1 with ``test_mode`` at 0, a mode that the specification does not define
   * - top 17
     - needs ``scan_en`` or ``test_mode`` at 1, and even then changes no output

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each fault below was planted in a scratch copy of the patched sources and judged by sign-off's bench group alone (``build/h_eco_bench/signoff_fault_*``). The RTL patch itself showed no mismatch with the specification.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail, first failing line
   * - ``raw`` latched at the last transfer of the dump before
     - ``late_dump``, ``wrong_step``, ``stalls``: ``[cycle 182109] vout chan 0 pair (0,7) data 00035ab000050ac0, expected 0003515c000508c2 (uncorrected)`` in ``stalls``
   * - ``raw`` latched at every transfer
     - ``late_dump``, ``wrong_step``, ``stalls``, ``core_reset``: ``[cycle 35690] vout chan 50 pair (0,4) data fff2a8a90007de67, expected fff2a8230007db70 (corrected by serial 0)`` in ``core_reset``
   * - ``raw`` reaches the corrector 256 cycles late
     - ``stalls`` alone: ``[cycle 228778] vout chan 0 pair (1,1) data 0009a9ea0001c5f4, expected 0009a9ea0001b058 (corrected by serial 1)``, the dump that waited behind the stalled ``vout_ready``
   * - a raw dump sets ``dump_uncorrected``
     - ``late_dump`` (final ``STATUS`` 0x020, model 0), ``stalls`` (``STATUS after the raw dump of 2`` reads 0x020)
   * - ``raw`` not cleared by a core reset
     - ``core_reset``: ``CONTROL after the core reset (00000) reads 00000002, expected 00000000``
   * - the bench releasing ``vout_ready`` before its write (scratch testbench)
     - ``stalls``: ``the dump of 3 was taken with vout_ready stalled``
   * - the model correcting raw dumps (scratch model)
     - ``test_raw_dumps`` of the model tests: ``raw dumps not handled``

Not run: gate-level simulation, the ECO's synthesis and layout, and every other sign-off group of the patched top. The partition is unchanged and was not run again.
