# ----------------------------------------------------------------------------
# top_hooks.tcl   router settings of the top beyond OpenROAD's
# ----------------------------------------------------------------------------

# Estimates from the kit's extraction rules.  With the layer values alone,
# the tree's insertion read 85 ps too long at SS (60 ps at FF) against the
# routed and extracted top, so hold padding across the interface branch came
# out that much too long and cost setup at SS.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# No cures for nets that switching neighbours may throw, which no sign-off
# limit asks for.  At the first global route they buffered some 500 nets
# over and into the slices, and the spine overflowed.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss the margin.  By default it also
# keeps slack in hand at ends that meet it, which took 360 more cells at
# the global route and raised no worst hold slack.
set hold_options {-hold_missed_only}
