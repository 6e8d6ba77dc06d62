// Stuck-at cells planted by the testbench into the SRAM models
package sram_fault_pkg;

  typedef struct {
    string       instance_text;
    int unsigned address;
    int unsigned bit_index;
    bit          value;
  } stuck_fault_t;

  // A model applies every fault whose instance text occurs in its own
  // hierarchical name, for example "u_tile_2.u_collar_1."
  stuck_fault_t stuck_faults[$];

  // Raised by the testbench after each change of the list, so that the
  // models refresh their own copies only then
  int unsigned fault_epoch;

  function automatic void plant(string instance_text, int unsigned address, int unsigned bit_index, bit value);
    stuck_faults.push_back('{instance_text, address, bit_index, value});
    fault_epoch++;
  endfunction

  function automatic void clear_all();
    stuck_faults.delete();
    fault_epoch++;
  endfunction

endpackage
