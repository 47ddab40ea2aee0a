# ----------------------------------------------------------------------------
# trace.mk   router hooks of the output port trace
# ----------------------------------------------------------------------------

# The trace sources this file for the router's names of timer commands.
export PORT_TRACE_HOOKS := tools/trace_hooks.tcl
