// Behavioral model of the 256x64 SRAM macro
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // planted fault, taken from the bench's table whenever it changes
  string                   instance_path;
  int                      generation_seen = -1;
  bit                      fault_on = 0;
  macro_fault_pkg::fault_t fault;

  initial instance_path = $sformatf("%m");

  function automatic bit holds_data();
    for (int word = 0; word < 256; word++) begin
      if (|mem[word]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (generation_seen < 0) begin
      macro_fault_pkg::count_start(holds_data());
    end
    if (generation_seen != macro_fault_pkg::generation) begin
      generation_seen = macro_fault_pkg::generation;
      fault_on = macro_fault_pkg::arm(instance_path, fault);
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (macro_fault_pkg::triggers(fault_on, fault, addr_in, mem[addr_in], wd_in)) begin
          mem[fault.address][fault.bit_index] <= fault.value;
        end
      end
      rd_out <= macro_fault_pkg::read_word(fault_on, fault, addr_in, mem[addr_in]);
    end
  end

endmodule
