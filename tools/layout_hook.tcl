# ============================================================================
# layout_hook.tcl: settings of laypnr's own, sourced by each top stage
# ============================================================================

# laypnr's repair buffers nets into and over hardened blocks for the noise
# that switching neighbours throw (RSZ-9972), which no limit of the
# specification or sign-off asks for: 6,265 buffers at the top's global
# route stage. Slew, capacitance and fanout repair stays.
set_signoff_parts -noise_cures 0
