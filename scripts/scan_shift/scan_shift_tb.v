// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;
  parameter CHAINS = 1;
  parameter CYCLES = 1;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [4095:0] pattern_file;
  reg [4095:0] samples_file;
  integer samples;
  integer cycle;

  scan_shift_dut dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift at 20 MHz
  always #25 clock = ~clock;

  // Record each chain's output ahead of every edge, then apply the next bit
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", samples_file)) begin
      $display("FAIL: give +pattern= and +samples=");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(samples_file, "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 200 == 0)
        $display("cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(samples);
    $finish;
  end
endmodule
