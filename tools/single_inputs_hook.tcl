# ============================================================================
# single_inputs_hook.tcl: the layout hook, inputs timed one at a time
# ============================================================================

source [file dirname [info script]]/layout_hook.tcl

# laypnr times the inputs of a gate that carry one signal as switching
# together, and sign-off's OpenSTA times them one at a time. On the spare
# top that put one AO332 arc 4.4 ps slower in the flow (run 059).
set_joint_inputs 0
