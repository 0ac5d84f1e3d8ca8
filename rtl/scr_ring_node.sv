// Register ring node

module scr_ring_node
  import scr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_ready,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_code,
  input  logic [15:0] ack_rdata
);

  localparam logic [1:0] CMD_READ     = 2'b00;
  localparam logic [1:0] CMD_WRITE    = 2'b01;
  localparam logic [1:0] CMD_RESPONSE = 2'b10;
  localparam logic [1:0] CMD_RESERVED = 2'b11;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    RELEASE,
    SEND_HEADER,
    SEND_ADDR_HIGH,
    SEND_ADDR_LOW,
    SEND_DATA_HIGH,
    SEND_DATA_LOW
  } state_t;

  state_t      state;
  logic        busy;
  logic        sending;
  logic        ready_sync;
  logic        ack_sync;
  logic [2:0]  byte_count;
  logic        first_byte;
  logic [1:0]  in_command;
  logic [5:0]  in_hop;
  logic        start_forward;
  logic        start_take;
  logic        frame_forward;
  logic        frame_take;
  logic        forward_now;
  logic [7:0]  forward_byte;
  logic [4:1]  take_byte;
  logic        take_done;
  logic [1:0]  command;
  logic [7:0]  addr_high;
  logic [7:0]  addr_low;
  logic [7:0]  data_high;
  logic [7:0]  data_low;
  logic [1:0]  code;
  logic [1:0]  final_code;
  logic        overrun;
  logic        ack_seen;
  logic        load_read_data;
  logic [7:0]  response_byte;
  logic        mode_clk;
  logic        command_clk;
  logic        addr_high_clk;
  logic        addr_low_clk;
  logic        data_high_clk;
  logic        data_low_clk;
  logic        code_clk;
  logic        out_clk;

  // Synchronizers from the core domain
  scr_sync2 u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  scr_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Byte position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (!ring_in_valid || byte_count == 3'd4) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Decide the frame on its header
  assign busy          = state != IDLE;
  assign first_byte    = ring_in_valid && byte_count == 3'd0;
  assign in_command    = ring_in_data[7:6];
  assign in_hop        = ring_in_data[5:0];
  assign start_forward = !busy && (in_command == CMD_RESPONSE || in_hop != 6'd0);
  assign start_take    = !busy && in_command != CMD_RESPONSE && in_hop == 6'd0;

  scr_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (first_byte),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_forward <= 1'b0;
      frame_take    <= 1'b0;
    end else begin
      frame_forward <= start_forward;
      frame_take    <= start_take;
    end
  end

  // Forwarded bytes
  always_comb begin
    forward_byte = ring_in_data;
    if (first_byte) begin
      forward_now = start_forward;
      if (in_command != CMD_RESPONSE) begin
        forward_byte[5:0] = in_hop - 6'd1;
      end
    end else begin
      forward_now = ring_in_valid && frame_forward;
    end
  end

  // Taken bytes
  for (genvar k = 1; k <= 4; k++) begin : g_take
    assign take_byte[k] = ring_in_valid && frame_take && byte_count == 3'(k);
  end

  assign take_done = take_byte[4];

  // Request fields
  // These have no reset on purpose. A ring reset must not change the fields
  // under a request that the core is still executing.
  scr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (first_byte && start_take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= in_command;
  end

  scr_clock_gate u_addr_high_gate (
    .clk         (clk),
    .enable      (take_byte[1]),
    .test_enable (scan_en),
    .gated_clk   (addr_high_clk)
  );

  always_ff @(posedge addr_high_clk) begin
    addr_high <= ring_in_data;
  end

  scr_clock_gate u_addr_low_gate (
    .clk         (clk),
    .enable      (take_byte[2]),
    .test_enable (scan_en),
    .gated_clk   (addr_low_clk)
  );

  always_ff @(posedge addr_low_clk) begin
    addr_low <= ring_in_data;
  end

  // Request data, replaced by the read data once the core answers
  assign ack_seen       = state == REQUEST && ack_sync;
  assign load_read_data = ack_seen && command == CMD_READ && ack_code == 2'b00;

  scr_clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      (take_byte[3] || load_read_data),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_high_clk) begin
    data_high <= busy ? ack_rdata[15:8] : ring_in_data;
  end

  scr_clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (take_byte[4] || load_read_data),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= busy ? ack_rdata[7:0] : ring_in_data;
  end

  assign req_write = command == CMD_WRITE;
  assign req_addr  = {addr_high, addr_low};
  assign req_wdata = {data_high, data_low};

  // Response code
  scr_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (take_done || ack_seen),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 2'b00;
    end else if (take_done) begin
      code <= command == CMD_RESERVED ? 2'b10 : 2'b01;
    end else begin
      code <= ack_code;
    end
  end

  // Overrun since the last taken request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (take_done) begin
      overrun <= 1'b0;
    end else if (ring_in_valid && busy) begin
      overrun <= 1'b1;
    end
  end

  assign final_code = (code == 2'b00 && overrun) ? 2'b11 : code;

  // Handshake and response sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_done) begin
            if (command == CMD_RESERVED || !ready_sync) begin
              state <= SEND_HEADER;
            end else begin
              state <= WAIT_ACK_LOW;
            end
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            req   <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: state <= SEND_ADDR_HIGH;
        SEND_ADDR_HIGH: state <= SEND_ADDR_LOW;
        SEND_ADDR_LOW: state <= SEND_DATA_HIGH;
        SEND_DATA_HIGH: state <= SEND_DATA_LOW;
        default: state <= IDLE;
      endcase
    end
  end

  // Response bytes
  assign sending = state == SEND_HEADER
                || state == SEND_ADDR_HIGH
                || state == SEND_ADDR_LOW
                || state == SEND_DATA_HIGH
                || state == SEND_DATA_LOW;

  always_comb begin
    case (state)
      SEND_ADDR_HIGH: response_byte = addr_high;
      SEND_ADDR_LOW: response_byte = addr_low;
      SEND_DATA_HIGH: response_byte = data_high;
      SEND_DATA_LOW: response_byte = data_low;
      default: response_byte = {CMD_RESPONSE, 4'b0000, final_code};
    endcase
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward_now || sending;
    end
  end

  scr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (forward_now || sending),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= sending ? response_byte : forward_byte;
    end
  end

endmodule
