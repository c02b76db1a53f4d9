# ============================================================================
# sram_clocks.tcl: SRAM clock arrival and input slack of one layout
# ============================================================================

foreach name {CORNER PLATFORM_DIR VT_LIST MACRO_LEFS DEF LIBERTY SPEF SDC OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "sram_clocks: setting $name is missing"
        exit 2
    }
}

# ============================================================================
# Layout
# ============================================================================

# One corner a session, as sign-off times it
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Properties read a timed graph
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Macros
# ============================================================================

# Clock arrival at the macro's pin, late and early, the worst setup and
# hold slack of its inputs and the worst setup slack of its read paths,
# through its outputs. A gate on the macro's clock adds the setup slack at
# its enable.
set rows {}
for {set index 0} {$index < 6} {incr index} {
    set macro [get_cells -quiet u_sram_$index.u_macro]
    if {[llength $macro] != 1} {
        puts "sram_clocks: no macro u_sram_$index.u_macro"
        exit 1
    }
    set clock_pin [get_pins u_sram_$index.u_macro/clk]
    set late  [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set setup {}
    set hold  {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin]} { continue }
        set pin_setup [get_property $pin slack_max]
        set pin_hold  [get_property $pin slack_min]
        if {$setup eq {} || $pin_setup < $setup} { set setup $pin_setup }
        if {$hold eq {} || $pin_hold < $hold} { set hold $pin_hold }
    }
    # The read paths' slack comes from the worst path, since an output pin's
    # own slack leaves out the reconvergence credit of the path's end.
    set read {}
    set read_paths [find_timing_paths -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $read_paths]} {
        set read [get_property [lindex $read_paths 0] slack]
    }
    set enable [get_pins -quiet u_sram_$index.u_icg.u_cell/ENA]
    set gate   -
    if {[llength $enable]} {
        set gate [format %.1f [get_property $enable slack_max]]
    }
    foreach value [list $late $early $setup $hold $read] {
        if {![string is double -strict $value]} {
            puts "sram_clocks: u_sram_$index has no timed figure ($value)"
            exit 1
        }
    }
    lappend rows [format "u_sram_%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%.1f" $index $late $early $setup $hold $gate $read]
}

set output [open $::env(OUTPUT) w]
puts $output "macro\tarrival_late_ps\tarrival_early_ps\tinput_setup_ps\tinput_hold_ps\tgate_enable_setup_ps\tread_setup_ps"
puts $output [join $rows \n]
close $output
puts "sram_clocks: $::env(CORNER), [llength $rows] macros, wrote $::env(OUTPUT)"
