# ============================================================================
# wires.tcl: extracted wires of a routed layout
# ============================================================================

# The router's own extractor reads the kit's rules with other capacitance
# and no via resistance, and put the top's long nets up to 31 ps faster at
# SS than sign-off did. Each extraction therefore runs in the open timer's
# session (extract.tcl) on the DEF just written, as sign-off extracts it.
proc extract_wires {def spef} {
    set lefs [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
    foreach vt $::env(VT_LIST) {
        lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs {*}$::env(MACRO_LEFS)
    set log [file rootname $spef]_extract.log
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    if {[catch {exec {*}$::env(EXTRACTOR) $::env(FLOW_COMMON)/extract.tcl > $log 2>@1} message]} {
        error "extract: the extraction of $def failed, see $log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extract: no parasitics from $def, see $log"
    }
}
