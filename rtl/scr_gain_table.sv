// Gain table port

module scr_gain_table
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CYCLE_BITS-1:0] period_cycle,
  input  logic                  rd_valid,
  input  logic                  rd_high,
  input  logic [7:0]            rd_addr,
  output logic [GAIN_BITS-1:0]  rd_data,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [1:0]            cfg_beam,
  input  logic [POINT_BITS-1:0] cfg_bin,
  input  logic [GAIN_BITS-1:0]  cfg_wdata,
  output logic                  cfg_done,
  output logic [GAIN_BITS-1:0]  cfg_rdata,
  output logic                  sram_en,
  output logic                  sram_we,
  output logic [7:0]            sram_addr,
  output logic [31:0]           sram_wdata,
  output logic [31:0]           sram_wmask,
  // Only the two gain fields of a word are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           sram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                 window_free;
  logic                 cfg_issue;
  logic                 cfg_busy;
  logic                 cfg_at_pins;
  logic                 cfg_captured;
  logic                 pin_high;
  logic                 read_at_pins;
  logic                 read_data_valid;
  logic                 data_high;
  logic                 capture_high;
  logic [GAIN_BITS-1:0] capture_low_field;
  logic [GAIN_BITS-1:0] capture_high_field;
  logic                 pin_clk;
  logic                 write_clk;
  logic                 data_clk;
  logic                 capture_clk;

  // Ring access window
  // The pins load one cycle after the issue, so the issue cycle is checked
  // one cycle ahead of the crossbar window.
  assign window_free = period_cycle < CYCLE_BITS'(GAIN_BUSY_FIRST - 1)
                    || period_cycle > CYCLE_BITS'(GAIN_BUSY_LAST - 1);
  assign cfg_issue   = cfg_req && !cfg_busy && window_free;

  // Check that a crossbar read never meets a ring access
  always_comb begin
    pin_conflict: assert (!(rd_valid && cfg_issue));
  end

  // Ring access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy     <= 1'b0;
      cfg_at_pins  <= 1'b0;
      cfg_captured <= 1'b0;
      cfg_done     <= 1'b0;
    end else begin
      cfg_busy     <= (cfg_busy && !cfg_done) || cfg_issue;
      cfg_at_pins  <= cfg_issue;
      cfg_captured <= cfg_at_pins;
      cfg_done     <= cfg_captured;
    end
  end

  // Macro enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en         <= 1'b0;
      read_at_pins    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      sram_en         <= rd_valid || cfg_issue;
      read_at_pins    <= rd_valid || (cfg_issue && !cfg_write);
      read_data_valid <= read_at_pins;
    end
  end

  // Address and field at the pins
  scr_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (rd_valid || cfg_issue),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_we   <= 1'b0;
      sram_addr <= '0;
      pin_high  <= 1'b0;
    end else if (rd_valid) begin
      sram_we   <= 1'b0;
      sram_addr <= rd_addr;
      pin_high  <= rd_high;
    end else begin
      sram_we   <= cfg_write;
      sram_addr <= {cfg_beam[1], 7'(cfg_bin)};
      pin_high  <= cfg_beam[0];
    end
  end

  // Write data and mask at the pins
  scr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_issue && cfg_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
      sram_wmask <= '0;
    end else begin
      sram_wdata <= {4'b0, cfg_wdata, 4'b0, cfg_wdata};
      sram_wmask <= cfg_beam[0] ? 32'h0FFF_0000 : 32'h0000_0FFF;
    end
  end

  // Field of the read in flight
  scr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_at_pins),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_high <= 1'b0;
    end else begin
      data_high <= pin_high;
    end
  end

  // Read capture beside the macro
  scr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_low_field  <= '0;
      capture_high_field <= '0;
      capture_high       <= 1'b0;
    end else begin
      capture_low_field  <= sram_rdata[11:0];
      capture_high_field <= sram_rdata[27:16];
      capture_high       <= data_high;
    end
  end

  // Field select
  assign rd_data   = capture_high ? capture_high_field : capture_low_field;
  assign cfg_rdata = rd_data;

endmodule
