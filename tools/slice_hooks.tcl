# ----------------------------------------------------------------------------
# slice_hooks.tcl   router settings of the slice's ECO stage
# ----------------------------------------------------------------------------

# Hold repair pads only the ends that miss the margin.  By default it also
# keeps slack in hand at ends that meet it, which took 1,344 buffers for
# 56 failing ends on the routed slice, against 61 this way.
set hold_options {-hold_missed_only}
