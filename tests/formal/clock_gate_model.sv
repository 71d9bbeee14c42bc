// Clock gate cell model

// Latch-based gate as the kit's sg13g2_slgcp_1 behaves: the latch is transparent while
// CLK is low and holds GATE | SCE through the high phase, so GCLK pulses only on a rising
// edge at which the latched enable is true. The proofs run with multiclock on, so Yosys
// turns the latch and the gated clocks into logic of its own global clock.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
