// Stuck-at cells planted by the testbench into the SRAM models
package sram_fault_pkg;

  typedef struct {
    string       instance_text;
    int unsigned address;
    int unsigned bit_index;
    bit          value;
  } stuck_fault_t;

  // A model applies every fault whose instance text matches its own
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

  // Each dot-separated part of the text must occur in the path, in order.
  // Parts are matched inside names, because a netlist flattens the levels
  // below a block into escaped names such as "\u_u_collar_1.u_sram.u_macro".
  function automatic bit instance_matches(string path, string instance_text);
    int position = 0;
    int part_start = 0;
    for (int index = 0; index <= instance_text.len(); index++) begin
      if (index == instance_text.len() || instance_text[index] == ".") begin
        if (index > part_start) begin
          string part = instance_text.substr(part_start, index - 1);
          bit found = 1'b0;
          for (int start = position; start + part.len() <= path.len(); start++) begin
            if (path.substr(start, start + part.len() - 1) == part) begin
              position = start + part.len();
              found = 1'b1;
              break;
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
        part_start = index + 1;
      end
    end
    return 1'b1;
  endfunction

endpackage
