# ----------------------------------------------------------------------------
# top.mk   tool commands of the top-level flow
# ----------------------------------------------------------------------------

# The slice and the front-end macro enter synthesis as cells of their
# slow-corner views, read after the kit's libraries.
TOP_SYNTH = gatesyn tools/synth.tcl -top $(TOP_TOP) -sdc $(TOP_SDC) -out $(TOP_DIR) \
            -vt "$(TOP_VT)" -threads $(THREADS) -gating 0 \
            -lib views/rf_frontend_ss.lib -lib $(SLICE_LIB) $(TOP_RTL)

TOP_STAGE = laypnr -exit

# Settings of the router's own, which the layout stages from the clock tree
# on source when this names them.
export TOP_HOOKS := tools/top_hooks.tcl
