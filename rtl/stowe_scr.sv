// Stowe-SCR top level

module stowe_scr
  import scr_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         rx0_tvalid,
  input  logic [15:0]  rx0_tdata,
  input  logic         rx1_tvalid,
  input  logic [15:0]  rx1_tdata,
  input  logic         rx2_tvalid,
  input  logic [15:0]  rx2_tdata,
  input  logic         rx3_tvalid,
  input  logic [15:0]  rx3_tdata,

  output logic         tx0_tvalid,
  output logic [23:0]  tx0_tdata,
  output logic         tx1_tvalid,
  output logic [23:0]  tx1_tdata,
  output logic         tx2_tvalid,
  output logic [23:0]  tx2_tdata,
  output logic         tx3_tvalid,
  output logic [23:0]  tx3_tdata,

  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [127:0] pt_out_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_int_n;
  logic ring_rst_int_n;

  scr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_int_n)
  );

  scr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_rst_int_n)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Schedule
  logic [CYCLE_BITS-1:0] period_cycle;
  logic [3:0]            frame_phase;
  logic [7:0]            enable_live;
  logic [7:0]            enable_sampled;

  scr_scheduler u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .enable_live    (enable_live),
    .period_cycle   (period_cycle),
    .frame_phase    (frame_phase),
    .enable_sampled (enable_sampled)
  );

  // Input buffers
  logic [3:0]  rx_valid;
  logic [15:0] rx_data [4];
  logic [3:0]  rx_has_block;
  logic [3:0]  forward_tag;

  assign rx_valid = {rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx_data[0] = rx0_tdata;
  assign rx_data[1] = rx1_tdata;
  assign rx_data[2] = rx2_tdata;
  assign rx_data[3] = rx3_tdata;

  logic                 ibuf_wr_en   [2];
  logic [7:0]           ibuf_wr_addr [2];
  logic [31:0]          ibuf_wr_data [2];
  logic                 ibuf_rd_en   [2];
  logic [7:0]           ibuf_rd_addr [2];
  logic [31:0]          ibuf_rd_data [2];
  logic                 fwd_valid    [2];
  logic [1:0]           fwd_beam     [2];
  logic [IN_BITS-1:0]   fwd_re       [2];
  logic [IN_BITS-1:0]   fwd_im       [2];

  for (genvar b = 0; b < 2; b++) begin : g_input
    scr_input_buffer #(.FIRST_BEAM(2 * b)) u_input (
      .clk            (core_clk),
      .rst_n          (core_rst_int_n),
      .scan_en        (scan_en),
      .period_cycle   (period_cycle),
      .frame_phase    (frame_phase),
      .rx_valid       (rx_valid[2*b +: 2]),
      .rx_data0       (rx_data[2*b]),
      .rx_data1       (rx_data[2*b+1]),
      .enable_live    (enable_live[2*b +: 2]),
      .enable_sampled (enable_sampled[2*b +: 2]),
      .wr_en          (ibuf_wr_en[b]),
      .wr_addr        (ibuf_wr_addr[b]),
      .wr_data        (ibuf_wr_data[b]),
      .rd_en          (ibuf_rd_en[b]),
      .rd_addr        (ibuf_rd_addr[b]),
      .rd_data        (ibuf_rd_data[b]),
      .has_block      (rx_has_block[2*b +: 2]),
      .forward_tag    (forward_tag[2*b +: 2]),
      .src_valid      (fwd_valid[b]),
      .src_beam       (fwd_beam[b]),
      .src_re         (fwd_re[b]),
      .src_im         (fwd_im[b])
    );
  end

  scr_sram_2p u_ibuf0 (
    .clk      (core_clk),
    .a_en     (ibuf_wr_en[0]),
    .a_addr   (ibuf_wr_addr[0]),
    .a_wdata  (ibuf_wr_data[0]),
    .b_en     (ibuf_rd_en[0]),
    .b_addr   (ibuf_rd_addr[0]),
    .b_rdata  (ibuf_rd_data[0])
  );

  scr_sram_2p u_ibuf1 (
    .clk      (core_clk),
    .a_en     (ibuf_wr_en[1]),
    .a_addr   (ibuf_wr_addr[1]),
    .a_wdata  (ibuf_wr_data[1]),
    .b_en     (ibuf_rd_en[1]),
    .b_addr   (ibuf_rd_addr[1]),
    .b_rdata  (ibuf_rd_data[1])
  );

  // Crossbar and gain
  logic                 xbar_valid;
  logic [1:0]           xbar_beam;
  logic [IN_BITS-1:0]   xbar_re;
  logic [IN_BITS-1:0]   xbar_im;

  logic                 spec_rd_valid;
  logic                 spec_rd_odd;
  logic [7:0]           spec_rd_addr;
  logic [31:0]          spec_rd_data_even;
  logic [31:0]          spec_rd_data_odd;

  logic                 gain_rd_valid;
  logic                 gain_rd_high;
  logic [7:0]           gain_rd_addr;
  logic [GAIN_BITS-1:0] gain_rd_data;

  logic [MAP_BITS-1:0]  map_active [4][SLOTS];
  logic [3:0]           gain_event;

  scr_crossbar u_crossbar (
    .clk               (core_clk),
    .rst_n             (core_rst_int_n),
    .scan_en           (scan_en),
    .period_cycle      (period_cycle),
    .enable_sampled    (enable_sampled[7:4]),
    .forward_tag       (forward_tag),
    .map_active        (map_active),
    .spec_rd_valid     (spec_rd_valid),
    .spec_rd_odd       (spec_rd_odd),
    .spec_rd_addr      (spec_rd_addr),
    .spec_rd_data_even (spec_rd_data_even),
    .spec_rd_data_odd  (spec_rd_data_odd),
    .gain_rd_valid     (gain_rd_valid),
    .gain_rd_high      (gain_rd_high),
    .gain_rd_addr      (gain_rd_addr),
    .gain_rd_data      (gain_rd_data),
    .src_valid         (xbar_valid),
    .src_beam          (xbar_beam),
    .src_re            (xbar_re),
    .src_im            (xbar_im),
    .gain_event        (gain_event)
  );

  // Engine input select; the sources are never valid together
  logic                 eng_in_valid;
  logic                 eng_in_inverse;
  logic [1:0]           eng_in_beam;
  logic [IN_BITS-1:0]   eng_in_re;
  logic [IN_BITS-1:0]   eng_in_im;

  always_comb begin
    eng_in_valid   = fwd_valid[0] | fwd_valid[1] | xbar_valid;
    eng_in_inverse = xbar_valid;
    if (fwd_valid[0]) begin
      eng_in_beam = fwd_beam[0];
      eng_in_re   = fwd_re[0];
      eng_in_im   = fwd_im[0];
    end else if (fwd_valid[1]) begin
      eng_in_beam = fwd_beam[1];
      eng_in_re   = fwd_re[1];
      eng_in_im   = fwd_im[1];
    end else begin
      eng_in_beam = xbar_beam;
      eng_in_re   = xbar_re;
      eng_in_im   = xbar_im;
    end
  end

  // Transform engine
  logic                 eng_out_valid;
  logic                 eng_out_inverse;
  logic [1:0]           eng_out_beam;
  logic [HALF_BITS-1:0] eng_out_index;
  logic [LANE_BITS-1:0] eng_out_even_re;
  logic [LANE_BITS-1:0] eng_out_even_im;
  logic [LANE_BITS-1:0] eng_out_odd_re;
  logic [LANE_BITS-1:0] eng_out_odd_im;

  scr_engine u_engine (
    .clk         (core_clk),
    .rst_n       (core_rst_int_n),
    .scan_en     (scan_en),
    .any_enable  (|enable_sampled),
    .in_valid    (eng_in_valid),
    .in_inverse  (eng_in_inverse),
    .in_beam     (eng_in_beam),
    .in_re       (eng_in_re),
    .in_im       (eng_in_im),
    .out_valid   (eng_out_valid),
    .out_inverse (eng_out_inverse),
    .out_beam    (eng_out_beam),
    .out_index   (eng_out_index),
    .out_even_re (eng_out_even_re),
    .out_even_im (eng_out_even_im),
    .out_odd_re  (eng_out_odd_re),
    .out_odd_im  (eng_out_odd_im)
  );

  // Spectrum banks
  logic        spec_even_en, spec_even_we;
  logic [7:0]  spec_even_addr;
  logic [31:0] spec_even_wdata, spec_even_rdata;
  logic        spec_odd_en, spec_odd_we;
  logic [7:0]  spec_odd_addr;
  logic [31:0] spec_odd_wdata, spec_odd_rdata;

  scr_spectrum_store u_spectrum (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .wr_valid      (eng_out_valid & ~eng_out_inverse),
    .wr_beam       (eng_out_beam),
    .wr_index      (eng_out_index),
    .wr_even_re    (eng_out_even_re),
    .wr_even_im    (eng_out_even_im),
    .wr_odd_re     (eng_out_odd_re),
    .wr_odd_im     (eng_out_odd_im),
    .rd_valid      (spec_rd_valid),
    .rd_odd        (spec_rd_odd),
    .rd_addr       (spec_rd_addr),
    .rd_data_even  (spec_rd_data_even),
    .rd_data_odd   (spec_rd_data_odd),
    .even_en       (spec_even_en),
    .even_we       (spec_even_we),
    .even_addr     (spec_even_addr),
    .even_wdata    (spec_even_wdata),
    .even_rdata    (spec_even_rdata),
    .odd_en        (spec_odd_en),
    .odd_we        (spec_odd_we),
    .odd_addr      (spec_odd_addr),
    .odd_wdata     (spec_odd_wdata),
    .odd_rdata     (spec_odd_rdata)
  );

  scr_sram_1p u_spec_even (
    .clk    (core_clk),
    .en     (spec_even_en),
    .we     (spec_even_we),
    .addr   (spec_even_addr),
    .wdata  (spec_even_wdata),
    .wmask  ('1),
    .rdata  (spec_even_rdata)
  );

  scr_sram_1p u_spec_odd (
    .clk    (core_clk),
    .en     (spec_odd_en),
    .we     (spec_odd_we),
    .addr   (spec_odd_addr),
    .wdata  (spec_odd_wdata),
    .wmask  ('1),
    .rdata  (spec_odd_rdata)
  );

  // Gain table
  logic                 cfg_gain_req;
  logic                 cfg_gain_write;
  logic [1:0]           cfg_gain_beam;
  logic [POINT_BITS-1:0] cfg_gain_bin;
  logic [GAIN_BITS-1:0] cfg_gain_wdata;
  logic                 cfg_gain_done;
  logic [GAIN_BITS-1:0] cfg_gain_rdata;

  logic        gain_en, gain_we;
  logic [7:0]  gain_addr;
  logic [31:0] gain_wdata, gain_wmask, gain_rdata;

  scr_gain_table u_gain_ctl (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .scan_en      (scan_en),
    .period_cycle (period_cycle),
    .rd_valid     (gain_rd_valid),
    .rd_high      (gain_rd_high),
    .rd_addr      (gain_rd_addr),
    .rd_data      (gain_rd_data),
    .cfg_req      (cfg_gain_req),
    .cfg_write    (cfg_gain_write),
    .cfg_beam     (cfg_gain_beam),
    .cfg_bin      (cfg_gain_bin),
    .cfg_wdata    (cfg_gain_wdata),
    .cfg_done     (cfg_gain_done),
    .cfg_rdata    (cfg_gain_rdata),
    .sram_en      (gain_en),
    .sram_we      (gain_we),
    .sram_addr    (gain_addr),
    .sram_wdata   (gain_wdata),
    .sram_wmask   (gain_wmask),
    .sram_rdata   (gain_rdata)
  );

  scr_sram_1p u_gain (
    .clk    (core_clk),
    .en     (gain_en),
    .we     (gain_we),
    .addr   (gain_addr),
    .wdata  (gain_wdata),
    .wmask  (gain_wmask),
    .rdata  (gain_rdata)
  );

  // Routing map
  logic                 cfg_map_write;
  logic [5:0]           cfg_map_addr;
  logic [MAP_BITS-1:0]  cfg_map_wdata;
  logic [MAP_BITS-1:0]  cfg_map_rdata;
  logic                 cfg_commit;
  logic                 commit_pending;

  scr_map u_map (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .period_cycle   (period_cycle),
    .cfg_write      (cfg_map_write),
    .cfg_addr       (cfg_map_addr),
    .cfg_wdata      (cfg_map_wdata),
    .cfg_rdata      (cfg_map_rdata),
    .cfg_commit     (cfg_commit),
    .commit_pending (commit_pending),
    .map_active     (map_active)
  );

  // Output reorder and pacing
  logic        obuf_wr_en;
  logic [7:0]  obuf_wr_addr;
  logic [31:0] obuf_wr_data_even, obuf_wr_data_odd;
  logic        obuf_rd_en_even, obuf_rd_en_odd;
  logic [7:0]  obuf_rd_addr_even, obuf_rd_addr_odd;
  logic [31:0] obuf_rd_data_even, obuf_rd_data_odd;
  logic [3:0]  tx_valid;
  logic [23:0] tx_data [4];
  logic [3:0]  tx_active;
  logic [3:0]  output_event;

  scr_output_reorder u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .period_cycle  (period_cycle),
    .frame_phase   (frame_phase),
    .in_valid      (eng_out_valid & eng_out_inverse),
    .in_beam       (eng_out_beam),
    .in_index      (eng_out_index),
    .in_even_re    (eng_out_even_re),
    .in_even_im    (eng_out_even_im),
    .in_odd_re     (eng_out_odd_re),
    .in_odd_im     (eng_out_odd_im),
    .wr_en         (obuf_wr_en),
    .wr_addr       (obuf_wr_addr),
    .wr_data_even  (obuf_wr_data_even),
    .wr_data_odd   (obuf_wr_data_odd),
    .rd_en_even    (obuf_rd_en_even),
    .rd_addr_even  (obuf_rd_addr_even),
    .rd_data_even  (obuf_rd_data_even),
    .rd_en_odd     (obuf_rd_en_odd),
    .rd_addr_odd   (obuf_rd_addr_odd),
    .rd_data_odd   (obuf_rd_data_odd),
    .tx_valid      (tx_valid),
    .tx_data0      (tx_data[0]),
    .tx_data1      (tx_data[1]),
    .tx_data2      (tx_data[2]),
    .tx_data3      (tx_data[3]),
    .tx_active     (tx_active),
    .output_event  (output_event)
  );

  scr_sram_2p u_obuf_even (
    .clk      (core_clk),
    .a_en     (obuf_wr_en),
    .a_addr   (obuf_wr_addr),
    .a_wdata  (obuf_wr_data_even),
    .b_en     (obuf_rd_en_even),
    .b_addr   (obuf_rd_addr_even),
    .b_rdata  (obuf_rd_data_even)
  );

  scr_sram_2p u_obuf_odd (
    .clk      (core_clk),
    .a_en     (obuf_wr_en),
    .a_addr   (obuf_wr_addr),
    .a_wdata  (obuf_wr_data_odd),
    .b_en     (obuf_rd_en_odd),
    .b_addr   (obuf_rd_addr_odd),
    .b_rdata  (obuf_rd_data_odd)
  );

  assign tx0_tvalid = tx_valid[0];
  assign tx1_tvalid = tx_valid[1];
  assign tx2_tvalid = tx_valid[2];
  assign tx3_tvalid = tx_valid[3];
  assign tx0_tdata  = tx_data[0];
  assign tx1_tdata  = tx_data[1];
  assign tx2_tdata  = tx_data[2];
  assign tx3_tdata  = tx_data[3];

  // Register ring and configuration
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [15:0] ring_req_wdata;
  logic        core_ack;
  logic [1:0]  core_ack_code;
  logic [15:0] core_ack_rdata;
  logic        core_ready;

  scr_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_int_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ack_code       (core_ack_code),
    .ack_rdata      (core_ack_rdata)
  );

  scr_config u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ack_code       (core_ack_code),
    .ack_rdata      (core_ack_rdata),
    .enable_live    (enable_live),
    .map_write      (cfg_map_write),
    .map_addr       (cfg_map_addr),
    .map_wdata      (cfg_map_wdata),
    .map_rdata      (cfg_map_rdata),
    .commit         (cfg_commit),
    .commit_pending (commit_pending),
    .gain_req       (cfg_gain_req),
    .gain_write     (cfg_gain_write),
    .gain_beam      (cfg_gain_beam),
    .gain_bin       (cfg_gain_bin),
    .gain_wdata     (cfg_gain_wdata),
    .gain_done      (cfg_gain_done),
    .gain_rdata     (cfg_gain_rdata),
    .rx_has_block   (rx_has_block),
    .tx_active      (tx_active),
    .gain_event     (gain_event),
    .output_event   (output_event)
  );

  // Pass-through
  scr_passthrough u_pass (
    .clk       (core_clk),
    .rst_n     (core_rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
