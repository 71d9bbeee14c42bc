Gastropod-RFI specification
===========================

Gastropod-RFI removes a known interferer from the beams and visibilities of the correlator-beamformer chip. A reference dish points at the interferer. For every channel the block measures, over an integration, the cross-power of each antenna and each beam against the conjugate reference, and the reference power. It cleans each beam sample by subtracting gain times reference, and it corrects each visibility that the X-engine dumps by subtracting the product of the two antennas' reference cross-powers over the reference power.

The block is built in IHP SG13G2 for a 118 MHz core clock. It has four identical hardened partitions (``rfi_partition``) along the south edge and a top level (``gastropod_rfi``) in a strip along the north edge. Ports and registers are tabled in the Gastropod-RFI interface document. This document gives the behaviour and arithmetic that the reference model (``model/``) implements bit-exactly, then the implementation plan: pipelines, SRAM maps, floorplan and clocking.

The RTL is frozen at commit 56bc473, and the outline with it (see Outline). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and its commit message names that reason.

This document describes release 1.8. Its RTL, testbench, model and cases are the frozen files with the patches under ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/src``, and the top is synthesized and laid out from that copy. The patches add the raw visibility mode (section Raw dumps, release 1.4), repair the dump pairing, the dump's end and the abort (release 1.7), and give the visibility corrector's output queue a place for every visibility that it has taken, with the drop of a done integration while a dump waits at the boundary (release 1.8). The frozen RTL alone has no ``raw`` bit in ``CONTROL`` and is no longer built.

Stream and integrations
-----------------------

A block is 256 consecutive samples of one channel, marked by ``smp_first`` on its first sample. A frame is one block of each of a partition's 64 channels in increasing channel order, so a frame lasts 16,384 core cycles at full rate. An integration is ``FRAMES`` frames (2 to 65,535). Partition p carries global channels 64p to 64p+63.

The source numbers its integrations with the 2-bit ``smp_intg``, which steps by one (modulo 4) at the first sample of an integration. A step is a transferred sample whose ``smp_intg`` differs from that of the sample before it. The first sample after a core reset is never a step. The X-engine dumps integration n with ``vin_intg`` = n.

Integration n accumulates into accumulator bank n mod 2 (bit 0 of the number). The first frame of an integration writes its bank and later frames add to it.

Framing
~~~~~~~

The input stage counts samples within a block and follows the channel order. A framing error is any of these:

* ``smp_first`` on a sample that is not the 257th after the previous ``smp_first`` (a short or long block);
* a block whose ``smp_chan`` is not the previous block's channel plus one, modulo 64;
* ``smp_chan`` changing within a block.

The first ``smp_first`` after a core reset is accepted for any channel. A framing error pulses ``stat_frame_error`` once and discards the block in which it occurs. A block whose first sample is itself the error (a wrong channel, or an ``smp_first`` that cuts the previous block short) is discarded too, and counting resumes at the next ``smp_first`` that follows its channel. While idle or armed a framing error changes nothing else. While started it aborts the integration.

Start
~~~~~

All four partitions start on the same integration number. When ``run`` is 1 and no start is armed, the sequencer waits until every partition has seen a sample (``stat_link_seen``), takes s = ``stat_link_intg`` of partition 0 plus 2 (modulo 4), and pulses ``cfg_arm`` with ``cfg_start_intg`` = s to all four. A partition that already carries s on its link at ``cfg_arm`` pulses ``stat_missed`` and stays idle. Any other partition is armed and starts at its next step to s, which must fall on the first sample of channel 0. A step to s anywhere else pulses ``stat_step_error`` and ``stat_missed``, and the partition stays idle.

If any partition reports ``stat_missed``, the sequencer sets ``STATUS.start_missed``, aborts (below) and arms again with a new s. Because s is two numbers ahead of partition 0, one attempt succeeds unless the links are skewed by more than one integration.

Running
~~~~~~~

A started partition counts frames. Integration n ends in the partition when its last frame's channel 63 block has been written into the bank. The next transferred sample must be the step to n+1 on channel 0. It starts integration n+1 at once, so the links run without a gap. Any step before that point, a missing step at that point, or a framing error while started is an error: the partition pulses ``stat_step_error`` or ``stat_frame_error``, pulses ``stat_abort`` and becomes idle. A sample that is both a framing error and a misplaced step pulses ``stat_frame_error`` only.

Abort
~~~~~

An abort ends every integration that has not ended in all four partitions with its updates done. The sequencer aborts when a partition pulses ``stat_abort`` or ``stat_missed``, or when ``run`` is cleared. It stops its updates, waits for its memory requests to return, pulses ``cfg_abort`` to all four partitions, and releases both accumulator banks in every partition except the bank of an integration that is done and awaits its dump. It sets ``STATUS.aborted``. If ``run`` is still 1 it then arms a new start. Clearing ``run`` when no start has been armed since the last abort or core reset does nothing, and ``STATUS.aborted`` stays clear.

On ``cfg_abort`` a partition becomes idle, frees the bank it was accumulating, and drops the integration's remaining reports. A partition that aborts on its own error does the same. It keeps its current gain bank. A partition whose part of the aborted integration had already ended normally has already swapped banks, so it cleans with the gains of that integration that were written before the abort, and passes the other channels uncleaned because their flags are clear. A dump of an aborted integration passes uncorrected.

Within one cycle a partition handles the transferred sample first, then ``cfg_abort``, then ``cfg_arm``, so an arm sees a sample transferred in the same cycle as already on the link. ``cfg_arm`` while started is ignored.

Gain banks
~~~~~~~~~~

SRAM 3 holds two gain banks. The canceller reads the clean bank. Gains are written into the other bank, the target bank. After a core reset the clean bank is bank 0. Every (bank, channel) pair has a written flag in flops. A core reset clears all flags, and a flag is set by the write of the channel's last gain word in that bank. A channel whose reference power is zero gets zero gains, which are written like any others and set the flag.

* At the start of every integration the target bank's flags are cleared.
* At the start that follows a normal end, the banks swap first: the old target bank, which holds the gains of the integration that has just ended, becomes the clean bank. A start armed by ``cfg_arm`` never swaps the banks.
* Every report of integration n carries the target bank of n (``intg_report_bank``), and the sequencer writes n's gains there, even if they arrive after the swap.
* The canceller uses the gain of a channel only if its flag in the clean bank is set, and uses zero otherwise. So after a core reset, and for channels whose gains were not written before an abort, beams pass through uncleaned.

Ready rules
~~~~~~~~~~~

``smp_ready`` for the next transfer is computed from the counters one transfer ahead, so a transferred sample never waits and the beam latency is fixed. It is low in these cases only:

* during a core reset;
* before the first sample of an integration whose accumulator bank has not been released (for a started partition at the last sample of its last frame, and for an armed partition at every frame start, with bank s mod 2);
* before the first sample of a block of channel c, while started after a normal end, while channel c's flag in the clean bank is clear.

At the first sample of an integration that follows a normal end, both holds apply: the bank must be released, and channel 0's flag must be set in the bank that becomes the clean bank at that step. If no step follows a normal end, the banks do not swap until it comes. Both holds need a late visibility dump, because the sequencer writes the gains of integration n only once the dump of n-1 has ended.

Reports and release
~~~~~~~~~~~~~~~~~~~

In the last frame of integration n the partition reports each channel (``intg_report_chan``, ``intg_report_num`` = n, ``intg_report_bank``) once its block has been written, in increasing channel order. Reports wait in the partition if the sequencer is busy. The partition's bank n mod 2 stays busy after the integration ends until ``intg_release_valid`` arrives for it.

Sequencer
~~~~~~~~~

For each report of channel c of partition p, the sequencer reads the reference power P and the beam cross-powers Y_b (b < ``LANES``) of bank n mod 2 from SRAM 2, computes the reciprocal, writes it into the reciprocal SRAM at global channel 64p + c, computes the gains and writes them into SRAM 3 of partition p in the reported bank. A reciprocal is written only when no integration is done and awaiting its dump, so the dump of n-1 always reads the reciprocals of n-1. The sequencer therefore takes no report while an integration awaits its dump, and resumes a few cycles after the dump's ``vin_last``, once the corrector's last operand fetch has returned. Reports of the four partitions are served round-robin. ``cfg_frames`` follows ``FRAMES`` only while no start is armed and no partition has started, and a new start is armed only when no partition has started and no release is pending.

Integration n is done when all four partitions have reported channel 63 of n and every update has been written. ``INTEGRATIONS`` then counts up, and n awaits its dump until the dump's ``vin_last`` has been transferred (or the dump is skipped). Reciprocal writes for the next integration resume only then.

Dump pairing
~~~~~~~~~~~~

The corrector pairs each dump by ``vin_intg`` = m with these rules, checked at the dump's first visibility:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - m is done and awaits its dump
     - Corrected, or raw (below). After ``vin_last``, bank m mod 2 is released in all four partitions and ``DUMPS_CORRECTED`` counts up, or ``DUMPS_PASSED`` for a raw dump.
   * - m has started in at least one partition and is not done
     - ``vin_ready`` stays low until m is done, then as above.
   * - any other m, including a number that is armed but has not started anywhere
     - Passed uncorrected. ``STATUS.dump_uncorrected`` is set and ``DUMPS_PASSED`` counts up.

At a dump boundary ``vin_ready`` stays low until the offered first visibility can stream, which means its integration is done and its channel is cached, or it is to be passed. No visibility of a waiting dump is taken before then. ``STATUS.dump_uncorrected`` is set at the first visibility of a passed dump. An integration counts as started once it runs on any link, from the 5th core cycle after its first sample is transferred, and stays so until it is done or aborted. A dump whose first visibility is taken before then is passed.

If another integration is done and awaits its dump when the dump of m begins (its first visibility is offered), or becomes done while that first visibility is held at the boundary, and m is not that integration, the waiting one is dropped: its bank is released uncorrected and ``STATUS.dump_skipped`` is set. So a dump of a later integration is never blocked by one that the X-engine skipped, and the partitions are never held for good.

Raw dumps
~~~~~~~~~

With ``CONTROL.raw`` (bit 1) set, the visibilities of a dump leave the block as the X-engine sent them. A raw dump is paired, held, released and dropped exactly as the pairing table says, and only its arithmetic changes: every visibility leaves unchanged (out = V). A raw dump of a done integration waits for its channels to be cached as a corrected one does, releases bank m mod 2 after ``vin_last`` and lets the sequencer resume. It counts in ``DUMPS_PASSED`` at that ``vin_last``, and not in ``DUMPS_CORRECTED``. A raw dump of an integration that has started and is not done is held until it is done, as a corrected one is. A raw dump that the table passes anyway counts in ``DUMPS_PASSED`` once.

The corrector reads ``raw`` at the rising ``clk_core`` edge at which the dump's first visibility is transferred (``vin_valid`` and ``vin_ready`` high) and keeps it for the whole dump, so a dump is either corrected or raw throughout, whatever is written while it streams. A ``CONTROL`` write that takes effect in the core domain at that same edge counts from the next dump. The Gastropod-RFI interface, section Where requests meet, gives the order as seen from the ports.

``STATUS.dump_uncorrected`` keeps its meaning, the pass case of the table: a raw dump of a done integration does not set it, and a raw dump that the table passes does. A raw dump never sets ``STATUS.vis_saturation``, because nothing is subtracted and no clamp applies. ``STATUS.dump_skipped`` and the dropping of another waiting integration are as above.

Arithmetic
----------

Every quantity is a two's complement integer unless it is called unsigned. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``sat_w(x)`` clamps x to the range of a w-bit signed number.

Correlator
~~~~~~~~~~

For each sample, antenna a (a_re, a_im, 4 bits each), lane l (b_re, b_im, 12 bits each) and the reference (r_re, r_im):

.. code-block:: text

   xa_re = a_re*r_re + a_im*r_im        xa_im = a_im*r_re - a_re*r_im
   yl_re = b_re*r_re + b_im*r_im        yl_im = b_im*r_re - b_re*r_im
   p     = r_re*r_re + r_im*r_im

These are summed exactly over the block's 256 samples: 17 bits signed for each antenna part, 25 bits signed for each lane part and 16 bits unsigned for the reference power. A lane's block sum is then rounded, Y_block = (sum + 128) >>> 8, which keeps a gain unbiased. The antenna sums and the power are integrated unchanged. Each integrated value is 32 bits and never overflows, because 256 samples of the largest products (128 and 32,768) over 65,535 frames stay below 2^31.

Reciprocal
~~~~~~~~~~

For an integrated reference power P > 0, e = floor(log2 P) (0 to 30) and

.. code-block:: text

   R = min(floor(2^(16+e) / P), 65535)

so R lies in 32,768 to 65,535 and 1/P is R x 2^-(16+e). The reciprocal word is ``{nonzero, e[4:0], 10'b0, R[15:0]}`` with ``nonzero`` in bit 31. For P = 0 the word is zero, the channel's gains and corrections are zero, and ``STATUS.ref_zero`` is set.

Normalization
~~~~~~~~~~~~~

A complex 32-bit value (re, im) is normalized to a 16-bit mantissa pair with a shared shift s, the smallest s from 0 to 16 for which re >>> s and im >>> s both lie in -32,768 to 32,767. The mantissas are m_re = re >>> s and m_im = im >>> s.

Rounding shift
~~~~~~~~~~~~~~

``shift(x, t)`` is x << t for t >= 0 and (x + 2^(-t-1)) >>> -t for t < 0, which rounds halves up.

Gains
~~~~~

A gain is 16+16-bit fixed point with 6 fraction bits. For lane b with integrated cross-power Y_b normalized to (m_re, m_im, s):

.. code-block:: text

   G_re = sat_16(shift(m_re * R, s - 2 - e))
   G_im = sat_16(shift(m_im * R, s - 2 - e))

This is round(2^14 x Y_b / P) to within the mantissa's precision. The factor 2^14 is 2^6 for the fraction bits times 2^8 for the block sum's shift. A gain word holds lane 2w in bits 31:0 and lane 2w+1 in bits 63:32, each with the real part in the low 16 bits, and zero for a lane that is not built.

Canceller
~~~~~~~~~

For lane l with gain (G_re, G_im) and reference (r_re, r_im):

.. code-block:: text

   c_re = b_re - ((G_re*r_re - G_im*r_im + 32) >>> 6)
   c_im = b_im - ((G_re*r_im + G_im*r_re + 32) >>> 6)

Each part is clamped to sat_12. A clamp pulses ``stat_saturation`` and sets ``STATUS.beam_saturation``.

Visibility correction
~~~~~~~~~~~~~~~~~~~~~

For pair (a, b) of channel c with visibility V = (v_re, v_im), integrated antenna cross-powers X_a and X_b normalized to (ma, sa) and (mb, sb), and the channel's reciprocal (e, R):

.. code-block:: text

   q_re = ma_re*mb_re + ma_im*mb_im      q_im = ma_im*mb_re - ma_re*mb_im
   t    = sa + sb - 16 - e
   C_re = shift(q_re * R, t)             C_im = shift(q_im * R, t)
   out  = (sat_32(v_re - C_re), sat_32(v_im - C_im))

This is V - X_a conj(X_b) / P. For a channel whose reciprocal is zero, and for every visibility of a raw dump, out = V. A clamp sets ``STATUS.vis_saturation``. C may be clamped to 34 bits before the subtraction without changing the result.

Partition
---------

Data flows from the sample link on the south edge through the input stage to the correlator and canceller, and from the correlator to the SRAM column.

Beam pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - T
     - Sample transferred into the input register.
   * - T+1
     - SRAM 3 reads the gain word, for a block's first sample only.
   * - T+2
     - Gain register (read data at the macro's pins, masked by the written flag).
   * - T+3
     - Gain times reference.
   * - T+4
     - Subtract, round and clamp into the output register.
   * - T+5
     - The receiver takes ``bout_valid``.

So the latency is 5 cycles. With ``LANES`` = 3 the second gain word is read at T+2 and every stage after it moves one edge later, for 6 cycles. Nothing after the transfer stalls, so the latency never varies.

Correlator and updater
~~~~~~~~~~~~~~~~~~~~~~

The correlator computes the products of the previous sample and adds them into per-block flop accumulators. At a block's last sample the sums move into a shadow copy, and the accumulators restart. The correlator then hands the updater one shadow word per cycle: eight antenna words, then the lane words and the power. The updater reads the bank word, adds and writes it back, or writes without reading in the first frame. It needs at most 2 x (9 + ``LANES``) SRAM cycles of the block's 256, so the memory port's requests are served in the gaps.

Between transfers the input stage zeroes the reference, so every product is zero and the sums hold. The products are therefore clocked through a clock gate on a sample's cycle and on the cycle after it, which loads the zero, and the sums through a second gate only on the cycle after a sample. A block's first sample always lies in those cycles. On the workload the link carries a sample on 88.9% of cycles, so the two gates close on about 11% of edges (``make load-shares``).

Memory port
~~~~~~~~~~~

The memory port queues up to four requests from the top, serves each when its SRAM is free of the updater and the canceller, and returns the responses in request order through a registered output.

Its three register groups are clocked through clock gates, because the port is used a few times an integration. The queue entries load only on a transfer into the queue or a shift out of it, the written flags only on the write of a channel's last gain word or a clear, and the response word only on an answer. The response word then holds between answers, so ``mem_rsp_data`` is valid only while ``mem_rsp_valid`` is asserted. Each gate is open while ``scan_en`` or ``test_mode`` is asserted, and its flops stay on the scan chains. A full queue's head then takes the request inputs at each edge, so requests are served only with both low.

SRAM maps
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Content
     - Address
     - Words used (``LANES`` = 1)
   * - 0
     - antenna cross-powers of bank 0
     - {channel[5:0], antenna[2:0]}
     - 512
   * - 1
     - antenna cross-powers of bank 1
     - {channel[5:0], antenna[2:0]}
     - 512
   * - 2
     - beam cross-powers (slot 0 to ``LANES``-1) and reference power (slot ``LANES``), both banks
     - {bank, channel[5:0], slot[1:0]}
     - 256
   * - 3
     - gains, both gain banks, two gains a word
     - {0, bank, channel[5:0], word}
     - 128

The reference power word holds P in bits 31:0 and zero in bits 63:32. The top's reciprocal SRAM (256 x 32) holds one reciprocal word per global channel.

Top
---

Visibility corrector
~~~~~~~~~~~~~~~~~~~~

The corrector keeps an operand cache of two channels: the current one and the next, one in the slot of even and one in the slot of odd channels. For each it holds the eight normalized antenna cross-powers and the reciprocal. While the 36 visibilities of one channel stream at one per cycle, it fetches the next channel's eight words and reciprocal, so a change of partition costs no cycle. The next channel is the current one plus one, so a dump streams at one visibility per cycle when its channels come in increasing order, each channel's 36 visibilities together. Any other order stalls at each change of channel until the operands arrive. The correction pipeline has a fixed depth, and its output goes through a queue whose free space sets ``vin_ready``, so ``vout_ready`` can stall the output without losing a word. The queue has twelve places, one for each visibility between the port and ``vout``, and a transfer at ``vin`` takes its place at once. A visibility that waits ahead of the pipeline therefore waits only for its channel's operands, never for ``vout_ready``. With ``vout_ready`` low, the corrector takes twelve visibilities and then holds ``vin_ready`` low. The corrector latches ``raw`` into its dump mode (``dump_raw``) at the transfer of a dump's first visibility, and in a raw dump the pipeline subtracts nothing but runs as in a corrected one. The pairing (pass or correct) is taken once, in the cycle before ``vin_ready`` rises at the boundary, and kept for the whole dump.

A dump of a done integration ends a few cycles after its ``vin_last`` is transferred, once every visibility still queued ahead of the pipeline (at most three: the input register, the head and the tail) has its channel cached and no fetch is running, which takes one operand fetch of about 40 cycles for each of their channels not yet cached. The bank is then released, the count and ``STATE`` change and the sequencer resumes, whatever ``vout_ready`` does. The cache keeps the queued visibilities' operands until they have entered the pipeline, and the next dump's boundary stays closed until then and while the output queue has no free place.

Fetch router
~~~~~~~~~~~~

The fetch router connects the corrector, the sequencer and the registers' table reads to the four memory ports, keeps each partition's responses in order, and returns each to its requester.

Control bridge
~~~~~~~~~~~~~~

The AXI4-Lite engine runs on ``clk_ctrl`` and hands each access to the bridge, which carries it to the registers on ``clk_core`` with a request toggle and a held payload, and back with a response toggle. Because both clocks come from one source with aligned edges, every crossing is a timed path. A ``clk_core`` signal read on ``clk_ctrl`` is held for at least two core cycles. The reset sequence of the bridge is given in the interface document.

Floorplan
---------

The outline is a 2:1 rectangle. The four partitions sit side by side along the south edge with plain channels of at most 30 um between them, and the top fills a strip along the north edge across the whole width. Sample links enter on the south edge under their own partition, cleaned beams leave on the north edge above it, visibilities enter and leave on the east edge, and clocks, resets, test and AXI4-Lite ports are on the west edge.

Partition
~~~~~~~~~

A partition's area is its standard-cell area at the first placement plus its four SRAMs (4 x 150,102 um2), divided by the starting utilization of 0.52. The SRAMs are 784.48 um wide and 191.34 um tall. They form one column against the north edge, and the remaining width is the side channel that carries the north-south nets, because the macros block Metal1 to Metal4 and Metal5 runs east-west in this kit. From south to north the partition contains:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - logic region
     - input stage, correlator, canceller
   * - SRAM 3 (R0)
     - pins facing the logic region
   * - pin channel
     - SRAM 2 (MX) and SRAM 0 (R0) face each other; updater and memory port
   * - SRAM 1 (MX)
     - pins facing the channel under the north edge

Outline
~~~~~~~

The outline is fixed at RTL freeze (commit 56bc473). At ``LANES`` = 1 the partition's standard cells take about 300,000 um2 at the first placement, so its area is (300,000 + 4 x 150,102) / 0.52 = 1,731,500 um2. It is 1032 um wide, which leaves a side channel of 233 um beside the 784.48 um SRAM column, and 1677.9 um tall (1,731,593 um2). The first placement of the partition came out at 52.3% utilization. The partition was planned at about 16,000 cells and synthesizes to 16,103 at ``LANES`` = 1. The top was planned at about 14,000 cells of its own; at RTL freeze its plan was corrected to about 41,000 (40,717 synthesized), most of them in the visibility corrector's multipliers and pipeline, which its place in the north strip holds.

Four partitions with 24 um channels between them and 12 um margins need 4 x 1032 + 3 x 24 + 2 x 12 = 4224 um of width. The 2:1 rule then gives a height of 2112 um, so the die is 4224 x 2112 um, and ``die_area_um2`` is 8,921,088. The partitions' origins lie at y = 21 um, which leaves a north strip of 413.1 um for the top's logic and its SRAM. Both sides of the partition and its origins are multiples of five track pitches (2.4 um across, 2.1 um up), so the reserved Metal4 and Metal5 tracks of the two levels line up.

Side-channel track budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Metal2 and Metal4 run north-south at a 0.48 um pitch, and one Metal4 track in five is reserved for the chip's test and reset routing. A 195 um side channel therefore has 406 Metal2 tracks and 325 Metal4 tracks outside the reserved ones. The grid's Metal4 straps, 1.6 um wide every 24 um, each cover the four tracks between two reserved ones, so they take 32 to 36 of them and leave 289 to 293 Metal4 tracks for signals, about 390 tracks in all after the router's derating (0.65 on Metal2, 0.15 on Metal4). As built (x = 794.1 to 1027.2 um) the channel has 389 Metal4 tracks outside the reserved ones, of which the straps cover 38. The nets that cross the SRAM rows are the memory port, report, release, configuration and status ports to the north edge (185 with ``LANES`` = 1), the updater's shadow word (about 80), and the cleaned-beam outputs (32). Where the budget does not close, signals may cross the column on TopMetal1 between the supply straps.

Clock insertion estimate
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the west end of the strip. A trunk on Metal4 and Metal5 at double width runs to the middle of the die and splits into a balanced H to the four partitions' clock pins and the top's register groups. The estimate is about 2.2 ns to a partition's clock pin and about 2.4 ns inside the partition, about 4.6 ns in all against the limit of 5.1 ns. The near partitions are padded to the far one within the 0.7 ns skew limit, and the ``clk_ctrl`` tree is padded to the insertion of ``clk_core`` so that the bridge and the AXI4-Lite ports see aligned edges.

Partition clock pin
~~~~~~~~~~~~~~~~~~~

The top drives each partition's clock pin alone, from a buffer in the strip just above the partition row and straight above the pin, and the net runs down the channel beside the partition. That net is a clock net above the leaf level, so it runs on Metal4 down the channel and enters the pin on Metal5. Because Metal5 runs east-west, the pin lies on the east or the west edge. From y = 692.4 um up, the west edge runs along the SRAM column, which blocks Metal1 to Metal4 and takes no buffer. The east edge faces the side channel, through which every sink is reached inside the partition. The pin is therefore on the east edge, and the top's driver for each partition sits over the channel east of it (for partition 3, over the 12 um margin).

The height along the east edge is set by the partition's own tree. More than half of the clock sinks lie in the logic region, and the first clock trees followed the mean Manhattan distance from the pin to the sinks, not the longest one. The table gives the first trees of one netlist with the pin at four heights (latency of the register clock pins from the pin, estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Pin height (um)
     - Mean distance (um)
     - Longest distance (um)
     - Slow mean latency (ns)
     - Slow spread (ns)
     - Fast spread (ns)
   * - 650.58
     - 861
     - 1979
     - 1.876
     - 0.592
     - 0.445
   * - 755.58
     - 877
     - 1874
     - 1.871
     - 0.595
     - 0.437
   * - 852.18
     - 896
     - 1777
     - 1.880
     - 0.658
     - 0.471
   * - 947.10
     - 918
     - 1692
     - 2.006
     - 0.763
     - 0.558

The mean distance is least at the sinks' median height (about 609 um). The trees within 2% of that least came out alike, and those 4% and more over it came out wider, so the check allows 3%. The pin is at y = 755.58 um, the first Metal5 track at or above ``RFI_CLOCK_AT`` (755 um) whose index is 0 or 4 modulo 5. That track lies two tracks or more from a reserved track, so that the double-width port net keeps its 0.42 um spacing to the reserved track's obstruction. The top's trunk runs about 930 um down the channel to this pin.

The floorplan check holds the pin to these rules at global placement:

* it lies on the east edge on Metal5, on a track whose index is 0 or 4 modulo 5;
* no Metal5 supply shape lies within 0.42 um of it;
* its mean Manhattan distance to the clock sinks is at most 3% over the least along the east edge.

Clock trunk plan
~~~~~~~~~~~~~~~~

The clock trunks of both levels are drawn by a flow stage after the clock tree, not left to the router. The tree builder places the buffers, delay cells and clock gates as before, and the stage then draws every trunk (every net above the leaf level, the port nets included) as routed wire of its own, with the tree's cells held in place. The global and detailed routers and the ECO route the other nets around the drawn trunks and never change them.

Each trunk is a rectilinear tree on a grid of trunk tracks, 0.4 um wide:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trunk tracks (from the die origin)
     - Nearest reserved track
     - Clearance to the reserved track's obstruction
   * - Metal4 (north-south)
     - x = 1.92 + 2.4k um
     - x = 0.96 + 2.4k um
     - 0.66 um
   * - Metal5 (east-west)
     - y = 1.68 + 2.1k um
     - y = 0.84 + 2.1k um
     - 0.54 um

A trunk track is used only where it keeps 0.24 um from every supply strap (Metal4 straps 1.6 um wide every 24 um, Metal5 straps 1.4 um wide every 21 um, and the SRAM grid's Metal5 stripes), from the SRAMs' Metal4 obstruction and from every trunk drawn before it. Because the SRAM column blocks Metal4, north-south runs cross it only in the side channel and the logic region, and a trunk crosses over an SRAM only on Metal5 between the stripes of its grid. No trunk uses TopMetal1.

A pin is reached by a stack of the kit's vias. Via1 and Via2 sit on the pin shape, at a point whose Metal4 column stays clear of the reserved tracks, with the stretched landings on Metal2 and Metal3 that meet the minimum area. Via3 lands a 0.4 um Metal4 piece that runs to the nearest trunk row, and Via4 joins it to the Metal5 row. Everything below Metal4 lies within 1 um of the pin. A buffer's input and output stacks are at least 2 um apart (on ``sg13g2_buf_16`` the input lies 2.1 um beyond the last output finger), so the two stacks never meet.

.. list-table::
   :header-rows: 1

   * - Level
     - Topology
     - Trunks (s9's tree)
   * - partition
     - from the Metal5 clock pin on the east edge into the side channel, then Metal4 up the channel and Metal5 west along the pin channels and over the SRAMs to the register groups, and Metal4 south into the logic region
     - 239
   * - top
     - from ``clk_core`` and ``clk_ctrl`` on the west edge along the strip to the H and the register groups, and each partition's driver net on one Metal4 track down the channel east of its partition to the partition's Metal5 clock pin
     - 327

The stacks need room beside each tree cell. When the tree is legalized, every buffer, inverter, delay cell and clock gate of the tree keeps two sites (0.96 um) free on each side in its row, so two tree cells in a row stand at least 1.92 um apart. At the top, the delay cells that pad a tap or SRAM buffer stand in a line along their head's row, one trunk column (2.4 um) apart, each with its input facing the cell before it, and the feeds of one H leaf stand in a line beside the partition's pin driver. Release 1.2 packed each padding chain round its head, and one trunk of 322 could not be drawn (run s11). Where a pin is still shut in after six attempts, the stage moves its cell to a free place nearby with no other tree cell within a column, and draws again.

A Metal4 piece that touches a gate pin and reaches the driver only over Metal5 is at most one row pitch long, so its antenna ratio stays far below the limit of 200. A longer Metal4 run that joins gate pins also joins the driver on Metal4, whose diffusion protects it. The drawing reports each gate pin's ratio, and the antenna check confirms it.

The drawn trunks follow the tree builder's topology with short detours. In the partition of release 1.2 (run s11) the registers' mean clock arrival from the pin, with its driver ``sg13g2_buf_4``, is 1.776 ns at the slow corner with 0.239 ns of skew (release 1.1: 1.790 ns and 0.329 ns), and the mean from the pin alone, extracted before the ECO, moved from 1.840 to 1.825 ns (run d5), so the top's taps keep their padding target of 1.68 ns. Partition 1's driver net now runs on one Metal4 column, which removes the 0.2 ns by which its pin was late. Over both levels release 1.1 had 3.05 to 3.73 ns of insertion at the slow corner and 0.677 ns of skew against the limit of 0.7 ns; the flat figures of release 1.2 come from its own checks. In release 1.3 (run s13, 513100d) the partition's registers clock at a mean of 1.763 ns from the pin with 0.242 ns of skew (sign-off's clocks check), and over both levels the insertion is 3.112 to 3.577 ns with 0.465 ns of skew at the slow corner and 1.389 to 1.629 ns with 0.240 ns at the fast corner (the own clock report). In release 1.4 (run s14, d79f82e) the ECO clocks its two new registers from existing ``clk_core`` leaves, at 3.558 and 3.477 ns at the slow corner and 1.608 and 1.574 ns at the fast corner, inside release 1.3's range, which the flat clock report of s14 gives unchanged. In release 1.5 (run s15, 8d0e26b) the partition's tree keeps its topology and trunk cells, and its 400 leaf buffers and 102 branch buffers are ``sg13g2_buf_2`` and ``sg13g2_buf_8`` for the clock power, and 123 trunk buffers stay ``sg13g2_buf_16``. Its registers then clock at a mean of 1.807 ns from the pin at the slow corner with 0.294 ns of skew and a clock slew of up to 0.113 ns (sign-off's clocks check), against 1.763 ns, 0.242 ns and 0.027 ns before. The top keeps release 1.4's layout, padded to release 1.4's partition, so each partition's own latency in the chip must stay within 0.1 ns of release 1.4's at both corners (the own clock report). In release 1.6 the partition's held register groups are clocked through five more gates (Memory port, Correlator and updater), and the top's tree builder's leaves and branches are sized as the partition's, its scripted trunk, H, feeds and taps staying ``sg13g2_buf_16``. The partition of release 1.6 (build p16c) clocks its registers 1.538 / 1.713 / 1.950 ns (min, mean, max) after its clock input at the slow corner and 0.704 / 0.779 / 0.899 ns at the fast corner in the chip, so the top's taps are padded to 1.713 ns (``RFI_PARTITION_LATENCY_SLOW``) and each partition must stay within 0.1 ns of those figures. The scan shift mode uses the same tree at 50 ns, so the drawn trunks serve both modes.

Pin order
~~~~~~~~~

The pins of each level are placed from a written list that gives every group of ports its edge, layers, range along the edge and reason. The Gastropod-RFI pin order document is generated from the same lists and gives every pin's edge, layer, order along the edge and position. The floorplan check requires every placed pin to match it in edge, layer and order, and in position within 0.005 um.

Power
~~~~~

Each partition's grid has the Metal1 rails, Metal4 strap pairs (1.6 um wide, a pair every 48 um, VDD and VSS 24 um apart) that join the rails, Metal5 straps and TopMetal1 straps, with Metal5 stripes across the SRAMs' Metal4 supply pins, and its supply pins on TopMetal1. The requirements ask for a partition grid of Metal5 and TopMetal1 alone, so the Metal4 straps depart from them. A grid without them, whose rails reach TopMetal1 through via stacks, did not finish global routing (the README, Open items). The top's TopMetal1 straps continue the partitions' at the same pitch and offset, so that the chip's TopMetal2 can reach every strap. The block draws nothing on TopMetal2. The static drop limit of 2% per rail is split as 1% in the partition and 1% in the top, because the drops of the two levels add.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The setup scripts of every level apply three rules from the installed kit. Clock nets above the leaf level get a double-width rule on Metal4 and Metal5. Scan flops, clock gates and every cell with five or more signal pins get one site of padding on each side. One Metal4 and one Metal5 track in five is blocked across the whole die, so each partition's origin lies on a multiple of five track pitches and its blocked tracks continue the top's. No power strap lies on a reserved track. Over an SRAM the reserved Metal4 tracks are the macro's own, because its Metal4 covers them and the macro blocks Metal1 to Metal4, so the chip's Metal4 routes cross a partition's SRAM column only in its side channel. The reserved Metal5 tracks are free across the die.

A clock net above the leaf level is one that feeds a clock buffer, inverter, delay cell or clock gate, or a partition's clock pin, traced from the clock ports. Such a trunk, the clock port nets included, runs on Metal4 and Metal5 at 0.4 um. Below Metal4 it has only the via stack that reaches a cell pin or a port: pieces of Metal1, Metal2 and Metal3 that lie within 1 um of the pin. The stack's cuts land on the track grids of Metal2, Metal3 and Metal4 (0.48, 0.42 and 0.48 um), which are offset from each other and from the pin's access point, and the trunk's Metal4 track can lie two tracks over, past a reserved track or the trunk's own spacing, so the stack steps by at most 0.96 um. Any piece reaching farther is routing and breaks the rule. TopMetal1 is not a trunk layer: a trunk crosses the SRAM column on Metal5 between the grid's straps.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.474 ns
     - partitions, registers, sequencer, reciprocal, corrector, fetch router, core half of the bridge
   * - ``clk_ctrl``
     - 16.948 ns, edges aligned with ``clk_core``
     - AXI4-Lite engine and the control half of the bridge

Both clocks come from one source, so every crossing between them is a timed synchronous path. The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1), in which both clocks run at 50 ns. Every flop is a scan flop. Chains never mix clock domains, never end on a synchronizer's first stage and hold at most about 600 flops. Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
