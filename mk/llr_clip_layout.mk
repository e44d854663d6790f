# LLR clip ECO in the layout: the cone diff's patch applied to the base
# block's final database, written as the flow variant llr_clip

LLR_CLIP_LAYOUT_VARIANT = llr_clip
LLR_CLIP_LAYOUT_RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(LLR_CLIP_LAYOUT_VARIANT)
LLR_CLIP_LAYOUT_LOGS = $(WORK_HOME)/logs/asap7/moorhen_det/$(LLR_CLIP_LAYOUT_VARIANT)
LLR_CLIP_LAYOUT_REPORTS = $(WORK_HOME)/reports/asap7/moorhen_det/$(LLR_CLIP_LAYOUT_VARIANT)

# The start is the base block's final database, with its own extraction
# beside it. A trial can name another copy.
LLR_CLIP_START ?= $(WORK_HOME)/results/asap7/moorhen_det/$(ECO_VARIANT)/6_final.odb
LLR_CLIP_START_SPEF = $(basename $(LLR_CLIP_START)).spef
LLR_CLIP_PATCH ?= $(CURDIR)/build/eco/llr_clip/patch.json

LLR_CLIP_LAYOUT_INPUTS = flow/config.mk constraints/moorhen_det_flow.sdc constraints/moorhen_det_func.sdc \
	constraints/moorhen_det_common.sdc mk/llr_clip_layout.mk \
	flow/config/finish.mk \
	$(addprefix flow/scripts/,eco_llr_clip.tcl eco_llr_clip_patch.py eco_util.tcl eco_extract.tcl pre_final_report.tcl) \
	$(LLR_CLIP_START) $(LLR_CLIP_START_SPEF) $(LLR_CLIP_PATCH)

# The thread count is pinned, since the detailed route of the held block
# differs with it, and so would the rerouted nets that the sign-off's goals
# bound.
LLR_CLIP_CORES = 6

# Setup is repaired on placement estimates to 30 ps and hold to 5 ps. The
# clip paths came out of extraction 19 ps worse than their estimates (+19.6
# against +0.3 ps in the second ECO run), so 30 ps leaves them the 10 ps aim.
LLR_CLIP_SETUP_MARGIN ?= 30
LLR_CLIP_HOLD_MARGIN ?= 5
LLR_CLIP_ROUTE_ROUNDS ?= 3
LLR_CLIP_ROUTE_ITERATIONS ?= 4

LLR_CLIP_LAYOUT_SETTINGS = DONT_USE_CELLS=$(DONT_USE) NUM_CORES=$(LLR_CLIP_CORES) \
	LLR_CLIP_SETUP_MARGIN=$(LLR_CLIP_SETUP_MARGIN) LLR_CLIP_HOLD_MARGIN=$(LLR_CLIP_HOLD_MARGIN) \
	LLR_CLIP_ROUTE_ROUNDS=$(LLR_CLIP_ROUTE_ROUNDS) LLR_CLIP_ROUTE_ITERATIONS=$(LLR_CLIP_ROUTE_ITERATIONS)

LLR_CLIP_LAYOUT_ORFS = $(ORFS) FLOW_VARIANT=$(LLR_CLIP_LAYOUT_VARIANT) NUM_CORES=$(LLR_CLIP_CORES)

LLR_CLIP_LAYOUT_RUN = $(LLR_CLIP_LAYOUT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_llr_clip.tcl \
	MOORHEN_LLR_CLIP_START=$(LLR_CLIP_START) MOORHEN_LLR_CLIP_SPEF=$(LLR_CLIP_START_SPEF) \
	MOORHEN_LLR_CLIP_PATCH=$(LLR_CLIP_LAYOUT_RESULTS)/llr_clip_patch.tcl \
	MOORHEN_LLR_CLIP_SETUP_MARGIN=$(LLR_CLIP_SETUP_MARGIN) MOORHEN_LLR_CLIP_HOLD_MARGIN=$(LLR_CLIP_HOLD_MARGIN) \
	MOORHEN_LLR_CLIP_ROUTE_ROUNDS=$(LLR_CLIP_ROUTE_ROUNDS) \
	MOORHEN_LLR_CLIP_ROUTE_ITERATIONS=$(LLR_CLIP_ROUTE_ITERATIONS)

.PHONY: llr-clip-layout llr-clip-layout-run

# A stage of its own, stamped beside its results. Its result is the stream
# 6_1_merged.gds, into which the pin stage draws the pin metal as 6_final.gds,
# as for the ECO stage's block. The start database is named by
# LLR_CLIP_START, so the stage does not wait for make eco.
llr-clip-layout:
	test -e $(LLR_CLIP_START) || { echo "llr-clip-layout: no start database $(LLR_CLIP_START)"; exit 1; }
	test -e $(LLR_CLIP_PATCH) || { echo "llr-clip-layout: no patch $(LLR_CLIP_PATCH), run make llr-clip"; exit 1; }
	@+bash mk/stage.sh $(LLR_CLIP_LAYOUT_RESULTS) llr_clip 6_1_merged.gds - - '$(LLR_CLIP_LAYOUT_SETTINGS)' \
		$(LLR_CLIP_LAYOUT_INPUTS) -- $(MAKE) --no-print-directory llr-clip-layout-run
	@+$(MAKE) --no-print-directory pins PINS_VARIANT=$(LLR_CLIP_LAYOUT_VARIANT) PINS_PREVIOUS=llr_clip

# The stamps in the results folder stay, since the stage's own is written
# there once the run ends.
llr-clip-layout-run:
	mkdir -p $(LLR_CLIP_LAYOUT_RESULTS)
	find $(LLR_CLIP_LAYOUT_RESULTS) -mindepth 1 -maxdepth 1 ! -name '*.inputs*' -exec rm -rf {} +
	rm -rf $(LLR_CLIP_LAYOUT_LOGS) $(LLR_CLIP_LAYOUT_REPORTS)
	python3 flow/scripts/eco_llr_clip_patch.py $(LLR_CLIP_PATCH) $(LLR_CLIP_LAYOUT_RESULTS)/llr_clip_patch.tcl
	round=1; \
	while $(LLR_CLIP_LAYOUT_RUN) RUN_LOG_NAME_STEM=eco_llr_clip_$$round run && \
	    test -e $(LLR_CLIP_LAYOUT_RESULTS)/eco_round.tcl; do \
	  round=$$((round + 1)); done; \
	test ! -e $(LLR_CLIP_LAYOUT_RESULTS)/eco_round.tcl && test -e $(LLR_CLIP_LAYOUT_RESULTS)/6_1_fill.odb
	$(LLR_CLIP_LAYOUT_ORFS) do-6_final.sdc do-6_report do-gds
