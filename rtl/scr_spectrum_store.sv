// Spectrum bank access

module scr_spectrum_store
  import scr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 wr_valid,
  input  logic [1:0]           wr_beam,
  input  logic [HALF_BITS-1:0] wr_index,
  // The banks keep bits [15:0] of the lane outputs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0] wr_even_re,
  input  logic [LANE_BITS-1:0] wr_even_im,
  input  logic [LANE_BITS-1:0] wr_odd_re,
  input  logic [LANE_BITS-1:0] wr_odd_im,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 rd_valid,
  input  logic                 rd_odd,
  input  logic [7:0]           rd_addr,
  output logic [31:0]          rd_data_even,
  output logic [31:0]          rd_data_odd,
  output logic                 even_en,
  output logic                 even_we,
  output logic [7:0]           even_addr,
  output logic [31:0]          even_wdata,
  input  logic [31:0]          even_rdata,
  output logic                 odd_en,
  output logic                 odd_we,
  output logic [7:0]           odd_addr,
  output logic [31:0]          odd_wdata,
  input  logic [31:0]          odd_rdata
);

  // Reverse the stream position
  logic [HALF_BITS-1:0] bin_word;

  always_comb begin
    for (int i = 0; i < HALF_BITS; i++) begin
      bin_word[i] = wr_index[HALF_BITS-1-i];
    end
  end

  logic [7:0] wr_addr;

  assign wr_addr = 8'(wr_beam * HALF) + 8'(bin_word);

  // Select each bank port
  logic even_read;
  logic odd_read;

  assign even_read = rd_valid & ~rd_odd;
  assign odd_read = rd_valid & rd_odd;

  // Never write and read one bank in one cycle
  always_ff @(posedge clk) begin
    assert (!(wr_valid && rd_valid));
  end

  // Drive the enables, and flag the cycle in which read data leaves each macro
  logic even_read_done;
  logic odd_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_en        <= 1'b0;
      even_we        <= 1'b0;
      odd_en         <= 1'b0;
      odd_we         <= 1'b0;
      even_read_done <= 1'b0;
      odd_read_done  <= 1'b0;
    end else begin
      even_en        <= wr_valid | even_read;
      even_we        <= wr_valid;
      odd_en         <= wr_valid | odd_read;
      odd_we         <= wr_valid;
      even_read_done <= even_en & ~even_we;
      odd_read_done  <= odd_en & ~odd_we;
    end
  end

  // Register the bank E address
  logic even_address_clk;

  scr_clock_gate u_even_address_gate (
    .clk         (clk),
    .enable      (wr_valid | even_read),
    .test_enable (scan_en),
    .gated_clk   (even_address_clk)
  );

  always_ff @(posedge even_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_addr <= '0;
    end else if (wr_valid) begin
      even_addr <= wr_addr;
    end else begin
      even_addr <= rd_addr;
    end
  end

  // Register the bank O address
  logic odd_address_clk;

  scr_clock_gate u_odd_address_gate (
    .clk         (clk),
    .enable      (wr_valid | odd_read),
    .test_enable (scan_en),
    .gated_clk   (odd_address_clk)
  );

  always_ff @(posedge odd_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_addr <= '0;
    end else if (wr_valid) begin
      odd_addr <= wr_addr;
    end else begin
      odd_addr <= rd_addr;
    end
  end

  // Register the write data
  logic write_clk;

  scr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    even_wdata <= {wr_even_im[15:0], wr_even_re[15:0]};
    odd_wdata  <= {wr_odd_im[15:0], wr_odd_re[15:0]};
  end

  // Capture bank E read data
  logic even_capture_clk;

  scr_clock_gate u_even_capture_gate (
    .clk         (clk),
    .enable      (even_read_done),
    .test_enable (scan_en),
    .gated_clk   (even_capture_clk)
  );

  always_ff @(posedge even_capture_clk) begin
    rd_data_even <= even_rdata;
  end

  // Capture bank O read data
  logic odd_capture_clk;

  scr_clock_gate u_odd_capture_gate (
    .clk         (clk),
    .enable      (odd_read_done),
    .test_enable (scan_en),
    .gated_clk   (odd_capture_clk)
  );

  always_ff @(posedge odd_capture_clk) begin
    rd_data_odd <= odd_rdata;
  end

endmodule
