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

Found sound
-----------

The SRAM maps and word counts, the separation of the two antenna banks, the per-block widths of 17, 25 and 16 bits, the 32-bit bound at 65,535 frames, the SRAM read path with its data registered at the macro's pins, and the area, pin, IR-drop and insertion budgets other than finding 6 were recomputed and hold.
