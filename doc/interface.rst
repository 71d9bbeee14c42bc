Gastropod-RFI interface
=======================

Gastropod-RFI has two levels. The top level ``gastropod_rfi`` is what the chip instantiates. It contains four copies of the hardened partition ``rfi_partition`` (``u_partition0`` to ``u_partition3``). This document gives every port and register of both levels, what a reset of each clock domain does, and the outcome wherever two requests can meet on one address or resource. Widths that depend on ``LANES`` (``rfi_pkg``, 1 in this release) are written with ``L``.

This document describes release 1.8.

Conventions
-----------

Every port is synchronous to the clock named in its table and is registered on its own side, so no path runs from an input port to an output port. The one exception is ``vin_ready``, whose next value also depends, through a few gates, on the ``vin_valid`` and ``vin_last`` of the transfer at that edge, so that a dump's last transfer can close it in time. ``vin_ready`` itself is still driven from a flop. A valid/ready link transfers a word at a rising clock edge where both are high. A source must hold its word and valid until the transfer. A link without ready (``bout``) transfers whenever valid is high. Complex words carry the real part in the low half and the imaginary part in the high half, both two's complement.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 118 MHz (8.474 ns). In scan shift 20 MHz.
   * - ``clk_ctrl``
     - in
     - 1
     - Control clock, 59 MHz, rising edges aligned with every other ``clk_core`` rising edge. In scan shift 20 MHz.
   * - ``rst_core_n``
     - in
     - 1
     - Core-domain reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``rst_ctrl_n``
     - in
     - 1
     - Control-domain reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Holds every reset synchronizer released and enables every clock gate. 0 in functional mode.
   * - ``scan_in``
     - in
     - 25
     - Scan chain inputs. Bits 4p to 4p+3 feed partition p, bits 16 to 23 the top's ``clk_core`` chains, bit 24 the ``clk_ctrl`` chain.
   * - ``scan_out``
     - out
     - 25
     - Scan chain outputs, numbered as ``scan_in``. Tied low in the RTL; the chains are stitched in the layout.

AXI4-Lite slave (``clk_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave follows the AXI4-Lite protocol with 18-bit byte addresses and 32-bit data. It handles one access at a time. A write needs both its address and its data, which may come in either order or together. It holds one address and one data word of each kind, also while it serves another access. When it is idle, it serves a write whose address and data are both held before a read. ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 18
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2

Sample links (``clk_core``, p = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``smp<p>_valid``
     - in
     - 1
     - A sample is offered.
   * - ``smp<p>_ready``
     - out
     - 1
     - The partition takes the sample. Computed one transfer ahead, so it never depends on ``smp<p>_valid``.
   * - ``smp<p>_ant``
     - in
     - 64
     - Antenna a in bits 8a+7 to 8a: real part in the low 4 bits, imaginary part in the high 4 bits.
   * - ``smp<p>_ref``
     - in
     - 8
     - Reference sample, same format.
   * - ``smp<p>_beam``
     - in
     - 24L
     - Lane l in bits 24l+23 to 24l: real part in the low 12 bits, imaginary part in the high 12 bits.
   * - ``smp<p>_chan``
     - in
     - 6
     - Local channel (global channel 64p plus this number).
   * - ``smp<p>_first``
     - in
     - 1
     - First of the block's 256 samples.
   * - ``smp<p>_intg``
     - in
     - 2
     - Integration number from the source. It steps by one at the first sample of an integration.

Cleaned beams (``clk_core``, p = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bout<p>_valid``
     - out
     - 1
     - A cleaned sample, exactly 5 cycles after its transfer on the sample link (6 with ``LANES`` = 3). There is no ready: the receiver takes every sample.
   * - ``bout<p>_beam``
     - out
     - 24L
     - Cleaned lanes, in the layout of ``smp<p>_beam``.
   * - ``bout<p>_chan``
     - out
     - 6
     - Channel of the sample.
   * - ``bout<p>_first``
     - out
     - 1
     - First sample of the block.

Visibilities (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input ``vin`` and the output ``vout`` have the same fields. ``vout_ready`` is an input.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``vin_valid``, ``vout_valid``
     - 1
     - A visibility is offered.
   * - ``vin_ready``, ``vout_ready``
     - 1
     - The receiver takes it.
   * - ``vin_data``, ``vout_data``
     - 64
     - Visibility, 32-bit real part in the low half and 32-bit imaginary part in the high half.
   * - ``vin_chan``, ``vout_chan``
     - 8
     - Global channel.
   * - ``vin_ant_a``, ``vout_ant_a``
     - 3
     - First antenna of the pair (a).
   * - ``vin_ant_b``, ``vout_ant_b``
     - 3
     - Second antenna of the pair (b), with a <= b.
   * - ``vin_intg``, ``vout_intg``
     - 2
     - Number of the integration being dumped.
   * - ``vin_last``, ``vout_last``
     - 1
     - Last visibility of the dump.

Every field other than ``data`` passes through unchanged, and so does ``data`` in a raw dump (``CONTROL.raw``). The output order is the input order.

Partition ports
---------------

The partition has ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``, the sample link (``smp_`` with the fields of ``smp<p>_``), the cleaned beams (``bout_``) and the ports below, which face the top. All are synchronous to ``clk_core``.

Memory port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``mem_req_ready``
     - out
     - 1
     - The request queue has room.
   * - ``mem_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``mem_req_sram``
     - in
     - 2
     - SRAM number (0 to 3, as in the SRAM maps).
   * - ``mem_req_addr``
     - in
     - 9
     - Word address in that SRAM.
   * - ``mem_req_wdata``
     - in
     - 64
     - Write data.
   * - ``mem_rsp_valid``
     - out
     - 1
     - One response for every request, in request order. There is no ready: the top takes every response.
   * - ``mem_rsp_data``
     - out
     - 64
     - Read data; zero for a write. Valid only while ``mem_rsp_valid`` is asserted, and held between responses.

Only SRAM 3 can be written through the port. A write to SRAM 0, 1 or 2 is answered and changes nothing. A write to SRAM 3 with ``mem_req_addr[0]`` equal to ``GAIN_WORDS`` - 1 marks the channel's gains as written in that bank.

Integration reports and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``intg_report_valid``
     - out
     - 1
     - A channel of the integration's last frame has been written.
   * - ``intg_report_ready``
     - in
     - 1
     - The top takes the report.
   * - ``intg_report_chan``
     - out
     - 6
     - Channel. Reports come in increasing channel order, and channel 63 ends the integration.
   * - ``intg_report_num``
     - out
     - 2
     - Integration number.
   * - ``intg_report_bank``
     - out
     - 1
     - Gain bank into which this integration's gains must be written.
   * - ``intg_release_valid``
     - in
     - 1
     - Pulse: the dump of the integration that used ``intg_release_bank`` has ended.
   * - ``intg_release_bank``
     - in
     - 1
     - Accumulator bank to release.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_frames``
     - in
     - 16
     - Frames per integration. Changes only while no partition is started.
   * - ``cfg_arm``
     - in
     - 1
     - Pulse: start at the step to ``cfg_start_intg``.
   * - ``cfg_start_intg``
     - in
     - 2
     - Integration number to start at, valid with ``cfg_arm``.
   * - ``cfg_abort``
     - in
     - 1
     - Pulse: abort the running integration and wait for the next ``cfg_arm``.
   * - ``stat_link_seen``
     - out
     - 1
     - A sample has been transferred since reset.
   * - ``stat_link_intg``
     - out
     - 2
     - Integration number of the last transferred sample.
   * - ``stat_started``
     - out
     - 1
     - An integration is running.
   * - ``stat_missed``
     - out
     - 1
     - Pulse: at ``cfg_arm`` the link already carried ``cfg_start_intg``.
   * - ``stat_abort``
     - out
     - 1
     - Pulse: the partition aborted its integration on a step or framing error.
   * - ``stat_step_error``
     - out
     - 1
     - Pulse: the integration number changed where no step was expected, or did not step where one was expected.
   * - ``stat_frame_error``
     - out
     - 1
     - Pulse: ``smp_first`` or ``smp_chan`` disagreed with the block and frame counters.
   * - ``stat_saturation``
     - out
     - 1
     - Pulse: a cleaned beam sample saturated.

Registers
---------

Registers are 32 bits wide and live in the ``clk_core`` domain. Bits not listed read as zero and ignore writes. An access to an address not listed or not word-aligned, a write to a read-only register or window, or a write with ``axi_wstrb`` other than all ones answers SLVERR and changes nothing. Reads ignore ``axi_wstrb``. While the core domain is in reset the AXI4-Lite engine answers every access with SLVERR itself, without using the bridge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00000
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``run``. Bit 1 ``raw``: a dump whose first visibility is transferred while it is 1 leaves every visibility unchanged (the Gastropod-RFI specification, section Raw dumps). A write sets both bits and a read returns both.
   * - 0x00004
     - ``FRAMES``
     - RW
     - 2
     - Bits 15:0, frames per integration, 2 to 65,535. A write while ``run`` is 1, or of a value below 2, answers SLVERR and changes nothing.
   * - 0x00008
     - ``STATUS``
     - R/W1C
     - 0
     - Sticky event bits, listed below. Writing 1 clears a bit.
   * - 0x0000C
     - ``STATE``
     - RO
     - 0
     - Bit p (0 to 3) is set while partition p has started. Bit 4 is set from ``cfg_arm`` until all four partitions have started or the start is aborted. Bits 6:5 hold the number of the last start that was armed. Bit 8+n is set while integration n is done and awaits its dump.
   * - 0x00010
     - ``INTEGRATIONS``
     - RO
     - 0
     - Integrations ended in all four partitions with their updates done.
   * - 0x00014
     - ``DUMPS_CORRECTED``
     - RO
     - 0
     - Dumps corrected. A raw dump is not counted here.
   * - 0x00018
     - ``DUMPS_PASSED``
     - RO
     - 0
     - Dumps passed uncorrected, raw dumps included, counted at the dump's ``vin_last`` like ``DUMPS_CORRECTED``. A raw dump that the pairing table passes counts once.
   * - 0x0001C
     - ``ID``
     - RO
     - 0x52464900 + ``LANES``
     - Block identifier and lane count.
   * - 0x20000 to 0x2FFFC
     - partition SRAM window
     - RO
     -
     - Address bits 15:14 partition, 13:12 SRAM, 11:3 word, 2 half (0 low, 1 high).
   * - 0x30000 to 0x303FC
     - reciprocal window
     - RO
     -
     - Address bits 9:2 global channel.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``step_error``
     - a partition reports a step error
   * - 1
     - ``frame_error``
     - a partition reports a framing error
   * - 2
     - ``ref_zero``
     - a channel ends an integration with reference power zero, set when the sequencer computes the channel's reciprocal
   * - 3
     - ``beam_saturation``
     - a cleaned beam sample saturates
   * - 4
     - ``vis_saturation``
     - a corrected visibility saturates, which never happens in a raw dump. It is set when the saturated visibility leaves the correction pipeline, before it reaches ``vout``
   * - 5
     - ``dump_uncorrected``
     - a dump passes uncorrected under the pairing table, raw or not (a raw dump of a done integration does not set it)
   * - 6
     - ``start_missed``
     - a partition missed the common start
   * - 7
     - ``aborted``
     - an integration is aborted
   * - 8
     - ``dump_skipped``
     - an integration awaiting its dump was dropped because a dump of another number began

A read of a table window returns the word as it stands in the SRAM at the moment the partition's memory port serves the read. It takes a round trip to the partition, about 15 to 25 core cycles. A word that was never written reads as whatever the SRAM holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Partition SRAM 0 to 2
     - updater and memory port in one cycle
     - The updater goes first. The memory port's request waits in its queue.
   * - Partition SRAM 3
     - canceller gain read and memory port
     - The canceller goes first, so the beam latency stays fixed. The memory port's request waits.
   * - Partition SRAM 3, one word
     - gain write and canceller read of the same word
     - Cannot happen: gains are written into the bank that the canceller does not use.
   * - Partition SRAM 0 or 1, one word
     - top read of the dumped bank and updater write
     - Cannot happen: a bank is not written again until it is released.
   * - Memory port of a partition
     - corrector, sequencer and register reads in the top
     - The fetch router serves the corrector first, then the sequencer, then the registers. Each gets its responses in its own request order.
   * - Reciprocal SRAM
     - sequencer write, corrector read and register read in one cycle
     - The sequencer goes first, then the corrector, then the registers. A sequencer write never meets a corrector read of the same channel, because a reciprocal is written only after the dump that reads the old one has ended.
   * - ``CONTROL`` or ``FRAMES``
     - AXI write and a partition event
     - Events do not change these registers. The order is free.
   * - ``STATUS`` bit
     - W1C write and a setting event in one cycle
     - The event wins and the bit stays set.
   * - Counters
     - read and increment in one cycle
     - The read returns the value before the increment.
   * - Visibility input
     - dump of the running integration
     - ``vin_ready`` stays low until that integration has ended in all four partitions and its updates are done.
   * - Visibility output
     - ``vout_ready`` low during a dump
     - The corrector takes up to twelve visibilities that have not yet left ``vout``, then holds ``vin_ready`` low. The dump's end, the release of its bank and the sequencer's resumption follow its ``vin_last`` whatever ``vout_ready`` does.
   * - ``CONTROL.raw``
     - AXI write of ``CONTROL`` and the first visibility of a dump
     - The write takes effect in the core domain after its W handshake and before its B response. A dump whose first visibility is transferred before the W handshake uses the old value, and one whose first visibility is transferred after the B response uses the new value. In between the order is free. A write while a dump streams counts from the next dump.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer, so logic leaves reset two or three edges of its own clock after the pin rises. Each reset must be held low for at least 8 ``clk_ctrl`` cycles (16 ``clk_core`` cycles) with both clocks running. That covers the bridge's reset sequence below, which needs 6 ``clk_ctrl`` cycles.

No port accepts a transfer while the logic behind it is in reset: ``smp<p>_ready``, ``vin_ready``, ``mem_req_ready`` and ``intg_report_valid`` are low during a core reset, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low during a control reset. ``vout_valid`` and ``vout_last`` are low during a core reset, and ``vout_last`` stays low whenever ``vout_valid`` is low. The other ``vout_`` fields are undefined until the first visibility leaves.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Partitions, registers, sequencer, corrector and router return to their reset state. ``run`` and ``raw`` are 0, ``FRAMES`` is 2 and both gain banks read as zero, so beams pass through uncleaned until the first integration after the next start has ended. A dump after the reset passes uncorrected. The control side answers every AXI access with SLVERR while the core domain is in reset, and an access that was waiting on the core side ends with SLVERR. An access whose response had waited its 3 ``clk_ctrl`` cycles on the control side before that side saw the reset completes with the response and read data that the registers gave before the reset.
   * - ``rst_ctrl_n`` alone
     - Only the AXI4-Lite engine and its half of the bridge are reset. Configuration, status and the datapath keep running. A table read in flight is dropped when it returns, and the core side takes no new request until it has returned. A write in flight takes effect at most once, or not at all, and gets no response.
   * - both
     - Both of the above.

The bridge handles a reset of one side in this order. The surviving side first sees the other side's reset through a two-flop synchronizer of the other reset pin in its own clock, and blocks the crossing. The resetting side clears its toggle and payload on a later edge of its own clock, from a synchronously asserted copy of its reset, so the surviving side never sees a toggle change that the reset caused. The core side acts on a request only 4 ``clk_core`` cycles after it arrives, and the control side on a response only 3 ``clk_ctrl`` cycles after it arrives, and each drops the transfer if the other side's reset is seen in that time.
