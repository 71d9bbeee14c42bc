Partition grid of Metal5 and TopMetal1
======================================

The requirements ask for a partition grid of Metal5 and TopMetal1. The released grid (``flow/rfi_partition/pdn.tcl``) also has Metal4 strap pairs, 1.6 um wide, a pair every 48 um, which join the Metal1 rails to the Metal5 straps and cover the four Metal4 tracks between two reserved ones. In the side channel as built (x = 794.1 to 1027.2 um, 389 Metal4 tracks outside the reserved ones) they cover 38 tracks.

Runs g1 and g2 replaced the straps by via stacks (``RFI_PARTITION_GRID=stacks``, ``flow/rfi_partition/rail_stacks.tcl``). Each Metal1 rail is joined to every TopMetal1 strap of its net that it crosses by two-cut Via1, Via2 and Via3, a Metal4 piece between two reserved Metal4 tracks, two-cut Via4 and two-cut TopVia1 on a 1.46 x 0.62 um Metal5 pad. The Metal4 piece jogs in y where the rail's height would put the Metal5 pad on or beside a reserved Metal5 track, and a stack that meets a Metal5 strap of its net lands in it. The TopMetal1 straps, the supply pins and the SRAMs' grid are the released ones. On the floorplan database of g1 the rule report's reserved-track row read 0 violations in 42,642 shapes, and every rail had at least four stacks (5,335 in all). g2 left out the stacks within 100 um west of the SRAM column's edge or 30 um east of the side channel's start in the pin channels (5,213 stacks).

Neither run finished global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Global route
   * - g1
     - stacks at every crossing
     - overflow not cleared after 22 minutes and over 360 congestion iterations, stopped
   * - g2
     - g1 without the stacks at the pin channels' mouths
     - overflow 170 at iteration 25 (g1: 180), in the same places, stopped
   * - g3
     - g2, with each rail joined at every second TopMetal1 strap of its net (alternating between neighbouring rails, 2,607 stacks), one TopVia1 cut on a 0.62 x 0.62 um Metal5 pad between Metal5 tracks, and the kit's least enclosures on Via1 to Via4 (Metal3 pad 0.71 x 0.21 um)
     - overflow 61, 162, 213, 166 and 201 at extra iterations 5 to 25, then 11 after a clock net's wide rule was dropped and 191 at iteration 45, stopped

The overflow lay at x = 700 to 806 um, y = 900 to 1300 um, over SRAMs 0 and 2 where the shared pin channel opens into the side channel, and on Metal5 and Metal3. The stacks' Metal5 pads, one at every rail crossing (every 3.78 um along each 4 um TopMetal1 strap), cut the horizontal Metal5 tracks there, and their Metal3 pads the Metal3 tracks. Global routes of g1's clock tree database alone, with ten congestion iterations and without the flow's hooks, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow
     - Metal5
     - Metal3
     - Metal4 capacity (raw / derated)
     - Metal5 capacity
     - TopMetal1 capacity
   * - released straps
     - 51
     - 41
     - 8
     - 226,535 / 183,430
     - 229,532
     - 58,447
   * - stacks at every crossing (g1)
     - 106
     - 71
     - 31
     - 240,110 / 196,929
     - 221,350
     - 52,289
   * - stacks without the mouths (g2's rule)
     - 34
     - 20
     - 13
     - 240,396 / 197,224
     - 221,554
     - 52,289

In g3 the stacks' Metal5 pads cover 943 um2 against g1's 4,584, and the derated Metal5 capacity is 229,458 against the released grid's 232,773 on the same tree. Its estimated rail drop, with the rails solved on a 1 um grid, the grid above the stacks ideal, the kit's 20 ohm a cut on Via1 to Via4 and 4 ohm on TopVia1 and release 1.6's 15.09 mW spread over the cell area, is at most 2.15 mV (0.18%) with the placed cells and 3.21 mV with every row full, on top of the grid's own drop. The same global route of g3's clock tree database, run again alone with the flow's pre-route script and pin access, reproduced the flow's overflow and reached 0 after 147 extra iterations (8 minutes, five wide rules dropped), and the released grid on that tree gave 10 to 25% less overflow in the first 30. The partition's own release build (t3, released grid) needed 89 extra iterations. So g3 may route with a longer global route, but it was stopped at about 45, it reached neither detailed routing nor sign-off, and the kit's DRC and LVS never ran on its stacks.

These alone-routes overflow on the released grid too, so they rank the grids but do not predict the flow's own global route, which converges on the released grid. The global router also counts the TopVia1 pads against TopMetal1's capacity (about 10% of it). Release 1.7 keeps the released grid, and the departure stands in the README's open items and ``signoff/pending``. Runs g1 to g3 were stopped in global routing.
