// Reset synchronizer

module scr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  // Synchronize assertion and release alike, so that every register of the
  // domain leaves and enters reset just after one clock edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Pass the raw pin in scan mode, so shifted data cannot reset the domain
  assign rst_n = scan_mode ? rst_pin_n : stage2;

endmodule
