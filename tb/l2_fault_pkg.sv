// Macro faults and wrapper watch

package l2_fault_pkg;

  // Stuck cell that the bench asks for; the place is part of the macro's instance path
  string fault_place = "";
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_generation = 0;
  int fault_holders = 0;

  // Bound checkers and what they saw
  int macros_attached = 0;
  int watches_attached = 0;
  longint watch_edges = 0;
  int watch_errors = 0;

  function automatic void inject(string place, int row, int bit_index, bit value);
    fault_place = place;
    fault_row = row;
    fault_bit = bit_index;
    fault_value = value;
    fault_holders = 0;
    fault_generation++;
  endfunction

  function automatic void remove();
    fault_place = "";
    fault_holders = 0;
    fault_generation++;
  endfunction

  // Flatten hierarchy marks, so that a place matches RTL paths and the escaped or joined names of a netlist
  function automatic string plain(string text);
    string result = text;
    for (int i = 0; i < result.len(); i++) begin
      if (result[i] inside {".", "[", "]", "/", "\\", " "}) begin
        result[i] = "_";
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage
