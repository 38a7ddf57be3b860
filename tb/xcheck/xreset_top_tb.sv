// Block reset from an unknown state

`timescale 1ns / 1ps

module xreset_top_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.371;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 48;
  localparam int RING_BITS = 32;
  localparam logic [31:0] RING_RESET_VALUE = 32'h4200_01FF;
  localparam logic [31:0] RING_CAPTURE_VALUE = 32'h4200_05FF;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic [1023:0] west_data_i;
  logic [255:0] west_valid_i;
  logic [1023:0] east_data_o;
  logic [255:0] east_valid_o;
  logic [3071:0] ctrl_i;
  logic [7:0] ctrl_upd_i;
  logic [431:0] stg_ctrl_i;
  logic ring_data_i;
  logic ring_shift_i;
  logic ring_update_i;
  logic ring_data_o;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  int unknown_samples = 0;
  int unknown_bits = 0;
  int wrong_bits = 0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  hoya_bfn dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Report an unknown control output
  task automatic note_unknown(string what, int bits);
    unknown_samples++;
    unknown_bits += bits;
    if (unknown_samples <= 10)
      $display("xreset: %0.3f ns: %s has %0d unknown bits", $realtime, what, bits);
  endtask

  // Count unknown bits of the valid outputs
  function automatic int unknown_count(logic [255:0] value);
    int count = 0;
    for (int index = 0; index < 256; index++)
      if ($isunknown(value[index]))
        count++;
    return count;
  endfunction

  // Sample control outputs once each domain is out of reset
  always @(negedge core_clk)
    if (core_checked && $isunknown(east_valid_o))
      note_unknown("east_valid_o", unknown_count(east_valid_o));

  always @(negedge ring_clk)
    if (ring_checked && $isunknown(ring_data_o))
      note_unknown("ring_data_o", 1);

  initial begin
    logic [31:0] read_back;

    // Hold both resets from time 0 with idle control and unknown data.
    // The scan outputs and east_data_o carry data that no reset clears.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    west_data_i = 'x;
    west_valid_i = '0;
    ctrl_i = 'x;
    ctrl_upd_i = '0;
    stg_ctrl_i = '0;
    ring_data_i = 1'b0;
    ring_shift_i = 1'b0;
    ring_update_i = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xreset: both resets low for %0d cycles of each clock", RESET_CYCLES);

    // Show the unknown start, then release each reset after its minimum length
    #(CORE_PERIOD / 4);
    $display("xreset: at the start %0d bits of east_valid_o and %0d of ring_data_o are unknown",
             unknown_count(east_valid_o), $isunknown(ring_data_o));
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
        $display("xreset: %0.3f ns: core reset released", $realtime);
        @(negedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        $display("xreset: %0.3f ns: ring reset released", $realtime);
        @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join

    // Idle, then read the ring back after an update
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xreset: %0.3f ns: %0d idle core cycles checked, reading the ring", $realtime, IDLE_CYCLES);
    @(negedge ring_clk);
    ring_update_i = 1'b1;
    @(negedge ring_clk);
    ring_update_i = 1'b0;
    ring_shift_i = 1'b1;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      read_back[bit_index] = ring_data_o;
      @(negedge ring_clk);
    end
    ring_shift_i = 1'b0;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
      if (read_back[bit_index] !== RING_RESET_VALUE[bit_index])
        wrong_bits++;
    $display("xreset: ring read back %h, reset value %h", read_back, RING_RESET_VALUE);

    // Select the first-error capture, so that its registers reach ring_data_o
    ring_shift_i = 1'b1;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      ring_data_i = RING_CAPTURE_VALUE[bit_index];
      @(negedge ring_clk);
    end
    ring_shift_i = 1'b0;
    ring_update_i = 1'b1;
    @(negedge ring_clk);
    ring_update_i = 1'b0;
    repeat (8) @(negedge ring_clk);
    $display("xreset: %0.3f ns: capture selected, reading the ring", $realtime);
    ring_update_i = 1'b1;
    @(negedge ring_clk);
    ring_update_i = 1'b0;
    ring_shift_i = 1'b1;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      read_back[bit_index] = ring_data_o;
      ring_data_i = RING_CAPTURE_VALUE[bit_index];
      @(negedge ring_clk);
    end
    ring_shift_i = 1'b0;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
      if (read_back[bit_index] !== RING_CAPTURE_VALUE[bit_index])
        wrong_bits++;
    $display("xreset: ring read back %h with the capture selected, expected %h", read_back, RING_CAPTURE_VALUE);

    repeat (4) @(posedge core_clk);
    $display("FIGURE xreset_unknown_samples %0d", unknown_samples);
    $display("FIGURE xreset_unknown_bits %0d", unknown_bits);
    $display("FIGURE xreset_ring_wrong_bits %0d", wrong_bits);
    if (unknown_samples == 0 && wrong_bits == 0)
      $display("XRESET PASS");
    else
      $error("XRESET FAIL");
    $finish;
  end

endmodule
