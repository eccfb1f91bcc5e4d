`timescale 1ns/1ps
package mdu_fault_pkg;

  localparam int FAULT_MACROS = 12;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,          // the cell holds value
    FAULT_TRANSITION,     // the cell cannot change to value
    FAULT_COUPLING,       // a change of the aggressor cell in the direction of rising forces the cell to value
    FAULT_DECODER         // row address bit column is held at value
  } fault_kind_e;

  // The cell is (row, column) of macro, numbered as the bits of fail_map.
  typedef struct {
    fault_kind_e kind;
    int          macro;
    int          row;
    int          column;
    bit          value;
    int          aggressor_row;
    int          aggressor_column;
    bit          rising;
  } fault_t;

  localparam fault_t NO_FAULT = '{kind: FAULT_NONE, macro: -1, row: 0, column: 0, value: 1'b0, aggressor_row: 0,
                                  aggressor_column: 0, rising: 1'b0};

  fault_t planted = NO_FAULT;
  string model_paths[FAULT_MACROS];
  int model_claims[FAULT_MACROS] = '{default: 0};

  // MACRO NUMBERS
  // A model finds its fail_map bit in its own instance path. The netlists keep the RTL's names but may
  // escape or prefix them (g_copy\[2\], u_u_slice1), so only the words and the digit after them count.
  function automatic int find(string text, string word);
    for (int at = 0; at + word.len() <= text.len(); at++)
      if (text.substr(at, at + word.len() - 1) == word) return at;
    return -1;
  endfunction

  function automatic int digit_after(string text, string word, int gap);
    int start = find(text, word);
    if (start < 0) return -1;
    for (int at = start + word.len(); at < text.len() && at <= start + word.len() + gap; at++)
      if (text[at] >= "0" && text[at] <= "9") return text.substr(at, at).atoi();
    return -1;
  endfunction

  function automatic int macro_of(string path);
    int copy = digit_after(path, "g_copy", 8);
    int slice = digit_after(path, "slice", 0);
    if (copy >= 0) return copy;
    if (slice >= 0 && find(path, "forward_buffer") >= 0) return 4 + 2 * slice;
    if (slice >= 0 && find(path, "address_bank") >= 0) return 5 + 2 * slice;
    return -1;
  endfunction

  function automatic int claim(string path);
    int macro = macro_of(path);
    if (macro >= 0) begin
      model_paths[macro] = path;
      model_claims[macro]++;
    end
    return macro;
  endfunction

  // FAULT EFFECTS
  function automatic bit planted_in(int macro, fault_kind_e kind);
    return planted.kind == kind && planted.macro == macro;
  endfunction

  // The address stays four-state, so that an unknown address reaches no row, as in the plain model.
  function automatic logic [7:0] row_of(int macro, logic [7:0] address);
    if (!planted_in(macro, FAULT_DECODER)) return address;
    return planted.value ? address | (8'd1 << planted.column) : address & ~(8'd1 << planted.column);
  endfunction

  function automatic logic [63:0] read_word(int macro, logic [7:0] row, logic [63:0] word);
    if (planted_in(macro, FAULT_STUCK) && row == 8'(planted.row)) word[planted.column] = planted.value;
    return word;
  endfunction

  // An unknown old bit counts as no change, so a four-state run is not sensitized before the first write.
  function automatic logic [63:0] write_word(int macro, logic [7:0] row, logic [63:0] old, logic [63:0] data);
    logic [63:0] word = data;
    if (row == 8'(planted.row)) begin
      if (planted_in(macro, FAULT_STUCK))
        word[planted.column] = planted.value;
      if (planted_in(macro, FAULT_TRANSITION) && old[planted.column] == !planted.value
          && data[planted.column] == planted.value)
        word[planted.column] = old[planted.column];
    end
    return word;
  endfunction

  function automatic bit couples(int macro, logic [7:0] row, logic [63:0] old, logic [63:0] word);
    int column = planted.aggressor_column;
    if (!planted_in(macro, FAULT_COUPLING) || row != 8'(planted.aggressor_row)) return 1'b0;
    return old[column] == !planted.rising && word[column] == planted.rising;
  endfunction

endpackage
