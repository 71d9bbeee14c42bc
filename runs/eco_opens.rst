Partition ECO: held clock trunks left open
==========================================

In run s7 the partition's ECO left two clock trunks open, ``delaynet_1_clk_core`` (``delaybuf_1_clk_core/X`` to ``delaybuf_2_clk_core/A``) and ``delaynet_4_clk_core`` (``delaybuf_4_clk_core/X`` to ``delaybuf_1_clk_core/A`` and the read gate of SRAM 3). The ECO holds every routed trunk with the double-width rule: it clears the trunk's guides, so that the detailed router keeps its wire. Sign-off's routing and LVS checks then found both nets open, and the top's LVS could not take the partition as clean:

.. code-block:: text

   fail opens: 2 of 21668 signal nets open: delaynet_1_clk_core (delaybuf_2_clk_core/A on Metal1 at 479.330 682.085 um
     does not reach delaybuf_1_clk_core/X), delaynet_4_clk_core (delaybuf_1_clk_core/A on Metal1 at 426.530 689.645 um
     does not reach delaybuf_4_clk_core/X)

Each run below is the ECO script on s7's own ``5_eco_start.odb`` with sign-off's extraction of it, at 6 threads, in a build folder outside the release build.

Reproduction
------------

Run x2a repeated s7's ECO and left the same two nets open. The repair's 29 hold buffers and 11 wire buffers changed 45 nets, among them the address nets of SRAM 3 (``net9283``, ``net9284``), which now ran 700 um from buffers in the side channel to the macro's pins. After the first detailed route the antenna check found those nets over the limit, and the repair put eight diodes beside SRAM 3's pins, in the row of ``delaybuf_1_clk_core`` and above ``delaybuf_4_clk_core``:

.. code-block:: text

   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 8 diodes.

Cause
-----

Run x2c printed both trunks' wires after every step of the antenna loop. They were whole after the first detailed route and after the antenna check, and gone right after ``repair_antennas``:

.. code-block:: text

   PROBE after_check delaynet_1_clk_core wire items 45 guides 0
   PROBE after_repair delaynet_1_clk_core wire items -1 guides 0
   PROBE after_drt2 delaynet_1_clk_core wire items -1 guides 0

So the antenna repair removes the wires of held trunks beside its diodes, and the detailed router, which finds no guide on a held trunk, cannot route them back. Routing them anew does not help either. In runs x2e, x2f and x2h the incremental global route gave these nets no guide at all, whether a pin was connected again to mark them, their type set to signal or their rule removed, which is also why s7p's new global route left them open. Run x2g held the clock tree's cells in place first and the repair removed the same two wires, so the cells' legalization is not the cause.

Fix
---

The ECO now keeps every held trunk's wire as a wire graph (``dbWireGraph``) across each antenna repair and puts back any wire that the repair removed or changed, exactly as it was (the graph's shapes were compared before and after). The detailed router then meets these trunks as it meets every other held trunk. When they stood untouched through the repair (x2d, the repair on the first detailed route's database in a new session), the router changed no held trunk.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Held trunks removed by the antenna repair
     - Held trunks open after the ECO
   * - s7, x2a
     - as in s7
     - 2
     - 2 (sign-off routing and LVS)
   * - x2e
     - trunks routed anew from the incremental global route
     - 2
     - 2 (no guides, no wire)
   * - x2i
     - wires put back after the repair
     - 2, put back
     - none (sign-off routing, LVS and parasitics pass)

Run x2i, on e83305e, put both wires back and sign-off's routing, LVS and parasitics checks found no open net (``--only routing,lvs,parasitics``):

.. code-block:: text

   Held trunks whose wire the antenna repair removed or changed, put back: 2 delaynet_1_clk_core delaynet_4_clk_core
   FAIL  routing      6 of 7 items passed, 108 s
           fail pending/opens: nothing fails under the pending row rfi_partition:routing:opens: remove the row
   FAIL  lvs          10 of 11 items passed, 197 s
           fail pending/opens: nothing fails under the pending row rfi_partition:lvs:opens: remove the row

The remaining failures were the pending rows of the open nets themselves, which were then removed. The ECO's last log line still named the two trunks as changed by the router, because the detailed router writes a wire that it read back in its own encoding: their shapes in the final database are the shapes of s7's routed database, segment for segment. That line compares the wire's encoding, not its shapes, so it can name a trunk whose wire is unchanged.
