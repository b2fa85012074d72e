// Macro fault table
package macro_fault_pkg;

  typedef enum int {
    FAULT_STUCK,
    FAULT_COUPLE_RISE,
    FAULT_COUPLE_FALL
  } fault_kind_t;

  // A stuck bit reads as value at address. A coupling fault forces that bit to value when a write takes the
  // aggressor bit from 0 to 1 (rise) or from 1 to 0 (fall).
  typedef struct {
    fault_kind_t kind;
    int          address;
    int          bit_index;
    bit          value;
    int          aggressor_address;
    int          aggressor_bit;
  } fault_t;

  // Faults by macro path below the bench's top, and how many models took each
  fault_t planted [string];
  int     armed [string];
  int     generation = 0;

  // Macros that held a nonzero word at their first edge, which shows the start state of the arrays
  int counted = 0;
  int nonzero = 0;

  function automatic void count_start(bit holds_data);
    counted++;
    nonzero += holds_data;
  endfunction

  function automatic void plant(string macro, fault_t fault);
    planted[macro] = fault;
    armed[macro] = 0;
    generation++;
  endfunction

  function automatic void clear_all();
    planted.delete();
    armed.delete();
    generation++;
  endfunction

  // Whether text ends with tail
  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Called by a model with its own path after the table changes. A macro is named by the partition that holds it
  // (its owner, such as u_lane0) and its path inside that partition. The path inside must match in full, the owner
  // only at the end of its name, since the sign-off command's gate-level netlist of the top names u_lane0 u_u_lane0.
  // The same netlist of the partition flattens the path inside to one name with that prefix, such as
  // u_u_edge_store.u_cb.u_macro, which is taken too.
  function automatic bit arm(string path, output fault_t fault);
    foreach (planted[macro]) begin
      int dot;
      string owner;
      string inner;
      string outer;
      dot = -1;
      for (int i = 0; i < macro.len(); i++) begin
        if (macro[i] == ".") begin
          dot = i;
          break;
        end
      end
      if (dot <= 0) begin
        continue;
      end
      owner = macro.substr(0, dot - 1);
      inner = macro.substr(dot, macro.len() - 1);
      if (!ends_with(path, inner)) begin
        inner = {".u_", macro.substr(dot + 1, macro.len() - 1)};
        if (!ends_with(path, inner)) begin
          continue;
        end
      end
      outer = path.substr(0, path.len() - inner.len() - 1);
      if (ends_with(outer, owner) && (outer.len() == owner.len()
          || outer[outer.len() - owner.len() - 1] inside {".", "_", "\\"})) begin
        fault = planted[macro];
        armed[macro]++;
        return 1;
      end
    end
    return 0;
  endfunction

  // Instances whose fault no model or more than one model took
  function automatic string misplaced();
    string text;
    text = "";
    foreach (planted[macro]) begin
      if (armed[macro] != 1) begin
        text = {text, $sformatf(" %s (%0d)", macro, armed[macro])};
      end
    end
    return text;
  endfunction

  function automatic logic [63:0] read_word(bit on, fault_t fault, int address, logic [63:0] word);
    if (on && fault.kind == FAULT_STUCK && address == fault.address) begin
      word[fault.bit_index] = fault.value;
    end
    return word;
  endfunction

  function automatic bit triggers(bit on, fault_t fault, int address, logic [63:0] old_word,
                                  logic [63:0] new_word);
    if (!on || fault.kind == FAULT_STUCK || address != fault.aggressor_address) begin
      return 0;
    end
    if (fault.kind == FAULT_COUPLE_RISE) begin
      return !old_word[fault.aggressor_bit] && new_word[fault.aggressor_bit];
    end
    return old_word[fault.aggressor_bit] && !new_word[fault.aggressor_bit];
  endfunction

endpackage
