// ============================================================================
// fakeram7_2048x39.sv: signature SRAM simulation model, overwriting writes
// ============================================================================

// ============================================================================
// Fault injection
// ============================================================================

// A testbench arms faults here, each in one macro, which is named by the
// number N of its instance u_sram_N. With no fault armed every access is
// exactly that of the plain model.
package fakeram7_2048x39_faults;

  localparam int SLOTS = 8;

  // Stuck: the masked bits of the word store and read as value.
  // Coupled: a write that takes a masked bit of the aggressor word from 1 to
  // 0 sets the masked bits of the word to value.
  // Upset: the stored word flips its masked bits once, at the next edge
  // after the upset is armed.
  localparam int KIND_STUCK   = 0;
  localparam int KIND_COUPLED = 1;
  localparam int KIND_UPSET   = 2;

  // Every state has a start value, since a random start fills the others.
  bit        present    [10]    = '{default: 1'b0};
  int        armed              = 0;
  bit        slot_armed [SLOTS] = '{default: 1'b0};
  int        serial     [SLOTS] = '{default: 0};
  int        kind       [SLOTS];
  int        macro      [SLOTS];
  bit [10:0] address    [SLOTS];
  bit [10:0] aggressor  [SLOTS];
  bit [38:0] mask       [SLOTS];
  bit [38:0] value      [SLOTS];

  function automatic bit arm(int fault_kind, int macro_number, bit [10:0] word_address,
                             bit [10:0] aggressor_address, bit [38:0] fault_mask, bit [38:0] fault_value);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_armed[slot]) begin
        slot_armed[slot] = 1'b1;
        kind[slot]       = fault_kind;
        macro[slot]      = macro_number;
        address[slot]    = word_address;
        aggressor[slot]  = aggressor_address;
        mask[slot]       = fault_mask;
        value[slot]      = fault_value;
        serial[slot]++;
        armed++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void disarm(int slot);
    if (slot_armed[slot]) begin
      slot_armed[slot] = 1'b0;
      armed--;
    end
  endfunction

  function automatic void disarm_all();
    for (int slot = 0; slot < SLOTS; slot++) disarm(slot);
  endfunction

  // Instance number from the hierarchical name, -1 if it has none
  function automatic int macro_number(string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_sram_" && path.getc(i + 7) >= "0" && path.getc(i + 7) <= "9") begin
        return path.getc(i + 7) - "0";
      end
    end
    return -1;
  endfunction

  function automatic logic [38:0] stuck(int macro_number, logic [10:0] word_address, logic [38:0] data);
    if (armed == 0) return data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_armed[slot] && kind[slot] == KIND_STUCK && macro[slot] == macro_number &&
          address[slot] == word_address) begin
        data = (data & ~mask[slot]) | (value[slot] & mask[slot]);
      end
    end
    return data;
  endfunction

  function automatic bit coupled(int slot, int macro_number, logic [10:0] word_address, logic [38:0] old_word,
                                 logic [38:0] new_word);
    return slot_armed[slot] && kind[slot] == KIND_COUPLED && macro[slot] == macro_number &&
           aggressor[slot] == word_address && ((old_word & ~new_word & mask[slot]) != '0);
  endfunction

endpackage

// ============================================================================
// Model
// ============================================================================

// The platform model ORs each write into the stored word. This model has the
// same ports and overwrites the word, as the macro does.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  // The port list stays that of the macro, so the package comes in here.
  import fakeram7_2048x39_faults::*;

  logic [38:0] mem [0:2047];
  int          number;
  int          upsets_taken [SLOTS] = '{default: 0};

  initial begin
    number = macro_number($sformatf("%m"));
    if (number >= 0) present[number] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stuck(number, addr_in, wd_in);
      end
      rd_out <= stuck(number, addr_in, mem[addr_in]);
    end

    // Faults that reach other words
    if (armed != 0) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ce_in && we_in && coupled(slot, number, addr_in, mem[addr_in], stuck(number, addr_in, wd_in))) begin
          mem[address[slot]] <= (mem[address[slot]] & ~mask[slot]) | (value[slot] & mask[slot]);
        end
        if (slot_armed[slot] && kind[slot] == KIND_UPSET && macro[slot] == number &&
            upsets_taken[slot] != serial[slot]) begin
          mem[address[slot]]  <= mem[address[slot]] ^ mask[slot];
          upsets_taken[slot] <= serial[slot];
        end
      end
    end
  end

endmodule
