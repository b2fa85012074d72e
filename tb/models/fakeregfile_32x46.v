// Behavioral model of the 32x46 register file macro, one read and one masked write port
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];

  // planted fault, taken from the bench's table whenever it changes
  string                   instance_path;
  int                      generation_seen = -1;
  bit                      fault_on = 0;
  macro_fault_pkg::fault_t fault;
  wire [45:0]              written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  initial instance_path = $sformatf("%m");

  function automatic bit holds_data();
    for (int word = 0; word < 32; word++) begin
      if (|mem[word]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a read in the cycle of a write to the same word returns the old word
  always @(posedge wclk) begin
    if (generation_seen < 0) begin
      macro_fault_pkg::count_start(holds_data());
    end
    if (generation_seen != macro_fault_pkg::generation) begin
      generation_seen = macro_fault_pkg::generation;
      fault_on = macro_fault_pkg::arm(instance_path, fault);
    end
    if (wen_in) begin
      mem[waddr_in] <= written;
      if (macro_fault_pkg::triggers(fault_on, fault, waddr_in, mem[waddr_in], written)) begin
        mem[fault.address][fault.bit_index] <= fault.value;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= macro_fault_pkg::read_word(fault_on, fault, raddr_in, mem[raddr_in]);
    end
  end

endmodule
