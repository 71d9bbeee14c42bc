Whole sign-off runs
===================

``make signoff VARIANT=NAME`` rebuilds both levels from a clean checkout to GDS, ECOs included, writes the partition's timing views one corner a session, runs the installed sign-off on each level and then the project's own checks (``mk/signoff.mk``). The partition's sign-off runs beside the top's build. Each run below was started in a fresh ``git clone`` of the commit named, with an empty ``build/`` and ``NUM_CORES=8 SIGNOFF_JOBS=6``.

Run s1
------

Run s1 started from a clean clone of 1ab1316. The partition was built from synthesis to GDS in 28 minutes of stage time (13.7 of them in global routing and its repairs, 7.8 in detailed routing), with no global-route overflow and no router marker after detailed routing. Its sign-off then ran whole:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 57 s
   FAIL  electrical   13 of 19 items passed, 119 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_sram1.u_macro/A_ADDR[8] 1.149 ns (at most 0.5952), u_sram1.u_macro/A_DIN[63] 0.6387 ns (at most 0.5952)
   FAIL  slack        36 of 39 items passed, 120 s
           fail setup/func/slow_1p08V_125C: -0.06674 ns (at least 0), u_updater.update_write_only$_DFFE_PN0P_/Q to _27416_/D; 1 of 4799 endpoints miss, by 0.06674 ns in all
           fail hold/func/fast_1p32V_m40C: -0.022678 ns (at least 0), u_correlator.selected_beam_im[7]$_DFF_P_/Q to u_correlator.word[32]$_DFF_P_/D; 2 of 4799 endpoints miss, by 0.02349 ns in all
   PASS  power        3 of 3 items passed, 323 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 730 s
   SIGNOFF FAIL rfi_partition (not signed off): 20 passed; failed: gatesim, routing, antenna, drc, lvs, slack, electrical; open: record

Routing, antenna, DRC, LVS and gatesim failed only on their pending rows, which still named p2's shorts ("nothing fails under the pending row ... remove the row"): the layouts themselves passed. The partition on the frozen RTL thus routes clean with the TopMetal1 tracks of p5, and DRC passes with 0 markers (the SRAM is a black box to the deck, and density was not checked).

.. list-table:: Partition figures of s1
   :header-rows: 1

   * - Figure
     - s1
   * - Placed cells, utilization of the core
     - 21,433, 55.4%
   * - Setup slack, slow corner
     - -0.067 ns (1 endpoint)
   * - Hold slack, fast corner
     - -0.023 ns (2 endpoints)
   * - Clock latency (mean) and skew
     - 1.875 ns and 0.474 ns
   * - Power on the workload
     - 23.95 mW
   * - Static IR drop
     - 0.096% (1.16 mV)
   * - Wire length, vias
     - 1,222,257 um, 134,728

The remaining misses are electrical and timing on extracted parasitics, which the ECO stage is for, so s1 was stopped while the top was in detailed routing, and the ECO was made part of each level's build (``partition-eco-final``, ``top-eco-final``). s1's partition layout was kept as s1e to try the partition's ECO.

Runs s2 to s4
-------------

Runs s2 (bf30c09), s3 (7358277) and s4 (a5c04cd) were stopped during the partition's build, each when a fault of the ECO stage was found on a trial layout: the router iteration limit that the flow's own ``DETAILED_ROUTE_END_ITERATION`` (64) overrode, the clock port net without the double-width rule, and the SRAM pins that the ECO's repair left over the slew limit (s1e). A level's build digest covers every flow script, so a fix made during a run would have rebuilt the level from synthesis at the next step, and each fix started a new run instead.
