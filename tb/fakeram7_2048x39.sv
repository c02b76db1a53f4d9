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
  // Upset: the stored word flips its masked bits once, when the upset is
  // armed, whether or not the macro's clock runs.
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
  event      upset_armed;

  // Clock edges without an access that each macro took in test mode
  int        test_mode_edges [10] = '{default: 0};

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
        if (fault_kind == KIND_UPSET) -> upset_armed;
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

  // ==========================================================================
  // Access counts
  // ==========================================================================

  // With counting set, the model counts each access of every word. Head
  // reads come before the first write of the word since the counts were
  // cleared, and tail reads after its latest write.
  bit        counting                  = 1'b0;
  int        reads       [10][2048]    = '{default: '{default: 0}};
  int        writes      [10][2048]    = '{default: '{default: 0}};
  int        head_reads  [10][2048]    = '{default: '{default: 0}};
  int        tail_reads  [10][2048]    = '{default: '{default: 0}};

  function automatic void count_access(int macro_number, logic [10:0] word_address, logic write);
    int a;
    if (macro_number < 0 || macro_number > 9 || $isunknown(word_address) || $isunknown(write)) return;
    a = int'(word_address);
    if (write) begin
      writes[macro_number][a]++;
      tail_reads[macro_number][a] = 0;
    end else begin
      reads[macro_number][a]++;
      tail_reads[macro_number][a]++;
      if (writes[macro_number][a] == 0) head_reads[macro_number][a]++;
    end
  endfunction

  function automatic void clear_counts();
    for (int m = 0; m < 10; m++) begin
      for (int a = 0; a < 2048; a++) begin
        reads[m][a]      = 0;
        writes[m][a]     = 0;
        head_reads[m][a] = 0;
        tail_reads[m][a] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Written words
  // ==========================================================================

  // With recording set, the model keeps the first word written to each
  // address under each stamp, as the macro's write port saw it. The
  // testbench sets a new stamp for each hash pass, so a later write under the
  // same stamp, such as one of a BIST run, leaves the record alone.
  bit          recording                 = 1'b0;
  int          stamp                     = 0;
  logic [38:0] written       [10][2048];
  int          written_stamp [10][2048]  = '{default: '{default: -1}};

  function automatic void record_write(int macro_number, logic [10:0] word_address, logic [38:0] data);
    if (macro_number < 0 || macro_number > 9 || $isunknown(word_address)) return;
    if (written_stamp[macro_number][int'(word_address)] == stamp) return;
    written[macro_number][int'(word_address)]       = data;
    written_stamp[macro_number][int'(word_address)] = stamp;
  endfunction

  function automatic bit coupled(int slot, int macro_number, logic [10:0] word_address, logic [38:0] old_word,
                                 logic [38:0] new_word);
    return slot_armed[slot] && kind[slot] == KIND_COUPLED && macro[slot] == macro_number &&
           aggressor[slot] == word_address && ((old_word & ~new_word & mask[slot]) != '0);
  endfunction

  // ==========================================================================
  // First access after a mark
  // ==========================================================================

  // After mark_first the model keeps the first access of each macro. An
  // enable that is unknown counts as an access, and the address, write
  // enable and data are kept with their unknown bits.
  bit          first_marked           = 1'b0;
  bit          first_seen    [10]     = '{default: 1'b0};
  realtime     first_time    [10]     = '{default: 0.0};
  logic [10:0] first_address [10]     = '{default: '0};
  logic        first_write   [10]     = '{default: 1'b0};
  logic [38:0] first_data    [10]     = '{default: '0};

  function automatic void mark_first();
    first_marked = 1'b1;
    for (int m = 0; m < 10; m++) first_seen[m] = 1'b0;
  endfunction

  function automatic void note_first(int macro_number, logic [10:0] word_address, logic write, logic [38:0] data);
    if (!first_marked || macro_number < 0 || macro_number > 9 || first_seen[macro_number]) return;
    first_seen[macro_number]    = 1'b1;
    first_time[macro_number]    = $realtime;
    first_address[macro_number] = word_address;
    first_write[macro_number]   = write;
    first_data[macro_number]    = data;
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

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stuck(number, addr_in, wd_in);
      end
      rd_out <= stuck(number, addr_in, mem[addr_in]);
    end

    if (counting && ce_in === 1'b1) count_access(number, addr_in, we_in);
    if (first_marked && ce_in !== 1'b0) note_first(number, addr_in, we_in, wd_in);
    if (recording && ce_in === 1'b1 && we_in === 1'b1) record_write(number, addr_in, wd_in);

    // Faults that reach other words
    if (armed != 0) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ce_in && we_in && coupled(slot, number, addr_in, mem[addr_in], stuck(number, addr_in, wd_in))) begin
          mem[address[slot]] <= (mem[address[slot]] & ~mask[slot]) | (value[slot] & mask[slot]);
        end
      end
    end
  end

  // Upsets land at arming. A gated clock may not run again before the next
  // access of the word, which would then read the word as it was.
  always @(upset_armed) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_armed[slot] && kind[slot] == KIND_UPSET && macro[slot] == number &&
          upsets_taken[slot] != serial[slot]) begin
        mem[address[slot]] <= mem[address[slot]] ^ mask[slot];
        upsets_taken[slot]  = serial[slot];
      end
    end
  end

`ifdef DTC_SRAM_CLOCK_CHECK
  // ==========================================================================
  // Clock edges without an access
  // ==========================================================================

  // The clock gate must hold the clock in every functional cycle without an
  // access. Checking starts at the first falling edge, after which the gate's
  // latch holds the enable, and skips edges while ce_in is unknown, because
  // both are arbitrary before reset. The first such edge ends the run with
  // $fatal, because an $error alone leaves the exit status at 0.
  //
  // The macro has no test_mode pin, so the model reads the mode upward from
  // the block's own test_mode port, which the RTL and the flat netlists
  // share. A gate whose test enable stays high in the functional mode
  // therefore still fails the check.
  bit checking_edges = 1'b0;

  always @(negedge clk) checking_edges <= 1'b1;

  always @(posedge clk) begin
    if (checking_edges && ce_in === 1'b0) begin
      if (dtc_top.test_mode !== 1'b1) $fatal(1, "%m: rising clock edge with ce_in low in functional mode at %0.3f ns", $realtime);
      else if (number >= 0) test_mode_edges[number]++;
    end
  end
`endif

endmodule
