// Block schedule

module scr_scheduler
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            enable_live,
  output logic [CYCLE_BITS-1:0] period_cycle,
  output logic [3:0]            frame_phase,
  output logic [7:0]            enable_sampled
);

  // Count period cycles and frame phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= '0;
      frame_phase  <= '0;
    end else begin
      if (period_cycle == CYCLE_BITS'(PERIOD - 1)) begin
        period_cycle <= '0;
      end else begin
        period_cycle <= period_cycle + 1'b1;
      end
      if (frame_phase == 4'd11) begin
        frame_phase <= '0;
      end else begin
        frame_phase <= frame_phase + 1'b1;
      end
    end
  end

  // Sample the beam enables
  logic sample_clk;

  scr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (period_cycle == CYCLE_BITS'(SAMPLE_CYCLE)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_sampled <= '0;
    end else begin
      enable_sampled <= enable_live;
    end
  end

endmodule
