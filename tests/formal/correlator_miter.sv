// Correlator equivalence miter

module correlator_miter
  import rfi_pkg::*;
(
  // Global clock of the solver, one rising edge a step
  (* gclk *) input logic           formal_clk,

  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  input  logic                     smp_valid,
  input  logic [63:0]              smp_ant,
  input  logic [7:0]               smp_ref,
  input  logic [BEAM_BUS_BITS-1:0] smp_beam,
  input  logic [5:0]               smp_chan,
  input  logic                     smp_first,
  input  logic [1:0]               smp_intg,

  input  logic [15:0]              cfg_frames,
  input  logic                     cfg_arm,
  input  logic [1:0]               cfg_start_intg,
  input  logic                     cfg_abort,
  input  logic                     intg_release_valid,
  input  logic                     intg_release_bank,
  input  logic [1:0][63:0]         gain_written,

  input  logic [3:0]               word_select
);

  logic clk = 1'b0;
  logic first_step = 1'b1;

  logic rst_n;
  logic test_enable;

  logic                     sample_valid;
  logic [63:0]              sample_ant;
  logic [7:0]               sample_ref;
  logic [BEAM_BUS_BITS-1:0] sample_beam;
  logic                     block_first;
  logic                     block_commit;

  logic [63:0]              new_word;
  logic [63:0]              old_word;

  // Toggle the unit clock at every solver step, low in the first
  always_ff @(posedge formal_clk) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Start in reset, and stay in functional mode: test_mode also releases every reset
  // synchronizer at once, which the interface allows only in scan shift
  always_comb begin
    if (first_step) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
  end

  // Reset and test enable as the partition makes them
  rfi_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // Drive both correlators from the partition's own sample register and block control.
  // The new correlator relies on that unit to zero the reference between transfers and
  // to raise block_first only on the cycle after a sample.
  rfi_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .smp_valid          (smp_valid),
    .smp_ready          (),
    .smp_ant            (smp_ant),
    .smp_ref            (smp_ref),
    .smp_beam           (smp_beam),
    .smp_chan           (smp_chan),
    .smp_first          (smp_first),
    .smp_intg           (smp_intg),
    .cfg_frames         (cfg_frames),
    .cfg_arm            (cfg_arm),
    .cfg_start_intg     (cfg_start_intg),
    .cfg_abort          (cfg_abort),
    .intg_release_valid (intg_release_valid),
    .intg_release_bank  (intg_release_bank),
    .gain_written       (gain_written),
    .gain_clear         (),
    .gain_clear_bank    (),
    .gain_read_bank     (),
    .sample_valid       (sample_valid),
    .sample_ant         (sample_ant),
    .sample_ref         (sample_ref),
    .sample_beam        (sample_beam),
    .sample_chan        (),
    .sample_first       (),
    .block_first        (block_first),
    .block_commit       (block_commit),
    .block_chan         (),
    .intg_number        (),
    .first_frame        (),
    .last_frame         (),
    .target_bank        (),
    .drop_reports       (),
    .stat_link_seen     (),
    .stat_link_intg     (),
    .stat_started       (),
    .stat_missed        (),
    .stat_abort         (),
    .stat_step_error    (),
    .stat_frame_error   ()
  );

`ifdef SELF_MITER
  rfi_correlator_r15 u_new (
`else
  rfi_correlator u_new (
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
`endif
    .clk          (clk),
    .test_enable  (test_enable),
    .sample_ant   (sample_ant),
    .sample_ref   (sample_ref),
    .sample_beam  (sample_beam),
    .block_first  (block_first),
    .block_commit (block_commit),
    .word_select  (word_select),
    .word         (new_word)
  );

  rfi_correlator_r15 u_old (
    .clk          (clk),
    .test_enable  (test_enable),
    .sample_ant   (sample_ant),
    .sample_ref   (sample_ref),
    .sample_beam  (sample_beam),
    .block_first  (block_first),
    .block_commit (block_commit),
    .word_select  (word_select),
    .word         (old_word)
  );

  // Start every register without reset equal in both copies. Release 1.5 shows each of
  // them before it is first written: the word at once, the block copies through it, and
  // the sums and products through the block copies, because in test mode the copy gate
  // is open and the sums take the products' first values at the first edge.
  always_comb begin
    if (first_step) begin
      assume (u_new.word == u_old.word);
      assume (u_new.power_product == u_old.power_product);
      assume (u_new.power_acc == u_old.power_acc);
      assume (u_new.shadow_power == u_old.shadow_power);
      for (int a = 0; a < ANTENNAS; a++) begin
        assume (u_new.ant_product_re[a] == u_old.ant_product_re[a]);
        assume (u_new.ant_product_im[a] == u_old.ant_product_im[a]);
        assume (u_new.ant_acc_re[a] == u_old.ant_acc_re[a]);
        assume (u_new.ant_acc_im[a] == u_old.ant_acc_im[a]);
        assume (u_new.shadow_ant_re[a] == u_old.shadow_ant_re[a]);
        assume (u_new.shadow_ant_im[a] == u_old.shadow_ant_im[a]);
      end
      for (int l = 0; l < LANES; l++) begin
        assume (u_new.beam_product_rr[l] == u_old.beam_product_rr[l]);
        assume (u_new.beam_product_ii[l] == u_old.beam_product_ii[l]);
        assume (u_new.beam_product_ir[l] == u_old.beam_product_ir[l]);
        assume (u_new.beam_product_ri[l] == u_old.beam_product_ri[l]);
        assume (u_new.beam_acc_re[l] == u_old.beam_acc_re[l]);
        assume (u_new.beam_acc_im[l] == u_old.beam_acc_im[l]);
        assume (u_new.shadow_beam_re[l] == u_old.shadow_beam_re[l]);
        assume (u_new.shadow_beam_im[l] == u_old.shadow_beam_im[l]);
      end
    end
  end

  // Compare the output at every step
  always_comb begin
    assert (new_word == old_word);
  end

  // Compare the gated registers with the ungated ones: a gated register changes only on
  // an enabled edge, so equality shows that each gate opens wherever release 1.5's
  // register changes value
  always_comb begin
    assert (u_new.power_product == u_old.power_product);
    assert (u_new.power_acc == u_old.power_acc);
    for (int a = 0; a < ANTENNAS; a++) begin
      assert (u_new.ant_product_re[a] == u_old.ant_product_re[a]);
      assert (u_new.ant_product_im[a] == u_old.ant_product_im[a]);
      assert (u_new.ant_acc_re[a] == u_old.ant_acc_re[a]);
      assert (u_new.ant_acc_im[a] == u_old.ant_acc_im[a]);
    end
    for (int l = 0; l < LANES; l++) begin
      assert (u_new.beam_product_rr[l] == u_old.beam_product_rr[l]);
      assert (u_new.beam_product_ii[l] == u_old.beam_product_ii[l]);
      assert (u_new.beam_product_ir[l] == u_old.beam_product_ir[l]);
      assert (u_new.beam_product_ri[l] == u_old.beam_product_ri[l]);
      assert (u_new.beam_acc_re[l] == u_old.beam_acc_re[l]);
      assert (u_new.beam_acc_im[l] == u_old.beam_acc_im[l]);
    end
  end

endmodule
