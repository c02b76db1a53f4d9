# ============================================================================
# dtc_tile_g12.func.sdc: tile constraints of the 1.2 GHz grade, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# West lane, 40 ps of top wire past the top's own 380 ps
set west_inputs [get_ports {west_valid west_data[*]}]
set_input_delay {*}$outside -max 420 $west_inputs
set_input_delay {*}$outside -min 0   $west_inputs

# Pass control, reset and test inputs from top registers: 60% of the
# 833 ps period on the top side, as in the base grade
set top_inputs [get_ports {ctl_run ctl_hash rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0   $top_inputs

# East lane, signatures and chain outputs into top registers
set top_outputs [get_ports {east_valid east_data[*] sig_valid sig_col[*] sig_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs
