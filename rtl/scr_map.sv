// Routing map banks

module scr_map
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CYCLE_BITS-1:0] period_cycle,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [MAP_BITS-1:0]   cfg_wdata,
  output logic [MAP_BITS-1:0]   cfg_rdata,
  input  logic                  cfg_commit,
  output logic                  commit_pending,
  output logic [MAP_BITS-1:0]   map_active [4][SLOTS]
);

  logic [MAP_BITS-1:0] shadow [4][SLOTS];
  logic                copy;
  logic                active_clk;

  // Copy at the end of the last period cycle
  assign copy = commit_pending && (period_cycle == CYCLE_BITS'(PERIOD - 1));

  // Commit request
  // A commit at the copy edge stays pending for the next boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= cfg_commit || (commit_pending && !copy);
    end
  end

  // Shadow bank, one gate per entry
  for (genvar t = 0; t < 4; t++) begin : g_beam
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      logic                entry_write;
      logic                entry_clk;
      logic [MAP_BITS-1:0] entry;

      assign entry_write = cfg_write && (cfg_addr == 6'(16 * t + j));

      scr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= cfg_wdata;
        end
      end

      assign shadow[t][j] = entry;
    end
  end

  // Shadow read
  assign cfg_rdata = shadow[cfg_addr[5:4]][cfg_addr[SLOT_BITS-1:0]];

  // Active bank
  scr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        for (int j = 0; j < SLOTS; j++) begin
          map_active[t][j] <= '0;
        end
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        for (int j = 0; j < SLOTS; j++) begin
          map_active[t][j] <= shadow[t][j];
        end
      end
    end
  end

endmodule
