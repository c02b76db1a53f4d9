# ============================================================================
# finish.tcl: database and netlist of the spliced DEF
# ============================================================================

foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
write_db      $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
