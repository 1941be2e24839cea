# ----------------------------------------------------------------------
# synth_like.tcl: frozen synthesis with recorded operator choices
# ----------------------------------------------------------------------

# The frozen script runs unchanged. Its one synthesize call takes the
# operator choices of an earlier build where SYNTH_LIKE names them, so
# that the units which a change leaves alone keep their multipliers and
# adders, and the build's own choices are written beside the netlist.
rename synthesize frozen_synthesize

proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
        frozen_synthesize {*}$args -like $::env(SYNTH_LIKE)
    } else {
        frozen_synthesize {*}$args
    }
    report_choices > $::env(SYNTH_DIR)/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]
