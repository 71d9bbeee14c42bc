Top placement
=============

The first top placement (top-1) stopped in detailed placement with DPL-0036 (29 cells not legalized). The global placer had put 837 cells into the 24 um channels between the partitions, where rows had been left, and legalization could not move them far enough. A hard placement blockage now covers the partition row, the channel rows are removed, and two rows are kept under the partitions for the sample link port buffers.

The next placement (head) reached detailed placement with a north strip of 413 um and missed setup by 1.40 ns at the slow corner. The violating paths fall into three groups:

.. code-block:: text

   -1.400  u_sequencer.report_ready[3] -> u_sequencer.reported_last[2]   13 stages, a221oi_1 1.73 ns, nor4_1 1.05 ns
   -1.177  u_vis_corrector.s2_part[*] -> s3_q_im[*]                     40 stages, a 30-gate carry chain
   -0.970  vin_valid -> u_vis_corrector.slot_full[*]                    port not registered

Setup repair after placement (top-repair) brought the worst slack to -0.365 ns (TNS -11.7 ns), inside the -0.42 ns target, with the unregistered ``vin_valid`` path still worst. The RTL is being changed at the cause: ``vin_*`` is registered at the port as the interface requires, the report handshake is registered across the strip, and the product sum is split.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Shift setup WNS (ns)
   * - head
     - -1.400
     - -54.839
     - +0.121
     - +4.851
   * - top-repair
     - -0.365
     - -11.699
     - +0.121
     - +4.846

The floorplan check failed on two items. The grid generator added Metal4 straps beside reserved tracks in the rows under the partitions, and the six top ``clk_core`` chains held about 700 flops each, over the limit of about 600. The chain count goes up to eight.
