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
