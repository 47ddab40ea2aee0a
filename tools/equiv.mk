# ----------------------------------------------------------------------------
# equiv.mk   eqcheck proof of the placed slice netlist
# ----------------------------------------------------------------------------

EQUIV_DIR     := $(SLICE_DIR)/equiv

# A proof takes about 20 s.  A fault may use the whole budget and end with
# no answer, which fails as well.
EQUIV_WALL_S  ?= 300

EQUIV_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
EQUIV_SRAMS   := fakeregfile_64x64 fakeram_256x64 fakeram_256x128

# Cell libraries at SS for every threshold that synthesis mapped to, then
# the SRAMs.
EQUIV_LIBS = $(foreach vt,$(SLICE_VT), \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
             $(foreach sram,$(EQUIV_SRAMS),$(EQUIV_LIB_DIR)/$(sram).lib)

# Every clock of the design description.
EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; \
                   print(" ".join(clock["port"] for clock in json.load(sys.stdin)["clocks"]))' \
                   < designs/$(SLICE_TOP).json)

# Names quoted and joined by commas, as a list of the job file.
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

.PHONY: slice-equiv
slice-equiv: $(EQUIV_DIR)/verdict.txt

# ============================================================================
# Reference
# ============================================================================

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so the reference leaves them out.
$(EQUIV_DIR)/ref.v: $(SLICE_DIR)/synth.stamp
	@mkdir -p $(EQUIV_DIR)
	gatesyn ref --top $(SLICE_TOP) -G NUM_PHASES=$(NUM_PHASES) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(SLICE_RTL) > $(EQUIV_DIR)/ref.log 2>&1

# ============================================================================
# Netlist
# ============================================================================

# The whole netlist stands beside the database; the copy that is compared
# lacks the scan outputs, as the reference does.
$(EQUIV_DIR)/scan_stitch.v: $(SLICE_DIR)/scan_stitch.odb flow/write_netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$< NETLIST_FILE=$(SLICE_DIR)/scan_stitch.v NETLIST_COPY=$@ NETLIST_DROP_PORTS='scan_out*' \
	    laypnr -exit flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1

# ============================================================================
# Proof
# ============================================================================

$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml designs/$(SLICE_TOP).json tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	sed -e "s|@TOP@|$(SLICE_TOP)|" \
	    -e "s|@NETLIST@|scan_stitch.v|" \
	    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml > $@

# eqcheck refuses a path through a link, so it runs in the real folder.
# Only exit 0 is a proof; 2 is no answer and fails as well.
$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/scan_stitch.v
	cd -P $(SLICE_DIR) && eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	    || { status=$$?; tail -n 20 equiv/eqcheck.out; echo "eqcheck exit $$status"; exit 1; }
	grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out > $@
	cat $@
