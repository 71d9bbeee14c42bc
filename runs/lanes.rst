Lane count from the first synthesis
===================================

``LANES`` was chosen from the first synthesis of the partition at each allowed value. Each run used the flow's own synthesis (``make partition-synth``, ABC in area mode, ABC buffers removed afterwards) on the partition RTL of commit 660f8bb, with ``LANES`` changed in a copy of the package under ``build/lanes``. The counts include the four SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flops
     - Cell area (um2)
   * - 1
     - 16,535
     - 1,131
     - 15,404
     - 2,246
     - 844,188
   * - 2
     - 20,720
     - 1,326
     - 19,394
     - 2,628
     - 900,000
   * - 3
     - 28,536
     - 5,299
     - 23,237
     - 3,100
     - 994,425

The partition's estimate is about 16,000 cells, so ``LANES`` = 1 comes nearest (15,404, 4% under) and was set in ``rfi_pkg``. The top's own logic counted about 35,700 cells without buffers at ``LANES`` = 2 (estimate 14,000), and its size hardly depends on ``LANES``, because the sequencer computes the gains of a channel one lane after another. The top is therefore the level to examine for size, not the lane count.

The cell area includes 600,408 um2 of SRAM.
