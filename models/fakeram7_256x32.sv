// Simulation model of the 256x32 SRAM macro, with planted stuck-at cells
module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import sram_fault_pkg::*;

  localparam int BITS  = 32;
  localparam int WORDS = 256;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] stuck_one [WORDS];
  logic [BITS-1:0] stuck_zero [WORDS];

  string       instance_name;
  int unsigned seen_epoch;

  initial begin
    instance_name = $sformatf("%m");
    seen_epoch = 0;
    for (int word = 0; word < WORDS; word++) begin
      stuck_one[word] = '0;
      stuck_zero[word] = '0;
    end
  end

  // The fault list is scanned again only after the testbench changes it
  task automatic refresh_faults();
    for (int word = 0; word < WORDS; word++) begin
      stuck_one[word] = '0;
      stuck_zero[word] = '0;
    end
    foreach (stuck_faults[index]) begin
      if (instance_matches(instance_name, stuck_faults[index].instance_text)
          && stuck_faults[index].address < WORDS
          && stuck_faults[index].bit_index < BITS) begin
        if (stuck_faults[index].value) begin
          stuck_one[stuck_faults[index].address][stuck_faults[index].bit_index] = 1'b1;
        end else begin
          stuck_zero[stuck_faults[index].address][stuck_faults[index].bit_index] = 1'b1;
        end
      end
    end
    seen_epoch = fault_epoch;
  endtask

  // Read returns the old word, write replaces it
  always @(posedge clk) begin
    if (fault_epoch != seen_epoch) begin
      refresh_faults();
    end
    if (ce_in) begin
      rd_out <= (memory[addr_in] | stuck_one[addr_in]) & ~stuck_zero[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
