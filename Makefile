# Moorhen-DET build targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
WORK_HOME ?= $(CURDIR)/build/flow
SIGNOFF_OUT ?= $(CURDIR)/build/signoff_flow

RESULTS = $(WORK_HOME)/results/asap7/moorhen_det/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/moorhen_det/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS in its own config, so it is passed on
# the command line. DFFHQx4 has no scan twin. Scan flops and clock gates stay
# usable for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

include mk/stamps.mk

.PHONY: synth floorplan global-place place cts route finish clock-report eco picture handoff signoff own-checks slvt idle-power xprop ci-flow ci-checks early check-floorplan check-constraints \
	check-placement ir ir-sweep channel timing die-size clean-synth

# Each stage is run only when its stamp differs (mk/stamps.mk). The flow's
# do- targets skip its own date checks, which would otherwise start again
# from synthesis whenever a checkout makes the RTL newer than the results.
# The stage lines run under make -n too, to tell which stages would run.
synth:
	@+$(STAGE) synth 1_synth.odb - - '$(SYNTH_SETTINGS)' $(SYNTH_INPUTS) -- \
		$(ORFS) clean_synth do-yosys-canonicalize do-yosys do-1_synth

clean-synth:
	$(ORFS) clean_synth

floorplan: synth
	@+$(STAGE) floorplan 2_floorplan.odb synth 1_synth.odb '' $(FLOORPLAN_INPUTS) -- \
		$(ORFS) clean_floorplan do-floorplan

# Placement is two stages, so that a change after global placement does not
# place again. CI stops after the first.
global-place: floorplan
	@+$(STAGE) global_place 3_3_place_gp.odb floorplan 2_floorplan.odb '$(GLOBAL_PLACE_SETTINGS)' $(GLOBAL_PLACE_INPUTS) -- \
		$(ORFS) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	@+$(STAGE) place 3_place.odb global_place 3_3_place_gp.odb '' $(PLACE_INPUTS) -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Own clock tree, then the flow's timing repair. The flow takes 4_1_cts.odb
# as its clock tree result and routes from there.
cts: place
	@+$(STAGE) cts 4_cts.odb place 3_place.odb '' $(CTS_INPUTS) -- \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts clean_cts run do-4_cts

# Routing, fill, the final database and GDS
route: cts
	@+$(STAGE) route 5_route.odb cts 4_cts.odb '' $(ROUTE_INPUTS) -- \
		$(ORFS) clean_route do-route

finish: route
	@+$(STAGE) finish 6_final.gds route 5_route.odb '' $(FINISH_INPUTS) -- \
		$(ORFS) clean_finish do-finish do-gds

# Own insertion delay and skew report, one corner a session. SPEF empty
# means placement parasitics.
CLOCK_CORNERS = slow typical fast
SPEF ?=

clock-report:
	status=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(REPORTS)/clock_tree_$$corner.rpt; \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    MOORHEN_ODB=$(ODB) MOORHEN_SPEF=$(SPEF) MOORHEN_CORNER=$$corner run >/dev/null; \
	  cat $(REPORTS)/clock_tree_$$corner.rpt || status=1; \
	  grep -q "^Result: PASS" $(REPORTS)/clock_tree_$$corner.rpt || status=1; \
	done; exit $$status

# Picture of the routed block for the README
PICTURE_DIR ?= $(CURDIR)/build

picture:
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_picture.tcl \
		RUN_LOG_NAME_STEM=layout_picture MOORHEN_ODB=$(ODB) \
		MOORHEN_PICTURE=$(PICTURE_DIR)/routed.png OR_ARGS=-gui run
	test -s $(PICTURE_DIR)/routed.png
	openroad -no_splash -python -exit flow/scripts/block_picture.py $(ODB) $(PICTURE_DIR)/routed_block.png
	test -s $(PICTURE_DIR)/routed_block.png

# The whole sign-off of both released blocks. The base block is the flow to
# GDS and the ECO stage on the routed block (mk/eco.mk), signed off in every
# mode and corner, with the project's own scripts on it. The LLR clip block
# is the functional ECO on the base block's database (mk/llr_clip.mk,
# mk/llr_clip_layout.mk), signed off and checked the same way. Once the base
# block's database stands, the two go side by side: the clip ECO's six
# threads next to the base block's sign-off. The own scripts run after a
# failed sign-off too, and the target fails unless both runs end SIGNOFF PASS.
SIGNOFF_FULL = $(CURDIR)/build/signoff_full
SIGNOFF_LLR_CLIP = $(CURDIR)/build/signoff_llr_clip
SIGNOFF_CORES ?= 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures. Both runs write the file, so record only while the two blocks'
# runs end apart, as when the clip ECO runs first.
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-llr-clip

signoff:
	$(MAKE) --no-print-directory eco
	@$(call side_by_side,$(CURDIR)/build/signoff_logs,signoff-base signoff-llr-clip)

# $(1) configuration, $(2) output folder, $(3) more options. The verdict is
# the last line of the run.
signoff_verdict = signoff run $(1) -j $(SIGNOFF_CORES) --out $(2) $(3) $(SIGNOFF_FLAGS) 2>&1 | tee $(2).log; \
	tail -n 1 $(2).log | grep -q '^SIGNOFF PASS ' || { echo "signoff: $(1) did not pass"; status=1; }

signoff-base:
	$(MAKE) --no-print-directory eco
	status=0; \
	$(call signoff_verdict,signoff/moorhen_det.toml,$(SIGNOFF_FULL),-D variant=$(ECO_VARIANT)); \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

# The clip block's views, hand-off and picture go to folders of their own,
# and the reset check reads the patched RTL. The frozen except list names
# gates of the base block's synthesis, so it is compared with the ECO's
# change report before the sign-off reads it.
signoff-llr-clip:
	$(MAKE) --no-print-directory llr-clip
	$(MAKE) --no-print-directory llr-clip-layout
	status=0; \
	if python3 flow/scripts/llr_clip_except.py --check $(LLR_CLIP_LAYOUT_REPORTS)/eco_llr_clip_changes.rpt \
	    signoff/moorhen_det_llr_clip.toml; then \
	  $(call signoff_verdict,signoff/moorhen_det_llr_clip.toml,$(SIGNOFF_LLR_CLIP)); \
	else status=1; fi; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(LLR_CLIP_LAYOUT_VARIANT) \
		HANDOFF=$(CURDIR)/build/handoff_llr_clip VIEWS=$(CURDIR)/build/views_llr_clip \
		PICTURE_DIR=$(CURDIR)/build/llr_clip XPROP_FILES='$(LLR_CLIP_RTL)' || status=1; \
	exit $$status

own-checks:
	status=0; \
	for target in clock-report check-scan scan-sim handoff check-liberty pair-timing scan-port-timing \
	    check-floorplan slvt idle-power xprop picture; do \
	  $(MAKE) --no-print-directory $$target ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef \
	    || { echo "own check $$target failed"; status=1; }; \
	done; exit $$status

# The project's checks of checks/README.rst, on a given database
slvt:
	openroad -no_splash -python -exit checks/slvt_share.py $(ODB)

idle-power:
	checks/idle_power.sh $(ODB)

XPROP_FILES ?=

xprop:
	checks/reset_xprop.sh $(XPROP_FILES)

# CI stops after global placement, where the checks have all they need. It
# places without the timing and routability passes, which take most of the
# time, and keeps its results apart in the variant "ci".
CI_FLOW = FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-flow:
	$(MAKE) --no-print-directory global-place $(CI_FLOW)
	$(MAKE) --no-print-directory ci-checks $(CI_FLOW)

ci-checks:
	@$(call side_by_side,$(CURDIR)/build/ci/checks_$(FLOW_VARIANT), \
		$(patsubst constraints/moorhen_det_%.sdc,check-constraints-%,$(SDC_FILES)) check-floorplan check-placement, \
		ODB=$(RESULTS)/3_3_place_gp.odb FIXED_ONLY=1)

ODB ?= $(RESULTS)/3_place.odb
SDC_FILES = constraints/moorhen_det_flow.sdc constraints/moorhen_det_func.sdc \
	constraints/moorhen_det_shift.sdc

check-constraints:
	for sdc in $(SDC_FILES); do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=check_constraints_$$(basename $$sdc .sdc) \
	    MOORHEN_ODB=$(ODB) MOORHEN_CHECK_SDC=$$sdc run || exit 1; \
	done

check-constraints-%:
	$(MAKE) --no-print-directory check-constraints SDC_FILES=constraints/moorhen_det_$*.sdc

# The synthesis report lies with the variant that ran synthesis: the ECO
# stage's source for the ECO variant, the patched synthesis for the LLR clip
# block.
SYNTH_STAT_VARIANT = $(if $(filter $(ECO_VARIANT),$(FLOW_VARIANT)),$(ECO_SOURCE_VARIANT),$(if $(filter $(LLR_CLIP_LAYOUT_VARIANT),$(FLOW_VARIANT)),$(LLR_CLIP_VARIANT),$(FLOW_VARIANT)))
SYNTH_STAT = $(WORK_HOME)/reports/asap7/moorhen_det/$(SYNTH_STAT_VARIANT)/synth_stat.txt

check-floorplan:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=check_floorplan MOORHEN_ODB=$(ODB) MOORHEN_SYNTH_STAT=$(SYNTH_STAT) run

FIXED_ONLY ?= 0

check-placement:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placement.tcl \
		RUN_LOG_NAME_STEM=check_placement MOORHEN_ODB=$(ODB) MOORHEN_FIXED_ONLY=$(FIXED_ONLY) run

BUMP_X ?= 5

ir:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_estimate.tcl \
		RUN_LOG_NAME_STEM=ir_estimate MOORHEN_ODB=$(ODB) MOORHEN_BUMP_X=$(BUMP_X) run

# The drop check of the sign-off at other offsets of the bump grid against
# the die: one 50 um period in eight steps, which holds the offsets of the
# four abutted instances (5 + 13.92k um for the grid of the analysed block).
IR_OFFSETS ?= 5 11.96 18.92 25.88 32.84 39.8 46.76 53.72
IR_SWEEP = $(CURDIR)/build/ir_sweep

ir-sweep:
	rm -rf $(IR_SWEEP) && mkdir -p $(IR_SWEEP)
	for x in $(IR_OFFSETS); do \
	  mkdir -p $(IR_SWEEP)/config_x$$x && \
	  openroad -no_splash -python -exit flow/scripts/bump_sites.py $(FINAL)/6_final.odb \
	    signoff/moorhen_det.toml $(IR_SWEEP)/config_x$$x/moorhen_det.toml --x $$x || exit 1; \
	done
	for x in $(IR_OFFSETS); do \
	  signoff run $(IR_SWEEP)/config_x$$x/moorhen_det.toml --only ir -D variant=$(FLOW_VARIANT) \
	    -j $(SIGNOFF_CORES) --out $(IR_SWEEP)/x$$x > $(IR_SWEEP)/x$$x.log 2>&1; \
	  tail -n 1 $(IR_SWEEP)/x$$x.log; \
	done
	python3 flow/scripts/ir_sweep_summary.py $(IR_SWEEP) 3.0 > $(IR_SWEEP)/summary.txt; \
	status=$$?; cat $(IR_SWEEP)/summary.txt; exit $$status

# The pictures need the GUI, which runs without a display.
channel:
	QT_QPA_PLATFORM=offscreen $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/channel_report.tcl \
		RUN_LOG_NAME_STEM=channel_report MOORHEN_ODB=$(ODB) OR_ARGS=-gui run

TIMING_SDC ?= constraints/moorhen_det_func.sdc

timing:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing MOORHEN_ODB=$(ODB) MOORHEN_CHECK_SDC=$(TIMING_SDC) run

die-size: synth
	python3 flow/scripts/die_size.py $(REPORTS)/synth_stat.txt

early: synth
	signoff run signoff/moorhen_det.toml --early $(RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)_early_synth
	test ! -e $(RESULTS)/3_place.odb || \
	signoff run signoff/moorhen_det.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)_early_place

# Landing check: the README names `make ci` as the test command. The flow,
# the benches of both blocks and the short tests run side by side, four
# cores each. The flow is the longest part and mostly runs one thread at a
# time.
CI_CORES ?= 12
CI_FLOW_CORES ?= 4
CI_BENCH_CORES = 4

# Runs make targets side by side, each into its own log, then prints the logs
# in order and fails when any target failed. $(1) log folder, $(2) targets,
# $(3) settings for every target
side_by_side = rm -rf $(1) && mkdir -p $(1) && pids= && \
	echo "side by side: $(strip $(2)), logs in $(1)" && \
	for target in $(2); do \
	  ( started=$$(date +%s); $(MAKE) --no-print-directory -k $$target $(3); status=$$?; \
	    echo "$$target: exit $$status after $$(( $$(date +%s) - started )) s"; exit $$status ) \
	    > $(1)/$$target.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; summary=; set -- $(2); \
	for pid in $$pids; do \
	  target=$$1; shift; \
	  if wait $$pid; then result=passed; else result=FAILED; failed=1; fi; \
	  echo "==== $$target"; cat $(1)/$$target.log; \
	  summary="$$summary$$(tail -n 1 $(1)/$$target.log), $$result\n"; \
	done; \
	printf "%b" "$$summary"; exit $$failed

.PHONY: ci ci-tests signoff-bench-llr-clip test-model test-unit test-smoke test-stamps test-formal signoff-bench early-ci signoff-early-ci

ci:
	@$(call side_by_side,$(CURDIR)/build/ci/parts,early-ci signoff-bench signoff-bench-llr-clip ci-tests)

ci-tests: test-model test-unit test-smoke test-stamps test-formal

test-model:
	python3 -m pytest -q tests

test-unit:
	bash tests/unit/run.sh

test-smoke:
	bash tests/smoke/run.sh
	NCTX=8 bash tests/smoke/run.sh +case=short

test-stamps:
	bash tests/flow_stamps/run.sh

test-formal:
	bash tests/formal/run.sh

signoff-bench:
	signoff run signoff/moorhen_det.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_BENCH_CORES) --out build/signoff_ci_bench

# The LLR clip block's sources exist only once make has applied its patches.
signoff-bench-llr-clip:
	$(MAKE) --no-print-directory llr-clip-sources
	signoff run signoff/moorhen_det_llr_clip.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_BENCH_CORES) --out build/signoff_ci_bench_llr_clip

# The flow through global placement, then its checks next to the constraints
# and taps of the placed database in every mode and corner
early-ci:
	$(MAKE) --no-print-directory global-place $(CI_FLOW) NUM_CORES=$(CI_FLOW_CORES)
	@$(call side_by_side,$(CURDIR)/build/ci/placed,ci-checks signoff-early-ci,$(CI_FLOW) NUM_CORES=$(CI_FLOW_CORES))

# The bench is done by then, so this takes every core
signoff-early-ci:
	signoff run signoff/moorhen_det.toml --early $(WORK_HOME)/results/asap7/moorhen_det/ci/3_3_place_gp.odb \
		-j $(CI_CORES) --out build/signoff_ci_early

include mk/views.mk
include mk/eco.mk
include mk/llr_clip.mk
include mk/handoff.mk
include mk/scan.mk
include mk/llr_clip_layout.mk
