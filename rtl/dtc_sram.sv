// ============================================================================
// dtc_sram.sv: 2048x39 signature memory wrapper
// ============================================================================

module dtc_sram
  import dtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic                      enable,
  input  logic                      write,
  input  logic [SRAM_ADDR_BITS-1:0] address,
  input  logic [SRAM_BITS-1:0]      write_data,
  output logic [SRAM_BITS-1:0]      read_data
);

  logic macro_clk;

  // The macro's view charges every clock edge, so its clock runs only in
  // the cycles that access it. Test mode holds the gate open.
  dtc_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
