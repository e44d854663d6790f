# LLR clip ECO of release 1.2: patched sources, their synthesis and the cone
# diff against the base block's synthesis

LLR_CLIP_DIR = eco/llr_clip
LLR_CLIP_BUILD = build/eco/llr_clip
LLR_CLIP_SRC = $(LLR_CLIP_BUILD)/src
LLR_CLIP_PATCHES ?= $(sort $(wildcard $(LLR_CLIP_DIR)/*.patch))
LLR_CLIP_VARIANT ?= llr_clip_synth
LLR_CLIP_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(LLR_CLIP_VARIANT)
LLR_CLIP_BASE_NETLIST = $(WORK_HOME)/results/asap7/moorhen_det/$(ECO_SOURCE_VARIANT)/1_2_yosys.v

.PHONY: llr-clip llr-clip-sources llr-clip-sources-run llr-clip-synth llr-clip-diff

llr-clip: llr-clip-diff

# Sources
# Files that a patch touches outside the copied folders are copied as well.
# A patch path is taken without its first component, as patch -p1 does.
LLR_CLIP_TOUCHED = $(sort $(shell sed -n 's/^\(---\|+++\) [^/[:space:]]*\/\([^[:space:]]*\).*/\2/p' $(LLR_CLIP_PATCHES) /dev/null))
LLR_CLIP_COPY = rtl tb tests/smoke \
	$(wildcard $(filter-out rtl/% tb/% tests/smoke/%,$(LLR_CLIP_TOUCHED)))
LLR_CLIP_SOURCE_INPUTS = mk/llr_clip.mk $(LLR_CLIP_PATCHES) \
	$(shell find $(LLR_CLIP_COPY) -type f -not -name '*.pyc' | LC_ALL=C sort)

llr-clip-sources:
	@+bash mk/stage.sh $(LLR_CLIP_BUILD) sources applied.txt - - '' \
		$(LLR_CLIP_SOURCE_INPUTS) -- $(MAKE) --no-print-directory llr-clip-sources-run

# No fuzz, so that a hunk whose context has moved stops the run like a reject
llr-clip-sources-run:
	test -n "$(LLR_CLIP_PATCHES)" || { echo "llr-clip: no patch in $(LLR_CLIP_DIR)"; exit 1; }
	rm -rf $(LLR_CLIP_SRC) $(LLR_CLIP_BUILD)/applied.txt
	mkdir -p $(LLR_CLIP_SRC)
	cp -r --parents $(LLR_CLIP_COPY) $(LLR_CLIP_SRC)/
	for patch in $(LLR_CLIP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(LLR_CLIP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch || { echo "llr-clip: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(LLR_CLIP_PATCHES) > $(LLR_CLIP_BUILD)/applied.txt

# Synthesis
# The base flow's script and settings on the patched RTL, in a variant of its
# own. The stamp takes the patched files' content in place of design.json.
LLR_CLIP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LLR_CLIP_DIR)/design.json)
LLR_CLIP_SYNTH_INPUTS = $(filter-out design.json,$(SYNTH_INPUTS)) $(LLR_CLIP_DIR)/design.json $(LLR_CLIP_RTL)

LLR_CLIP_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(LLR_CLIP_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	VERILOG_FILES='$(addprefix $(CURDIR)/,$(LLR_CLIP_RTL))'

llr-clip-synth: llr-clip-sources
	test "$(LLR_CLIP_VARIANT)" != "$(ECO_SOURCE_VARIANT)" && test "$(LLR_CLIP_VARIANT)" != "$(ECO_VARIANT)" || \
	  { echo "llr-clip: LLR_CLIP_VARIANT must name a variant of its own"; exit 1; }
	@+bash mk/stage.sh $(LLR_CLIP_RESULTS) synth 1_2_yosys.v - - '$(SYNTH_SETTINGS)' \
		$(LLR_CLIP_SYNTH_INPUTS) -- $(LLR_CLIP_ORFS) clean_synth do-yosys-canonicalize do-yosys

# Cone diff
# Both netlists are read with the slow corner's Liberty of every Vt and the
# SRAM views. The hold muxes of gated registers are cells that DONT_USE lets
# through.
LLR_CLIP_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_*.lib)
LLR_CLIP_EXPECT ?= llr_le0* llr_le1* s_axi_rdata* s_axi_bresp* s_axi_rresp*
LLR_CLIP_DIFF_SETTINGS = DONT_USE_CELLS=$(DONT_USE) LLR_CLIP_EXPECT=$(LLR_CLIP_EXPECT)

llr-clip-diff: llr-clip-synth
	@+bash mk/stage.sh $(LLR_CLIP_BUILD) cone_diff patch.json - - '$(LLR_CLIP_DIFF_SETTINGS)' \
		flow/scripts/eco_cone_diff.py $(LLR_CLIP_BASE_NETLIST) $(LLR_CLIP_RESULTS)/1_2_yosys.v -- \
		env TMPDIR=/tmp python3 flow/scripts/eco_cone_diff.py \
		  --base $(LLR_CLIP_BASE_NETLIST) --patched $(LLR_CLIP_RESULTS)/1_2_yosys.v \
		  --liberty $(LLR_CLIP_LIBERTY) --dont-use $(foreach cell,$(DONT_USE),'$(cell)') \
		  --expect $(foreach name,$(LLR_CLIP_EXPECT),'$(name)') \
		  --report $(LLR_CLIP_BUILD)/cone_diff.rpt --out $(LLR_CLIP_BUILD)/patch.json
