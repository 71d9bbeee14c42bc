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

No input within the reset rules of the interface reaches these, so no test can kill them. The top's bar of 85% is therefore not met on this draw, and the item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - top 9
     - a started partition always has a good block, because a framing error while started aborts it, so ``block_good`` stuck at 1 never reaches a commit
   * - top 10
     - bit 6 of ``reports_pending`` needs 64 waiting reports, and at most 63 can wait because the 64th sits in the output register
   * - top 11
     - the SRAM holds its read data between reads, so a read flop clocked on every edge captures the same word
   * - top 12
     - the AXI4-Lite engine keeps its write data until the response, so reloading the bridge payload on every edge gives the same word
   * - top 13
     - the input of ``frame_error_q`` is low throughout a core reset of the minimum length, so the clock clears it without the reset
   * - top 14
     - it acts only on ``scan_en``, which is 0 in functional mode
   * - partition 6
     - a test enable stuck at 1 on the SRAM read clock gate loads the read flop on every edge, and the SRAM holds its read data
   * - partition 97
     - ``intg_report_bank`` is loaded before ``intg_report_valid`` rises, and the top reads it only while valid is high

Weaknesses
----------

The queue stalls rest on measured latencies (a table read reaches the memory port about 6 cycles after it starts), and the abort offsets on the measured lengths of the sequencer's states (read 7, reciprocal 21, gain 6 and write 1 cycle). The testbench cannot see inside the design, so if these latencies change, mutants 98, 101 and partition 19 can survive again with no run failing, and only a mutant run shows it. Some top branches stay uncovered: a gain write that is not taken at once (sequencer), normalization and gain-clamp arms, the corrector's saturation arms, and two bridge and one register branch.
