# ============================================================================
# dtc_top.func.sdc: top constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 943  [get_ports clk_core]
create_clock -name clk_fab  -period 1876 [get_ports clk_fab]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode leaves every clock gate to its own enable and the clamps to
# the isolation register.
set_case_analysis 0 [get_ports test_mode]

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
set test_outputs [get_ports {scan_out[*] pmic_sw_req}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 $west_outputs
set_load 4 [concat $east_outputs $ahb_outputs $test_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

# Flat timing of the top with its tiles names the reference registers that
# the top alone counts from (BUDGET_REFERENCE_clk_core, _clk_fab), since the
# tiles' registers would move the mean and with it every budget.
foreach {clock budget} {clk_core core_outside clk_fab fab_outside} {
    if {[info exists ::env(BUDGET_REFERENCE_$clock)]} {
        set $budget [list -clock $clock -reference_pin [get_pins $::env(BUDGET_REFERENCE_$clock)]]
    }
}

# ============================================================================
# clk_core interfaces
# ============================================================================

# West: fetch engine
set west_inputs [get_ports {west_valid[*] west_data[*] west_req_ready west_cancel_ack}]
set_input_delay  {*}$core_outside -max 380 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 380 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# East: compressor
set east_inputs [get_ports east_ready]
set_input_delay  {*}$core_outside -max 430 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 430 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# Chain ports, which the tester holds in this mode. A nominal 100 ps keeps
# their paths timed without steering repair. Chains 0 to 37 hold clk_core
# registers.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 100 $core_chain_inputs
set_input_delay  {*}$core_outside -min 0   $core_chain_inputs
set_output_delay {*}$core_outside -max 100 $core_chain_outputs
set_output_delay {*}$core_outside -min 0   $core_chain_outputs

# ============================================================================
# clk_fab interfaces
# ============================================================================

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fab_outside -max 940 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0   $ahb_inputs
set_output_delay {*}$fab_outside -max 940 $ahb_outputs
set_output_delay {*}$fab_outside -min 0   $ahb_outputs

# Chains 38 and 39 hold the clk_fab registers
set fab_chain_inputs  [get_ports {scan_in[38] scan_in[39]}]
set fab_chain_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay  {*}$fab_outside -max 100 $fab_chain_inputs
set_input_delay  {*}$fab_outside -min 0   $fab_chain_inputs
set_output_delay {*}$fab_outside -max 100 $fab_chain_outputs
set_output_delay {*}$fab_outside -min 0   $fab_chain_outputs

# ============================================================================
# Asynchronous ports
# ============================================================================

set async_inputs [get_ports {rst_core_n pmic_sw_ack rst_fab_n}]
set_input_delay {*}$core_outside 0 [get_ports {rst_core_n pmic_sw_ack}]
set_input_delay {*}$fab_outside  0 [get_ports rst_fab_n]

# Both resets and the PMIC acknowledge meet a two-stage synchronizer of their
# own domain. The wire to the first stage is held to one core period.
set_max_delay -ignore_clock_latency 943 -from $async_inputs

# The synchronizer's first stage may go metastable, so no hold check is made
# on these inputs.
set_false_path -hold -from $async_inputs

# The PMIC takes its request without a clock. One core period bounds the way
# from the sequencer's register to the pin.
set_max_delay -ignore_clock_latency 943 -to [get_ports pmic_sw_req]

# The PMIC has no clock edge against which a hold time could count.
set_false_path -hold -to [get_ports pmic_sw_req]

# An output delay of 0, as on the asynchronous inputs, so that the port
# counts as constrained. The bound above stays the requirement.
set_output_delay {*}$core_outside 0 [get_ports pmic_sw_req]

# ============================================================================
# Isolation enable
# ============================================================================

# iso_en changes only while the tiles are idle. At the first edge after a
# change, which these paths leave untimed, no register behind the clamps is
# enabled and the tiles' raw valid outputs are 0, and around it no register
# takes a valid tile output. Assertions in dtc_top check this in every
# testbench run. The way from the mid-column register through the clamp tree
# and a clamp to those registers therefore gets two core cycles. The chain
# outputs carry nothing in this mode.
set iso_register [get_cells {u_power_seq.iso_en*}]
set clamp_enables [get_pins {g_lane*.g_clamp*.u_clamp.u_cell/B}]
set_multicycle_path -setup 2 -from $iso_register -through $clamp_enables
set_multicycle_path -hold  1 -from $iso_register -through $clamp_enables

# ============================================================================
# Signatures
# ============================================================================

# A tile loads sig_data with its strobe and holds it for at least 64 cycles,
# and the compare unit selects a lane into op_data no sooner than three
# cycles after the strobe. The way from the tile pins through the clamps and
# the lane select to op_data therefore gets two core cycles. An assertion
# in dtc_compare checks in every testbench run that sig_data is unchanged in
# the cycle before op_data takes it.
set signature_pins      [get_pins {u_tile_*/sig_data[*]}]
set signature_registers [get_cells {u_compare.op_data*}]
set_multicycle_path -setup 2 -through $signature_pins -to $signature_registers
set_multicycle_path -hold  1 -through $signature_pins -to $signature_registers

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
