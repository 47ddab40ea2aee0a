# ----------------------------------------------------------------------------
# trace_hooks.tcl   router names for the port trace
# ----------------------------------------------------------------------------

# The router names OpenSTA's all_fanin get_fanin, with the same options.
if {[info commands all_fanin] eq ""} {
    interp alias {} all_fanin {} get_fanin
}
