// Memory port equivalence miter

module memory_port_miter
  import rfi_pkg::*;
(
  // Global clock of the solver, one rising edge a step
  (* gclk *) input logic   formal_clk,

  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             mem_req_valid,
  input  logic             mem_req_write,
  input  logic [1:0]       mem_req_sram,
  input  logic [8:0]       mem_req_addr,
  input  logic [63:0]      mem_req_wdata,

  input  logic [2:0]       bank_enable,
  input  logic [2:0]       bank_write,
  input  logic [8:0]       bank_addr,
  input  logic [63:0]      bank_wdata,

  input  logic             gain_read,
  input  logic [8:0]       gain_addr,
  input  logic             gain_clear,
  input  logic             gain_clear_bank,

  input  logic [3:0][63:0] sram_rdata
);

  logic clk = 1'b0;
  logic first_step = 1'b1;

  logic rst_n;
  logic test_enable;

  logic             new_req_ready;
  logic             new_rsp_valid;
  logic [63:0]      new_rsp_data;
  logic [1:0][63:0] new_gain_written;
  logic [3:0]       new_sram_enable;
  logic [3:0]       new_sram_write;
  logic [3:0][8:0]  new_sram_addr;
  logic [3:0][63:0] new_sram_wdata;

  logic             old_req_ready;
  logic             old_rsp_valid;
  logic [63:0]      old_rsp_data;
  logic [1:0][63:0] old_gain_written;
  logic [3:0]       old_sram_enable;
  logic [3:0]       old_sram_write;
  logic [3:0][8:0]  old_sram_addr;
  logic [3:0][63:0] old_sram_wdata;

  // Toggle the unit clock at every solver step, low in the first
  always_ff @(posedge formal_clk) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  // Start in reset, and stay in functional mode. With scan_en or test_mode asserted every
  // gate is open and the flops shift their chains, which the RTL does not model; there a
  // full queue's head takes the request inputs at each edge.
  always_comb begin
    if (first_step) begin
      assume (!rst_core_n);
    end
    assume (!scan_en && !test_mode);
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

`ifdef SELF_MITER
  rfi_memory_port_r15 u_new (
`else
  rfi_memory_port u_new (
    .test_enable     (test_enable),
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (new_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_sram    (mem_req_sram),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .mem_rsp_valid   (new_rsp_valid),
    .mem_rsp_data    (new_rsp_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .gain_read       (gain_read),
    .gain_addr       (gain_addr),
    .gain_clear      (gain_clear),
    .gain_clear_bank (gain_clear_bank),
    .gain_written    (new_gain_written),
    .sram_enable     (new_sram_enable),
    .sram_write      (new_sram_write),
    .sram_addr       (new_sram_addr),
    .sram_wdata      (new_sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  rfi_memory_port_r15 u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (old_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_sram    (mem_req_sram),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .mem_rsp_valid   (old_rsp_valid),
    .mem_rsp_data    (old_rsp_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .gain_read       (gain_read),
    .gain_addr       (gain_addr),
    .gain_clear      (gain_clear),
    .gain_clear_bank (gain_clear_bank),
    .gain_written    (old_gain_written),
    .sram_enable     (old_sram_enable),
    .sram_write      (old_sram_write),
    .sram_addr       (old_sram_addr),
    .sram_wdata      (old_sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  // Compare the outputs at every step
  always_comb begin
    assert (new_req_ready == old_req_ready);
    assert (new_rsp_valid == old_rsp_valid);
    assert (new_gain_written == old_gain_written);
    assert (new_sram_enable == old_sram_enable);

    // The response word is read only under mem_rsp_valid
    if (old_rsp_valid) begin
      assert (new_rsp_data == old_rsp_data);
    end
  end

  // Compare the SRAM pins that the macro reads: the address and write while enabled,
  // the data on a write
  for (genvar s = 0; s < 4; s++) begin : g_sram
    always_comb begin
      if (old_sram_enable[s]) begin
        assert (new_sram_addr[s] == old_sram_addr[s]);
        assert (new_sram_write[s] == old_sram_write[s]);
        if (old_sram_write[s]) begin
          assert (new_sram_wdata[s] == old_sram_wdata[s]);
        end
      end
    end
  end

  // Compare the queued requests: the gated queue must hold every valid entry of the
  // ungated one, which the outputs show only once an entry reaches the head
  always_comb begin
    assert (u_new.count == u_old.count);
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_comb begin
      if (3'(i) < u_old.count) begin
        assert (u_new.entry_write[i] == u_old.entry_write[i]);
        assert (u_new.entry_sram[i] == u_old.entry_sram[i]);
        assert (u_new.entry_addr[i] == u_old.entry_addr[i]);
        assert (u_new.entry_wdata[i] == u_old.entry_wdata[i]);
      end
    end
  end

endmodule
