# ============================================================================
# dtc_top.shift.sdc: top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab  -period 5000 [get_ports clk_fab]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift mode selects the SI input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds every clock gate open through its test pin, and the test
# gate holds the clamps open.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ============================================================================
# Drivers and loads
# ============================================================================

set west_outputs [get_ports {west_ready west_req_valid west_req_hash west_req_x0[*] west_req_y0[*] west_req_x1[*] west_req_y1[*] west_cancel}]
set east_outputs [get_ports {east_valid[*] east_data[*] east_hdr_valid east_hdr_x0[*] east_hdr_y0[*] east_hdr_x1[*] east_hdr_y1[*]}]
set ahb_outputs  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Every output takes the tester's load in this mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

# Flat timing names the top's own reference registers, as in the
# functional constraints
foreach {clock budget} {clk_core core_outside clk_fab fab_outside} {
    if {[info exists ::env(BUDGET_REFERENCE_$clock)]} {
        set $budget [list -clock $clock -reference_pin [get_pins $::env(BUDGET_REFERENCE_$clock)]]
    }
}

# ============================================================================
# clk_core interfaces
# ============================================================================

# Tester, half the shift period on every port. Chains 0 to 37 hold clk_core
# registers.
set core_inputs  [get_ports {west_valid[*] west_data[*] west_req_ready west_cancel_ack east_ready scan_en test_mode rst_core_n pmic_sw_ack}]
set core_outputs [concat $west_outputs $east_outputs [get_ports pmic_sw_req]]
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 2500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# clk_fab interfaces
# ============================================================================

# Tester, half the shift period on every port. Chains 38 and 39 hold the
# clk_fab registers.
set fab_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n scan_in[38] scan_in[39]}]
set fab_outputs [concat $ahb_outputs [get_ports {scan_out[38] scan_out[39]}]]
set_input_delay  {*}$fab_outside -max 2500 $fab_inputs
set_input_delay  {*}$fab_outside -min 0    $fab_inputs
set_output_delay {*}$fab_outside -max 2500 $fab_outputs
set_output_delay {*}$fab_outside -min 0    $fab_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

set async_inputs [get_ports {rst_core_n pmic_sw_ack rst_fab_n}]

# Both resets and the PMIC acknowledge meet a two-stage synchronizer of their
# own domain. The tester holds them steady through shift, so the wire to the
# first stage is held to one shift period.
set_max_delay -ignore_clock_latency 5000 -from $async_inputs

# The synchronizer's first stage may go metastable, so no hold check is made
# on these inputs.
set_false_path -hold -from $async_inputs

# ============================================================================
# Crossings between clk_fab and clk_core
# ============================================================================

# Command slot: the code and descriptor snapshot are held from request to
# acknowledge, and the core samples them two synchronizer stages after the
# request. One core period bounds the skew between their bits.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_fab] -to [get_clocks clk_core]

# The command slot is taken through synchronizers, so hold between the clocks
# has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Status snapshot and core reset status: the snapshot is held from request to
# acknowledge and the reset status is a synchronized level. One core period
# bounds the skew between their bits.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_core] -to [get_clocks clk_fab]

# The status snapshot and reset status are taken through synchronizers, so
# hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
