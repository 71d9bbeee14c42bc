Partition power recovery
========================

Release 1.5 rebuilds the partition for lower power on the locked workload and drops it into release 1.4's top as a new hard macro. The partition keeps release 1.4's RTL, outline, pins, pin order, supply pins, port budgets and limits, and the top keeps its RTL, patches, flow, ECO and layout. Power is sign-off's figure on the workload (``+test=workload`` of the top-level testbench, activity of the final netlist, typical corner, functional mode), the same run and corner as release 1.4's.

The targets are 21.57 mW (10% below release 1.4's 23.97 mW), hold at least +0.030 ns at the fast corner and setup at least +0.200 ns at the slow corner, each a ``[[goal]]`` row of ``signoff/rfi_partition.toml``.

Where the power goes
--------------------

The tables come from ``make power-breakdown`` (``scripts/power_breakdown.py``) on release 1.4's sign-off (run s14, ``build/signoff/rfi_partition`` of the clean checkout of d79f82e) and its ``6_final.v``. A cell that carries no unit name takes the unit of the registers and SRAM pins that its output cone reaches, clock pins included, so a clock buffer that serves flops of two units counts under "two or more units". The script stops on a missing, empty or unparsed file, on an instance that the netlist and the power table do not share, and on classes that do not add up to sign-off's total within 0.5%. Its self-test (``make power-breakdown-selftest``) feeds it 12 broken copies of the inputs and fails unless every one stops it. With the netlist check turned off in a scratch copy, the self-test failed on the missing instance, as it should.

.. list-table:: Sign-off's figures, s14
   :header-rows: 1

   * - Figure
     - mW
     - Share
   * - Total
     - 23.972
     - 100%
   * - Internal
     - 17.816
     - 74.3%
   * - Switching
     - 6.150
     - 25.7%
   * - Leakage
     - 0.006
     - 0.0%
   * - Clock
     - 10.423
     - 43.5%
   * - Sequential
     - 9.422
     - 39.3%
   * - Combinational
     - 4.012
     - 16.7%
   * - Macro
     - 0.116
     - 0.5%

.. list-table:: By cell class, s14
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Clock tree buffers
     - 625
     - 7.070
     - 3.184
     - 10.254
     - 42.8%
   * - Clock gates
     - 6
     - 0.011
     - 0.000
     - 0.011
     - 0.0%
   * - Tree padding and delay cells
     - 7
     - 0.120
     - 0.039
     - 0.158
     - 0.7%
   * - Flops
     - 2,245
     - 8.909
     - 0.511
     - 9.422
     - 39.3%
   * - Hold buffers
     - 689
     - 0.218
     - 0.047
     - 0.265
     - 1.1%
   * - Repair and fanout buffers
     - 2,207
     - 0.145
     - 0.623
     - 0.768
     - 3.2%
   * - Other logic
     - 15,547
     - 1.230
     - 1.747
     - 2.979
     - 12.4%
   * - SRAM macros
     - 4
     - 0.114
     - 0.001
     - 0.116
     - 0.5%

Fill and antenna cells (64,907) draw nothing and are left out. Leakage is under 0.002 mW in every class.

.. list-table:: By unit, s14
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
     - Share
     - Of which clock tree buffers (mW)
   * - Input
     - 1,157
     - 1.755
     - 7.3%
     - 0.333
   * - Correlator
     - 9,826
     - 8.965
     - 37.4%
     - 2.648
   * - Updater
     - 1,179
     - 0.923
     - 3.8%
     - 0.335
   * - Canceller
     - 2,843
     - 3.134
     - 13.1%
     - 0.677
   * - Memory port
     - 3,491
     - 4.063
     - 16.9%
     - 1.683
   * - SRAMs (macros and wrappers)
     - 2,012
     - 0.449
     - 1.9%
     - 0.198
   * - Partition registers (reset synchronizer)
     - 4
     - 0.010
     - 0.0%
     - 0
   * - Two or more units
     - 690
     - 4.590
     - 19.1%
     - 4.379
   * - No register
     - 128
     - 0.083
     - 0.3%
     - 0

.. list-table:: Largest register groups, s14
   :header-rows: 1

   * - Group
     - Flops
     - Flop power (mW)
     - Clock activity
     - Share of edges held
   * - ``u_memory_port.entry_wdata``
     - 192
     - 0.982
     - 1.000
     - 100.0%
   * - ``u_correlator.ant_acc_re``
     - 136
     - 0.668
     - 1.000
     - 87.2%
   * - ``u_correlator.ant_acc_im``
     - 136
     - 0.665
     - 1.000
     - 87.4%
   * - ``u_input.sample_ant``
     - 64
     - 0.539
     - 1.000
     - 57.3%
   * - ``u_memory_port.gain_written``
     - 128
     - 0.506
     - 1.000
     - 100.0%
   * - ``u_correlator.ant_product_re``
     - 72
     - 0.471
     - 1.000
     - 70.5%
   * - ``u_correlator.ant_product_im``
     - 64
     - 0.434
     - 1.000
     - 68.5%
   * - ``u_canceller.stage_beam``
     - 48
     - 0.364
     - 1.000
     - 55.6%
   * - ``sram_wdata`` (memory port)
     - 64
     - 0.296
     - 1.000
     - 99.8%
   * - ``u_memory_port.mem_rsp_data``
     - 64
     - 0.285
     - 1.000
     - 99.1%
   * - All 131 groups
     - 2,245
     - 9.422
     - 0.729
     - 77.4% (79.4% weighted by flop power)

Clock activity is the share of cycles with a rising edge at the group's clock pins. The groups behind the six clock gates (the correlator's shadow and selected-beam registers, the canceller's held gains and the SRAM read registers) are clocked on 0.35% to 1.8% of cycles, every other group on every cycle.

Causes
~~~~~~

* The clock tree draws 43%. Every one of its 625 buffers is ``sg13g2_buf_16``, the tree builder's choice at every level: 400 leaves that each drive at most eight flops or one SRAM clock pin, 113 branch buffers that each drive a few leaves nearby, and 112 trunk buffers. A ``sg13g2_buf_16`` toggling at 236 million transitions a second draws about 16 uW, most of it inside the cell.
* The flops draw 39%, mostly internal power at their clock pins. 79% of that power is spent on edges at which the flop keeps its value. The memory port's request word (``entry_wdata``), its gain write-back word (``gain_written``) and the SRAM write data hold on 99% to 100% of edges on this workload, because the memory port and the gain write-back are used a few times an integration, and they take 1.9 mW together.
* Repair and fanout buffers (3.2%), hold buffers (1.1%) and the SRAM macros (0.5%) are small, so SRAM accesses and repair were not worth changing here.

Fixes chosen
~~~~~~~~~~~~

The clock tree is fixed in the flow. After the tree is built, ``flow/rfi_partition/clock_sizes.tcl`` gives each leaf buffer and each branch buffer a smaller cell, and leaves the trunk levels, which carry the long wires, as the tree builder made them. Because every path from the pin passes one leaf and at most one branch buffer, the latency from the pin moves by about the same amount at every sink, and the top's balance holds. The hold margin of the partition's repair rounds rises from 0.06 to 0.1 ns, because release 1.4's hold came out 0.049 ns under the last round's figure at an SRAM data pin.

The sizes were judged on release 1.4's routed database before any build, with ``make power-estimate`` (``scripts/power_estimate.tcl``): the cells are swapped in the session, parasitics come from placement, the workload's activity is annotated by pin name (63,391 of 66,382 pins; the rest propagate), and the latency from the pin is read at each corner. The figures are estimates on placement parasitics; sign-off's total for the same database is 23.97 mW.

.. list-table:: Tree cells tried on s14's database (estimate)
   :header-rows: 1

   * - Leaf cell
     - Branch cell
     - Power (mW)
     - Tree buffers (mW)
     - Latency slow, min / mean / max (ns)
     - Latency fast, min / mean / max (ns)
   * - ``buf_16``
     - ``buf_16``
     - 24.34
     - 10.43
     - 1.768 / 1.870 / 2.165
     - 0.846 / 0.937 / 1.181
   * - ``buf_4``
     - ``buf_16``
     - 20.31
     - 6.46
     - 1.768 / 1.894 / 2.185
     - 0.843 / 0.942 / 1.181
   * - ``buf_4``
     - ``buf_8``
     - 19.66
     - 5.82
     - 1.774 / 1.900 / 2.187
     - 0.843 / 0.940 / 1.166
   * - ``buf_2``
     - ``buf_16``
     - 19.66
     - 5.89
     - 1.744 / 1.902 / 2.202
     - 0.833 / 0.945 / 1.188
   * - ``buf_2``
     - ``buf_8``
     - 19.01
     - 5.25
     - 1.748 / 1.904 / 2.194
     - 0.832 / 0.943 / 1.170
   * - ``buf_2``
     - ``buf_4``
     - 18.68
     - 4.91
     - 1.767 / 1.961 / 2.265
     - 0.850 / 0.963 / 1.189

With ``buf_4`` branches the mean latency at the slow corner rises by 0.091 ns and the maximum by 0.100 ns, at the edge of what the top's balance allows, so the branches take ``buf_8``. A first trial in a scratch session, which swapped every buffer above the leaves to ``buf_8`` and the leaves to ``buf_4`` (18.82 mW), moved the slow latency by 0.12 ns at its maximum, so the trunk levels keep ``buf_16``.

Sizing with power recovery on paths that have slack (``repair_timing -recover_power``) was not tried, because the tree alone met the target. It would act on the other logic and the repair buffers, 3.75 mW together.

The flops' held edges are not fixed in this release. Clock gates on the memory port's request and write-back registers (``rfi_clock_gate``, open in scan shift) would save an estimated 1.5 to 2 mW more, but the flow's fix alone meets the target with margin, and an RTL change would bring a new synthesis, a new mutant draw and a new bench regression into a release whose top must stay as released. It is left for a later job with the figures above.

Attempts
--------

Each attempt is a whole partition build (``make signoff-build-partition``, synthesis to the final ECO round and the views) and the partition's whole sign-off into a folder of its own, on the same RTL and limits as release 1.4. p15a and p15b were built side by side from the same inputs, apart from the leaf cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf / branch cells
     - Power (mW)
     - Clock (mW)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Placed cells
     - Wire (um)
     - Verdict
   * - s14 (release 1.4)
     - ``buf_16`` / ``buf_16``
     - 23.97
     - 10.42
     - +0.394
     - +0.011
     - 21,607
     - 1,202,773
     - PASS
   * - p15a
     - ``buf_4`` / ``buf_8``
     - 19.75 (estimate on placement parasitics)
     - not signed off
     - +0.324 before the last round
     - -0.003 before the last round
     - not recorded
     - not recorded
     - not run
   * - p15b
     - ``buf_2`` / ``buf_8``
     - 18.73
     - 5.34
     - +0.301
     - +0.097
     - 21,734
     - 1,215,791
     - FAIL on record alone
   * - p15c (p15a's settings again)
     - ``buf_4`` / ``buf_8``
     - 19.37
     - 5.93
     - +0.263
     - +0.102
     - 21,827
     - 1,197,092
     - FAIL on record alone
   * - s15 (release 1.5)
     - ``buf_2`` / ``buf_8``
     - 18.73
     - 5.34
     - +0.301
     - +0.097
     - 21,734
     - 1,215,791
     - FAIL on record alone, then PASS with the row renewed

p15a's database was deleted before its sign-off: a later ``make`` target that depends on the partition's build found the flow files changed (the sizing moved into ``clock_sizes.tcl`` with the same commands) and started the partition again from synthesis. Its figures above come from the last ECO round's log and ``make power-estimate`` on its final database, read before the deletion. p15c repeats p15a's settings with the committed files, and its last ECO round started from the same slack (+0.324 and -0.003 ns), as a repeat of the same build should.

The record failed in every run only on ``power_mw`` and ``cell_area_um2``, the two figures that this job moves: 18.73 against 23.91 mW and 329,230 against 342,330 um2. The hold buffers rose from 689 to 794 with the 0.1 ns margin, and the tree's smaller cells freed 13,100 um2.

The flow sizes the tree at the clock tree stage, before the SRAM copies and the trunk flops' leaf buffers are made: 385 leaves and 102 branch buffers there. s15's final netlist has 400 ``sg13g2_buf_2``, 102 ``sg13g2_buf_8`` and 123 ``sg13g2_buf_16`` tree buffers. The trials on s14's final database above classed 11 more buffers as branches, because the copies hang on some trunk nets.

p15b gives the least power and the most setup slack, so its cells are the flow's defaults (``RFI_CLOCK_LEAF_CELL = sg13g2_buf_2``, ``RFI_CLOCK_BRANCH_CELL = sg13g2_buf_8``). Release 1.5's partition (s15, from a clean checkout of 8d0e26b) has p15b's DEF and netlist exactly.

After
-----

The tables come from ``make power-breakdown`` on s15's sign-off.

.. list-table:: By cell class, s15 against s14
   :header-rows: 1

   * - Class
     - Cells
     - s15 (mW)
     - s14 (mW)
     - Change (mW)
   * - Clock tree buffers
     - 625
     - 5.171
     - 10.254
     - -5.083
   * - Clock gates
     - 6
     - 0.011
     - 0.011
     - 0
   * - Tree padding and delay cells
     - 7
     - 0.159
     - 0.158
     - +0.001
   * - Flops
     - 2,245
     - 9.303
     - 9.422
     - -0.119
   * - Hold buffers
     - 794
     - 0.232
     - 0.265
     - -0.033
   * - Repair and fanout buffers
     - 2,212
     - 0.761
     - 0.768
     - -0.007
   * - Other logic
     - 15,547
     - 2.978
     - 2.979
     - -0.001
   * - SRAM macros
     - 4
     - 0.116
     - 0.116
     - 0
   * - Total
     -
     - 18.730
     - 23.972
     - -5.242 (-21.9%)

.. list-table:: By unit, s15 against s14
   :header-rows: 1

   * - Unit
     - s15 (mW)
     - Of which tree buffers
     - s14 (mW)
     - Of which tree buffers
   * - Input
     - 1.513
     - 0.107
     - 1.755
     - 0.333
   * - Correlator
     - 7.342
     - 1.100
     - 8.965
     - 2.648
   * - Updater
     - 0.690
     - 0.112
     - 0.923
     - 0.335
   * - Canceller
     - 2.716
     - 0.257
     - 3.134
     - 0.677
   * - Memory port
     - 3.001
     - 0.670
     - 4.063
     - 1.683
   * - SRAMs (macros and wrappers)
     - 0.347
     - 0.097
     - 0.449
     - 0.198
   * - Partition registers
     - 0.010
     - 0
     - 0.010
     - 0
   * - Two or more units
     - 3.041
     - 2.829
     - 4.590
     - 4.379
   * - No register
     - 0.070
     - 0
     - 0.083
     - 0

The flops are now the largest share (49.7%), and the tree buffers the second (27.6%). The leaves draw less than before, and with slower edges the flops' own clock power fell by 0.12 mW. The register groups' hold shares are the workload's and did not change.

Worst paths of s15
~~~~~~~~~~~~~~~~~~

The worst setup path at the slow corner is inside the input stage, from a block's channel register to the sample link's ready flop, +0.301 ns (release 1.4: +0.394 ns on another path). Both its clock paths end on ``sg13g2_buf_2`` leaves:

.. code-block:: text

   Startpoint: u_input.block_chan[0]$_DFFE_PN0P_
   Endpoint: u_input.smp_ready$_DFF_PN0_
        4   30.7262    0.0442    0.1393    1.8047 ^ clkbuf_6_46_0_clk_core_regs/X (sg13g2_buf_8)
        6   29.9459    0.1088    0.1789    1.9836 ^ clkbuf_leaf_127_clk_core_regs/X (sg13g2_buf_2)
                       0.1088    0.0018    1.9854 ^ u_input.block_chan[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        2   10.8983    0.0967    0.3919    2.3774 ^ u_input.block_chan[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                                           9.3686   data arrival time
        8   38.8553    0.1361    0.1819   10.1979 ^ clkbuf_leaf_113_clk_core_regs/X (sg13g2_buf_2)
                                -0.2500    9.9494   clock uncertainty
                                -0.3868    9.6694   library setup time
                                           0.3008   slack (MET)

The worst hold path at the fast corner runs from a memory port input to the request word, +0.097 ns (release 1.4: +0.011 ns at an SRAM data pin, which now has more than +0.1 ns):

.. code-block:: text

   Startpoint: mem_req_wdata[20] (input port clocked by clk_core)
   Endpoint: u_memory_port.entry_wdata[212]$_DFFE_PP_
        7   33.2815    0.0504    0.0698    0.7614 ^ clkbuf_leaf_139_clk_core_regs/X (sg13g2_buf_2)
                       0.0505    0.0016    0.7629 ^ _27309_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.7629 v input external delay
        4   29.1770    0.0658    0.0775    0.8493 v input2811/X (sg13g2_buf_1)
                       0.0172    0.0001    0.9190 v u_memory_port.entry_wdata[212]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           0.9190   data arrival time
        8   36.3325    0.0541    0.0844    0.8593 ^ clkbuf_leaf_78_clk_core_regs/X (sg13g2_buf_2)
                       0.0541    0.0014    0.8607 ^ u_memory_port.entry_wdata[212]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                           0.0973   slack (MET)

The input delay counts from the mean register arrival (``_27309_`` is sign-off's reference register) with a minimum of 0 ns, the port budget of release 1.4. The worst SRAM pin is now ``u_sram2`` at +0.099 ns.

In release 1.4's top
--------------------

The top's build and its ECO stages read the views that release 1.4 was closed with (``views/rfi_partition_1.4``, run s14), so the top's layout is release 1.4's: in s15 the DEF from ``DIEAREA`` on and the netlist of the top before the ECO and of the ECO'd top equal s14's (``make release-check`` for the ECO'd top). The top's GDS, its sign-off and the own checks take the new partition. The new abstract equals release 1.4's: ``diff views/rfi_partition_1.4/rfi_partition.lef build/flow/rfi_partition/views/s15/rfi_partition.lef`` prints nothing (and the same for p15a, p15b and p15c).

The top's taps are padded to release 1.4's partition, so the partition's own latency must stay where it was. The clock report measures it in the chip as each sink's arrival less the arrival at the first cells on the partition's clock pin, at both corners, and compares it with s14's:

.. list-table:: Partition latency from its clock input in the chip, min / mean / max (ns)
   :header-rows: 1

   * - Corner
     - s15
     - s14
     - Change
   * - slow
     - 1.517 / 1.651 / 1.812
     - 1.509 / 1.619 / 1.751
     - +0.008 / +0.032 / +0.061
   * - fast
     - 0.705 / 0.762 / 0.840
     - 0.715 / 0.760 / 0.835
     - -0.010 / +0.002 / +0.005

The four partitions give the same figures to the picosecond. Alone, with sign-off's extraction and the clock pin driven as the partition's SDC drives it, the registers' latency is 1.672 / 1.806 / 1.967 ns at the slow corner and 0.746 / 0.803 / 0.881 ns at the fast corner, read on p15b, whose DEF s15 repeats (s14: 1.653 / 1.763 / 1.895 and 0.752 / 0.797 / 0.872; ``scripts/power_estimate.tcl`` with ``RFI_SPEF``). Over both levels the insertion is 3.126 to 3.577 ns with 0.452 ns of skew at the slow corner and 1.389 to 1.637 ns with 0.249 ns at the fast corner (s14: 3.112 to 3.577, 0.465; 1.389 to 1.629, 0.240), and flat timing passes in both modes at both corners. The worst paths across the boundary are in ``runs/make_signoff.rst``, Run s15.

The whole block draws 122.65 mW on the workload (s14: 143.62 mW): the top's own cells and SRAM 47.73 mW, as in s14, and each partition 18.73 mW from its own run. The top's static drop fell from 0.195% to 0.152%.

.. image:: ../doc/images/partition_routed.png
   :width: 200
   :alt: routed partition of s15: the SRAM column against the north edge, the side channel to the east, the logic region to the south

The picture is s15's routed partition (``make pictures``): SRAMs in blue and the density of standard cells in orange.

Release 1.6: clock gates and the top's tree
-------------------------------------------

Release 1.6 is the block's second power round on the same workload, mode and corner. The partition's held register groups get clock gates in its RTL, the top's flow sizes its clock tree, and the top is laid out again from placement on, on the new partition's views, with release 1.4's ECO applied again by its stages. The lock, the top's RTL and patches, both outlines, the pins and the port budgets stay as released. The targets are the ``[[goal]]`` rows of both sign-off configurations: the partition at most 17.0 mW with setup at least +0.200 ns and hold at least +0.030 ns, the whole block at most 111.0 mW with setup at least +0.100 ns and hold at least +0.030 ns, and the top's own cells at most 43.0 mW.

Where the partition's power went in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables of release 1.5's partition above stand. ``make load-shares`` (``scripts/load_shares.py`` with ``scripts/load_shares_monitor.sv`` bound into every partition) runs the workload on release 1.5's RTL (``LOAD_SHARES_REVISION=5b1ebb7``) and counts, for each register group, the cycles on which its load condition is true and the cycles on which its value changes. It stops on a missing or empty log, a signal it cannot find or a run that did not reach the workload's end, and its self-test refuses nine broken logs. Partition 0 over 111,419 edges (the other three agree within 0.1 point):

.. list-table:: Load conditions of release 1.5, partition 0
   :header-rows: 1

   * - Group
     - Flops
     - Load condition
     - Condition true
     - Value changes
   * - ``entry_*[0]`` (head of the request queue, ``sram_wdata`` after synthesis)
     - 76
     - ``issue || (mem_req_ready && push_slot == 0)``
     - 99.98%
     - 1.91%
   * - ``entry_*[3:1]``
     - 228
     - ``issue || (mem_req_ready && push_slot != 0)``
     - 1.92%
     - 0%
   * - ``gain_written``
     - 128
     - ``gain_flag_set || gain_clear``
     - 0.18%
     - 0.17%
   * - ``mem_rsp_data``
     - 64
     - every edge
     - 100%
     - 1.92%
   * - ``ant_product_re`` / ``_im``
     - 72 / 72
     - every edge
     - 100%
     - 88.91%
   * - ``ant_acc_re`` / ``_im``
     - 136 / 136
     - every edge
     - 100%
     - 87.83%
   * - ``u_input.sample_ant``
     - 64
     - every edge
     - 100%
     - 88.92%
   * - ``u_canceller.stage_beam``
     - 48
     - every edge
     - 100%
     - 88.92%

A transfer into the queue comes on 1.92% of cycles, and the queue never held more than one request on this workload, yet its head loaded on every cycle with room. The response word loaded on every edge for an answer on 1.92% of them. The correlator's registers change on almost every cycle of the stream: the link carries a sample on 88.92% of cycles, and between transfers the input stage zeroes the reference, so the products are zero and the sums hold on the other 11.08%. Their held share of 87% comes from the sums' upper bits, which change on under 1% of edges (bits 11 to 16), while bits 0 to 4 change on 30% to 41%. A gate on the sample can therefore close on about 11% of the correlator's edges only.

Where the top's power went in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown POWER_LEVEL=gastropod_rfi_eco`` on s15's ECO'd top counts each partition with its own run's 18.73 mW (the top's power table lists them at zero, and its report names the partition report's SHA-256, which the script checks), and its classes add up to sign-off's 122.65 mW exactly. Its self-test catches 17 broken inputs of the top, and a copy with the total check switched off failed it.

.. list-table:: ECO'd top of s15 by cell class
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - Partitions (4 x 18.73)
     - 4
     - 74.92
     - 61.1%
   * - Clock tree buffers (every one ``sg13g2_buf_16``)
     - 934
     - 22.74
     - 18.5%
   * - Flops
     - 4,469
     - 20.44
     - 16.7%
   * - Other logic
     - 31,017
     - 1.92
     - 1.6%
   * - Scripted trunk and H
     - 45
     - 1.26
     - 1.0%
   * - Repair and fanout buffers
     - 5,563
     - 1.17
     - 1.0%
   * - Tree padding and delay cells
     - 40
     - 0.17
     - 0.1%
   * - Hold buffers, SRAM
     - 268
     - 0.03
     - 0.0%

The top's own 47.73 mW were half clock tree (24.17 mW). Its 693 leaves, 6.4 sinks each, drew 15.18 mW and the 241 buffers above them 7.56 mW, all at ``sg13g2_buf_16``, while the scripted trunk and H took only 1.26 mW. The flops drew 20.44 mW, 95.8% of it on edges where they hold, the visibility corrector's 3,043 flops 14.39 mW of it (its ``buffer``, 648 flops, 2.74 mW and 98.6% held; ``cache_re`` and ``cache_im``, 256 each, 1.06 mW each and 99.8% held). The top has no clock gate and its RTL is locked, so the fix chosen there is the tree's size; by unit the visibility corrector drew 29.21 mW, of which 12.27 mW in tree buffers.

Partition RTL
~~~~~~~~~~~~~

Each gate is ``rfi_clock_gate`` (``sg13g2_slgcp_1``), open while ``scan_en`` or ``test_mode`` is asserted.

.. list-table:: Gates of release 1.6's partition
   :header-rows: 1

   * - Gate
     - Group
     - Enable
     - Estimated saving (mW)
   * - ``u_memory_port.u_queue_gate``
     - the four queue entries (304 flops)
     - ``issue | push``
     - 1.22
   * - ``u_memory_port.u_gain_gate``
     - ``gain_written`` (128)
     - ``gain_flag_set | gain_clear``
     - 0.49
   * - ``u_memory_port.u_response_gate``
     - ``mem_rsp_data`` (64)
     - ``answer_valid``
     - 0.27
   * - ``u_correlator.u_product_gate``
     - every product (208)
     - ``sample_valid | !product_idle``
     - 0.09
   * - ``u_correlator.u_sum_gate``
     - every sum (338)
     - ``!product_idle``
     - 0.14

The estimate is each group's flop power in release 1.5's breakdown times the share of cycles on which its gate is closed; the gates' own power (0.03 mW for all eleven in p16c) is not subtracted, and the tree buffers below each gate, which now toggle only when it opens, are not counted. The queue's entries are clocked only on a shift or a transfer, and each edge writes the request into the entry that is free after it. In p16a and p16b the fill was narrowed to ``push``, and ``mem_req_valid``, whose input delay is 4.5 ns, then selected 304 flops' inputs and missed the setup goal (+0.133 ns in p16b's sign-off). The response word loads only on an answer, so ``mem_rsp_data`` now holds between responses and is valid only with ``mem_rsp_valid``; the top's three readers (``rfi_registers``, ``rfi_sequencer``, ``rfi_vis_corrector``) take it only under that valid. The new register ``product_idle`` marks the cycle after a gap in the stream; a block's first sample always lies where it is low.

The locked testbench's twelve runs pass on the new RTL with 100% line and branch coverage.

Flow of both levels
~~~~~~~~~~~~~~~~~~~

The sizing procedure moved to ``flow/common/clock_sizes.tcl``, which the partition calls with its own cells as before and the top with ``RFI_TOP_CLOCK_LEAF_CELL`` and ``RFI_TOP_CLOCK_BRANCH_CELL`` (``sg13g2_buf_2`` and ``sg13g2_buf_8``), before its taps are padded. The top's scripted trunk, H, feeds and taps are not the tree builder's cells and keep ``sg13g2_buf_16``. The choice was judged on s15's clock tree database with ``make power-estimate POWER_ESTIMATE_LEVEL=gastropod_rfi`` and the workload's activity:

.. list-table:: Top's own power and flat clock at the clock tree stage, s15's database (estimate)
   :header-rows: 1

   * - Leaf / branch
     - Own power (mW)
     - Of it tree buffers (mW)
     - Slow flat insertion, skew (ns)
     - Fast flat insertion, skew (ns)
   * - as built (``sg13g2_buf_16``)
     - 47.35
     - 22.60
     - 2.923 to 3.171, 0.248
     - 1.330 to 1.648, 0.318
   * - ``buf_2`` / ``buf_8``
     - 33.77
     - 9.41
     - 2.923 to 3.190, 0.267
     - 1.316 to 1.648, 0.332
   * - ``buf_4`` / ``buf_8``
     - 35.46
     - 10.88
     - 2.923 to 3.171, 0.248
     - 1.328 to 1.648, 0.321
   * - ``buf_2`` / ``buf_4``
     - 32.99
     - 8.62
     - 2.923 to 3.247, 0.324
     - 1.334 to 1.648, 0.315

The as-built estimate (47.35 mW) is within 1% of sign-off's 47.73 mW. ``repair_timing -recover_power 100 -setup_margin 0.25`` on the same database resized 629 cells and saved 0.01 mW, and the hold and repair buffers draw 0.02 and 0.69 mW, so neither was taken up. Two partition builds failed on the flow before p16c (runs p16a and p16b in ``runs/index.rst``), and each failure led to a change that p16c carries: a trunk that an attempt cannot draw is routed first in the next, a clock buffer over the fanout limit of 8 is split onto copies of itself, and the trunk drawing never mirrors a clock gate.

Partition of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

Build p16c signs off: ``SIGNOFF PASS rfi_partition: 30 passed`` (``build/signoff_dev/p16c``, whose figures renewed the record row with ``--record``).

.. list-table:: Partition, s15 against p16c
   :header-rows: 1

   * - Figure
     - s15
     - p16c
   * - Power (mW)
     - 18.73
     - 15.09 (-19.4%)
   * - Flops (mW)
     - 9.30
     - 6.86
   * - Clock tree buffers (mW)
     - 5.17 (625 cells)
     - 3.75 (656)
   * - Clock gates, padding and delay cells (mW)
     - 0.17
     - 0.39
   * - Memory port unit (mW)
     - 3.00
     - 0.25
   * - Setup, slow (ns)
     - +0.301
     - +0.257
   * - Hold, fast (ns)
     - +0.097
     - +0.094
   * - Cell area (um2)
     - 329,230
     - 324,304
   * - Wire (um)
     - 1,215,791
     - 1,217,665
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - Mutants
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)

The measured saving, 3.64 mW, is larger than the 2.2 mW estimated from the gated groups' flop power, because the 2,246 flops' clock power below the gates falls with them, and so do the gated subtrees' tree buffers. By unit the correlator draws 7.51 mW (49.8%) and is now the largest share, with its sums' upper bits held on most edges. The one surviving mutant of the ``all`` draw (survivor 5) inverts the test enable at ``u_correlator.u_sum_gate``, which only opens the gate on more edges. The same draw's ``control`` survivors are 90, 93 and 97 (85%, at least 70).

The abstract equals release 1.4's byte for byte, and the partition's latency from its clock input, read with sign-off's extraction, is:

.. list-table:: Partition latency from its clock input, min / mean / max (ns)
   :header-rows: 1

   * - Corner
     - Alone, p16c
     - Alone, p15b (s15)
     - In release 1.5's top, p16c
     - In release 1.5's top, s15
   * - slow
     - 1.627 / 1.802 / 2.038
     - 1.672 / 1.806 / 1.967
     - 1.538 / 1.713 / 1.950
     - 1.517 / 1.651 / 1.812
   * - fast
     - 0.724 / 0.799 / 0.918
     - 0.746 / 0.803 / 0.881
     - 0.704 / 0.779 / 0.899
     - 0.705 / 0.762 / 0.840

Alone is ``scripts/power_estimate.tcl`` with ``RFI_SPEF`` on p16c's final database. In the chip is ``make clock-report`` on s15's ECO'd top with p16c's partition (``build/checks/lat16``). The slow maximum rose by 0.138 ns against s15, past the 0.1 ns that release 1.5's reference allows, so the top must be padded to the new partition: ``RFI_PARTITION_LATENCY_SLOW`` is now 1.713 ns, the slow mean in the chip, and the clock report's reference is that measurement.

p16c's worst setup path at the slow corner runs inside the input stage, from ``u_input.block_chan[0]`` to ``u_input.gain_clear_bank``, +0.257 ns (s15: +0.301 ns on a path of the same stage). Its worst hold at the fast corner runs from ``u_updater.update_chan[1]`` to SRAM 0's pins, +0.094 ns (``build/signoff_dev/p16c/timing/func``).

The top laid out again
~~~~~~~~~~~~~~~~~~~~~~

The top was built on ``views/rfi_partition_1.6`` in the dev variant p16c (partition p16c beneath it) and again from its placement in p16d, and release 1.4's ECO was applied to each by its stages. Its floorplan stage equals release 1.5's (``make floorplan-check VARIANT=p16c``: PASS in all 12 sections), and its synthesis equals s15's but for the source paths in the netlist's attributes (``diff`` with the ``src`` lines left out is empty), since the top's RTL and flow settings before placement are unchanged. In p16c the tree builder's 981 buffers draw 10.52 mW, its leaves ``sg13g2_buf_2`` and its branches ``sg13g2_buf_8``, and sign-off's clocks check passes on both ECO'd tops (16 of 16).

.. list-table:: ECO'd top, s15 against the dev tops (sign-off subsets for p16c and p16d)
   :header-rows: 1

   * - Figure
     - s15
     - p16c
     - p16d
   * - Whole block (mW)
     - 122.65
     - 95.83
     - 95.86
   * - Top's own cells (mW)
     - 47.73
     - 35.48
     - 35.51
   * - Of it tree buffers (mW)
     - 22.74 (934 cells)
     - 10.52 (981)
     - not broken down
   * - Flops (mW)
     - 20.44
     - 20.07
     - not broken down
   * - Visibility corrector (mW)
     - 29.21
     - 21.90
     - not broken down
   * - Setup, slow (ns)
     - +0.115
     - -0.423
     - -0.943
   * - Hold, fast (ns)
     - +0.065
     - +0.061
     - +0.063

Both power targets are met on the dev tops: the whole block at most 111.0 mW and the top's own cells at most 43.0 mW. Setup is not. The top's own ECO rounds, which repair on sign-off's extraction after routing, timed their own new buffers by wire load: on p16c their ``sg13g2_buf_1`` fanout buffers drove up to 207 fF once routed (1.1 ns each) and the extraction after the first round read -0.774 ns, from -0.053 ns before it. Barring ``sg13g2_buf_1`` there and adding a third round (p16c's second try) left -0.252 ns at the third round's start. The top's setup margin of 0.4 ns in p16d, the goal plus the 0.25 ns seen between global route and extraction, then gave +0.154, +0.119 and +0.536 ns at the three rounds' starts, so the released logic now closes. What misses in p16d is the ECO's own cone into ``u_vis_corrector.dump_passed`` (release 1.5: +0.115 ns), at -0.943 ns on sign-off's extraction:

.. code-block:: text

   Startpoint: u_vis_corrector.head[64]$_DFFE_PP_
   Endpoint: u_vis_corrector.dump_passed$_DFF_PN0_
        6  174.6426    1.1027    0.9629    5.1635 ^ place18079/X (sg13g2_buf_1)
        8  173.8040    0.5591    0.8320    5.9955 ^ place18075/X (sg13g2_buf_2)
        1  104.2077    1.5923    0.6992    8.4212 ^ eco_raw_136/Y (sg13g2_o21ai_1)
        1   31.7689    0.5458    0.8830    9.3042 v eco_raw_137/Y (sg13g2_xnor2_1)
        1  103.5809    0.7208    0.6062   11.7119 ^ eco_raw_154/Y (sg13g2_a21oi_2)
        1  190.9939    0.1146    0.3793   12.0912 ^ wire20294/X (sg13g2_buf_16)
                                          12.1652   data arrival time
                                          -0.9432   slack (VIOLATED)

The cone's gates lie at the mean of their fan-in pins, so its nets run 100 to 190 fF towards the register, and the released buffers ahead of it (``place18079``, ``place18075``), which the ECO may not resize, carry its new loads. Reading the layout (``u_vis_corrector.head[64]`` at x = 2,658 um, ``dump_passed`` at x = 898 um) showed where the time went: the netlist stage had put each new load of a released signal on the first of the signal's buffered copies with room under the fanout limit, and ``head[64]``'s copies near the register were full, so the cone's load went on ``place18058``'s net, four buffers and 1.5 mm west of the register, 3.9 ns after its clock pin; the cone then ran back east to the other ``head`` bits and west again to ``dump_passed``.

ECO on the new base
~~~~~~~~~~~~~~~~~~~

Two more ECO runs on p16d's layout, each read at sign-off with the same subset (frozen, parasitics, slack, power, goals, clocks, electrical). Cells are the ECO'd top's standard cells other than fill, decap, tap and antenna cells, and wire is the routed length in its database (``dbWire``), both counted by a short OpenROAD script on each ``6_final.odb``; sign-off's own figures for p17b (s16) are 44,561 placed cells and 3,058,236 um:

.. list-table:: ECO runs on the dev top p16d
   :header-rows: 1

   * - Run
     - Change in the ECO's stages
     - First round's repair (estimate)
     - Extraction before the timing round
     - Sign-off setup / hold (ns)
     - Cells added / removed, nets rerouted
     - Power, whole block / the top's own (mW)
     - Cells, wire (um)
   * - p16d_eco
     - release 1.5's stages
     - -0.629
     - -1.162
     - -0.943 / +0.063
     - 206 / 15, 474
     - 95.86 / 35.51
     - 42,702, 3,088,743
   * - p17a
     - a released signal's new loads on one copy within one buffer of its source that has room for all, else behind a new tap buffer (7 taps)
     - +0.422
     - -0.862
     - -0.102 / +0.063
     - 178 / 15, 432
     - 95.85 / 35.50
     - 42,674, 3,073,162
   * - p17b
     - every released signal's new loads behind a tap buffer of their own (95 taps); the first round's repair estimates wires at 1.3 times the platform's capacitance
     - -0.278 (on released paths that it may not touch)
     - +0.350
     - +0.359 / +0.062
     - 278 / 15, 542
     - 95.85 / 35.50
     - 42,774, 3,076,670

In p17a the cone into ``dump_passed`` came to -0.02 ns at sign-off, and the worst path was a released one, ``u_vis_corrector.head[78]`` to ``head[9]`` at -0.102 ns: the rule had put four of the cone's loads on ``head[78]``'s own net, whose three released loads left room, and they lay up to 660 um away, so the register's ``sg13g2_sdfrbpq_1`` drove 188 fF (1.18 ns). Every released signal that a cone reads now gets a tap buffer of its own (``sg13g2_buf_2``, sized by the repair), so that a released net gains one load and the cone starts beside the signal's source. On p17a's routes, sign-off's extraction gave the ECO's nets over 5 fF 1.26 times the wire capacitance of the placement estimate (32 nets; 1.29 on the 8 over 40 fF), and the cone into ``dump_passed``, estimated at +0.423 ns after the first round's repair, read -0.862 ns extracted: every stage's load was 20 to 40% higher. The first round's repair therefore estimates signal wires at 1.3 times the platform's capacitance (``ECO_WIRE_RC`` in ``mk/eco.mk``). This also makes the released paths, which the repair may not touch, look slower, so its own log ends at -0.278 ns on ``u_fetch_router.mem_req_sram[6]``; on sign-off's extraction p17b read +0.350 ns before the timing round and +0.359 ns at sign-off. The ECO's ``[frozen]`` names and goals are now p17b's: 278 cells added, 15 removed (13 synthesis gates and the placement buffers ``place15953`` and ``place15954``, all on the old D nets), none moved, 542 nets rerouted.

Release 1.6's build
~~~~~~~~~~~~~~~~~~~

Run s16 is release 1.6 (``runs/make_signoff.rst``). Its partition equals p16c (DEF and netlist), its top before the ECO equals p16d, and its ECO'd top equals p17b, so the dev figures above are the release's. ``make power-breakdown`` on s16's sign-offs gives, against s15:

.. list-table:: Both levels by cell class, s15 against s16 (mW, cells in brackets)
   :header-rows: 1

   * - Class
     - Partition s15
     - Partition s16
     - ECO'd top s15 (own cells)
     - ECO'd top s16 (own cells)
   * - Clock tree buffers
     - 5.17 (625)
     - 3.75 (656)
     - 22.74 (934)
     - 10.51 (981)
   * - Scripted trunk and H
     - n/a
     - n/a
     - 1.26 (45)
     - 1.25 (46)
   * - Clock gates, padding and delay cells
     - 0.17 (13)
     - 0.39 (26)
     - 0.17 (40)
     - 0.17 (38)
   * - Flops
     - 9.30 (2,245)
     - 6.86 (2,246)
     - 20.44 (4,469)
     - 20.07 (4,469)
   * - Hold buffers
     - 0.23 (794)
     - 0.16 (460)
     - 0.02 (267)
     - 0.39 (536)
   * - Repair and fanout buffers
     - 0.76 (2,212)
     - 0.84 (2,180)
     - 1.17 (5,563)
     - 1.18 (5,592)
   * - Other logic
     - 2.98 (15,547)
     - 2.97 (15,678)
     - 1.92 (31,017)
     - 1.93 (31,107)
   * - SRAM macros
     - 0.12 (4)
     - 0.11 (4)
     - 0.002 (1)
     - 0.002 (1)
   * - Total
     - 18.73
     - 15.09
     - 47.73
     - 35.50
   * - Whole block
     - 
     - 
     - 122.65
     - 95.85

.. list-table:: Both levels by unit, s15 against s16 (mW; a unit's row holds the cells whose output cones reach only that unit's registers and pins)
   :header-rows: 1

   * - Partition unit
     - s15
     - s16
     - Top unit
     - s15
     - s16
   * - input
     - 1.51
     - 1.59
     - registers
     - 1.43
     - 1.24
   * - correlator
     - 7.34
     - 7.51
     - AXI4-Lite slave
     - 0.55
     - 0.42
   * - updater
     - 0.69
     - 0.69
     - control bridge
     - 0.99
     - 0.75
   * - canceller
     - 2.72
     - 2.65
     - sequencer
     - 2.62
     - 2.17
   * - memory port
     - 3.00
     - 0.25
     - reciprocal
     - 1.09
     - 0.88
   * - SRAMs
     - 0.35
     - 0.34
     - fetch router
     - 1.22
     - 1.05
   * - partition registers
     - 0.01
     - 0.01
     - visibility corrector
     - 29.21
     - 21.91
   * - two or more units
     - 3.04
     - 1.88
     - reciprocal SRAM
     - 0.21
     - 0.19
   * - no register
     - 0.07
     - 0.16
     - top registers, two or more units, no register
     - 9.99
     - 6.13
   * - 
     - 
     - 
     - partitions (their own runs and the cells that feed only their pins)
     - 75.35
     - 61.11

The partition's saving is the memory port's (3.00 to 0.25 mW, its four gated groups) and the tree above the gated flops; the correlator's own gates pay for little, since its products and sums were loaded on most cycles by samples (``sample_valid`` high on 88.9% of them). The top's saving is its tree (22.74 to 10.51 mW, the leaves and branches now ``sg13g2_buf_2`` and ``sg13g2_buf_8``), most of it in the visibility corrector's subtree (12.27 to 5.23 mW of tree buffers). The ECO's 95 tap buffers and its repair's cells sit in other logic and in the repair and fanout buffers, which together moved by 0.02 mW.

.. list-table:: Partition latency from its clock input, min / mean / max (ns), s16
   :header-rows: 1

   * - Corner
     - Alone (p16c, the same layout)
     - In the chip, s16 (partitions 0 to 2; partition 3)
     - Reference of the clock report and the taps' padding (p16c in s15's top)
     - In the chip, release 1.5 (s15)
   * - slow
     - 1.627 / 1.802 / 2.038
     - 1.538 / 1.713 / 1.950; 1.534 / 1.709 / 1.946
     - 1.538 / 1.713 / 1.950
     - 1.517 / 1.651 / 1.812
   * - fast
     - 0.724 / 0.799 / 0.918
     - 0.704 / 0.779 / 0.899; 0.702 / 0.777 / 0.896
     - 0.704 / 0.779 / 0.899
     - 0.705 / 0.762 / 0.840

.. list-table:: Flat clock insertion by clock (ns, ``make clock-report``), s15 against s16
   :header-rows: 1

   * - Clock, corner
     - s15
     - s16
   * - ``clk_core``, slow
     - 3.126 to 3.577
     - 3.110 / 3.353 / 3.558, skew 0.448
   * - ``clk_ctrl``, slow
     - 3.198 to 3.216
     - 3.058 / 3.100 / 3.131, skew 0.074
   * - both, slow
     - 3.126 to 3.577, skew 0.452
     - 3.058 to 3.558, skew 0.501
   * - ``clk_core``, fast
     - within 1.389 to 1.637 over both clocks
     - 1.457 / 1.548 / 1.670, skew 0.213
   * - ``clk_ctrl``, fast
     - within 1.389 to 1.637 over both clocks
     - 1.324 / 1.341 / 1.354, skew 0.030
   * - both, fast
     - 1.389 to 1.637, skew 0.249
     - 1.324 to 1.670, skew 0.346

The partitions' latency in the chip equals the reference to the picosecond (partition 3 is 4 ps early), so the taps' padding to 1.713 ns holds. The skew over both clocks rose from 0.452 to 0.501 ns at the slow corner (limit 0.7 ns), because ``clk_ctrl``'s registers, on their own tap, now arrive 0.1 ns earlier than in s15 while ``clk_core``'s range is nearly unchanged. The worst setup and hold paths of both levels and the worst paths across the boundary are in ``runs/make_signoff.rst`` (Release 1.6). The new pictures of both routed levels and of the top's trunks are ``doc/images/top_routed.png``, ``partition_routed.png``, ``top_trunks.png`` and ``partition_trunks.png`` (``make pictures`` on s16's layouts).

Targets of release 1.6, all measured on s16's sign-offs: partition 15.09 mW (at most 17.0), setup +0.257 ns (at least +0.200), hold +0.094 ns (at least +0.030); whole block 95.85 mW (at most 111.0), setup +0.359 ns (at least +0.100), hold +0.062 ns (at least +0.030); the top's own cells 35.50 mW (at most 43.0). Every target is met. The ECO'd top's verdict is SIGNOFF OPEN on its mutant row alone.
