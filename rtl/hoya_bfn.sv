// Hoya-BFN exchange block

module hoya_bfn
  import bfn_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic [EDGE_DATA_BITS-1:0]           west_data_i,
  input  logic [PORT_COUNT-1:0]               west_valid_i,
  output logic [EDGE_DATA_BITS-1:0]           east_data_o,
  output logic [PORT_COUNT-1:0]               east_valid_o,
  input  logic [TILE_COUNT*CTRL_BITS-1:0]     ctrl_i,
  input  logic [TILE_COUNT-1:0]               ctrl_upd_i,
  input  logic [TILE_COUNT*STG_CTRL_BITS-1:0] stg_ctrl_i,
  input  logic                                ring_data_i,
  input  logic                                ring_shift_i,
  input  logic                                ring_update_i,
  output logic                                ring_data_o,
  input  logic                                scan_en,
  // Chain 32 and the top segments are stitched at layout, so scan_in[32] has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]                         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0]                         scan_out
);

  logic                                           core_rst_sync_n;
  logic                                           ring_rst_sync_n;
  logic                                           net_en;
  logic [TILE_COUNT-1:0]                          stg_en;
  logic                                           err_clear;
  logic                                           err_first;
  logic [TILE_COUNT-1:0]                          tile_err;
  logic [TILE_COUNT-1:0]                          err_status;
  logic [TILE_COUNT:0][EDGE_DATA_BITS-1:0]        link_data;
  logic [TILE_COUNT:0][PORT_COUNT-1:0]            link_valid;
  logic [TILE_COUNT-1:0][CTRL_BITS-1:0]           tile_ctrl;
  logic [TILE_COUNT-1:0][STG_CTRL_BITS-1:0]       stage1_request;
  logic [TILE_COUNT-1:0]                          ram_write_enable;
  logic [TILE_COUNT-1:0][ROW_ADDR_BITS-1:0]       ram_write_row;
  logic [TILE_COUNT-1:0][LANE_COUNT-1:0]          ram_write_mask;
  logic [TILE_COUNT-1:0]                          ram_read_enable;
  logic [TILE_COUNT-1:0][ROW_ADDR_BITS-1:0]       ram_read_row;
  logic [TILE_COUNT-1:0][GROUP_BITS-1:0]          stg_wgrp;
  logic [TILE_COUNT-1:0][LANE_COUNT-1:0]          stg_wmask;
  logic [TILE_COUNT-1:0][ROW_BITS-1:0]            stg_wdata;
  logic [TILE_COUNT-1:0][GROUP_BITS-1:0]          stg_rgrp;
  logic [TILE_COUNT-1:0][LANE_COUNT-1:0]          stg_rmask;
  logic [TILE_COUNT-1:0][ROW_BITS-1:0]            stg_rdata;
  logic [TILE_COUNT-1:0][3:0]                     tile_scan_out;

  // Synchronize the resets
  bfn_sync u_core_reset_sync (
    .clk    (core_clk),
    .data_i (core_rst_n),
    .data_o (core_rst_sync_n)
  );

  bfn_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .data_i (ring_rst_n),
    .data_o (ring_rst_sync_n)
  );

  // Configure through the ring
  bfn_config_ring u_config_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .ring_data_i   (ring_data_i),
    .ring_shift_i  (ring_shift_i),
    .ring_update_i (ring_update_i),
    .ring_data_o   (ring_data_o),
    .err_status_i  (err_status),
    .net_en_o      (net_en),
    .stg_en_o      (stg_en),
    .err_clear_o   (err_clear),
    .err_first_o   (err_first)
  );

  bfn_err_flags u_err_flags (
    .clk          (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .err_clear_i  (err_clear),
    .err_first_i  (err_first),
    .tile_err_i   (tile_err),
    .err_status_o (err_status)
  );

  // Register the west edge
  bfn_edge_in u_edge_in (
    .clk          (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .net_en_i     (net_en),
    .west_data_i  (west_data_i),
    .west_valid_i (west_valid_i),
    .data_o       (link_data[0]),
    .valid_o      (link_valid[0])
  );

  // Register control and staging requests
  bfn_ctrl_bus u_ctrl_bus (
    .clk         (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .ctrl_i      (ctrl_i),
    .ctrl_upd_i  (ctrl_upd_i),
    .stg_ctrl_i  (stg_ctrl_i),
    .stg_en_i    (stg_en),
    .tile_ctrl_o (tile_ctrl),
    .stage_o     (stage1_request)
  );

  bfn_stage_ctrl u_stage_ctrl (
    .clk                (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .stage_i            (stage1_request),
    .ram_write_enable_o (ram_write_enable),
    .ram_write_row_o    (ram_write_row),
    .ram_write_mask_o   (ram_write_mask),
    .ram_read_enable_o  (ram_read_enable),
    .ram_read_row_o     (ram_read_row),
    .stg_wgrp_o         (stg_wgrp),
    .stg_wmask_o        (stg_wmask),
    .stg_rgrp_o         (stg_rgrp),
    .stg_rmask_o        (stg_rmask)
  );

  // Chain the tiles west to east
  bfn_tile u_tile0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[0]),
    .west_valid_i (link_valid[0]),
    .east_data_o  (link_data[1]),
    .east_valid_o (link_valid[1]),
    .ctrl_i       (tile_ctrl[0]),
    .stg_wgrp_i   (stg_wgrp[0]),
    .stg_wmask_i  (stg_wmask[0]),
    .stg_wdata_o  (stg_wdata[0]),
    .stg_rgrp_i   (stg_rgrp[0]),
    .stg_rmask_i  (stg_rmask[0]),
    .stg_rdata_i  (stg_rdata[0]),
    .err_o        (tile_err[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan_out[0])
  );

  bfn_tile u_tile1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[1]),
    .west_valid_i (link_valid[1]),
    .east_data_o  (link_data[2]),
    .east_valid_o (link_valid[2]),
    .ctrl_i       (tile_ctrl[1]),
    .stg_wgrp_i   (stg_wgrp[1]),
    .stg_wmask_i  (stg_wmask[1]),
    .stg_wdata_o  (stg_wdata[1]),
    .stg_rgrp_i   (stg_rgrp[1]),
    .stg_rmask_i  (stg_rmask[1]),
    .stg_rdata_i  (stg_rdata[1]),
    .err_o        (tile_err[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (tile_scan_out[1])
  );

  bfn_tile u_tile2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[2]),
    .west_valid_i (link_valid[2]),
    .east_data_o  (link_data[3]),
    .east_valid_o (link_valid[3]),
    .ctrl_i       (tile_ctrl[2]),
    .stg_wgrp_i   (stg_wgrp[2]),
    .stg_wmask_i  (stg_wmask[2]),
    .stg_wdata_o  (stg_wdata[2]),
    .stg_rgrp_i   (stg_rgrp[2]),
    .stg_rmask_i  (stg_rmask[2]),
    .stg_rdata_i  (stg_rdata[2]),
    .err_o        (tile_err[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (tile_scan_out[2])
  );

  bfn_tile u_tile3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[3]),
    .west_valid_i (link_valid[3]),
    .east_data_o  (link_data[4]),
    .east_valid_o (link_valid[4]),
    .ctrl_i       (tile_ctrl[3]),
    .stg_wgrp_i   (stg_wgrp[3]),
    .stg_wmask_i  (stg_wmask[3]),
    .stg_wdata_o  (stg_wdata[3]),
    .stg_rgrp_i   (stg_rgrp[3]),
    .stg_rmask_i  (stg_rmask[3]),
    .stg_rdata_i  (stg_rdata[3]),
    .err_o        (tile_err[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (tile_scan_out[3])
  );

  bfn_tile u_tile4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[4]),
    .west_valid_i (link_valid[4]),
    .east_data_o  (link_data[5]),
    .east_valid_o (link_valid[5]),
    .ctrl_i       (tile_ctrl[4]),
    .stg_wgrp_i   (stg_wgrp[4]),
    .stg_wmask_i  (stg_wmask[4]),
    .stg_wdata_o  (stg_wdata[4]),
    .stg_rgrp_i   (stg_rgrp[4]),
    .stg_rmask_i  (stg_rmask[4]),
    .stg_rdata_i  (stg_rdata[4]),
    .err_o        (tile_err[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (tile_scan_out[4])
  );

  bfn_tile u_tile5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[5]),
    .west_valid_i (link_valid[5]),
    .east_data_o  (link_data[6]),
    .east_valid_o (link_valid[6]),
    .ctrl_i       (tile_ctrl[5]),
    .stg_wgrp_i   (stg_wgrp[5]),
    .stg_wmask_i  (stg_wmask[5]),
    .stg_wdata_o  (stg_wdata[5]),
    .stg_rgrp_i   (stg_rgrp[5]),
    .stg_rmask_i  (stg_rmask[5]),
    .stg_rdata_i  (stg_rdata[5]),
    .err_o        (tile_err[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (tile_scan_out[5])
  );

  bfn_tile u_tile6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[6]),
    .west_valid_i (link_valid[6]),
    .east_data_o  (link_data[7]),
    .east_valid_o (link_valid[7]),
    .ctrl_i       (tile_ctrl[6]),
    .stg_wgrp_i   (stg_wgrp[6]),
    .stg_wmask_i  (stg_wmask[6]),
    .stg_wdata_o  (stg_wdata[6]),
    .stg_rgrp_i   (stg_rgrp[6]),
    .stg_rmask_i  (stg_rmask[6]),
    .stg_rdata_i  (stg_rdata[6]),
    .err_o        (tile_err[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (tile_scan_out[6])
  );

  bfn_tile u_tile7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .west_data_i  (link_data[7]),
    .west_valid_i (link_valid[7]),
    .east_data_o  (link_data[8]),
    .east_valid_o (link_valid[8]),
    .ctrl_i       (tile_ctrl[7]),
    .stg_wgrp_i   (stg_wgrp[7]),
    .stg_wmask_i  (stg_wmask[7]),
    .stg_wdata_o  (stg_wdata[7]),
    .stg_rgrp_i   (stg_rgrp[7]),
    .stg_rmask_i  (stg_rmask[7]),
    .stg_rdata_i  (stg_rdata[7]),
    .err_o        (tile_err[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (tile_scan_out[7])
  );

  // Give each tile its staging SRAM
  bfn_stage_ram u_stage_ram0 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[0]),
    .write_row_i    (ram_write_row[0]),
    .write_mask_i   (ram_write_mask[0]),
    .write_data_i   (stg_wdata[0]),
    .read_enable_i  (ram_read_enable[0]),
    .read_row_i     (ram_read_row[0]),
    .read_data_o    (stg_rdata[0])
  );

  bfn_stage_ram u_stage_ram1 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[1]),
    .write_row_i    (ram_write_row[1]),
    .write_mask_i   (ram_write_mask[1]),
    .write_data_i   (stg_wdata[1]),
    .read_enable_i  (ram_read_enable[1]),
    .read_row_i     (ram_read_row[1]),
    .read_data_o    (stg_rdata[1])
  );

  bfn_stage_ram u_stage_ram2 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[2]),
    .write_row_i    (ram_write_row[2]),
    .write_mask_i   (ram_write_mask[2]),
    .write_data_i   (stg_wdata[2]),
    .read_enable_i  (ram_read_enable[2]),
    .read_row_i     (ram_read_row[2]),
    .read_data_o    (stg_rdata[2])
  );

  bfn_stage_ram u_stage_ram3 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[3]),
    .write_row_i    (ram_write_row[3]),
    .write_mask_i   (ram_write_mask[3]),
    .write_data_i   (stg_wdata[3]),
    .read_enable_i  (ram_read_enable[3]),
    .read_row_i     (ram_read_row[3]),
    .read_data_o    (stg_rdata[3])
  );

  bfn_stage_ram u_stage_ram4 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[4]),
    .write_row_i    (ram_write_row[4]),
    .write_mask_i   (ram_write_mask[4]),
    .write_data_i   (stg_wdata[4]),
    .read_enable_i  (ram_read_enable[4]),
    .read_row_i     (ram_read_row[4]),
    .read_data_o    (stg_rdata[4])
  );

  bfn_stage_ram u_stage_ram5 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[5]),
    .write_row_i    (ram_write_row[5]),
    .write_mask_i   (ram_write_mask[5]),
    .write_data_i   (stg_wdata[5]),
    .read_enable_i  (ram_read_enable[5]),
    .read_row_i     (ram_read_row[5]),
    .read_data_o    (stg_rdata[5])
  );

  bfn_stage_ram u_stage_ram6 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[6]),
    .write_row_i    (ram_write_row[6]),
    .write_mask_i   (ram_write_mask[6]),
    .write_data_i   (stg_wdata[6]),
    .read_enable_i  (ram_read_enable[6]),
    .read_row_i     (ram_read_row[6]),
    .read_data_o    (stg_rdata[6])
  );

  bfn_stage_ram u_stage_ram7 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_enable_i (ram_write_enable[7]),
    .write_row_i    (ram_write_row[7]),
    .write_mask_i   (ram_write_mask[7]),
    .write_data_i   (stg_wdata[7]),
    .read_enable_i  (ram_read_enable[7]),
    .read_row_i     (ram_read_row[7]),
    .read_data_o    (stg_rdata[7])
  );

  // Register the east edge
  bfn_edge_out u_edge_out (
    .clk          (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .data_i       (link_data[TILE_COUNT]),
    .valid_i      (link_valid[TILE_COUNT]),
    .east_data_o  (east_data_o),
    .east_valid_o (east_valid_o)
  );

  // Route each tile chain to its block chain
  assign scan_out = {1'b0, tile_scan_out};

endmodule
