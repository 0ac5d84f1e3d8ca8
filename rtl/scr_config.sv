// Configuration registers

module scr_config
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  core_ready,
  input  logic                  req,
  input  logic                  req_write,
  input  logic [15:0]           req_addr,
  // Unused data bits are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  ack,
  output logic [1:0]            ack_code,
  output logic [15:0]           ack_rdata,
  output logic [7:0]            enable_live,
  output logic                  map_write,
  output logic [5:0]            map_addr,
  output logic [MAP_BITS-1:0]   map_wdata,
  input  logic [MAP_BITS-1:0]   map_rdata,
  output logic                  commit,
  input  logic                  commit_pending,
  output logic                  gain_req,
  output logic                  gain_write,
  output logic [1:0]            gain_beam,
  output logic [POINT_BITS-1:0] gain_bin,
  output logic [GAIN_BITS-1:0]  gain_wdata,
  input  logic                  gain_done,
  input  logic [GAIN_BITS-1:0]  gain_rdata,
  input  logic [3:0]            rx_has_block,
  input  logic [3:0]            tx_active,
  input  logic [3:0]            gain_event,
  input  logic [3:0]            output_event
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    GAIN_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        abandoned;
  logic        hit_points;
  logic        hit_enable;
  logic        hit_commit;
  logic        hit_status;
  logic        hit_saturation;
  logic        hit_map;
  logic        hit_gain;
  logic        rejected;
  logic        execute;
  logic        finish;
  logic [15:0] read_value;
  logic [15:0] map_value;
  logic        enable_clk;
  logic        gain_clk;
  logic        ack_clk;
  logic [7:0]  saturation;
  logic [7:0]  saturation_clear;

  // Request synchronizer
  scr_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Ready flag for the ring side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Decode the held request fields
  assign hit_points = req_addr == 16'h0000;
  assign hit_enable = req_addr == 16'h0001;
  assign hit_commit = req_addr == 16'h0002;
  assign hit_status = req_addr == 16'h0003;
  assign hit_saturation = req_addr == 16'h0004;
  assign hit_map    = req_addr[15:6] == 10'h004 && 32'(req_addr[3:0]) < SLOTS;
  assign hit_gain   = req_addr[15:9] == 7'h01 && 32'(req_addr[6:0]) < POINTS;

  always_comb begin
    if (req_write) begin
      rejected = !(hit_enable || hit_commit || hit_saturation || hit_map || hit_gain);
    end else begin
      rejected = !(hit_points || hit_enable || hit_commit || hit_status || hit_saturation || hit_map || hit_gain);
    end
  end

  // Handshake state
  assign execute = state == EXECUTE;
  assign finish  = (execute && !hit_gain) || (state == GAIN_WAIT && gain_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (hit_gain) begin
            state <= GAIN_WAIT;
          end else begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end
        GAIN_WAIT: begin
          if (gain_done) begin
            if (abandoned || !req_sync) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Mark a gain access whose request fell while it waited
  // A ring reset can drop the request and raise a new one before the gain
  // table is free, so the late result must not answer the new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else begin
      abandoned <= state == GAIN_WAIT && (abandoned || !req_sync);
    end
  end

  // Enable register
  scr_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (execute && req_write && hit_enable),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_live <= '0;
    end else begin
      enable_live <= req_wdata[7:0];
    end
  end

  // SATURATION register
  // Sticky flags on the free-running clock: [3:0] gain events of tx0 to tx3,
  // [7:4] output events. A write clears the flags whose data bit is 1 in its
  // execute cycle, and an event in the same cycle wins over the clear. Only
  // the core reset clears them.
  assign saturation_clear = (execute && req_write && hit_saturation) ? req_wdata[7:0] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation <= '0;
    end else begin
      saturation <= {output_event, gain_event} | (saturation & ~saturation_clear);
    end
  end

  // Commit pulse
  assign commit = execute && req_write && hit_commit && req_wdata[0];

  // Map access
  assign map_write = execute && req_write && hit_map;
  assign map_addr  = req_addr[5:0];

  always_comb begin
    map_wdata = '0;
    map_wdata[MAP_BITS-1] = req_wdata[6];
    map_wdata[SLOT_BITS +: 2] = req_wdata[5:4];
    map_wdata[SLOT_BITS-1:0] = req_wdata[SLOT_BITS-1:0];
  end

  always_comb begin
    map_value = '0;
    map_value[6] = map_rdata[MAP_BITS-1];
    map_value[5:4] = map_rdata[SLOT_BITS +: 2];
    map_value[SLOT_BITS-1:0] = map_rdata[SLOT_BITS-1:0];
  end

  // Gain request fields
  // Hold a copy because a ring reset frees the ring node to overwrite its
  // request fields while the gain table still waits for its window.
  scr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (execute && hit_gain),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_write <= 1'b0;
      gain_beam  <= '0;
      gain_bin   <= '0;
      gain_wdata <= '0;
    end else begin
      gain_write <= req_write;
      gain_beam  <= req_addr[8:7];
      gain_bin   <= req_addr[POINT_BITS-1:0];
      gain_wdata <= req_wdata[GAIN_BITS-1:0];
    end
  end

  assign gain_req = state == GAIN_WAIT;

  // Read data
  always_comb begin
    read_value = '0;
    if (hit_points) begin
      read_value = 16'(POINTS);
    end
    if (hit_enable) begin
      read_value[7:0] = enable_live;
    end
    if (hit_commit) begin
      read_value[0] = commit_pending;
    end
    if (hit_status) begin
      read_value[8:0] = {commit_pending, tx_active, rx_has_block};
    end
    if (hit_saturation) begin
      read_value[7:0] = saturation;
    end
    if (hit_map) begin
      read_value = map_value;
    end
  end

  // Acknowledge fields
  // These keep their value through a core reset, so that an acknowledge
  // cut short by the reset still carries the result of the access.
  scr_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (execute) begin
      ack_code  <= rejected ? 2'b10 : 2'b00;
      ack_rdata <= read_value;
    end else begin
      ack_code  <= 2'b00;
      ack_rdata <= 16'(gain_rdata);
    end
  end

endmodule
