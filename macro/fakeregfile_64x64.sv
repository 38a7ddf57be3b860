// Staging SRAM model

// Pins of every instance, as the model sees them
// Testbenches read the enables and count the clock edges here, because the
// instance names differ between the RTL and each netlist.
package fakeregfile_64x64_pins;

  localparam int MAX_INSTANCES = 64;

  int instances;
  string name [MAX_INSTANCES];
  logic wen [MAX_INSTANCES];
  logic ren [MAX_INSTANCES];
  int write_clocks [MAX_INSTANCES];
  int read_clocks [MAX_INSTANCES];

endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];
  int index = -1;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the row as it was before this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Publish the pins
  initial begin
    if (fakeregfile_64x64_pins::instances < fakeregfile_64x64_pins::MAX_INSTANCES) begin
      index = fakeregfile_64x64_pins::instances;
      fakeregfile_64x64_pins::name[index] = $sformatf("%m");
    end
    fakeregfile_64x64_pins::instances++;
  end

  always @(wen_in or ren_in or index) begin
    if (index >= 0) begin
      fakeregfile_64x64_pins::wen[index] = wen_in;
      fakeregfile_64x64_pins::ren[index] = ren_in;
    end
  end

  always @(posedge wclk) begin
    if (index >= 0) fakeregfile_64x64_pins::write_clocks[index]++;
  end

  always @(posedge rclk) begin
    if (index >= 0) fakeregfile_64x64_pins::read_clocks[index]++;
  end

endmodule
