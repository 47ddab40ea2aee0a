# ----------------------------------------------------------------------------
# acq_slice_func.sdc   slice sign-off constraints in functional mode
# ----------------------------------------------------------------------------

# Clock gates pass their enables only.
set_case_analysis 0 [get_ports test_mode]

# Every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acq_slice.sdc]
