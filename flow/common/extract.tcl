# ============================================================================
# extract.tcl: parasitics of a routed layout, as sign-off extracts them
# ============================================================================

# Runs in the open timer's own session on the layout's DEF, since its
# extractor is the one that sign-off uses. Reads EXTRACT_LEFS (technology
# first) and EXTRACT_DEF, and writes EXTRACT_SPEF.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The technology LEF gives the cuts none, and the extractor would read each
# via as a short. The platform states them for its estimates, in kOhm a cut;
# the database holds ohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            error "extract: setRC.tcl names the cut $layer, which the technology lacks"
        }
        $cut setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $rc_file
if {!$vias} {
    error "extract: setRC.tcl gives no via resistance"
}

# The kit has one set of rules, model 0, for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias cut layers given their resistance, wrote $::env(EXTRACT_SPEF)"
