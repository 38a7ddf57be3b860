// Sticky schedule-error flags and first-wave capture

module bfn_err_flags
  import bfn_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  err_clear_i,
  input  logic                  err_first_i,
  input  logic [TILE_COUNT-1:0] tile_err_i,
  output logic [TILE_COUNT-1:0] err_status_o
);

  // Tile k's report waits 2(7-k) cycles, so every report of a wave lines up with tile 7's.
  localparam int LINE_BITS = TILE_COUNT * (TILE_COUNT - 1);
  localparam int HOLD_OFF = 2 * (TILE_COUNT - 1);

  typedef struct packed {
    logic [3:0]            hold_off;
    logic [TILE_COUNT-1:0] first;
  } capture_t;

  logic [TILE_COUNT-1:0] flag_q;
  logic [TILE_COUNT-1:0] flag_next;
  logic                  flag_enable;
  logic                  flag_clk;
  logic [LINE_BITS-1:0]  line_q;
  logic [LINE_BITS-1:0]  line_next;
  logic                  line_enable;
  logic                  line_clk;
  logic [TILE_COUNT-1:0] aligned;
  capture_t              capture_q;
  capture_t              capture_next;
  logic                  capture_enable;
  logic                  capture_clk;
  logic [TILE_COUNT-1:0] status_q;
  logic [TILE_COUNT-1:0] status_next;
  logic                  status_enable;
  logic                  status_clk;

  function automatic int line_base(int k);
    return k * (2 * TILE_COUNT - 1 - k);
  endfunction

  function automatic int line_depth(int k);
    return 2 * (TILE_COUNT - 1 - k);
  endfunction

  // Collect errors until cleared
  always_comb begin
    flag_next = (flag_q | tile_err_i) & {TILE_COUNT{core_rst_n & !err_clear_i}};
    flag_enable = (|tile_err_i) | (err_clear_i & (|flag_q)) | !core_rst_n;
  end

  bfn_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    flag_q <= flag_next;
  end

  // Delay each report to its wave's common edge
  always_comb begin
    for (int k = 0; k < TILE_COUNT - 1; k++) begin
      for (int j = 0; j < line_depth(k); j++) begin
        if (j == 0) begin
          line_next[line_base(k)] = tile_err_i[k];
        end else begin
          line_next[line_base(k) + j] = line_q[line_base(k) + j - 1];
        end
      end
      aligned[k] = line_q[line_base(k) + line_depth(k) - 1];
    end
    aligned[TILE_COUNT-1] = tile_err_i[TILE_COUNT-1];

    if (!core_rst_n || err_clear_i) begin
      line_next = '0;
    end

    line_enable = (|line_q) | (|tile_err_i[TILE_COUNT-2:0]) | !core_rst_n;
  end

  bfn_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= line_next;
  end

  // Capture the first aligned wave after the hold-off
  always_comb begin
    capture_next = capture_q;

    if (!core_rst_n || err_clear_i) begin
      capture_next.hold_off = 4'(HOLD_OFF);
      capture_next.first = '0;
    end else if (capture_q.hold_off != 4'd0) begin
      capture_next.hold_off = capture_q.hold_off - 4'd1;
    end else if (capture_q.first == '0) begin
      capture_next.first = aligned;
    end

    capture_enable = !core_rst_n | err_clear_i | (capture_q.hold_off != 4'd0) |
                     ((capture_q.first == '0) & (|aligned));
  end

  bfn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= capture_next;
  end

  // Select what the ring reads
  always_comb begin
    status_next = err_first_i ? capture_q.first : flag_q;

    if (!core_rst_n) begin
      status_next = '0;
    end

    status_enable = (status_next != status_q) | !core_rst_n;
  end

  bfn_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= status_next;
  end

  assign err_status_o = status_q;

endmodule
