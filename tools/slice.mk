# ----------------------------------------------------------------------------
# slice.mk   tool commands of the slice flow
# ----------------------------------------------------------------------------

SLICE_SYNTH = gatesyn tools/synth.tcl -top $(SLICE_TOP) -sdc $(SLICE_SDC) -out $(SLICE_DIR) \
              -param NUM_PHASES=$(NUM_PHASES) -vt "$(SLICE_VT)" -threads $(THREADS) -gating 1 $(SLICE_RTL)

SLICE_STAGE = laypnr -exit

# Settings of the router's own, which the slice's ECO stage sources.
export SLICE_HOOKS := tools/slice_hooks.tcl
