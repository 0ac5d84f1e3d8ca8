// Scan clock gate model

// Yosys leaves this cell out when it reads the kit's Liberty, so the scan
// shift simulation takes this model. The enable latch is open while CLK is
// low, as in the kit's own Verilog model.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
