# ============================================================================
# corners.tcl: top session with its timing corners
# ============================================================================

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Setup is repaired at SS and hold at SS and FF, in one session, so that a
# hold buffer never breaks setup unseen. The SRAM has one typical view,
# which serves both corners.
define_corners {*}$::env(TIMING_CORNERS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner $::env(TIMING_CORNERS) {
    foreach vt $::env(VT_LIST) {
        foreach {group date} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
        }
    }
    foreach lib [string map [list @CORNER@ $corner] $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DHL* DLL*}

# The kit's delay cells pad the 50 ps of hold at the SRAM pins with fewer
# cells than plain buffers.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# ============================================================================
# Database and wires
# ============================================================================

read_db $::env(INPUT_DB)
source $::env(LAYOUT_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again after the tree and after each new estimate.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {$::env(FREE_PORTS) ne ""} {
        unset_case_analysis [get_ports $::env(FREE_PORTS)]
    }
}

# Port budgets count from the mean arrival of the port registers. Flat
# timing takes the tiles' registers into that mean, and at FF they arrive
# well before the top's own, so it read hold from the clk_core data and
# chain inputs (into the tiles and the egress) up to 20.3 ps worse than the
# top does on the tiles' views (run 041). Hold repair and the ECO's figures
# therefore count those inputs' minimum delay PORT_HOLD_EXTRA earlier. The
# constraints are read again afterwards.
proc pad_port_hold {} {
    set ports [get_ports $::env(PORT_HOLD_PORTS)]
    # Chains 0 to PORT_HOLD_CHAINS - 1 hold the clk_core registers
    for {set chain 0} {$chain < $::env(PORT_HOLD_CHAINS)} {incr chain} {
        lappend ports [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PORT_HOLD_EXTRA)}] $ports
}

# With HOLD_BY_UNCERTAINTY, the margin goes into the hold uncertainty as in
# the ECO stage, so that the repair pads only the ends below it.
proc repair_hold {} {
    pad_port_hold
    if {[info exists ::env(HOLD_BY_UNCERTAINTY)] && $::env(HOLD_BY_UNCERTAINTY)} {
        set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(HOLD_MARGIN)}] [all_clocks]
        repair_timing -hold -hold_margin -0.01
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
    read_constraints
}

# ============================================================================
# Stage report
# ============================================================================

proc report_stage {stage title} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set report [open $::env(BUILD_DIR)/reports/$stage.txt w]

    set instances 0
    set buffers   0
    set holds     0
    set area      0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
        incr instances
        if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
        # Hold repair names its buffers so
        if {[string match hold* [$inst getName]]} { incr holds }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts $report "Size"
    puts $report [format "  %-22s %d" instances $instances]
    puts $report [format "  %-22s %d" buffers $buffers]
    puts $report [format "  %-22s %d" hold_buffers $holds]
    puts $report [format "  %-22s %.1f" cell_area_um2 $area]

    foreach corner $::env(TIMING_CORNERS) {
        puts $report "\nTiming, $corner, $title"
        puts $report [format "  %-22s %.1f" setup_wns_ps [worst_slack -max -corner $corner]]
        puts $report [format "  %-22s %.1f" setup_tns_ps [total_negative_slack -max -corner $corner]]
        puts $report [format "  %-22s %.1f" hold_wns_ps  [worst_slack -min -corner $corner]]
        puts $report [format "  %-22s %.1f" hold_tns_ps  [total_negative_slack -min -corner $corner]]
    }
    close $report

    set file $::env(BUILD_DIR)/reports/$stage.txt
    report_clock_skew -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $file
    set summary [open $file]
    puts [read $summary]
    close $summary
}
