package sidx_fault_pkg;

  // A fault names its macro by the end of the model's hierarchical name
  // (%m with backslashes and spaces removed), compared at a dot boundary,
  // so "u_slice2.u_strike_b1_w3.u_ram" matches tb.u_dut.u_slice2.u_strike_b1_w3.u_ram.

  typedef struct {
    string path;
    int    row;
    int    bit_index;
    bit    value;
  } stuck_fault_t;

  typedef struct {
    string path;
    int    row;
    int    bit_index;
  } flip_fault_t;

  // bumped on every change so that a model rescans only then, and never
  // zero so that every model scans once at its first edge
  int generation = 1;

  // The tables and the model side are static class members. Package
  // functions would be inlined by Verilator into all 88 models, with their
  // temporaries set up at every clock edge.
  class fault_table;

    static stuck_fault_t stuck_faults[$];
    static flip_fault_t  flip_faults[$];
    static string        models[$];

    static function string strip_name(string name);
      string result;
      result = "";
      for (int i = 0; i < name.len(); i++) begin
        if (name[i] != "\\" && name[i] != " ") begin
          result = {result, string'(name[i])};
        end
      end

      // the flattened netlist prefixes every instance with u_, and no RTL
      // instance name starts with u_u_
      for (int i = 0; i + 4 < result.len(); i++) begin
        if (result.substr(i, i + 4) == ".u_u_") begin
          result = {result.substr(0, i + 2), result.substr(i + 5, result.len() - 1)};
        end
      end
      return result;
    endfunction

    static function void add_model(string name);
      models.push_back(name);
    endfunction

    // a fault whose path names no memory, or several, would pass unnoticed
    static function void check_path(string path);
      int count;
      count = 0;
      foreach (models[i]) begin
        if (path_matches(models[i], path)) begin
          count++;
        end
      end
      if (count != 1) begin
        $error("fault path %s matches %0d of %0d memories", path, count, models.size());
      end
    endfunction

    static function bit path_matches(string name, string suffix);
      int start;
      start = name.len() - suffix.len();
      if (suffix.len() == 0 || start < 0) begin
        return 1'b0;
      end
      if (start > 0 && name[start - 1] != ".") begin
        return 1'b0;
      end
      return name.substr(start, name.len() - 1) == suffix;
    endfunction

    static function bit touches(string name);
      foreach (stuck_faults[i]) begin
        if (path_matches(name, stuck_faults[i].path)) begin
          return 1'b1;
        end
      end
      foreach (flip_faults[i]) begin
        if (path_matches(name, flip_faults[i].path)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function logic [255:0] stuck_word(string name, int row, logic [255:0] word);
      logic [255:0] result;
      result = word;
      foreach (stuck_faults[i]) begin
        if (stuck_faults[i].row == row && stuck_faults[i].bit_index >= 0 && stuck_faults[i].bit_index < 256
            && path_matches(name, stuck_faults[i].path)) begin
          result[stuck_faults[i].bit_index] = stuck_faults[i].value;
        end
      end
      return result;
    endfunction

    static function bit take_flip(string name, output int row, output int bit_index);
      foreach (flip_faults[i]) begin
        if (path_matches(name, flip_faults[i].path)) begin
          row = flip_faults[i].row;
          bit_index = flip_faults[i].bit_index;
          flip_faults.delete(i);
          generation++;
          return 1'b1;
        end
      end
      row = 0;
      bit_index = 0;
      return 1'b0;
    endfunction

  endclass

  // bench interface
  function automatic void fault_clear();
    fault_table::stuck_faults.delete();
    fault_table::flip_faults.delete();
    generation++;
  endfunction

  function automatic void fault_add_stuck(string path, int row, int bit_index, bit value);
    stuck_fault_t entry;
    entry.path = fault_table::strip_name(path);
    fault_table::check_path(entry.path);
    entry.row = row;
    entry.bit_index = bit_index;
    entry.value = value;
    fault_table::stuck_faults.push_back(entry);
    generation++;
  endfunction

  function automatic void fault_add_flip(string path, int row, int bit_index);
    flip_fault_t entry;
    entry.path = fault_table::strip_name(path);
    fault_table::check_path(entry.path);
    entry.row = row;
    entry.bit_index = bit_index;
    fault_table::flip_faults.push_back(entry);
    generation++;
  endfunction

  function automatic int fault_flips_pending();
    return fault_table::flip_faults.size();
  endfunction

endpackage
