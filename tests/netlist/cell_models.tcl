# ============================================================================
# cell_models.tcl: kit cell models for netlist simulation
# ============================================================================

# tclsh cell_models.tcl MODEL_DIR OUTPUT
lassign $argv model_dir output

set sources {
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
    empty.v
}

set text ""
foreach name $sources {
    set path [file join $model_dir $name]
    if {![file readable $path]} {
        error "cell_models: $path is missing"
    }
    set channel [open $path]
    append text [read $channel] "\n"
    close $channel
}

# Clock to output
# Flops change their output 10 ps after the clock edge. Without the delay a
# flop whose clock leaf has fewer buffers than its neighbour's would pass new
# data through in the same time step, since every cell has zero delay here.
set delayed [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #(0.01) (\1, \2);} text]
set flops 0
foreach body [split [string map {endmodule \x01} $text] \x01] {
    set body [string range $body [string first "\nmodule " $body] end]
    if {[regexp {^\nmodule (\S+) \(} $body -> name] && [string match *altos_dff* $body]} {
        incr flops
        if {![string match {*#(0.01)*} $body]} {
            error "cell_models: the output of $name was not found"
        }
    }
}
if {$flops == 0} {
    error "cell_models: no flop found in the models"
}

# Flavours
# The kit has RVT models only. The functions are the same in every flavour,
# and the primitives are guarded, so a renamed copy serves LVT and SLVT.
set channel [open $output w]
puts $channel $text
foreach flavour {L SL} {
    puts $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
}
close $channel
puts "cell_models: $delayed outputs delayed, $flops flops among them, flavours R L SL, written to $output"
