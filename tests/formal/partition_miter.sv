// Partition equivalence miter

module partition_miter
  import rfi_pkg::*;
(
  // Global clock of the solver, one rising edge a step
  (* gclk *) input logic           formal_clk,

  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,

  input  logic                     smp_valid,
  input  logic [63:0]              smp_ant,
  input  logic [7:0]               smp_ref,
  input  logic [BEAM_BUS_BITS-1:0] smp_beam,
  input  logic [5:0]               smp_chan,
  input  logic                     smp_first,
  input  logic [1:0]               smp_intg,

  input  logic                     mem_req_valid,
  input  logic                     mem_req_write,
  input  logic [1:0]               mem_req_sram,
  input  logic [8:0]               mem_req_addr,
  input  logic [63:0]              mem_req_wdata,

  input  logic                     intg_report_ready,
  input  logic                     intg_release_valid,
  input  logic                     intg_release_bank,

  input  logic [15:0]              cfg_frames,
  input  logic                     cfg_arm,
  input  logic [1:0]               cfg_start_intg,
  input  logic                     cfg_abort
);

  logic clk = 1'b0;
  logic first_step = 1'b1;

  logic [3:0]                new_scan_out;
  logic                      new_smp_ready;
  logic                      new_bout_valid;
  logic [BEAM_BUS_BITS-1:0]  new_bout_beam;
  logic [5:0]                new_bout_chan;
  logic                      new_bout_first;
  logic                      new_mem_req_ready;
  logic                      new_mem_rsp_valid;
  logic [63:0]               new_mem_rsp_data;
  logic                      new_intg_report_valid;
  logic [5:0]                new_intg_report_chan;
  logic [1:0]                new_intg_report_num;
  logic                      new_intg_report_bank;
  logic                      new_stat_link_seen;
  logic [1:0]                new_stat_link_intg;
  logic                      new_stat_started;
  logic                      new_stat_missed;
  logic                      new_stat_abort;
  logic                      new_stat_step_error;
  logic                      new_stat_frame_error;
  logic                      new_stat_saturation;

  logic [3:0]                old_scan_out;
  logic                      old_smp_ready;
  logic                      old_bout_valid;
  logic [BEAM_BUS_BITS-1:0]  old_bout_beam;
  logic [5:0]                old_bout_chan;
  logic                      old_bout_first;
  logic                      old_mem_req_ready;
  logic                      old_mem_rsp_valid;
  logic [63:0]               old_mem_rsp_data;
  logic                      old_intg_report_valid;
  logic [5:0]                old_intg_report_chan;
  logic [1:0]                old_intg_report_num;
  logic                      old_intg_report_bank;
  logic                      old_stat_link_seen;
  logic [1:0]                old_stat_link_intg;
  logic                      old_stat_started;
  logic                      old_stat_missed;
  logic                      old_stat_abort;
  logic                      old_stat_step_error;
  logic                      old_stat_frame_error;
  logic                      old_stat_saturation;

  // Toggle the partition clock at every solver step, low in the first
  always_ff @(posedge formal_clk) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Start in reset, and stay in functional mode: test_mode also releases the reset
  // synchronizer at once, which the interface allows only in scan shift
  always_comb begin
    if (first_step) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
  end

`ifdef SELF_MITER
  rfi_partition_r15 u_new (
`else
  rfi_partition u_new (
`endif
    .clk_core           (clk),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .smp_valid          (smp_valid),
    .smp_ant            (smp_ant),
    .smp_ref            (smp_ref),
    .smp_beam           (smp_beam),
    .smp_chan           (smp_chan),
    .smp_first          (smp_first),
    .smp_intg           (smp_intg),
    .mem_req_valid      (mem_req_valid),
    .mem_req_write      (mem_req_write),
    .mem_req_sram       (mem_req_sram),
    .mem_req_addr       (mem_req_addr),
    .mem_req_wdata      (mem_req_wdata),
    .intg_report_ready  (intg_report_ready),
    .intg_release_valid (intg_release_valid),
    .intg_release_bank  (intg_release_bank),
    .cfg_frames         (cfg_frames),
    .cfg_arm            (cfg_arm),
    .cfg_start_intg     (cfg_start_intg),
    .cfg_abort          (cfg_abort),
    .scan_out           (new_scan_out),
    .smp_ready          (new_smp_ready),
    .bout_valid         (new_bout_valid),
    .bout_beam          (new_bout_beam),
    .bout_chan          (new_bout_chan),
    .bout_first         (new_bout_first),
    .mem_req_ready      (new_mem_req_ready),
    .mem_rsp_valid      (new_mem_rsp_valid),
    .mem_rsp_data       (new_mem_rsp_data),
    .intg_report_valid  (new_intg_report_valid),
    .intg_report_chan   (new_intg_report_chan),
    .intg_report_num    (new_intg_report_num),
    .intg_report_bank   (new_intg_report_bank),
    .stat_link_seen     (new_stat_link_seen),
    .stat_link_intg     (new_stat_link_intg),
    .stat_started       (new_stat_started),
    .stat_missed        (new_stat_missed),
    .stat_abort         (new_stat_abort),
    .stat_step_error    (new_stat_step_error),
    .stat_frame_error   (new_stat_frame_error),
    .stat_saturation    (new_stat_saturation)
  );

  rfi_partition_r15 u_old (
    .clk_core           (clk),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .smp_valid          (smp_valid),
    .smp_ant            (smp_ant),
    .smp_ref            (smp_ref),
    .smp_beam           (smp_beam),
    .smp_chan           (smp_chan),
    .smp_first          (smp_first),
    .smp_intg           (smp_intg),
    .mem_req_valid      (mem_req_valid),
    .mem_req_write      (mem_req_write),
    .mem_req_sram       (mem_req_sram),
    .mem_req_addr       (mem_req_addr),
    .mem_req_wdata      (mem_req_wdata),
    .intg_report_ready  (intg_report_ready),
    .intg_release_valid (intg_release_valid),
    .intg_release_bank  (intg_release_bank),
    .cfg_frames         (cfg_frames),
    .cfg_arm            (cfg_arm),
    .cfg_start_intg     (cfg_start_intg),
    .cfg_abort          (cfg_abort),
    .scan_out           (old_scan_out),
    .smp_ready          (old_smp_ready),
    .bout_valid         (old_bout_valid),
    .bout_beam          (old_bout_beam),
    .bout_chan          (old_bout_chan),
    .bout_first         (old_bout_first),
    .mem_req_ready      (old_mem_req_ready),
    .mem_rsp_valid      (old_mem_rsp_valid),
    .mem_rsp_data       (old_mem_rsp_data),
    .intg_report_valid  (old_intg_report_valid),
    .intg_report_chan   (old_intg_report_chan),
    .intg_report_num    (old_intg_report_num),
    .intg_report_bank   (old_intg_report_bank),
    .stat_link_seen     (old_stat_link_seen),
    .stat_link_intg     (old_stat_link_intg),
    .stat_started       (old_stat_started),
    .stat_missed        (old_stat_missed),
    .stat_abort         (old_stat_abort),
    .stat_step_error    (old_stat_step_error),
    .stat_frame_error   (old_stat_frame_error),
    .stat_saturation    (old_stat_saturation)
  );

  // Compare the outputs at every step
  always_comb begin
    assert (new_scan_out == old_scan_out);
    assert (new_smp_ready == old_smp_ready);
    assert (new_bout_valid == old_bout_valid);
    assert (new_bout_beam == old_bout_beam);
    assert (new_bout_chan == old_bout_chan);
    assert (new_bout_first == old_bout_first);
    assert (new_mem_req_ready == old_mem_req_ready);
    assert (new_mem_rsp_valid == old_mem_rsp_valid);
    assert (new_intg_report_valid == old_intg_report_valid);
    assert (new_intg_report_chan == old_intg_report_chan);
    assert (new_intg_report_num == old_intg_report_num);
    assert (new_intg_report_bank == old_intg_report_bank);
    assert (new_stat_link_seen == old_stat_link_seen);
    assert (new_stat_link_intg == old_stat_link_intg);
    assert (new_stat_started == old_stat_started);
    assert (new_stat_missed == old_stat_missed);
    assert (new_stat_abort == old_stat_abort);
    assert (new_stat_step_error == old_stat_step_error);
    assert (new_stat_frame_error == old_stat_frame_error);
    assert (new_stat_saturation == old_stat_saturation);

    // The response word is read only under mem_rsp_valid
    if (old_mem_rsp_valid) begin
      assert (new_mem_rsp_data == old_mem_rsp_data);
    end
  end

  // Compare the pins that each macro reads, so that the read data that both copies share
  // stands for one memory: the enables always, the address and write while enabled, the
  // data on a write
  always_comb begin
    assert (u_new.sram_enable == u_old.sram_enable);
    for (int s = 0; s < 4; s++) begin
      if (u_old.sram_enable[s]) begin
        assert (u_new.sram_addr[s] == u_old.sram_addr[s]);
        assert (u_new.sram_write[s] == u_old.sram_write[s]);
        if (u_old.sram_write[s]) begin
          assert (u_new.sram_wdata[s] == u_old.sram_wdata[s]);
        end
      end
    end
  end

endmodule
