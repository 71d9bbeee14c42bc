// Register group load monitor

// Refuse implicit nets, so that a bound name missing from the RTL stops the build
`default_nettype none

module load_counter #(
  parameter string GROUP = "",
  parameter int    BITS = 1
) (
  input logic            clk,
  input logic            load,
  input logic [BITS-1:0] value
);

  longint          edges = 0;
  longint          loads = 0;
  longint          changes = 0;
  longint          bit_changes [BITS];
  logic [BITS-1:0] previous;

  initial begin
    for (int b = 0; b < BITS; b++) bit_changes[b] = 0;
  end

  // Count the load condition before the edge, and the previous edge's change in the value
  always @(posedge clk) begin
    if (edges > 0) count_change();
    previous = value;
    edges++;
    if (load) loads++;
  end

  task automatic count_change();
    if (value != previous) changes++;
    for (int b = 0; b < BITS; b++) begin
      if (value[b] != previous[b]) bit_changes[b]++;
    end
  endtask

  // Add the last edge's change and report
  final begin
    string counts = "";
    if (edges > 0) count_change();
    for (int b = 0; b < BITS; b++) counts = {counts, $sformatf(" %0d", bit_changes[b])};
    $display("LOADS %m group %s bits %0d edges %0d loads %0d changes %0d bit_changes%s",
             GROUP, BITS, edges, loads, changes, counts);
  end

endmodule

module rfi_memory_port_loads (
  input logic             clk,
  input logic             issue,
  input logic             push,
  input logic             mem_req_ready,
  input logic [1:0]       push_slot,
  input logic [3:0]       entry_write,
  input logic [3:0][1:0]  entry_sram,
  input logic [3:0][8:0]  entry_addr,
  input logic [3:0][63:0] entry_wdata,
  input logic             gain_flag_set,
  input logic             gain_clear,
  input logic [1:0][63:0] gain_written,
  input logic [63:0]      mem_rsp_data,
  input logic             reply_valid,
  input logic             reply_read,
  input logic [1:0]       reply_sram,
  input logic             answer_valid,
  input logic             answer_read,
  input logic [1:0]       answer_sram
);

  logic [3:0]       entry_load;
  logic [3:0][11:0] entry_request;

  // Load conditions of the queue entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    if (i < 3) begin : g_shifted
      assign entry_load[i] = issue || (mem_req_ready && push_slot == 2'(i));
    end else begin : g_last
      assign entry_load[i] = mem_req_ready && push_slot == 2'(i);
    end
    assign entry_request[i] = {entry_write[i], entry_sram[i], entry_addr[i]};
  end

  load_counter #(.GROUP("entry_wdata[0]"), .BITS(64)) u_wdata_0 (
    .clk (clk), .load (entry_load[0]), .value (entry_wdata[0]));
  load_counter #(.GROUP("entry_wdata[1]"), .BITS(64)) u_wdata_1 (
    .clk (clk), .load (entry_load[1]), .value (entry_wdata[1]));
  load_counter #(.GROUP("entry_wdata[2]"), .BITS(64)) u_wdata_2 (
    .clk (clk), .load (entry_load[2]), .value (entry_wdata[2]));
  load_counter #(.GROUP("entry_wdata[3]"), .BITS(64)) u_wdata_3 (
    .clk (clk), .load (entry_load[3]), .value (entry_wdata[3]));

  // Whole groups
  load_counter #(.GROUP("entry_wdata[3:1]"), .BITS(192)) u_wdata_upper (
    .clk (clk), .load (|entry_load[3:1]), .value (entry_wdata[3:1]));
  load_counter #(.GROUP("entry_request[0]"), .BITS(12)) u_request_head (
    .clk (clk), .load (entry_load[0]), .value (entry_request[0]));
  load_counter #(.GROUP("entry_request[3:1]"), .BITS(36)) u_request_upper (
    .clk (clk), .load (|entry_load[3:1]), .value (entry_request[3:1]));
  load_counter #(.GROUP("gain_written"), .BITS(128)) u_gain_written (
    .clk (clk), .load (gain_flag_set || gain_clear), .value (gain_written));
  load_counter #(.GROUP("mem_rsp_data"), .BITS(64)) u_rsp_data (
    .clk (clk), .load (1'b1), .value (mem_rsp_data));
  load_counter #(.GROUP("reply_answer"), .BITS(8)) u_reply (
    .clk (clk), .load (1'b1),
    .value ({reply_valid, reply_read, reply_sram, answer_valid, answer_read, answer_sram}));

  // Queue traffic
  load_counter #(.GROUP("push"), .BITS(1)) u_push (.clk (clk), .load (push), .value (push));
  load_counter #(.GROUP("issue"), .BITS(1)) u_issue (.clk (clk), .load (issue), .value (issue));
  load_counter #(.GROUP("mem_req_ready"), .BITS(1)) u_ready (
    .clk (clk), .load (mem_req_ready), .value (mem_req_ready));

endmodule

module rfi_correlator_loads
  import rfi_pkg::*;
(
  input logic                            clk,
  input logic                            block_first,
  input logic [7:0]                      sample_ref,
  input logic signed [8:0]               ant_product_re [ANTENNAS],
  input logic signed [8:0]               ant_product_im [ANTENNAS],
  input logic signed [BEAM_BITS+SAMPLE_BITS-1:0] beam_product_rr [LANES],
  input logic signed [BEAM_BITS+SAMPLE_BITS-1:0] beam_product_ii [LANES],
  input logic signed [BEAM_BITS+SAMPLE_BITS-1:0] beam_product_ir [LANES],
  input logic signed [BEAM_BITS+SAMPLE_BITS-1:0] beam_product_ri [LANES],
  input logic [7:0]                      power_product,
  input logic signed [ANT_SUM_BITS-1:0]  ant_acc_re [ANTENNAS],
  input logic signed [ANT_SUM_BITS-1:0]  ant_acc_im [ANTENNAS],
  input logic signed [BEAM_SUM_BITS-1:0] beam_acc_re [LANES],
  input logic signed [BEAM_SUM_BITS-1:0] beam_acc_im [LANES],
  input logic [POWER_SUM_BITS-1:0]       power_acc
);

  localparam int PRODUCT = BEAM_BITS + SAMPLE_BITS;

  logic                             product_nonzero;

  logic [ANTENNAS*9-1:0]            ant_product_re_bits;
  logic [ANTENNAS*9-1:0]            ant_product_im_bits;
  logic [ANTENNAS*ANT_SUM_BITS-1:0] ant_acc_re_bits;
  logic [ANTENNAS*ANT_SUM_BITS-1:0] ant_acc_im_bits;
  logic [LANES*4*PRODUCT-1:0]       beam_product_bits;
  logic [LANES*2*BEAM_SUM_BITS-1:0] beam_acc_bits;

  // Pack the arrays, antenna 0 and lane 0 in the low bits
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    assign ant_product_re_bits[9*a +: 9] = ant_product_re[a];
    assign ant_product_im_bits[9*a +: 9] = ant_product_im[a];
    assign ant_acc_re_bits[ANT_SUM_BITS*a +: ANT_SUM_BITS] = ant_acc_re[a];
    assign ant_acc_im_bits[ANT_SUM_BITS*a +: ANT_SUM_BITS] = ant_acc_im[a];
  end
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign beam_product_bits[4*PRODUCT*l +: 4*PRODUCT] =
      {beam_product_ri[l], beam_product_ir[l], beam_product_ii[l], beam_product_rr[l]};
    assign beam_acc_bits[2*BEAM_SUM_BITS*l +: 2*BEAM_SUM_BITS] = {beam_acc_im[l], beam_acc_re[l]};
  end

  assign product_nonzero = ant_product_re_bits != '0 || ant_product_im_bits != '0;

  // Every group is written at every edge
  load_counter #(.GROUP("ant_product_re"), .BITS(ANTENNAS*9)) u_ant_product_re (
    .clk (clk), .load (1'b1), .value (ant_product_re_bits));
  load_counter #(.GROUP("ant_product_im"), .BITS(ANTENNAS*9)) u_ant_product_im (
    .clk (clk), .load (1'b1), .value (ant_product_im_bits));
  load_counter #(.GROUP("ant_acc_re"), .BITS(ANTENNAS*ANT_SUM_BITS)) u_ant_acc_re (
    .clk (clk), .load (1'b1), .value (ant_acc_re_bits));
  load_counter #(.GROUP("ant_acc_im"), .BITS(ANTENNAS*ANT_SUM_BITS)) u_ant_acc_im (
    .clk (clk), .load (1'b1), .value (ant_acc_im_bits));
  load_counter #(.GROUP("beam_product"), .BITS(LANES*4*PRODUCT)) u_beam_product (
    .clk (clk), .load (1'b1), .value (beam_product_bits));
  load_counter #(.GROUP("beam_acc"), .BITS(LANES*2*BEAM_SUM_BITS)) u_beam_acc (
    .clk (clk), .load (1'b1), .value (beam_acc_bits));
  load_counter #(.GROUP("power_product"), .BITS(8)) u_power_product (
    .clk (clk), .load (1'b1), .value (power_product));
  load_counter #(.GROUP("power_acc"), .BITS(POWER_SUM_BITS)) u_power_acc (
    .clk (clk), .load (1'b1), .value (power_acc));

  // Inputs behind the sums
  load_counter #(.GROUP("block_first"), .BITS(1)) u_block_first (
    .clk (clk), .load (block_first), .value (block_first));
  load_counter #(.GROUP("sample_ref_nonzero"), .BITS(8)) u_ref (
    .clk (clk), .load (sample_ref != 8'd0), .value (sample_ref));
  load_counter #(.GROUP("ant_product_nonzero"), .BITS(1)) u_product_nonzero (
    .clk (clk), .load (product_nonzero), .value (product_nonzero));

endmodule

module rfi_input_loads (
  input logic        clk,
  input logic        transfer,
  input logic        sample_valid,
  input logic [63:0] sample_ant,
  input logic [7:0]  sample_ref
);

  load_counter #(.GROUP("sample_ant"), .BITS(64)) u_sample_ant (
    .clk (clk), .load (1'b1), .value (sample_ant));
  load_counter #(.GROUP("sample_valid"), .BITS(1)) u_sample_valid (
    .clk (clk), .load (sample_valid), .value (sample_valid));
  load_counter #(.GROUP("transfer"), .BITS(1)) u_transfer (
    .clk (clk), .load (transfer), .value (transfer));

  // Count references left standing between transfers, which the correlator would add
  load_counter #(.GROUP("sample_ref_idle"), .BITS(8)) u_ref_idle (
    .clk (clk), .load (!sample_valid && sample_ref != 8'd0), .value (sample_ref));

endmodule

module rfi_canceller_loads
  import rfi_pkg::*;
(
  input logic                     clk,
  input logic [BEAM_BUS_BITS-1:0] stage_beam [GAIN_WORDS+1]
);

  logic [(GAIN_WORDS+1)*BEAM_BUS_BITS-1:0] stage_beam_bits;

  for (genvar k = 0; k <= GAIN_WORDS; k++) begin : g_stage
    assign stage_beam_bits[BEAM_BUS_BITS*k +: BEAM_BUS_BITS] = stage_beam[k];
  end

  load_counter #(.GROUP("stage_beam"), .BITS((GAIN_WORDS+1)*BEAM_BUS_BITS)) u_stage_beam (
    .clk (clk), .load (1'b1), .value (stage_beam_bits));

endmodule

// Bind the monitors into every partition, by the names of release 1.5's RTL
bind rfi_memory_port rfi_memory_port_loads u_loads (
  .clk (clk), .issue (issue), .push (push), .mem_req_ready (mem_req_ready), .push_slot (push_slot),
  .entry_write (entry_write), .entry_sram (entry_sram), .entry_addr (entry_addr), .entry_wdata (entry_wdata),
  .gain_flag_set (gain_flag_set), .gain_clear (gain_clear), .gain_written (gain_written),
  .mem_rsp_data (mem_rsp_data), .reply_valid (reply_valid), .reply_read (reply_read),
  .reply_sram (reply_sram), .answer_valid (answer_valid), .answer_read (answer_read),
  .answer_sram (answer_sram));

bind rfi_correlator rfi_correlator_loads u_loads (
  .clk (clk), .block_first (block_first), .sample_ref (sample_ref),
  .ant_product_re (ant_product_re), .ant_product_im (ant_product_im),
  .beam_product_rr (beam_product_rr), .beam_product_ii (beam_product_ii),
  .beam_product_ir (beam_product_ir), .beam_product_ri (beam_product_ri),
  .power_product (power_product), .ant_acc_re (ant_acc_re), .ant_acc_im (ant_acc_im),
  .beam_acc_re (beam_acc_re), .beam_acc_im (beam_acc_im), .power_acc (power_acc));

bind rfi_input rfi_input_loads u_loads (
  .clk (clk), .transfer (transfer), .sample_valid (sample_valid), .sample_ant (sample_ant),
  .sample_ref (sample_ref));

bind rfi_canceller rfi_canceller_loads u_loads (
  .clk (clk), .stage_beam (stage_beam));

`default_nettype wire
