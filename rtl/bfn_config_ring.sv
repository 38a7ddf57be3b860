// Configuration ring

module bfn_config_ring
  import bfn_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  ring_data_i,
  input  logic                  ring_shift_i,
  input  logic                  ring_update_i,
  output logic                  ring_data_o,
  input  logic [TILE_COUNT-1:0] err_status_i,
  output logic                  net_en_o,
  output logic [TILE_COUNT-1:0] stg_en_o,
  output logic                  err_clear_o,
  output logic                  err_first_o
);

  localparam logic [7:0] BLOCK_ID = 8'h42;
  localparam logic [5:0] ERR_MODE_FIRST = 6'b000001;

  typedef struct packed {
    logic                  err_clear;
    logic [TILE_COUNT-1:0] stg_en;
    logic                  net_en;
  } settings_t;

  typedef struct packed {
    logic [31:0] chain;
    settings_t   settings;
  } ring_reg_t;

  localparam settings_t SETTINGS_RESET = '{err_clear: 1'b0, stg_en: '1, net_en: 1'b1};

  ring_reg_t             ring_q;
  ring_reg_t             ring_next;
  logic [31:0]           chain_q;
  settings_t             settings_q;
  logic [TILE_COUNT-1:0] err_status_sync;
  logic                  err_first_q;
  logic                  err_first_next;
  logic                  chain_enable;
  logic                  settings_enable;
  logic                  chain_clk;
  logic                  settings_clk;

  // Shift, or update the settings and capture status
  always_comb begin
    ring_next = ring_q;
    err_first_next = err_first_q;

    if (!ring_rst_n) begin
      ring_next.settings = SETTINGS_RESET;
      ring_next.chain = {BLOCK_ID, 8'h00, 6'b0, SETTINGS_RESET};
      err_first_next = 1'b0;
    end else if (ring_shift_i) begin
      ring_next.chain = {ring_data_i, ring_q.chain[31:1]};
    end else begin
      ring_next.settings = ring_q.chain[9:0];
      err_first_next = ring_q.chain[15:10] == ERR_MODE_FIRST;
      ring_next.chain = {BLOCK_ID, err_status_sync, 5'b0, err_first_next, ring_q.chain[9:0]};
    end

    chain_enable = ring_shift_i | ring_update_i | !ring_rst_n;
    settings_enable = (ring_update_i & !ring_shift_i) | !ring_rst_n;
  end

  // Load the shift chain
  bfn_clock_gate u_chain_gate (
    .clk         (ring_clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_q <= ring_next.chain;
  end

  // Load the settings
  bfn_clock_gate u_settings_gate (
    .clk         (ring_clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings_q <= ring_next.settings;
    err_first_q <= err_first_next;
  end

  assign ring_q.chain = chain_q;
  assign ring_q.settings = settings_q;
  assign ring_data_o = ring_q.chain[0];

  // Bring the error status into the ring domain
  bfn_sync #(
    .WIDTH (TILE_COUNT)
  ) u_err_flag_sync (
    .clk    (ring_clk),
    .data_i (err_status_i),
    .data_o (err_status_sync)
  );

  // Carry the settings to the core domain
  bfn_sync u_net_en_sync (
    .clk    (core_clk),
    .data_i (ring_q.settings.net_en),
    .data_o (net_en_o)
  );

  bfn_sync #(
    .WIDTH (TILE_COUNT)
  ) u_stg_en_sync (
    .clk    (core_clk),
    .data_i (ring_q.settings.stg_en),
    .data_o (stg_en_o)
  );

  bfn_sync u_err_clear_sync (
    .clk    (core_clk),
    .data_i (ring_q.settings.err_clear),
    .data_o (err_clear_o)
  );

  bfn_sync u_err_first_sync (
    .clk    (core_clk),
    .data_i (err_first_q),
    .data_o (err_first_o)
  );

endmodule
